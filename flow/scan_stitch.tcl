# Scan chains of mar_top, stitched by location after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set scan_chain_count 12
set scan_report $out_dir/scan_chains.txt
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Follows a net back through buffers, inverters and clock gates to the port or cell
# that starts it; returns the port name, or the instance name where the trace stops.
proc scan_net_root {net} {
    global scan_root_cache
    set key [$net getName]
    if {[info exists scan_root_cache($key)]} { return $scan_root_cache($key) }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set root [[lindex $bterms 0] getName]
    } else {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            set root ""
        } else {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set root [scan_net_root [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set root [scan_net_root [[$inst findITerm A] getNet]]
            } else {
                set root [$inst getName]
            }
        }
    }
    set scan_root_cache($key) $root
    return $root
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders {inst x y} items as a serpentine over an even number of horizontal bands, so that
# it starts and ends on the west side. Inside a band the walk goes east in columns, up one
# and down the next. Band count and column width are those of the shortest walk: dense rows
# take narrow columns, and flops strung along the channels between macros take few bands.
proc scan_serpentine {items dbu} {
    set count [llength $items]
    if {$count < 4} { return [lsort -integer -index 1 $items] }
    set by_y [lsort -integer -index 2 $items]
    set best {}
    foreach width {0 1.08 2.16 4.32} {
        set column [expr {max(1, round($width * $dbu))}]
        for {set bands 2} {$bands <= min(16, $count)} {incr bands 2} {
            set ordered {}
            for {set band 0} {$band < $bands} {incr band} {
                set first [expr {$band * $count / $bands}]
                set last [expr {($band + 1) * $count / $bands - 1}]
                set keyed [lmap item [lrange $by_y $first $last] {
                    lassign $item inst x y
                    set slice [expr {$x / $column}]
                    list $inst $x $y $slice [expr {$slice % 2 ? -$y : $y}]
                }]
                set walk [lsort -integer -index 3 [lsort -integer -index 4 $keyed]]
                if {$band % 2} { set walk [lreverse $walk] }
                lappend ordered {*}$walk
            }
            set length 0
            foreach previous [lrange $ordered 0 end-1] next [lrange $ordered 1 end] {
                incr length [expr {abs([lindex $next 1] - [lindex $previous 1]) + abs([lindex $next 2] - [lindex $previous 2])}]
            }
            if {![llength $best] || $length < $best_length} {
                set best $ordered
                set best_length $length
            }
        }
    }
    return $best
}

set first_stage_pattern {_sync\.stage1(_n)?($|[\\\[$])}
proc scan_is_first_stage {name} {
    return [regexp $::first_stage_pattern $name]
}

# internal scan enable: the gate behind the scan_en port, with the TAP's test mode on its other input
set scan_en_net [[$block findBTerm scan_en] getNet]
set enable_gates {}
foreach iterm [$scan_en_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} { error "scan stitch: scan_en is buffered at [$inst getName], expected the AND gate" }
    lappend enable_gates $inst
}
if {[llength $enable_gates] != 1} { error "scan stitch: scan_en drives [llength $enable_gates] cells, expected one AND gate" }
set enable_gate [lindex $enable_gates 0]
if {![string match AND2* [[$enable_gate getMaster] getName]]} {
    error "scan stitch: scan_en drives [[$enable_gate getMaster] getName], expected an AND gate"
}
set mode_source ""
foreach iterm [$enable_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne [$scan_en_net getName]} {
        set mode_source [scan_net_root [$iterm getNet]]
    }
}
if {![string match u_tap.test_mode* $mode_source]} {
    error "scan stitch: the scan_en gate's other input comes from '$mode_source', not the TAP's test mode"
}
set scan_enable_net [[$enable_gate findITerm Y] getNet]
set scan_enable_name [$scan_enable_net getName]
set tie_net [$block findNet scan_si_low]
if {$tie_net eq "NULL"} { error "scan stitch: no scan_si_low net; the scan swap has not run" }
set tie_dont_touch [$tie_net isDoNotTouch]
$tie_net setDoNotTouch 0

