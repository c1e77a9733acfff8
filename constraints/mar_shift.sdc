# mar_top, shift mode
set sdc_mode shift
source [file join [file dirname [info script]] mar_common.tcl]
