# Power of the routed layout at the all-band rows of the workload run, by unit and by kind
# Run: make power-breakdown, after the sign-off power check has written its folder (POWER_SIGNOFF)

proc fail {message} {
    puts "power_breakdown: FAIL: $message"
    exit 1
}

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set signoff_dir [setting POWER_SIGNOFF build/signoff-power]
set design [setting POWER_DESIGN build/flow/final.def]
set hold_list [setting POWER_HOLD_LIST build/checks/hold_buffers/buffers_final.tsv]
set out_dir [setting POWER_OUT build/checks/power_breakdown]
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set grade_sdc [setting POWER_GRADE constraints/mar_grade_1060.sdc]
set sdc constraints/mar_func.sdc
set limits [setting POWER_LIMITS signoff/mar.limits.toml]
set spef $signoff_dir/parasitics/TT.spef
set activity $signoff_dir/activity/activity.tcl
set report $signoff_dir/report.json
foreach file [list $design $grade_sdc $sdc $limits $spef $activity $report] {
    if {![file readable $file]} { fail "cannot read $file" }
}
file mkdir $out_dir

# the sign-off figure and the macro power that the limits add
set handle [open $report]
set text [read $handle]
close $handle
if {![regexp {"power_mw": *([0-9.eE+-]+)} $text -> signoff_mw]} { fail "$report has no power_mw figure" }
set macro_added [dict create]
set section ""
set handle [open $limits]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} continue
    if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> name value]} {
        dict set macro_added $name $value
    }
}
close $handle

# design, typical libraries, the func mode's drivers and loads, extracted wires
set macros [setting POWER_MACROS {fakeram_256x128 fakeram7_256x32}]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform_dir/lef/$macro.lef }
read_def $design
foreach vt {R L SL} {
    foreach group {AO_%sVT_TT_nldm_211120.lib.gz INVBUF_%sVT_TT_nldm_220122.lib.gz OA_%sVT_TT_nldm_211120.lib.gz
                   SIMPLE_%sVT_TT_nldm_211120.lib.gz SEQ_%sVT_TT_nldm_220123.lib} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro $macros { read_liberty $platform_dir/lib/NLDM/$macro.lib }
read_sdc $grade_sdc
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# The sign-off activity file sets the density and duty of every pin from the gate-level
# run. It fills an array in the namespace so, which must exist before it is sourced.
namespace eval ::so {}
source $activity
report_worst_slack -max > /dev/null

# hold buffers: the report's list where it exists, else the repair's names
set hold_buffers [dict create]
if {[file readable $hold_list]} {
    set handle [open $hold_list]
    foreach line [lrange [split [read $handle] \n] 1 end] {
        if {$line ne ""} { dict set hold_buffers [lindex [split $line \t] 0] 1 }
    }
    close $handle
    set hold_source [file tail $hold_list]
} else {
    foreach cell [get_cells -quiet hold*] { dict set hold_buffers [get_full_name $cell] 1 }
    set hold_source "cell names hold*"
}

proc is_gate {cell} { string match ICG* [get_property $cell ref_name] }
proc is_register {cell} {
    expr {![is_gate $cell] && [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] > 0}
}
proc inputs {cell} { get_pins -quiet -of_objects $cell -filter "direction == input" }

# clock network from each clock source; registers behind a gate are marked gated
set network [dict create]
set gated [dict create]
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        foreach net [get_nets -quiet [get_full_name $source]] { lappend queue [list $net 0] }
    }
}
set seen [dict create]
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net behind_gate
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        if {[get_property $cell ref_name] in $macros} continue
        if {[get_property $pin is_register_clock] && ![is_gate $cell]} {
            dict set gated $cell_name $behind_gate
            continue
        }
        if {[is_register $cell]} continue
        dict set network $cell_name 1
        set next [expr {$behind_gate || [is_gate $cell]}]
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            foreach out_net [get_nets -quiet -of_objects $output] { lappend queue [list $out_net $next] }
        }
    }
}

# The cell that drives a pin, past buffers and inverters.
proc origin {pin} {
    for {set step 0} {$step < 4} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { return "" }
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} { return "" }
        set cell [get_cells -of_objects $driver]
        set cell_inputs [inputs $cell]
        if {[llength $cell_inputs] != 1} { return $cell }
        set pin [lindex $cell_inputs 0]
    }
    return ""
}

