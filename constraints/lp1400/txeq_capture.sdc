set txeq_mode capture
source [file join [file dirname [info script]] txeq_common.sdc]
