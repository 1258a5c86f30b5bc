set txeq_mode flow
source [file join [file dirname [info script]] txeq_common.sdc]