# An enable flop's D comes from a mux or gate that has the flop's own output among its inputs.
proc has_feedback {cell} {
    set name [get_full_name $cell]
    set d [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    if {$d eq ""} { return 0 }
    set mux [origin $d]
    if {$mux eq "" || [get_full_name $mux] eq $name} { return 0 }
    foreach pin [inputs $mux] {
        set source [origin $pin]
        if {$source ne "" && [get_full_name $source] eq $name} { return 1 }
    }
    return 0
}

# units by name
proc unit_of_name {name} {
    set top [lindex [split $name .] 0]
    switch -glob -- $top {
        u_guide* - u_coef* - u_band_hist { return wrappers }
        u_collar_* { return u_bist }
        u_solver - u_moment - u_output - u_linebuf - u_band - u_regs - u_bist - u_stats - u_tap { return $top }
    }
    return ""
}

# kinds, and units of the named cells
set kind [dict create]
set unit [dict create]
set cells [get_cells *]
foreach cell $cells {
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    if {$ref in $macros} {
        set this macros
    } elseif {[dict exists $network $name]} {
        set this "clock network"
    } elseif {[dict exists $hold_buffers $name]} {
        set this "hold buffers"
    } elseif {[is_register $cell]} {
        if {[dict exists $gated $name] && [dict get $gated $name]} {
            set this "gated flops"
        } elseif {[has_feedback $cell]} {
            set this "free-running enable flops"
        } else {
            set this "other free-running flops"
        }
    } else {
        set this "other combinational"
    }
    dict set kind $name $this
    set by_name [unit_of_name $name]
    if {$by_name ne ""} {
        dict set unit $name $by_name
    } elseif {$this eq "clock network"} {
        dict set unit $name "clock tree"
    }
}

# Logic without a unit in its name takes the unit of the nearest register or macro that it
# feeds, breadth first from their data inputs.
set level {}
foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $unit $name] || [dict get $unit $name] eq "clock tree"} continue
    foreach pin [inputs $cell] {
        if {![get_property $pin is_register_clock]} { lappend level [list $pin [dict get $unit $name]] }
    }
}
while {[llength $level] > 0} {
    set next {}
    foreach item $level {
        lassign $item pin owner
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            if {[dict exists $unit $name] || [dict get $kind $name] ni {"hold buffers" "other combinational"}} continue
            dict set unit $name $owner
            foreach input [inputs $cell] { lappend next [list $input $owner] }
        }
    }
    set level $next
}

# power of every instance, in mW; a macro gets the limits' addition on top of Liberty
set kinds {"free-running enable flops" "other free-running flops" "gated flops" "clock network" "hold buffers"
           "other combinational" macros}
set units {u_solver u_moment u_output u_linebuf u_band u_regs u_bist wrappers u_stats u_tap "clock tree" other}
set sums [dict create]
set scene [sta::cmd_scene]
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tunit\tkind\tinternal_mw\tswitching_mw\tleakage_mw\tadded_mw\ttotal_mw"
foreach cell $cells {
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    set this [dict get $kind $name]
    set owner [expr {[dict exists $unit $name] ? [dict get $unit $name] : "other"}]
    lassign [sta::instance_power $cell $scene] internal switching leakage
    set row [list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
                 [expr {[dict exists $macro_added $ref] ? [dict get $macro_added $ref] : 0.0}]]
    lappend row [tcl::mathop::+ {*}$row]
    # fill, decap and taps draw nothing and are not counted
    if {[lindex $row end] == 0} continue
    foreach key [list [list $owner $this] [list $owner all] [list all $this] {all all}] {
        dict incr sums [concat $key count]
        set old [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0 0 0 0 0}}]
        dict set sums $key [lmap a $old b $row { expr {$a + $b} }]
    }
    puts $table [join [concat [list $name $ref $owner $this] [lmap value $row { format %.6f $value }]] \t]
}
close $table

proc sum {key index} {
    expr {[dict exists $::sums $key] ? [lindex [dict get $::sums $key] $index] : 0.0}
}
proc count {key} {
    expr {[dict exists $::sums [concat $key count]] ? [dict get $::sums [concat $key count]] : 0}
}

puts "power_breakdown: design $design, parasitics $spef, activity $activity, hold buffers from $hold_source"
foreach {title rows} [list kind [lmap this $kinds { list all $this }] unit [lmap owner $units { list $owner all }]] {
    puts [format "power_breakdown: %-26s %7s %9s %9s %9s %9s %9s" "by $title" cells internal switching leakage added total]
    foreach key [concat $rows [list {all all}]] {
        set label [expr {$key eq {all all} ? "total" : [lindex $key [expr {$title eq "kind" ? 1 : 0}]]}]
        puts [format "power_breakdown: %-26s %7d %9.3f %9.3f %9.3f %9.3f %9.3f" $label [count $key] \
                  {*}[lmap index {0 1 2 3 4} { sum $key $index }]]
    }
}

# unit by kind, total mW
set short {enable free gated clock hold comb macros}
puts [format "power_breakdown: %-12s [join [lrepeat [llength $short] %8s] { }] %8s" "unit x kind" {*}$short total]
foreach owner [linsert $units end all] {
    set values [lmap this [linsert $kinds end all] { sum [list $owner $this] 4 }]
    puts [format "power_breakdown: %-12s [join [lrepeat [llength $values] %8.3f] { }]" $owner {*}$values]
}

set total [sum {all all} 4]
set difference [expr {100.0 * ($total - $signoff_mw) / $signoff_mw}]
set verdict [expr {abs($difference) <= 1.0 ? "PASS" : "FAIL"}]
puts [format "power_breakdown: total %.3f mW, sign-off %.3f mW, %+.2f%% (at most 1%%): %s" $total $signoff_mw $difference $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