# Handshake outputs that come straight from a register keep that register off the chains,
# with SE tied low: test mode clears it at every clock, and on a chain it would show the
# shifted bits to the neighbours.
set held_registers {}
foreach port {m_axis_tvalid s_axis_tready cfg_ack stats_out_valid} {
    set driver [scan_driver [[$block findBTerm $port] getNet]]
    while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        set driver [scan_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        lappend held_registers [[$driver getInst] getName]
    }
}

# scan flops by clock
set chain_flops {}
set clock_count [dict create]
set left_out 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    # The TAP stays off the chains too, with SE tied low, so that shifting cannot disturb
    # its instruction or data registers while test mode is set.
    if {[string match u_tap.* $name] || $name in $held_registers} {
        [$inst findITerm SE] disconnect
        [$inst findITerm SE] connect $tie_net
        incr left_out
        continue
    }
    set clock [scan_net_root [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk_isp clk_cfg}} { error "scan stitch: $name is clocked from '$clock'" }
    set enable_root [scan_net_root [[$inst findITerm SE] getNet]]
    if {$enable_root ne [$enable_gate getName]} {
        error "scan stitch: SE of $name comes from '$enable_root', not the internal scan enable"
    }
    lassign [scan_center $inst] x y
    lappend chain_flops [list $inst $x $y $clock]
    dict incr clock_count $clock
}
set total [llength $chain_flops]
if {$total < $scan_chain_count} { error "scan stitch: only $total scan flops" }

# chain lengths
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend lengths [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
}
set isp_items [lmap item $chain_flops { if {[lindex $item 3] ne "clk_isp"} continue; set item }]
set cfg_items [lmap item $chain_flops { if {[lindex $item 3] ne "clk_cfg"} continue; set item }]
set cfg_total [llength $cfg_items]

# Chains take horizontal stripes from south to north in the order of their scan_in pins.
# The clk_cfg flops end chain scan_cfg_chain behind its lockup latch, as in release 1.1,
# so that the tester's chain of two clocks stays the same from one layout to the next.
set pin_order {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    foreach kind {scan_in scan_out} {
        set bterm [$block findBTerm "$kind\[$chain\]"]
        if {$bterm eq "NULL"} { error "scan stitch: no port $kind\[$chain\]" }
        set found [$bterm getFirstPinLocation]
        if {![lindex $found 0]} { error "scan stitch: port $kind\[$chain\] is not placed" }
        set pin($kind,$chain) [lrange $found 1 2]
    }
    lappend pin_order [list $chain [lindex $pin(scan_in,$chain) 1]]
}
set stripe_chain [lmap item [lsort -integer -index 1 $pin_order] { lindex $item 0 }]

if {$cfg_total} {
    if {$cfg_total > [lindex $lengths $scan_cfg_chain]} { error "scan stitch: $cfg_total clk_cfg flops do not fit chain $scan_cfg_chain" }
    set cfg_take($scan_cfg_chain) $cfg_total
}

# stripes of clk_isp flops
set isp_by_y [lsort -integer -index 2 $isp_items]
set start 0
for {set stripe 0} {$stripe < $scan_chain_count} {incr stripe} {
    set chain [lindex $stripe_chain $stripe]
    set isp_length [expr {[lindex $lengths $chain] - ([info exists cfg_take($chain)] ? $cfg_take($chain) : 0)}]
    set isp_part($chain) [lrange $isp_by_y $start [expr {$start + $isp_length - 1}]]
    incr start $isp_length
}
if {$start != [llength $isp_items]} { error "scan stitch: stripes hold $start of [llength $isp_items] clk_isp flops" }

