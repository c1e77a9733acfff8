# Placed mar_top against its constraints, macros and supplies, in the mode CHECK_MODE
source flow/setup.tcl

set mode $::env(CHECK_MODE)
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

read_db $out_dir/placed.odb
set block [ord::get_db_block]

# Queries under -quiet keep quiet about an empty match, so they are counted here.
set empty_queries {}
foreach command {get_cells get_pins get_nets get_ports get_clocks get_lib_cells} {
    rename $command ci_real_$command
    proc $command {args} [format {
        set found [ci_real_%1$s {*}$args]
        if {"-quiet" in $args && ![llength $found]} { lappend ::empty_queries "%1$s $args" }
        return $found
    } $command]
}

# constraints
set sdc_file constraints/mar_$mode.sdc
with_output_to_variable sdc_output { read_sdc $sdc_file }
foreach line [split $sdc_output \n] {
    if {[regexp {WARNING|Warning|not found} $line]} { fail "SDC of $mode: $line" }
}
foreach query $empty_queries { fail "SDC of $mode: $query matches nothing" }

# check_setup also lists the reset inputs, which a set_max_delay from their unclocked port
# times, so an endpoint with a slack counts as constrained.
with_output_to_variable setup_output { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
set bounded 0
# The spare flops' clock pins sit on a tie-low cell, so they are unclocked by design; each
# is counted, and the unclocked count must equal the number of spare flops.
set spare_flops [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_*_sdfh*]]
set spare_unclocked 0
foreach line [split $setup_output \n] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line] || [string trim $line] eq ""} continue
    if {[regexp {^Warning: There are (\d+) unclocked register/latch pins} $line -> count] && $count == $spare_flops} continue
    if {[regexp {^\s+(spare_\S+_sdfh\d+/CLK)$} $line -> name]} {
        incr spare_unclocked
        continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        set pin [ci_real_get_pins -quiet $name]
        set slack [expr {[llength $pin] ? [get_property $pin slack_max] : ""}]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            incr bounded
        } else {
            fail "$mode: unconstrained endpoint $name"
        }
        continue
    }
    fail "$mode: $line"
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
    if {[$inst getOrient] ni {R0 MY MX R180}} { fail "macro $name has orientation [$inst getOrient]" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { fail "macro $name is off the manufacturing grid" }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[llength $macros] != [llength $macro_row]} { fail "[llength $macros] macros placed, the floorplan has [llength $macro_row]" }

# supplies
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {![$net isSpecial]} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on signal net [$net getName]"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![llength [$net getSWires]]} { fail "supply net [$net getName] has no grid" }
}

# legality of the standard cells
if {[catch { check_placement } message]} { fail "check_placement: $message" }

puts [format "ci flow %s: %d macros, %d supply pins, %d endpoints bounded by set_max_delay alone, %d spare flops unclocked" \
    $mode [llength $macros] $supply_pins $bounded $spare_flops]
if {[llength $failures]} { error "ci flow $mode: [llength $failures] failures" }
puts "ci flow $mode: PASS"
