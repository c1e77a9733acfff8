# Release 1.1 ECO on the routed 1.0 database: patch, placement, clocks and scan, repair, routing
source flow/setup.tcl
source flow/report.tcl
set eco_dir build/eco
file mkdir $eco_dir/route

read_db $out_dir/final.odb
hook design
set ::clock_tree_built 1
set scene_corners {ss ff}
set modes_all $modes
set modes $repair_modes
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

set block [ord::get_db_block]
set db [ord::get_db]
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] 1 }
set touched_nets {}
set new_cells {}
set new_flops {}

# edit helpers for the generated patch
proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} { error "eco: net $name is not in the 1.0 database" }
        set net [odb::dbNet_create $::block $name]
    }
    dict set ::touched_nets $name 1
    return $net
}

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: instance $name is not in the database" }
    return $inst
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [eco_net $net]
}

proc eco_cell {name master connections} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot make $name ($master)" }
    dict for {pin net} $connections { eco_connect $inst $pin $net }
    lappend ::new_cells $inst
}

proc eco_flop {name master clock data q} {
    eco_cell $name $master [list D $data QN $q]
    lappend ::new_flops [list [eco_inst $name] $clock]
}

proc eco_rewire {name pin net} {
    eco_connect [eco_inst $name] $pin $net
}

proc eco_output {name} {
    return [[[eco_inst $name] findITerm QN] getNet]
}

proc eco_scan_in {name previous} {
    eco_connect [eco_inst $name] SI [[eco_output $previous] getName]
}

# The chain's scan output moves from the old tail to the new one: the load of the old
# tail's output whose buffers lead to a scan_out port changes net.
proc reaches_scan_out {net depth} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return 1 }
    }
    if {$depth == 0} { return 0 }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$load getMaster] getName]]} continue
        if {[reaches_scan_out [[$load findITerm Y] getNet] [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}

proc eco_scan_out {tail last} {
    set moved 0
    foreach iterm [[eco_output $tail] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$load getMaster] getName]]} continue
        if {[reaches_scan_out [[$load findITerm Y] getNet] 4]} {
            eco_connect $load A [[eco_output $last] getName]
            incr moved
        }
    }
    if {$moved != 1} { error "eco: the scan output behind $tail was not found exactly once" }
}

proc eco_scan_head {first old_first} {
    set head [[[eco_inst $old_first] findITerm SI] getNet]
    eco_connect [eco_inst $first] SI [$head getName]
}

proc eco_scan_insert {first args} {
    set head [[[[eco_inst $first] findITerm SI] getNet] getName]
    foreach name $args {
        eco_connect [eco_inst $name] SI $head
        set head [[eco_output $name] getName]
    }
    eco_connect [eco_inst $first] SI $head
}

proc eco_remove {name} {
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set ::touched_nets [$net getName] 1 }
    }
    odb::dbInst_destroy $inst
}

# patch
# The routes of every net that the patch touches are made again by the incremental router.
global_route -start_incremental
source $eco_dir/patch/patch.tcl
set removed_gates [expr {[dict size $start_cells] - [llength [$block getInsts]] + [llength $new_cells]}]
puts [format "eco: %d cells added, %d gates removed, %d nets touched" [llength $new_cells] $removed_gates [dict size $touched_nets]]

# placement
# Fillers come out while the new cells are placed, and go back at the end wherever no new
# cell took their place. The cells of 1.0 are held FIRM, so only new cells move.
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}

proc hold_start_cells {status} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} { $inst setPlacementStatus $status }
    }
}

