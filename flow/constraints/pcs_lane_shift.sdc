set sdc_mode shift
source [file join [file dirname [info script]] pcs_lane.sdc]
