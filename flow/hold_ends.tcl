# Hold slack of every endpoint under 50 ps, one mode at one corner, on the final layout and
# its SPEF: HOLD_MODE, HOLD_CORNER (ss or ff), HOLD_OUT (the TSV)
source flow/setup.tcl
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)

read_db $out_dir/final.odb
set ::clock_tree_built 1
# One corner a session, as sign-off times them. With both loaded, the input ports' budgets
# mixed the corners and the base's stats_in registers read 2.4 ps less hold at SS.
set scene_corners [list $corner]
set modes [list $mode]
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_spef $out_dir/final.spef
read_sdc -mode $mode [format $mode_sdc $mode]

set out [open $::env(HOLD_OUT) w]
foreach path [find_timing_paths -scenes ${mode}_$corner -path_delay min -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 50] {
    puts $out [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out
puts "hold_ends: $mode $corner written to $::env(HOLD_OUT)"