set cfg_left [lsort -integer -index 1 $cfg_items]
for {set stripe 0} {$stripe < $scan_chain_count} {incr stripe} {
    set chain [lindex $stripe_chain $stripe]
    set cfg_part($chain) {}
    if {![info exists cfg_take($chain)]} continue
    set cfg_part($chain) [lrange $cfg_left 0 [expr {$cfg_take($chain) - 1}]]
    set cfg_left [lrange $cfg_left $cfg_take($chain) end]
}

# A stripe edge can fall between a synchronizer's two stages. The second stage then
# trades places with the flop of the first stage's part that lies nearest it, so that
# the pair can stay adjacent and the chain lengths stay as they are.
set pairs_joined 0
foreach kind {isp cfg} {
    foreach chain [array names ${kind}_part] {
        foreach item [set ${kind}_part($chain)] {
            set name [[lindex $item 0] getName]
            if {![scan_is_first_stage $name]} continue
            set second_name [regsub {\.stage1(_n)?} $name {.stage2\1}]
            if {$second_name eq $name} continue
            foreach other [array names ${kind}_part] {
                if {$other == $chain} continue
                set names [lmap entry [set ${kind}_part($other)] { [lindex $entry 0] getName }]
                set at [lsearch -exact $names $second_name]
                if {$at < 0} continue
                set second [lindex [set ${kind}_part($other)] $at]
                set best -1
                set best_distance 0
                set index 0
                foreach entry [set ${kind}_part($chain)] {
                    set entry_name [[lindex $entry 0] getName]
                    if {![regexp {_sync\.stage} $entry_name]} {
                        set distance [expr {abs([lindex $entry 1] - [lindex $second 1]) + abs([lindex $entry 2] - [lindex $second 2])}]
                        if {$best < 0 || $distance < $best_distance} {
                            set best $index
                            set best_distance $distance
                        }
                    }
                    incr index
                }
                if {$best < 0} { error "scan stitch: no flop to trade for $second_name" }
                set traded [lindex [set ${kind}_part($chain)] $best]
                set ${kind}_part($chain) [lreplace [set ${kind}_part($chain)] $best $best $second]
                set ${kind}_part($other) [lreplace [set ${kind}_part($other)] $at $at $traded]
                incr pairs_joined
            }
        }
    }
}

# order: serpentine in each part, each synchronizer's second stage right behind its first,
# and no chain ending on a first stage
set first_stages 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set parts {}
    foreach part [list $isp_part($chain) $cfg_part($chain)] {
        if {![llength $part]} continue
        set ordered [lmap item [scan_serpentine $part $dbu] { lindex $item 0 }]
        foreach inst [lmap inst $ordered { if {![scan_is_first_stage [$inst getName]]} continue; set inst }] {
            set second_name [regsub {\.stage1(_n)?} [$inst getName] {.stage2\1}]
            set index [lsearch -exact [lmap other $ordered { $other getName }] $second_name]
            if {$index < 0 || $second_name eq [$inst getName]} continue
            set second [lindex $ordered $index]
            set ordered [lreplace $ordered $index $index]
            set at [lsearch -exact $ordered $inst]
            set ordered [linsert $ordered [expr {$at + 1}] $second]
        }
        lappend parts $ordered
    }
    set last_part [lindex $parts end]
    if {[scan_is_first_stage [[lindex $last_part end] getName]]} {
        set keep [lsearch -all -inline -not -regexp [lmap inst $last_part { $inst getName }] $first_stage_pattern]
        if {![llength $keep]} { error "scan stitch: chain $chain ends in synchronizer first stages only" }
        set mover [$block findInst [lindex $keep end]]
        set at [lsearch -exact $last_part $mover]
        set last_part [concat [lreplace $last_part $at $at] [list $mover]]
        set parts [lreplace $parts end end $last_part]
        incr first_stages
    }
    set chain_parts($chain) $parts
}

