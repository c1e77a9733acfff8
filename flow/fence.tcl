# Fences east of the macro row: the statistics corridor and the strip beside the m_axis pins

set fence_bits {corridor 1 east 2 other 4}
set fence_modules [dict create corridor $corridor_modules east $east_modules]
set fence_ports [dict create corridor [concat $north_ports $south_ports] east $east_ports]

# A register, clock gate or macro belongs to the module that starts its name. Any other
# cell belongs to a fence when every register, macro and output port in its forward cone
# through such cells does. Scan enable pins belong to no fence, because the clock tree step
# builds the scan enable tree anew and would leave its buffers in fences they no longer serve.
proc fence_is_endpoint {master} {
    if {[$master isBlock]} { return 1 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc fence_of_register {name} {
    set module [lindex [split $name .] 0]
    dict for {fence modules} $::fence_modules {
        if {$module in $modules} { return [dict get $::fence_bits $fence] }
    }
    return [dict get $::fence_bits other]
}

proc fence_of_port {name} {
    dict for {fence patterns} $::fence_ports {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return [dict get $::fence_bits $fence] }
        }
    }
    return [dict get $::fence_bits other]
}

# fences reached by the forward cone of a cell, one bit each
proc fence_reach {inst} {
    global fence_reach_cache
    set id [$inst getId]
    if {[info exists fence_reach_cache($id)]} { return $fence_reach_cache($id) }
    set fence_reach_cache($id) 0
    set reach 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} { set reach [expr {$reach | [fence_of_port [$bterm getName]]}] }
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set load [$sink getInst]
            if {[[$sink getMTerm] getName] in $::scan_enable_pins} {
                set reach [expr {$reach | [dict get $::fence_bits other]}]
            } elseif {[fence_is_endpoint [$load getMaster]]} {
                set reach [expr {$reach | [fence_of_register [$load getName]]}]
            } else {
                set reach [expr {$reach | [fence_reach $load]}]
            }
        }
    }
    set fence_reach_cache($id) $reach
    return $reach
}

# Puts every movable cell into the group of its fence, takes cells out of a group they no
# longer belong to, and returns the count of cells regrouped and the size of each group.
# Port buffers join no group, and a buffer that a repair adds mostly takes the group of
# its driver, even where it drives only cells of another fence.
proc fence_assign {} {
    global fence_reach_cache
    array unset fence_reach_cache
    set block [ord::get_db_block]
    set changed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst isFixed] || [$master isBlock]} continue
        # Spare groups keep the fence that their site gave them.
        if {[string match ${::spare_prefix}* [$inst getName]]} continue
        if {[fence_is_endpoint $master]} {
            set reach [fence_of_register [$inst getName]]
        } else {
            set reach [fence_reach $inst]
        }
        set fence ""
        dict for {name bit} $::fence_bits {
            if {$reach == $bit && $name ne "other"} { set fence $name }
        }
        set group [$inst getGroup]
        set current [expr {$group eq "NULL" ? "" : [$group getName]}]
        if {$current eq $fence} continue
        if {$group ne "NULL"} { $group removeInst $inst }
        if {$fence ne ""} {
            [$block findGroup $fence] addInst $inst
        } else {
            # A cell that leaves a fence would be legalized at its edge, far from the cells
            # it now serves, so it first goes to the centre of the cells it is wired to.
            set count 0
            set sum_x 0
            set sum_y 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] && ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach other [[$iterm getNet] getITerms] {
                    if {[[$other getInst] getId] == [$inst getId]} continue
                    set box [[$other getInst] getBBox]
                    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
            if {$count} { $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}] }
        }
        incr changed
    }
    return [list $changed [llength [[$block findGroup corridor] getInsts]] [llength [[$block findGroup east] getInsts]]]
}
