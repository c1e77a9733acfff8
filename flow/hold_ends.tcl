# Hold slack of every endpoint under 50 ps, one mode at SS and FF, on the final layout and
# its SPEF: HOLD_MODE, HOLD_OUT (file prefix; one TSV a corner)
source flow/setup.tcl
set mode $::env(HOLD_MODE)

read_db $out_dir/final.odb
set ::clock_tree_built 1
set scene_corners {ss ff}
set modes [list $mode]
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_spef $out_dir/final.spef
read_sdc -mode $mode [format $mode_sdc $mode]

foreach corner $scene_corners {
    set out [open $::env(HOLD_OUT)_$corner.tsv w]
    foreach path [find_timing_paths -scenes ${mode}_$corner -path_delay min -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 50] {
        puts $out [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $out
}
puts "hold_ends: $mode written to $::env(HOLD_OUT)_ss.tsv and _ff.tsv"
