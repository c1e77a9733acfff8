# Libraries and layers shared by every stage
source flow/settings.tcl
set_thread_count $place_threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }

# The layout tool's own settings come from the hooks file that the make include names.
proc hook {point} {
    if {[info commands layout_hook_$point] eq ""} { return "" }
    return [layout_hook_$point]
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} { source $::env(LAYOUT_HOOKS) }
hook session
