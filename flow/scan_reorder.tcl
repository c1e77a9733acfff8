# Scan chains reordered by the clock arrival at each flop, after the tree and before hold repair

set reorder_start [clock milliseconds]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_chain_count 12
set scan_report $out_dir/scan_chains.txt
set first_stage_pattern {_sync\.stage1(_n)?($|[\\\[$])}

proc reorder_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc reorder_is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Repair may put a buffer or a pair of inverters on a scan input.
proc reorder_is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# Clock port behind a net, through the tree's buffers, inverters and clock gates
proc reorder_clock_root {net} {
    global reorder_root_cache
    set key [$net getName]
    if {[info exists reorder_root_cache($key)]} { return $reorder_root_cache($key) }
    set root ""
    if {[llength [$net getBTerms]]} {
        set root [[lindex [$net getBTerms] 0] getName]
    } elseif {[set driver [reorder_driver $net]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set root [reorder_clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set root [reorder_clock_root [[$inst findITerm A] getNet]]
        }
    }
    set reorder_root_cache($key) $root
    return $root
}

# The chain element behind a net: the SI pin of a scan flop, the D pin of a lockup latch or
# the scan_out port, found through buffers. Returns {kind object inverted} items.
proc reorder_loads {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $inverted] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $iterm $inverted]
        } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
            lappend found [list lockup $iterm $inverted]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend found {*}[reorder_loads [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
        }
    }
    return $found
}

proc reorder_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rising-edge arrival at a clock pin, midway between early and late, in ps
proc reorder_arrival {inst scene} {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} { error "scan reorder: no pin [$inst getName]/CLK" }
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\((clk_isp|clk_cfg) \^\) r (\S+):(\S+)} $text -> clock early late]} {
        error "scan reorder: no rising clock arrival at [$inst getName]/CLK in $scene"
    }
    expr {($early + $late) / 2.0}
}

proc reorder_distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Orders the units of one leaf by nearest neighbour from a point; returns the units and the
# point where the walk ends.
proc reorder_walk {units at} {
    set ordered {}
    while {[llength $units]} {
        set best -1
        set best_distance 0
        set index 0
        foreach unit $units {
            set distance [reorder_distance $at [dict get $unit entry_at]]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend ordered $unit
        set at [dict get $unit exit_at]
    }
    list $ordered $at
}

# Orders leaves from the latest arrival to the earliest. Among the leaves within the
# tolerance of the latest one left, the walk takes the nearest, so that leaves of about
# the same arrival are not visited back and forth across the core.
proc reorder_leaves {leaves at tolerance} {
    set ordered {}
    while {[llength $leaves]} {
        set latest [tcl::mathfunc::max {*}[lmap leaf $leaves { dict get $leaf arrival }]]
        set best -1
        set best_distance 0
        set index 0
        foreach leaf $leaves {
            if {[dict get $leaf arrival] >= $latest - $tolerance} {
                set distance [tcl::mathfunc::min {*}[lmap unit [dict get $leaf units] {
                    reorder_distance $at [dict get $unit entry_at] }]]
                if {$best < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        set leaf [lindex $leaves $best]
        set leaves [lreplace $leaves $best $best]
        lassign [reorder_walk [dict get $leaf units] $at] units at
        lappend ordered {*}$units
    }
    list $ordered $at
}

# Hops of an element list: within a leaf, between leaves towards an earlier arrival, and
# between leaves towards a later one, with the largest step up in ps; and the wire in um.
proc reorder_hops {elements} {
    global reorder_leaf reorder_at reorder_position reorder_clock
    set same 0
    set down 0
    set up 0
    set worst 0.0
    set wire 0
    foreach previous [lrange $elements 0 end-1] next [lrange $elements 1 end] {
        if {$reorder_clock($previous) ne $reorder_clock($next)} continue
        incr wire [reorder_distance $reorder_position($previous) $reorder_position($next)]
        if {$reorder_leaf($previous) eq $reorder_leaf($next)} {
            incr same
        } elseif {$reorder_at($next) <= $reorder_at($previous)} {
            incr down
        } else {
            incr up
            set worst [expr {max($worst, $reorder_at($next) - $reorder_at($previous))}]
        }
    }
    list $same $down $up $worst $wire
}

set scene $scan_order_scene
set reference [mean_clock_arrival clk_isp $scene]

# chains as stitched
array unset reorder_leaf
array unset reorder_at
array unset reorder_position
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { error "scan reorder: no net on scan_in\[$chain\]" }
    set net [$scan_in getNet]
    set elements {}
    while 1 {
        set loads [reorder_loads $net 0]
        if {[llength $loads] != 1} {
            error "scan reorder: chain $chain position [llength $elements]: [llength $loads] chain elements behind net [$net getName]"
        }
        lassign [lindex $loads 0] kind object inverted
        if {$inverted} { error "scan reorder: chain $chain passes an inverter ahead of position [llength $elements]" }
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} { error "scan reorder: chain $chain ends at [$object getName]" }
            break
        }
        set inst [$object getInst]
        if {[llength $elements] == 0} { set head_net($chain) [$object getNet] }
        lappend elements $inst
        set kind_of($inst) $kind
        set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
        if {$net eq "NULL"} { error "scan reorder: chain $chain stops at [$inst getName]" }
    }
    set stitched($chain) $elements

    # The port's own buffers lead back to the pin that the last element drives.
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [reorder_driver $net]
    while {$driver ne "NULL" && [reorder_is_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
        set driver [reorder_driver $net]
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] || $driver eq "NULL"
            || ![reorder_is_buffer [$driver getInst]]} break
    }
    if {$driver eq "NULL" || ![info exists input]} { error "scan reorder: scan_out\[$chain\] has no buffer" }
    set tail_pin($chain) $input
    unset input

    foreach inst $elements {
        set clock_net [[$inst findITerm CLK] getNet]
        set reorder_leaf($inst) [$clock_net getName]
        set reorder_clock($inst) [reorder_clock_root $clock_net]
        if {$reorder_clock($inst) ni {clk_isp clk_cfg}} { error "scan reorder: [$inst getName] is clocked from '$reorder_clock($inst)'" }
        set reorder_at($inst) [reorder_arrival $inst $scene]
        set reorder_position($inst) [reorder_center $inst]
    }
}
set measured [clock milliseconds]

