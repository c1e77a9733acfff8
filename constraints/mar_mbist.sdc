# mar_top, mbist mode
set sdc_mode mbist
source [file join [file dirname [info script]] mar_common.tcl]
