# mar_top, func mode
set sdc_mode func
source [file join [file dirname [info script]] mar_common.tcl]
