# mar_top, tap mode
set sdc_mode tap
source [file join [file dirname [info script]] mar_common.tcl]
