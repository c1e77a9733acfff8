# Clock tree of the block in one mode at one corner: insertion delay, skew and the slew at every tree pin
# Run: CLOCK_DESIGN=DEF|ODB CLOCK_MODE=func CLOCK_CORNER=TT [CLOCK_SPEF=SPEF] [CLOCK_MACROS="MASTER ..."]
#      openroad -no_init -exit checks/clock_report.tcl

proc fail {message} {
    puts "clock_report: FAIL: $message"
    exit 1
}

foreach name {CLOCK_DESIGN CLOCK_MODE CLOCK_CORNER} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set design $::env(CLOCK_DESIGN)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set out_dir [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/checks/clock_report"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/mar_$mode.sdc"}]
set grade_sdc [expr {[info exists ::env(CLOCK_GRADE)] ? $::env(CLOCK_GRADE) : "constraints/mar_grade_1200.sdc"}]
if {$corner ni {SS TT FF}} { fail "corner $corner is not one of SS TT FF" }
foreach file [concat $design $grade_sdc $sdc $spef] {
    if {![file readable $file]} { fail "cannot read $file" }
}
file mkdir $out_dir

# limits, in ps
# register and macro clock pins at the typical corner; every tree pin at every corner is
# held to the SDC's set_max_transition -clock_path where one is set
set typical_slew_limit 60.0
# a leaf of a built tree drives far fewer pins than this
set leaf_fanout_limit 64

# design and libraries of the corner
set macros [expr {[info exists ::env(CLOCK_MACROS)] ? $::env(CLOCK_MACROS) : {fakeram_256x128 fakeram7_256x32}}]
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro $macros { read_lef $platform_dir/lef/$macro.lef }
    read_def $design
}
foreach vt {R L SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
# The macros have a typical view only, which serves every corner.
foreach macro $macros { read_liberty $platform_dir/lib/NLDM/$macro.lib }

# constraints, with every clock-path max_transition recorded
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -regexp $args {^-}]
        lappend ::clock_path_limits [lindex $values 0] [lrange $values 1 end]
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_sdc $grade_sdc
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# The clock-path limit of the SDC, the tightest where several are set.
set sdc_limit ""
foreach {value objects} $clock_path_limits {
    if {$sdc_limit eq "" || $value < $sdc_limit} { set sdc_limit $value }
}

# clock network, walked from each source through buffers, inverters, gates and muxes
proc walk_clock {clock} {
    set nets {}
    set queue {}
    foreach source [get_property $clock sources] {
        lappend queue {*}[get_nets -quiet [get_full_name $source]]
    }
    set seen [dict create]
    set sinks {}
    set tree_pins {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} { continue }
        set name [get_full_name $net]
        if {[dict exists $seen $name]} { continue }
        dict set seen $name 1
        set loads 0
        foreach pin [get_pins -quiet -of_objects $net] {
            lappend tree_pins $pin
            if {[get_property $pin direction] ne "input"} { continue }
            incr loads
            set cell [get_cells -of_objects $pin]
            set gate [string match ICG* [get_property $cell ref_name]]
            if {[get_property $pin is_register_clock] && !$gate} {
                lappend sinks $pin
                continue
            }
            if {!$gate && [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] > 0} { continue }
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                lappend queue {*}[get_nets -quiet -of_objects $output]
            }
        }
        lappend nets [list $name $loads]
    }
    list $nets $sinks $tree_pins
}

set status 0
set on_tree [dict create]
set table [open $out_dir/${mode}_$corner.tsv w]
puts $table "clock\tpin\tcell\tkind\tslew_ps"
puts "clock_report: mode $mode, corner $corner, parasitics $parasitics, SDC clock-path max_transition [expr {$sdc_limit eq "" ? "not set" : "$sdc_limit ps"}]"
# Build the timing graph first; pin properties crash on a design that was never timed.
report_worst_slack -max > /dev/null

