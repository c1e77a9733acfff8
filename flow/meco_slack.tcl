# Metal-only ECO, timing of the changed nets on a saved layout with its parasitics, by mode at SS and FF
source flow/setup.tcl
source flow/report.tcl
set meco_dir [expr {[info exists ::env(MECO_DIR)] ? $::env(MECO_DIR) : "build/meco"}]
set label $::env(MECO_SLACK)
set design_dir $::env(MECO_SLACK_DIR)

read_db $design_dir/final.odb
set ::clock_tree_built 1
set scene_corners {ss ff}
set modes [expr {[info exists ::env(MECO_MODES)] ? $::env(MECO_MODES) : {func shift}}]
source flow/scenes.tcl
source $platform_dir/setRC.tcl
read_spef $design_dir/final.spef
foreach mode $modes { read_sdc -mode $mode [format $mode_sdc $mode] }

# worst path through each changed net, and into each new pin
proc worst {scene side args} {
    set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} { return "-" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set out [open $meco_dir/slack_$label.tsv w]
puts $out "# net\tpin\tscene\tsetup_ps\thold_ps"
set handle [open $meco_dir/routes.tsv]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] branch name anchor pins
    set net [get_nets -quiet $name]
    foreach scene [lsort [lmap scene [get_scenes] { get_name $scene }]] {
        if {[llength $net]} {
            set row [list $name - $scene [worst $scene max -through $net] [worst $scene min -through $net]]
        } else {
            set row [list $name - $scene - -]
        }
        puts $out [join $row \t]
        puts "meco_slack $label: [join $row { }]"
        foreach pin $pins {
            set term [get_pins -quiet [string map {\\ {}} $pin]]
            if {![llength $term]} continue
            set row [list $name $pin $scene [worst $scene max -to $term] [worst $scene min -to $term]]
            puts $out [join $row \t]
            puts "meco_slack $label: [join $row { }]"
        }
    }
}
close $handle
close $out
write_scene_slacks [lmap scene [lsort [get_scenes]] { get_name $scene }] $meco_dir/slack_${label}_scenes.rpt "meco_slack $label"
