# Routing of mar_top: global route and repair, fill, detailed route, final database and netlists
source flow/setup.tcl
source flow/fence.tcl
source flow/report.tcl
source flow/spares.tcl

read_db $out_dir/cts.odb
hook design
set ::clock_tree_built 1
set scene_corners {ss ff}
set modes $repair_modes
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
file mkdir $out_dir/route

# global route
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_report_file $out_dir/route/congestion.rpt -verbose

# repair on global routes
# The constraints are read again once the routes give wire loads, because the port budgets
# count from the register nearest the mean clock arrival. Read with the database alone, they
# once counted from a register 8 ps early at FF, which cost about 400 hold buffers on stats_in.
estimate_parasitics -global_routing
foreach mode $modes { read_sdc -mode $mode [format $mode_sdc $mode] }
write_scene_slacks [lmap scene [lsort [get_scenes]] { get_name $scene }] $out_dir/route/slack_grt_before.rpt grt-before
global_route -start_incremental
# Every mode holds scan_en by case analysis, so the timer sees no slew on the scan enable
# tree, whose long nets then stay above the Liberty limit that sign-off reads. Its slew
# and load are therefore repaired with scan_en free in tap, whose SDC holds it at 0.
unset_case_analysis [get_ports scan_en]
repair_design {*}$route_repair_options
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hook hold_options]
lassign [fence_assign] changed corridor east
puts [format "route: fences regrouped %d cells, %d in the statistics corridor, %d east of it" $changed $corridor $east]
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/route/congestion_incremental.rpt
# Regrouping can move a repair buffer into a fence far from its driver, so the nets are
# repaired once more where route_repair_again is set.
if {$route_repair_again} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design {*}$route_repair_options
    detailed_placement
    global_route -end_incremental
}
estimate_parasitics -global_routing
write_scene_slacks [lmap scene [lsort [get_scenes]] { get_name $scene }] $out_dir/route/slack_grt.rpt grt
spares_verify route
write_db $out_dir/grt.odb
write_def $out_dir/grt.def

# fill
# Filler and decap cells go in before detailed routing, so the router sees them; decaps
# placed after it can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $out_dir/route/drc.rpt -verbose 1
# The kit has no antenna rules, so the check finds nothing and there is nothing to repair.
check_antennas -report_file $out_dir/route/antenna.rpt
write_db $out_dir/route.odb
write_def $out_dir/route.def

# final database and netlists, written before extraction
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out_dir/final_pg.v
spares_write $out_dir/spares.tsv routed

# the router's own look at the extracted wires; final.spef comes from flow/extract.tcl
# M8 and M9 carry only the mesh, and the platform gives them no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route/route.spef
read_spef $out_dir/route/route.spef
write_scene_slacks [lmap scene [lsort [get_scenes]] { get_name $scene }] $out_dir/route/slack.rpt route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/route/electrical.rpt
report_design_area > $out_dir/route/area.rpt
report_cell_usage > $out_dir/route/cells.rpt
