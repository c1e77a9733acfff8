# Placement of mar_top: timing-driven global placement, repair and legalization
source flow/setup.tcl
source flow/fence.tcl
source flow/spares.tcl
source flow/path_classes.tcl

read_db $out_dir/floorplan.odb
# Every mode at SS: the BIST's write data and the TAP paths are timed only in their own modes.
set scene_corners ss
source flow/scenes.tcl
source $platform_dir/setRC.tcl
# Clock wires go on M5, whose resistance is 19 ohm/um against the platform's 51 for clocks.
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# The SI pins share one tie net until the chains are stitched; it gets no buffers.
set_dont_touch [get_nets scan_si_low]

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# scan chains in placement order
source flow/scan_stitch.tcl
# The flops left out of the chains (the TAP's) keep SE and SI on the tie net, which from
# here on gets buffers like any other net.
unset_dont_touch [get_nets -quiet scan_si_low]

# spare groups and revision tie pairs
# The spares come in after the stitch, which takes every SDFH flop and would stop on one
# with its clock tied.
set spare_groups [spare_groups_insert]
lassign [revision_pairs_place] pairs pair_distance
puts [format "place: %d spare groups at their sites, %d revision tie pairs placed within %.1f um of their loads" \
    $spare_groups $pairs $pair_distance]

# port buffers
# Sign-off wants a buffer at every port that switches; later repairs keep them.
hook design
buffer_ports
set delayed 0
foreach pattern $delay_input_ports {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                $inst swapMaster [[ord::get_db] findMaster $delay_input_cell]
                $inst setDoNotTouch 1
                incr delayed
            }
        }
    }
}
if {[llength $delay_input_ports]} { puts "place: $delayed input port buffers now $delay_input_cell" }

# repair
estimate_parasitics -placement
repair_design
file mkdir $out_dir/place
path_classes "placement before timing repair" 0 $out_dir/place/classes_unrepaired.tsv
if {$place_repair_timing} {
    repair_timing -setup -skip_pin_swap
}

# legalization
lassign [fence_assign] changed corridor east
puts [format "place: fences regrouped %d cells, %d in the statistics corridor, %d east of it" $changed $corridor $east]
detailed_placement
optimize_mirroring
check_placement -verbose
spare_groups_hold
spares_verify place
spares_write $out_dir/spares.tsv placed

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded \
    > $out_dir/place/setup.rpt
report_checks -path_delay min -group_path_count 5 > $out_dir/place/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place/electrical.rpt
report_design_area > $out_dir/place/area.rpt
report_cell_usage > $out_dir/place/cells.rpt
report_worst_slack -max > $out_dir/place/wns.rpt
report_tns >> $out_dir/place/wns.rpt
foreach clock {clk_isp clk_cfg tck} {
    report_checks -path_delay max -path_group $clock -format end >> $out_dir/place/wns.rpt
}
path_classes "placed" 30 $out_dir/place/classes.tsv
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "place: worst setup slack %.1f ps, TNS %.1f ps" $worst $total]

write_db $out_dir/placed.odb
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v
