set txeq_mode func
source [file join [file dirname [info script]] txeq_common.sdc]
