# Scan chain order of the final mar_top, traced through the routed database
source flow/settings.tcl
# VIEW_FROM names the folder of another final database, such as the ECO's
if {[info exists ::env(VIEW_FROM)]} { set out_dir $::env(VIEW_FROM) }
set_thread_count $::env(VIEW_THREADS)

read_db $out_dir/final.odb
set block [ord::get_db_block]
set view_file $::env(VIEW_DIR)/$top.scan_chains
set scan_chain_count 12

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Clock port behind a clock pin, through the tree's buffers, inverters and clock gates
proc clock_root {net} {
    global clock_root_cache
    set key [$net getName]
    if {[info exists clock_root_cache($key)]} { return $clock_root_cache($key) }
    set root ""
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set root [[lindex $bterms 0] getName]
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set root [clock_root [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set root [clock_root [[$inst findITerm A] getNet]]
            } else {
                set root [plain_name [$inst getName]]
            }
        }
    }
    set clock_root_cache($key) $root
    return $root
}

# The next chain element behind a net: an SI pin, a lockup latch's D pin or a scan_out
# port, reached through buffers and inverters. Returns {kind object inversions}. The net
# also feeds the logic, and exactly one chain element must hang on it.
proc chain_loads {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $inversions] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list lockup $inst $inversions]
        } elseif {[regexp {^(BUF|HB)} $master] || [string match INV* $master]} {
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set flip [string match INV* $master]
            lappend found {*}[chain_loads [$output getNet] [expr {$inversions + $flip}]]
        }
    }
    return $found
}

# walk each chain from scan_in
set view [open $view_file w]
puts $view "# Scan chains of $top, traced in the routed layout by flow/scan_view.tcl"
puts $view "# inverted: the element holds, or the port shows, the complement of the bit applied at scan_in"
puts $view "# chain position instance clock inverted kind"
set totals {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { error "scan view: no net on scan_in\[$chain\]" }
    set net [$scan_in getNet]
    set inversions 0
    set position 0
    set flops 0
    set visited [dict create]
    while 1 {
        set loads [chain_loads $net $inversions]
        if {[llength $loads] != 1} {
            error "scan view: chain $chain position $position: [llength $loads] chain elements on net [$net getName]"
        }
        lassign [lindex $loads 0] kind object inversions
        set inverted [expr {$inversions % 2 ? "yes" : "no"}]
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                error "scan view: chain $chain ends at [$object getName]"
            }
            puts $view "$chain $position [$object getName] - $inverted out"
            break
        }
        set name [plain_name [$object getName]]
        if {[dict exists $visited $name]} { error "scan view: chain $chain passes $name twice" }
        dict set visited $name 1
        set clock [clock_root [[$object findITerm CLK] getNet]]
        puts $view "$chain $position $name $clock $inverted $kind"
        incr position
        if {$kind eq "flop"} {
            incr flops
            set output [$object findITerm QN]
            incr inversions
        } else {
            set output [$object findITerm Q]
        }
        set net [$output getNet]
        if {$net eq "NULL"} { error "scan view: chain $chain stops at $name" }
    }
    lappend totals $flops
}
close $view
puts "scan_view: $scan_chain_count chains of [join $totals ,] flops, [tcl::mathop::+ {*}$totals] in all"
