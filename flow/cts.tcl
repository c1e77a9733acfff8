# Clock tree of mar_top, then setup and hold repair in every mode at SS and FF
source flow/setup.tcl
source flow/report.tcl

read_db $out_dir/placed.odb
hook design
set scene_corners {ss ff}
set modes $repair_modes
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# tree
set_cts_config -buf_list $cts_buffers -root_buf $cts_root_buffer
clock_tree_synthesis {*}[hook cts_options]
file mkdir $out_dir/cts
report_cts -out_file $out_dir/cts/tree.rpt

# macros on the register tree
# Each macro's clk pin keeps the BUFx4 that the floorplan put beside it. The buffer's input
# is a plain sink of the register tree, so the macro gets the registers' latency and no
# macro tree of its own. No clock gate may lie between clk_isp and a macro.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { error "cts: [$inst getName]/clk is not driven" }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} { error "cts: [$inst getName]/clk passes $master" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set root [[lindex [$net getBTerms] 0] getName]
    if {$root ne "clk_isp"} { error "cts: [$inst getName]/clk is clocked from $root" }
}

set ::clock_tree_built 1
estimate_parasitics -placement

# clk_cfg follows clk_isp
# In shift the tester runs both clocks in phase and hold is checked between them. The tree
# gives clk_cfg about 180 ps less latency than clk_isp, which took some 300 more hold
# buffers on the paths into clk_isp, so a chain of buffers at the clk_cfg port makes up
# the difference.
lassign $clock_follow follower leader scene
set target [mean_clock_arrival $leader $scene]
set step 0.0
for {set count 0} {$count < 40} {incr count} {
    set gap [expr {$target - [mean_clock_arrival $follower $scene]}]
    if {$gap < $step / 2} break
    set before $gap
    insert_buffer -net [get_name [get_nets -of_objects [get_ports $follower]]] -buffer_cell $clock_follow_buffer \
        -buffer_name ${follower}_delay -net_name ${follower}_delay
    estimate_parasitics -placement
    set step [expr {$before - ($target - [mean_clock_arrival $follower $scene])}]
}
puts [format "cts: %s mean latency %.1f ps after %d buffers, %s %.1f ps" $follower \
    [mean_clock_arrival $follower $scene] $count $leader $target]

# port budgets from the tree
foreach mode $modes { read_sdc -mode $mode [format $mode_sdc $mode] }

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts/electrical.rpt
report_design_area > $out_dir/cts/area.rpt
report_cell_usage > $out_dir/cts/cells.rpt
write_scene_slacks [lmap scene [lsort [get_scenes]] { get_name $scene }] $out_dir/cts/slack.rpt cts

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
write_verilog $out_dir/cts.v