# stitching
set lockups 0
set wire_total 0.0
set report [open $scan_report w]
puts $report "# chain position instance clock inverting kind"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $in_net
    }
    set previous_net $in_net
    set previous_at $pin(scan_in,$chain)
    set previous_clock ""
    set element_names {}
    set position 0
    set wire 0.0
    foreach part $chain_parts($chain) {
        foreach inst $part {
            set clock [scan_net_root [[$inst findITerm CLK] getNet]]
            lassign [scan_center $inst] x y
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                # Lockup latch on the launching flop's own clock: open while that clock is
                # low, it holds the bit through the next rising edge of either clock.
                set launch [$block findInst [lindex $element_names end]]
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
                lassign [scan_center $launch] lx ly
                $latch setLocation [expr {($lx + $x) / 2}] [expr {($ly + $y) / 2}]
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $previous_net
                [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
                set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
                [$latch findITerm Q] connect $previous_net
                puts $report "$chain $position scan_lockup_$chain $previous_clock no lockup"
                incr position
                incr lockups
            }
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous_net
            set wire [expr {$wire + abs($x - [lindex $previous_at 0]) + abs($y - [lindex $previous_at 1])}]
            set qn [$inst findITerm QN]
            set previous_net [$qn getNet]
            if {$previous_net eq "NULL"} {
                set previous_net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
                $qn connect $previous_net
            }
            # SDFH has only QN, so every flop inverts the bit it shifts on.
            puts $report "$chain $position [string map {\\ {}} [$inst getName]] $clock yes flop"
            lappend element_names [$inst getName]
            set previous_clock $clock
            set previous_at [list $x $y]
            incr position
        }
    }

    # The port keeps its output buffer, which now takes the last flop's QN in place of the tie.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set old_inputs {}
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            if {[$input getNet] ne "NULL"} { lappend old_inputs [$input getNet] }
            $input disconnect
            $input connect $previous_net
            set out_buffer $driver
        } else {
            $iterm disconnect
        }
    }
    if {![info exists out_buffer]} {
        set out_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
        [$out_buffer findITerm A] connect $previous_net
        [$out_buffer findITerm Y] connect $out_net
    }
    set out_at $pin(scan_out,$chain)
    $out_buffer setLocation [expr {[lindex $out_at 0] + round(2.0 * $dbu)}] [lindex $out_at 1]
    $out_buffer setPlacementStatus PLACED
    unset out_buffer
    set wire [expr {$wire + abs([lindex $out_at 0] - [lindex $previous_at 0]) + abs([lindex $out_at 1] - [lindex $previous_at 1])}]

    # Tie cells left without a load go.
    foreach net $old_inputs {
        if {[llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $loads]} continue
        set driver [scan_driver $net]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $net
    }

    set chain_wire($chain) [expr {$wire / $dbu}]
    set wire_total [expr {$wire_total + $wire / $dbu}]
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts $report [format "# summary: chains %d, lengths %s, max %d, min %d, spread %.2f%%, lockups %d" \
    $scan_chain_count [join $lengths ,] $longest $shortest $spread $lockups]
close $report
$tie_net setDoNotTouch $tie_dont_touch
global_connect

puts [format "scan stitch: %d flops in %d chains of %d to %d (spread %.2f%%), %d lockup latches" \
    $total $scan_chain_count $shortest $longest $spread $lockups]
puts [format "scan stitch: %d TAP flops and %d output registers left out (%s)" \
    [expr {$left_out - [llength $held_registers]}] [llength $held_registers] [join $held_registers ", "]]
puts [format "scan stitch: clk_isp %d, clk_cfg %d flops; %d synchronizer pairs joined; %d chain ends moved off a synchronizer's first stage" \
    [dict get $clock_count clk_isp] $cfg_total $pairs_joined $first_stages]
puts [format "scan stitch: chain wire %.0f um by Manhattan distance (%s um a chain), SE from %s" $wire_total \
    [join [lmap chain [lsort -integer [array names chain_wire]] { format %.0f $chain_wire($chain) }] " "] $scan_enable_name]
