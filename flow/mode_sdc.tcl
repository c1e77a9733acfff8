# Constraints of one mode at one corner as the timer holds them after reading, for the chip's own runs
source flow/settings.tcl
# VIEW_FROM names the folder of another final layout, such as the ECO's
if {[info exists ::env(VIEW_FROM)]} { set out_dir $::env(VIEW_FROM) }
set_thread_count $::env(VIEW_THREADS)
set mode $::env(VIEW_MODE)
set grade $::env(VIEW_GRADE)
set corner $::env(VIEW_CORNER)
source constraints/mar_grade_$grade.sdc
set sdc_file $::env(VIEW_DIR)/mar${grade}_${mode}_$corner.sdc

# This corner's libraries alone, with the final parasitics read before the constraints,
# as sign-off times each corner. The port budgets then count from the register that
# sign-off takes at this corner. The sequential libraries are the make's copies, whose
# clock gates pass the clock with scan enable held, as sign-off's do.
foreach vt {R L SL} {
    foreach group [list AO_%sVT_${corner}_nldm_211120.lib.gz INVBUF_%sVT_${corner}_nldm_220122.lib.gz \
                       OA_%sVT_${corner}_nldm_211120.lib.gz SIMPLE_%sVT_${corner}_nldm_211120.lib.gz] {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
    read_liberty $::env(VIEW_DIR)/liberty/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach name $macro_masters { read_liberty $platform_dir/lib/NLDM/$name.lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $out_dir/final.def
read_spef $out_dir/final.spef

set ::clock_tree_built 1
read_sdc [format $mode_sdc $mode]
write_sdc -digits 4 $sdc_file

# A driver bound to one library by name would not be found by a run at another corner,
# so any such binding is dropped and the cell is found in whichever library is read.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set channel [open $sdc_file w]
puts -nonewline $channel $text
close $channel

set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{?[^\]\}]+} $text]]
puts "mode_sdc: $grade $mode $corner, clk_isp [get_property [get_clocks clk_isp] period] ps, [llength [all_clocks]] clocks, $count driver bindings dropped, [llength $references] reference registers"
