# Floorplan of mar_top: outline, macro row, keep-outs, taps, power grid, pins and scan flops
source flow/setup.tcl

read_verilog $out_dir/synth/synth.v
link_design $top
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# outline
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_height 0.27
set site_width 0.054
lassign $core_size core_width core_height
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, netlist at %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
if {$utilization > $core_utilization + 0.01} { error "floorplan: the netlist needs more than the outline's [expr {100 * $core_utilization}]%" }

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site
source $platform_dir/openRoad/make_tracks.tcl

# macro row along the north edge
# Pairs face each other across a pin channel: fakeram pins sit on the master's west edge,
# so the western macro of each pair is mirrored (MY) and the eastern one stays R0.
proc macro_named {macros prefix} {
    set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] "${prefix}*"]
    if {[llength $found] != 1} { error "macro row: $prefix matches [llength $found] macros" }
    return [lindex $found 0]
}
set core_top [expr {$core_margin + $core_height}]
set x [expr {$core_margin + $macro_halo}]
set row_bottom $core_top
set placed_macros {}
foreach prefix $macro_row {
    set name [macro_named $macros $prefix]
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set west_of_pair [expr {[llength $placed_macros] % 2 == 0}]
    set y [expr {$core_top - $macro_halo - $height}]
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$west_of_pair ? "MY" : "R0"}]
    $inst setPlacementStatus FIRM
    lappend placed_macros $inst
    set row_bottom [expr {min($row_bottom, $y)}]
    set x [expr {$x + $width + ($west_of_pair ? $pin_channel : $pair_gap)}]
}
set row_east [expr {$x - $pair_gap + $macro_halo}]
puts [format "floorplan: macro row from x %.2f to %.2f, bottom at y %.2f" $core_margin $row_east $row_bottom]

# keep-outs: a halo round each macro, and the narrow gaps between pairs
foreach inst $placed_macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach {east_inst west_inst} [lrange $placed_macros 1 end-1] {
    set low [expr {min([[$east_inst getBBox] yMin], [[$west_inst getBBox] yMin])}]
    odb::dbBlockage_create $block [[$east_inst getBBox] xMax] $low [[$west_inst getBBox] xMin] \
        [expr {round($core_top * $dbu)}]
}

# soft keep-outs at the mouths of the pin channels, where the macro pins' wires turn into
# the logic strip
if {$channel_mouth ne ""} {
    lassign $channel_mouth below above aside
    foreach {west_inst east_inst} $placed_macros {
        set west_box [$west_inst getBBox]
        set east_box [$east_inst getBBox]
        set low [expr {min([$west_box yMin], [$east_box yMin])}]
        set mouth [odb::dbBlockage_create $block [expr {[$west_box xMax] - round($aside * $dbu)}] \
            [expr {$low - round($below * $dbu)}] [expr {[$east_box xMin] + round($aside * $dbu)}] \
            [expr {$low + round($above * $dbu)}]]
        $mouth setSoft
    }
}

# statistics corridor east of the macro row
set corridor_west [expr {$row_east + $corridor_gap}]
set corridor_east [expr {$corridor_west + $corridor_width}]
if {$corridor_east > $core_margin + $core_width - 4.0} { error "floorplan: no room east of the corridor" }
puts [format "floorplan: statistics corridor from x %.2f to %.2f" $corridor_west $corridor_east]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/pdn.tcl

# pins
# Every pin keeps the shape and place it had in release 1.1, which the chip has
# routed to, so they come from a list of that layout rather than from the pin placer.
set_routing_layers -signal $signal_layers -clock $clock_layers
set tech [ord::get_db_tech]
set placed 0
foreach line [split [string trim [read [open $pin_list]]] \n] {
    if {[string index $line 0] eq "#"} continue
    lassign $line name direction layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: pin $name of $pin_list is not a port" }
    if {[string tolower [$bterm getIoType]] ne $direction} { error "floorplan: port $name is not an $direction" }
    foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    incr placed
}
if {$placed != [llength [$block getBTerms]]} { error "floorplan: $placed pins listed for [llength [$block getBTerms]] ports" }

# clock buffer beside each macro's clk pin, a sink of the tree from the start
foreach inst $placed_macros {
    set name [$inst getName]
    set pin [$inst findITerm clk]
    set buffer [string map {. _ [ _ ] _} $name]_clkbuf
    set added [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name $buffer -net_name ${buffer}_out]
    set box [$pin getBBox]
    set cell [$block findInst [get_full_name $added]]
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    set bx [expr {[$box xMin] + $side * round(($macro_halo + 1.0) * $dbu)}]
    if {$side < 0} { set bx [expr {$bx - [[$cell getMaster] getWidth]}] }
    set by [expr {[$box yMin] - round(3 * $row_height * $dbu)}]
    $cell setLocation $bx $by
    $cell setPlacementStatus PLACED
}

# scan flops
source flow/scan_swap.tcl

# fences
# A region is closed to every cell outside its group. The corridor takes the statistics
# stages, and the strip east of it the last cells of the output stream before its pins, so
# the moment unit, the solver and all other logic stay west of the corridor.
source flow/fence.tcl
set core_box [$block getCoreArea]
foreach {fence west east} [list corridor $corridor_west $corridor_east \
                              east $corridor_east [expr {double([$core_box xMax]) / $dbu}]] {
    set region [odb::dbRegion_create $block $fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($west * $dbu)}] [$core_box yMin] [expr {round($east * $dbu)}] [$core_box yMax]
    odb::dbGroup_create $region $fence
}
lassign [fence_assign] changed corridor east
puts [format "floorplan: %d cells fenced, %d in the statistics corridor, %d east of it" $changed $corridor $east]

# record
set std_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set std_area [expr {$std_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] }
}
puts [format "floorplan: utilization %.1f%% (cells and macros over the core, taps included)" \
    [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}]]
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
write_verilog $out_dir/floorplan.v
