set txeq_mode shift
source [file join [file dirname [info script]] txeq_common.sdc]
