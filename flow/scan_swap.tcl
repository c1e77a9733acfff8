# Scan flops: each DFFHQN becomes its SDFH twin of the same drive and threshold.
# The chains are stitched after global placement; until then SI is tied low, and SE
# takes the internal scan enable, the net that already drives the clock gates' SE pins.

set block [ord::get_db_block]
set db [ord::get_db]

# internal scan enable, by the clock gates that it drives
set scan_enable_net ""
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    if {$scan_enable_net eq ""} { set scan_enable_net $net } elseif {[$net getName] ne [$scan_enable_net getName]} {
        error "scan swap: clock gates have more than one SE net ([$net getName], [$scan_enable_net getName])"
    }
}
if {$scan_enable_net eq ""} { error "scan swap: no clock gate shows the internal scan enable" }

# tie-low cell for the SI pins
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_low]
[$tie findITerm L] connect $tie_net

# dbInst swapMaster refuses masters with more pins, so each flop is made anew under its
# own name and wired to the same nets.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        lappend flops [list $inst $drive $vt]
    }
}
foreach flop $flops {
    lassign $flop inst drive vt
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "scan swap: no SDFH twin for [[$inst getMaster] getName]" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
    [$inst findITerm SE] connect $scan_enable_net
    [$inst findITerm SI] connect $tie_net
}
set swapped [llength $flops]
global_connect

set left 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "scan swap: $left DFFHQN flops left" }
puts "scan swap: $swapped flops now SDFH, SE on [$scan_enable_net getName]"
