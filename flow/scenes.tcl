# Timing scenes: each mode at each corner named in scene_corners (ss, ff)
if {"ff" in $scene_corners} {
    foreach lib $ff_lib_files { read_liberty $lib }
}
set corner_libs [dict create ss $lib_files ff $ff_lib_files]

# Modes need their scenes before their constraints, because the port budgets are
# measured on the scenes' clock trees while the SDC is read.
foreach mode $modes {
    set_mode $mode
    foreach corner $scene_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    }
}
foreach mode $modes { read_sdc -mode $mode [format $mode_sdc $mode] }
set_mode [lindex $modes 0]
