# Slack of each scene: worst setup, setup TNS and worst hold, in ps
proc scene_slacks {scenes} {
    set rows {}
    foreach scene $scenes {
        set row [list $scene]
        foreach side {max min} {
            set worst ""
            set total 0.0
            foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1000000 \
                              -endpoint_path_count 1 -slack_max 0] {
                set slack [get_property $path slack]
                set total [expr {$total + $slack}]
            }
            foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            lappend row $worst $total
        }
        lappend rows $row
    }
    return $rows
}

proc write_scene_slacks {scenes file stage} {
    set out [open $file w]
    puts $out [format "%-12s %10s %12s %10s %12s" scene wns_ps tns_ps hold_ps hold_tns_ps]
    foreach row [scene_slacks $scenes] {
        lassign $row scene wns tns hold hold_tns
        set line [format "%-12s %10.1f %12.1f %10.1f %12.1f" $scene $wns $tns $hold $hold_tns]
        puts $out $line
        puts "$stage: $line"
    }
    close $out
}

# Worst setup slack at the clock gates' enables, which only a built tree shows
proc gate_enable_slack {scenes stage} {
    set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
    if {[llength $pins] == 0} { error "$stage: no clock gate enables found" }
    set paths [find_timing_paths -scenes $scenes -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { error "$stage: no timed path to a clock gate enable" }
    set path [lindex $paths 0]
    puts [format "%s: clock-gate enables: %d gates, worst setup slack %.1f ps at %s" $stage [llength $pins] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
