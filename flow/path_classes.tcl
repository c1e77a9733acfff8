# Setup endpoints below a slack bound, grouped by the unit that launches and the unit
# that captures: $(path_classes label bound_ps file)
proc path_unit {name} {
    set parts [split [regsub -all {\\} $name ""] .]
    if {[llength $parts] <= 2} { return [lindex $parts 0] }
    return [join [lrange $parts 0 1] .]
}

proc path_classes {label bound file} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound]
    set classes [dict create]
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        set points [get_property $path_end points]
        set start_pin [get_property [lindex $points 0] pin]
        set end_pin [get_property $path_end endpoint]
        set start [path_unit [get_full_name $start_pin]]
        set end [path_unit [get_full_name $end_pin]]
        # logic depth: the cells that the data passes, the launching register left out
        set cells {}
        foreach point [lrange $points 1 end] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} { lappend cells [get_full_name [get_cells -of_objects $pin]] }
        }
        # the capturing register's name without indices, such as partial or bias_stage
        set register [lindex [split [regsub -all {\\} [get_full_name $end_pin] ""] .] end]
        regsub {(\[.*|\$.*|/.*)$} $register "" register
        set key "$start -> $end $register"
        if {![dict exists $classes $key]} {
            dict set classes $key [list 0 $slack [llength $cells] [get_full_name $start_pin] [get_full_name $end_pin]]
        }
        lassign [dict get $classes $key] count worst depth from to
        incr count
        if {$slack < $worst} {
            set worst $slack
            set depth [llength $cells]
            set from [get_full_name $start_pin]
            set to [get_full_name $end_pin]
        }
        dict set classes $key [list $count $worst $depth $from $to]
    }
    set channel [open $file w]
    puts $channel "# $label: setup endpoints with slack below $bound ps, by launching and capturing unit"
    puts $channel "# class\tendpoints\tworst slack (ps)\tlogic depth of the worst\tworst from\tworst to"
    set rows {}
    dict for {key value} $classes { lappend rows [list $key {*}$value] }
    foreach row [lsort -real -index 2 $rows] {
        lassign $row key count worst depth from to
        puts $channel [format "%s\t%d\t%.1f\t%d\t%s\t%s" $key $count $worst $depth $from $to]
    }
    close $channel
    puts [format "path classes: %s, %d endpoints below %.0f ps in %d classes" $label [llength $ends] $bound [dict size $classes]]
}
