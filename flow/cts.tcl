# Clock tree of mar_top, then setup and hold repair in every mode at SS and FF
source flow/setup.tcl
source flow/report.tcl
source flow/spares.tcl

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
spare_flops_dont_touch 0
clock_tree_synthesis {*}[hook cts_options]
puts "cts: [spare_flops_dont_touch 1] spare flops under dont_touch again after the tree"
file mkdir $out_dir/cts
report_cts -out_file $out_dir/cts/tree.rpt
set ::clock_tree_built 1

# macro clocks ahead of the registers
# The tree builder balances each macro's clk pin against the registers, counting the
# floorplan's BUFx4 and a BUFx12 of its own, and feeds the BUFx4 cells from leaves that
# clock macros alone. The fakeram inputs need 50 ps of hold, so with the pin at the
# registers' mean arrival every input bit took two or three hold buffers. Each pin keeps
# only the buffer that drives it, on the lowest tree net that also clocks registers.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc is_buffer {inst} {
    expr {$inst ne "" && [regexp {^BUF} [[$inst getMaster] getName]]}
}

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# each macro's own buffers
set pin_buffers {}
set removed 0
foreach macro $macros {
    set buffer [net_driver [[$macro findITerm clk] getNet]]
    if {![is_buffer $buffer]} { error "cts: [$macro getName]/clk is not driven by a buffer" }
    set input [$buffer findITerm A]
    set net [$input getNet]
    while {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0 && [is_buffer [net_driver $net]]} {
        set upper [net_driver $net]
        set above [[$upper findITerm A] getNet]
        $input disconnect
        odb::dbInst_destroy $upper
        odb::dbNet_destroy $net
        $input connect $above
        set net $above
        incr removed
    }
    lappend pin_buffers [$buffer getName]
}

# leaf buffers that clock macros alone
set bypassed 1
while {$bypassed} {
    set bypassed 0
    foreach name $pin_buffers {
        set net [[[$block findInst $name] findITerm A] getNet]
        set leaf [net_driver $net]
        if {[llength [$net getBTerms]] > 0 || ![is_buffer $leaf]} continue
        set loads {}
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            if {[[$iterm getInst] getName] ni $pin_buffers} { incr others }
        }
        if {$others > 0} continue
        set above [[$leaf findITerm A] getNet]
        foreach iterm $loads { $iterm disconnect }
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
        foreach iterm $loads { $iterm connect $above }
        incr removed
        set bypassed 1
    }
}
estimate_parasitics -placement

# Arrival of the clk_isp rising edge at a pin, midway between early and late, as the
# registers' mean counts it.
proc rise_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk_isp \^\) r (\S+):(\S+)} $text -> early late]} { error "cts: no clk_isp arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2}
}

# where the macro pins land
foreach corner $scene_corners {
    set scene [lindex $modes 0]_$corner
    set mean [mean_clock_arrival clk_isp $scene]
    set arrivals [lmap macro $macros { rise_arrival [get_pins [$macro getName]/clk] $scene }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "cts: macro clk pins at %.1f to %.1f ps in %s, registers' mean %.1f ps, %d buffers removed" \
        [tcl::mathfunc::min {*}$arrivals] $latest $scene $mean $removed]
    if {$latest > $mean} { error "cts: a macro clk pin arrives after the registers' mean in $scene" }
}

# macros on the register tree
# No clock gate may lie between clk_isp and a macro.
foreach inst $macros {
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

source flow/clock_macro.tcl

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

# scan chains in clock arrival order
source flow/scan_reorder.tcl

# repair
estimate_parasitics -placement
gate_enable_slack [get_scenes *_ss] "cts before repair"
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hook hold_options]
detailed_placement
check_placement -verbose
spares_verify cts

# reports
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts/electrical.rpt
report_design_area > $out_dir/cts/area.rpt
report_cell_usage > $out_dir/cts/cells.rpt
write_scene_slacks [lmap scene [lsort [get_scenes]] { get_name $scene }] $out_dir/cts/slack.rpt cts
gate_enable_slack [get_scenes *_ss] cts

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
write_verilog $out_dir/cts.v
