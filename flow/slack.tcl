# Slack of one mode at SS and FF on a saved stage: cts on placement estimates, final on its SPEF
source flow/setup.tcl
source flow/report.tcl
set stage $::env(SLACK_STAGE)
set mode $::env(SLACK_MODE)

read_db $out_dir/$stage.odb
set ::clock_tree_built 1
set scene_corners {ss ff}
set modes [list $mode]
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$stage eq "final"} {
    read_spef $out_dir/final.spef
} else {
    estimate_parasitics -placement
}
# again with wire loads, so that the port budgets count from the register nearest the mean arrival
read_sdc -mode $mode [format $mode_sdc $mode]

file mkdir $out_dir/$stage
write_scene_slacks [list ${mode}_ss ${mode}_ff] $out_dir/$stage/slack_$mode.rpt "$stage $mode"
gate_enable_slack [get_scenes ${mode}_ss] "$stage $mode"
foreach corner $scene_corners {
    report_checks -scenes ${mode}_$corner -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} > $out_dir/$stage/setup_${mode}_$corner.rpt
    report_checks -scenes ${mode}_$corner -path_delay min -group_path_count 3 -format full_clock_expanded \
        > $out_dir/$stage/hold_${mode}_$corner.rpt
}
if {$mode eq [lindex $::env(SLACK_MODES) 0]} {
    report_clock_skew > $out_dir/$stage/skew.rpt
    report_clock_latency > $out_dir/$stage/latency.rpt
}
