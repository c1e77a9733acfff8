# Hold buffers of a saved stage, grouped by the endpoint of the worst hold path through each
# Run: make hold-report [HOLD_STAGE=cts]; HOLD_FLOW names a layout saved outside build/flow

source flow/setup.tcl
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "final"}]
if {[info exists ::env(HOLD_FLOW)]} { set out_dir $::env(HOLD_FLOW) }
set report_dir [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : "build/checks/hold_buffers"}]

proc fail {message} {
    puts "hold_buffers: FAIL: $message"
    exit 1
}

if {$stage ni {cts final}} { fail "HOLD_STAGE is $stage, not cts or final" }
foreach file [concat $out_dir/$stage.odb [expr {$stage eq "final" ? "$out_dir/final.spef" : ""}]] {
    if {![file readable $file]} { fail "cannot read $file" }
}
file mkdir $report_dir

# design and scenes
# tap holds the paths of func and mbist, shift those of the scan chains and of the
# crossings between clk_isp and clk_cfg, as in the repairs.
read_db $out_dir/$stage.odb
set ::clock_tree_built 1
set scene_corners {ff ss}
set modes $repair_modes
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$stage eq "final"} {
    read_spef $out_dir/final.spef
} else {
    estimate_parasitics -placement
}
# again with wire loads, for port budgets from the register nearest the mean arrival
foreach mode $modes { read_sdc -mode $mode [format $mode_sdc $mode] }

# hold buffers, by the name that the repair gives them
set buffers [get_cells -quiet hold*]
if {[llength $buffers] == 0} { fail "$stage.odb has no hold buffers" }

# endpoint classes, tried in this order
set classes {
    macro_data     "macro write data"
    macro_control  "macro address and enables"
    scan           "scan path"
    input_port     "input port"
    isp_cfg        "clk_isp and clk_cfg in shift"
    isp_register   "register to register, clk_isp"
    other          "other"
}

proc classify {start end start_clock end_clock} {
    set start_port [$start is_top_level_port]
    set end_port [$end is_top_level_port]
    if {!$end_port} {
        set pin_name [get_property $end lib_pin_name]
        if {[get_property [get_cells -of_objects $end] ref_name] in $::macro_masters} {
            return [expr {[string match wd_in* $pin_name] ? "macro_data" : "macro_control"}]
        }
        if {$pin_name eq "SI"} { return scan }
    }
    if {($start_port && [string match scan_* [get_full_name $start]]) || ($end_port && [string match scan_* [get_full_name $end]])} {
        return scan
    }
    if {$start_port} { return input_port }
    set clocks [lsort [list $start_clock $end_clock]]
    if {$clocks eq {clk_cfg clk_isp}} { return isp_cfg }
    if {$clocks eq {clk_isp clk_isp} && !$end_port} { return isp_register }
    return other
}

# Early or late arrival of a clock's rising edge at a clock pin, or the earliest arrival
# at an input port, in ps.
proc arrival {pin scene clock side} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name edge rise_early rise_late fall_early fall_late]} continue
        if {$name ne $clock} continue
        if {[$pin is_top_level_port]} {
            foreach value [list $rise_early $fall_early] { if {[string is double -strict $value]} { lappend found $value } }
        } elseif {$edge eq "^"} {
            lappend found [expr {$side eq "early" ? $rise_early : $rise_late}]
        }
    }
    if {[llength $found] == 0} { fail "no arrival of $clock at [get_full_name $pin] in $scene" }
    tcl::mathfunc::min {*}$found
}

# worst hold path through each buffer at FF, over the modes
set table [open $report_dir/buffers_$stage.tsv w]
puts $table "buffer\tclass\tmode\tstartpoint\tendpoint\tslack_ff\tlaunch_ff\tcapture_ff\tlaunch_ss\tcapture_ss"
set count {}
set times {}
set untimed {}
foreach buffer $buffers {
    set name [get_full_name $buffer]
    set output [lindex [get_pins -of_objects $buffer -filter "direction == output"] 0]
    set worst ""
    foreach mode $modes {
        set path_end [lindex [find_timing_paths -through $output -path_delay min -scenes ${mode}_ff \
                                  -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq ""} continue
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $mode $path_end] }
    }
    if {$worst eq ""} {
        lappend untimed $name
        dict incr count other
        puts $table "$name\tother\t-\t-\t-\t-\t-\t-\t-\t-"
        continue
    }
    lassign $worst slack mode path_end
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_clock [get_name [get_property $path_end startpoint_clock]]
    set end_clock [get_name [get_property $path_end endpoint_clock]]
    set class [classify $start $end $start_clock $end_clock]
    dict incr count $class

    # launch at the register's clock pin or the port, capture at the endpoint's clock pin
    set launch $start
    if {![$start is_top_level_port]} {
        set launch [lindex [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] 0]
    }
    set capture [get_property $path_end endpoint_clock_pin]
    set row [list $name $class $mode [get_full_name $start] [get_full_name $end] [format %.1f $slack]]
    foreach corner $scene_corners {
        set launch_at [arrival $launch ${mode}_$corner $start_clock early]
        set capture_at [expr {[$end is_top_level_port] ? "" : [arrival $capture ${mode}_$corner $end_clock late]}]
        foreach side {launch capture} value [list $launch_at $capture_at] {
            lappend row [expr {$value eq "" ? "-" : [format %.1f $value]}]
            if {$value ne ""} { dict lappend times [list $class $side $corner] $value }
        }
    }
    puts $table [join $row \t]
}
close $table

# summary
proc spread {values} {
    if {[llength $values] == 0} { return "-" }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "%.1f (%.1f to %.1f)" $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
puts "hold_buffers: $stage, [llength $buffers] hold buffers, [llength $untimed] on no timed hold path"
puts [format "hold_buffers: %-30s %7s  %-24s %-24s %-24s %-24s" class buffers "launch FF (ps)" "capture FF (ps)" \
    "launch SS (ps)" "capture SS (ps)"]
foreach {class label} $classes {
    set number [expr {[dict exists $count $class] ? [dict get $count $class] : 0}]
    set cells {}
    foreach corner $scene_corners {
        foreach side {launch capture} {
            set key [list $class $side $corner]
            lappend cells [spread [expr {[dict exists $times $key] ? [dict get $times $key] : {}}]]
        }
    }
    puts [format "hold_buffers: %-30s %7d  %-24s %-24s %-24s %-24s" $label $number {*}$cells]
}
