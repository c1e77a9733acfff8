# Libraries and layers shared by every stage
source flow/settings.tcl
set_thread_count $place_threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
