# Constraints of one mode as the timer holds them after reading, for the chip's own runs
source flow/setup.tcl
# VIEW_FROM names the folder of another final database, such as the ECO's
if {[info exists ::env(VIEW_FROM)]} { set out_dir $::env(VIEW_FROM) }
set_thread_count $::env(VIEW_THREADS)
set mode $::env(VIEW_MODE)
set grade $::env(VIEW_GRADE)
source constraints/mar_grade_$grade.sdc
set sdc_file $::env(VIEW_DIR)/mar${grade}_$mode.sdc

# Scenes at SS and FF as in the final slack report, so the port budgets take the same
# reference registers.
read_db $out_dir/final.odb
set ::clock_tree_built 1
set scene_corners {ss ff}
set modes [list $mode]
source flow/scenes.tcl
write_sdc -mode $mode -digits 4 $sdc_file

# The drivers come out bound to the SS library by name, which a run at TT or FF does not
# load, so the binding is dropped and the cell is found in whichever library is read.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set channel [open $sdc_file w]
puts -nonewline $channel $text
close $channel
puts "mode_sdc: $grade $mode, clk_isp [get_property [get_clocks clk_isp] period] ps, [llength [all_clocks]] clocks, $count drivers"