# new order
# Each chain keeps its parts: the flops between the port and a lockup latch, or between two
# latches, all on one clock. A part ends on a flop no earlier than what follows it, the
# latch's own arrival or the port's reference, so its flops below that go first.
set moved_ends 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set parts {}
    set part {}
    foreach inst $stitched($chain) {
        if {$kind_of($inst) eq "lockup"} {
            lappend parts $part $inst
            set part {}
        } else {
            lappend part $inst
        }
    }
    lappend parts $part

    set order {}
    set at [lrange [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] 1 2]
    foreach {part lockup} $parts {
        set clocks [lsort -unique [lmap inst $part { set reorder_clock($inst) }]]
        if {[llength $clocks] != 1} { error "scan reorder: a part of chain $chain has the clocks $clocks" }
        set end_arrival [expr {$lockup eq "" ? $reference : [reorder_arrival $lockup $scene]}]

        # a synchronizer's pair moves as one unit
        set names [dict create]
        foreach inst $part { dict set names [$inst getName] $inst }
        set seconds [dict create]
        foreach inst $part {
            if {![regexp $first_stage_pattern [$inst getName]]} continue
            set second_name [regsub {\.stage1(_n)?} [$inst getName] {.stage2\1}]
            if {$second_name ne [$inst getName] && [dict exists $names $second_name]} {
                dict set seconds $inst [dict get $names $second_name]
            }
        }
        set behind [dict values $seconds]
        set leaves [dict create]
        foreach inst $part {
            if {$inst in $behind} continue
            set members [list $inst]
            if {[dict exists $seconds $inst]} { lappend members [dict get $seconds $inst] }
            set unit [dict create members $members entry_at $reorder_position($inst) \
                exit_at $reorder_position([lindex $members end])]
            dict lappend leaves $reorder_leaf($inst) $unit
        }
        # Leaves before the end arrival go east through the windows, the others come back west.
        set west [tcl::mathfunc::min {*}[lmap inst $part { lindex $reorder_position($inst) 0 }]]
        set window_width [expr {round($scan_order_window * $dbu)}]
        set runs [dict create]
        dict for {leaf units} $leaves {
            set arrivals [lmap unit $units { set reorder_at([lindex [dict get $unit members] 0]) }]
            set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set xs [lmap unit $units { lindex [dict get $unit entry_at] 0 }]
            set window [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] - $west) / $window_width}]
            set run [expr {$arrival < $end_arrival ? $window : 1000 - $window}]
            dict lappend runs $run [dict create arrival $arrival units $units]
        }
        set units {}
        foreach run [lsort -integer [dict keys $runs]] {
            lassign [reorder_leaves [dict get $runs $run] $at $scan_order_tolerance] ordered at
            lappend units {*}$ordered
        }

        # No chain ends on a first stage whose second stage is elsewhere.
        if {$lockup eq "" && [llength $units] > 1} {
            set last [lindex [dict get [lindex $units end] members] end]
            if {[regexp $first_stage_pattern [$last getName]]} {
                set index [llength $units]
                while {[incr index -1] >= 0} {
                    set members [dict get [lindex $units $index] members]
                    if {![regexp $first_stage_pattern [[lindex $members end] getName]]} break
                }
                if {$index < 0} { error "scan reorder: chain $chain ends in synchronizer first stages only" }
                set units [concat [lreplace $units $index $index] [list [lindex $units $index]]]
                incr moved_ends
            }
        }
        foreach unit $units { lappend order {*}[dict get $unit members] }
        if {$lockup ne ""} {
            lappend order $lockup
            set at $reorder_position($lockup)
        }
    }
    if {[lsort $order] ne [lsort $stitched($chain)]} { error "scan reorder: chain $chain lost or gained elements" }
    set reordered($chain) $order
}