# Each new cell starts at the mean of the cells that it shares nets with; cells that
# only meet other new cells take their neighbours' means over a few rounds.
proc neighbours_mean {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SI SE}} continue
        set pins [$net getITerms]
        if {[llength $pins] > 40} continue
        foreach other $pins {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

proc place_new_cells {cells} {
    for {set round 0} {$round < 6} {incr round} {
        foreach inst $cells {
            set mean [neighbours_mean $inst]
            if {[llength $mean]} {
                $inst setLocation {*}$mean
                $inst setPlacementStatus PLACED
            }
        }
    }
    foreach inst $cells {
        if {![$inst isPlaced]} { error "eco: no place found for [$inst getName]" }
    }
}
place_new_cells $new_cells
hold_start_cells FIRM
detailed_placement
hold_start_cells PLACED

# clocks and scan enable of the new flops
# Each new flop hangs on the leaf of its own clock whose buffer lies nearest, and takes the
# scan enable net of the nearest 1.0 flop.
proc nearest {inst candidates} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e12
    foreach {item location} $candidates {
        lassign $location cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $item
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

set leaves {}
set enables {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    foreach root {clk_isp clk_cfg} {
        if {[string match clknet_leaf_*_$root [$clock getName]]} {
            set driver [[$clock getFirstOutput] getInst]
            dict set leaves $root [$clock getName] [$driver getLocation]
        }
    }
    dict lappend enables [[[$inst findITerm SE] getNet] getName] [$inst getLocation]
}
set enable_points {}
dict for {net locations} $enables { foreach location $locations { lappend enable_points $net $location } }
foreach flop $new_flops {
    lassign $flop inst root
    lassign [nearest $inst [dict get $leaves $root]] leaf distance
    eco_connect $inst CLK $leaf
    lassign [nearest $inst $enable_points] enable distance
    eco_connect $inst SE $enable
    puts [format "eco: %s on %s, scan enable %s" [$inst getName] $leaf $enable]
}

# routes of the touched nets
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $eco_dir/route/congestion.rpt
write_db $eco_dir/patched.odb

# repair of the changed paths
# The cells and untouched nets of 1.0 are held under dont_touch, so setup and hold repair
# can only size the new cells and buffer the nets that the patch made or touched.
estimate_parasitics -global_routing
foreach mode $modes { read_sdc -mode $mode [format $mode_sdc $mode] }
write_scene_slacks [lmap scene [lsort [get_scenes]] { get_name $scene }] $eco_dir/route/slack_patched.rpt eco-patched
report_checks -scenes tap_ss -path_delay max -group_path_count 5 -sort_by_slack -fields {cap fanout} > $eco_dir/route/setup_patched.rpt
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && ![string match eco_* [$net getName]]} { $net setDoNotTouch 1 }
}
set before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} { lappend repair_cells $inst }
}
puts [format "eco: repair added %d cells" [llength $repair_cells]]
hold_start_cells FIRM
detailed_placement
hold_start_cells PLACED
global_route -end_incremental -congestion_report_file $eco_dir/route/congestion_repair.rpt
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
estimate_parasitics -global_routing
write_scene_slacks [lmap scene [lsort [get_scenes]] { get_name $scene }] $eco_dir/route/slack_grt.rpt eco-grt
write_db $eco_dir/grt.odb

# fill
# The 1.0 fillers go back where no new cell lies; the gaps beside new cells get new ones.
set taken {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed_fillers {}
set restored 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set cell [$db findMaster $master]
    set x2 [expr {$x + [$cell getWidth]}]
    set y2 [expr {$y + [$cell getHeight]}]
    set free 1
    foreach box $taken {
        lassign $box bx1 by1 bx2 by2
        if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
            set free 0
            break
        }
    }
    if {!$free} {
        lappend removed_fillers $name
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_FILLER_
global_connect
check_placement -verbose
set handle [open $eco_dir/removed_fillers.txt w]
puts $handle [join [lsort $removed_fillers] \n]
close $handle
puts [format "eco: %d fillers of 1.0 restored, %d removed under new cells" $restored [llength $removed_fillers]]

# detailed route
detailed_route -output_drc $eco_dir/route/drc.rpt -verbose 1
check_antennas -report_file $eco_dir/route/antenna.rpt
write_db $eco_dir/route.odb

# final database and netlists
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $eco_dir/final_pg.v

# final timing on extracted wires, every mode at SS and FF
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
foreach mode $::modes_all {
    if {$mode in $modes} continue
    set_mode $mode
    foreach corner $scene_corners { define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner] }
}
read_spef $eco_dir/final.spef
foreach mode $::modes_all { read_sdc -mode $mode [format $mode_sdc $mode] }
write_scene_slacks [lmap scene [lsort [get_scenes]] { get_name $scene }] $eco_dir/route/slack.rpt eco
foreach scene [lsort [get_scenes]] {
    set name [get_name $scene]
    report_checks -scenes $name -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} > $eco_dir/route/setup_$name.rpt
    report_checks -scenes $name -path_delay min -group_path_count 3 -format full_clock_expanded \
        > $eco_dir/route/hold_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/route/electrical.rpt
report_design_area > $eco_dir/route/area.rpt
report_cell_usage > $eco_dir/route/cells.rpt
