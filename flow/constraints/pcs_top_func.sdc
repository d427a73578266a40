set sdc_mode func
source [file join [file dirname [info script]] pcs_top.sdc]
