# mar_top, capture mode
set sdc_mode capture
source [file join [file dirname [info script]] mar_common.tcl]