# Clock gates pass the clock in the trace, whatever the mode holds on their enables.
# OpenSTA drops an ICG's rising CLK to GCLK arc once case analysis holds ENA or SE at a
# constant (scan_en holds every SE at 1 in shift), and the registers behind the gate would
# then have no arrival. The enables are set to unknown here, so the tree is timed as
# sign-off times it.
suppress_message STA 1521
set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
set enables {}
foreach gate $gates {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {ENA SE}} { lappend enables $pin }
    }
}
set held_enables [llength [lsearch -all -not [lmap pin $enables { sta::pin_sim_logic_value $pin }] X]]
foreach pin $enables { set_logic_dc $pin }
puts "clock_report: [llength $gates] clock gates, $held_enables of their enable pins held by the mode and traced as unknown"

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lassign [walk_clock $clock] nets sinks tree_pins
    if {[llength $sinks] == 0} { fail "$clock_name reaches no register or macro clock pin" }
    foreach pin $sinks { dict set on_tree [get_full_name $pin] 1 }

    # a built tree
    set widest [lindex [lsort -integer -index 1 -decreasing $nets] 0]
    if {[lindex $widest 1] > $leaf_fanout_limit} {
        puts "clock_report: FAIL: $clock_name has no clock tree: net [lindex $widest 0] drives [lindex $widest 1] pins (a built tree drives at most $leaf_fanout_limit)"
        set status 1
    }

    # insertion delay and skew at the register and macro clock pins
    set latencies {}
    set early ""
    set unreached {}
    foreach pin $sinks {
        set late [get_property $pin arrival_max_rise]
        set first [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $first]} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        # Case analysis can stop the clock before a pin, which then has no finite arrival.
        if {abs($late) == Inf || abs($first) == Inf} {
            lappend unreached [get_full_name $pin]
            continue
        }
        lappend latencies $late
        if {$early eq "" || $first < $early} { set early $first }
    }
    if {[llength $unreached] > 0} {
        puts "clock_report: FAIL: $clock_name does not reach [llength $unreached] clock pins in this mode, such as [lindex $unreached 0]"
        set status 1
    }
    if {[llength $latencies] == 0} { fail "$clock_name reaches no clock pin in this mode" }
    set latencies [lsort -real $latencies]
    set total 0.0
    foreach value $latencies { set total [expr {$total + $value}] }
    set low [lindex $latencies 0]
    set high [lindex $latencies end]
    puts [format "clock_report: %s: %d clock pins, insertion delay min %.1f max %.1f mean %.1f ps, skew %.1f ps (early arrivals from %.1f ps)" \
        $clock_name [llength $sinks] $low $high [expr {$total / [llength $latencies]}] [expr {$high - $low}] $early]

    # slew at every pin of the tree
    set sink_names [dict create]
    foreach pin $sinks { dict set sink_names [get_full_name $pin] 1 }
    set worst_pin ""
    set worst_slew -1.0
    set over 0
    foreach pin $tree_pins {
        set name [get_full_name $pin]
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} { fail "no slew at $name" }
        set kind [expr {[dict exists $sink_names $name] ? "clock pin" : "tree"}]
        puts $table [format "%s\t%s\t%s\t%s\t%.1f" $clock_name $name [get_property [get_cells -quiet -of_objects $pin] ref_name] $kind $slew]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
        set limits {}
        if {$corner eq "TT" && $kind eq "clock pin"} { lappend limits $typical_slew_limit }
        if {$sdc_limit ne ""} { lappend limits $sdc_limit }
        foreach limit $limits {
            if {$slew > $limit} {
                if {[incr over] <= 10} { puts [format "clock_report: %s %s %s slew %.1f ps over %.1f ps" $clock_name $kind $name $slew $limit] }
                break
            }
        }
    }
    puts [format "clock_report: %s: %d tree pins on %d nets, worst slew %.1f ps at %s, %d over the limit" \
        $clock_name [llength $tree_pins] [llength $nets] $worst_slew $worst_pin $over]
    if {$over > 0} { set status 1 }
}
close $table

# register and macro clock pins that no clock's tree reaches, such as an open clock pin
# The spare flops that no clock reaches (their clock pins on a tie-low cell) are left out
# by name and counted.
set spare_prefix spare_
set off_tree {}
set spare_clock_pins 0
foreach pin [get_pins -hierarchical -quiet -filter "is_register_clock == 1" *] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    if {[dict exists $on_tree [get_full_name $pin]]} { continue }
    if {[string match ${spare_prefix}* [get_full_name $pin]]} {
        incr spare_clock_pins
        continue
    }
    lappend off_tree [get_full_name $pin]
}
puts "clock_report: $spare_clock_pins spare flop clock pins left out"
# CLOCK_SPARES_OFF: the number of spare flops that no clock reaches (all but those an ECO uses)
if {[info exists ::env(CLOCK_SPARES_OFF)] && $spare_clock_pins != $::env(CLOCK_SPARES_OFF)} {
    puts "clock_report: FAIL: $spare_clock_pins spare flop clock pins are on no clock tree, $::env(CLOCK_SPARES_OFF) expected"
    set status 1
}
if {[llength $off_tree] > 0} {
    puts "clock_report: FAIL: [llength $off_tree] register or macro clock pins are on no clock tree, such as [lindex $off_tree 0]"
    set status 1
}

puts "clock_report: mode $mode, corner $corner: [expr {$status ? "FAIL" : "PASS"}]"
exit $status