# rewiring
# Only the scan inputs change, and the pin behind which the port's buffers lead to scan_out.
# A buffer or inverter left with no load, which repair had put on a scan input, goes.
set rewired 0
set orphans {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set previous_net $head_net($chain)
    foreach inst $reordered($chain) {
        set input [$inst findITerm [expr {$kind_of($inst) eq "flop" ? "SI" : "D"}]]
        set net [$input getNet]
        if {$net ne $previous_net} {
            set driver [reorder_driver $net]
            if {$driver ne "NULL" && [reorder_is_repeater [$driver getInst]]} { lappend orphans [$driver getInst] }
            $input disconnect
            $input connect $previous_net
            incr rewired
        }
        set previous_net [[$inst findITerm [expr {$kind_of($inst) eq "flop" ? "QN" : "Q"}]] getNet]
    }
    if {[$tail_pin($chain) getNet] ne $previous_net} {
        $tail_pin($chain) disconnect
        $tail_pin($chain) connect $previous_net
        incr rewired
    }
}
set removed 0
while {[llength $orphans]} {
    set inst [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
    if {$input eq "NULL"} continue
    set driver [reorder_driver $input]
    if {[llength [$input getITerms]] == 1 && ![llength [$input getBTerms]] && $driver ne "NULL"
        && [reorder_is_repeater [$driver getInst]]} {
        lappend orphans [$driver getInst]
    }
}

# chain list
set lengths {}
set lockups 0
set report [open $scan_report w]
puts $report "# chain position instance clock inverting kind"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set position 0
    set flops 0
    foreach inst $reordered($chain) {
        set kind $kind_of($inst)
        # SDFH has only QN, so every flop inverts the bit it shifts on.
        set inverting [expr {$kind eq "flop" ? "yes" : "no"}]
        puts $report "$chain $position [string map {\\ {}} [$inst getName]] $reorder_clock($inst) $inverting $kind"
        incr position
        if {$kind eq "flop"} { incr flops } else { incr lockups }
    }
    lappend lengths $flops
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts $report [format "# summary: chains %d, lengths %s, max %d, min %d, spread %.2f%%, lockups %d" \
    $scan_chain_count [join $lengths ,] $longest $shortest $spread $lockups]
close $report

# summary
foreach {label source} {stitched stitched reordered reordered} {
    set totals {0 0 0 0.0 0}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set elements [lmap inst [set ${source}($chain)] { if {$kind_of($inst) ne "flop"} continue; set inst }]
        lassign [reorder_hops $elements] same down up worst wire
        lassign $totals total_same total_down total_up total_worst total_wire
        set totals [list [expr {$total_same + $same}] [expr {$total_down + $down}] [expr {$total_up + $up}] \
            [expr {max($total_worst, $worst)}] [expr {$total_wire + $wire}]]
    }
    lassign $totals same down up worst wire
    puts [format "cts: scan %s: %d hops within a leaf, %d to an earlier leaf, %d to a later one (at most %.1f ps later), chain wire %.0f um" \
        $label $same $down $up $worst [expr {double($wire) / $dbu}]]
}
set finished [clock milliseconds]
puts [format "cts: scan reorder in %s at %.1f ps reference: %d pins rewired, %d buffers removed, %d chain ends moved off a first stage, %.1f s (%.1f s measuring)" \
    $scene $reference $rewired $removed $moved_ends [expr {($finished - $reorder_start) / 1000.0}] \
    [expr {($measured - $reorder_start) / 1000.0}]]
