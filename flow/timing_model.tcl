# Timing model of the final mar_top at one corner (SS, TT or FF)
source flow/settings.tcl
# VIEW_FROM names the folder of another final database, such as the ECO's
if {[info exists ::env(VIEW_FROM)]} { set out_dir $::env(VIEW_FROM) }
set_thread_count $::env(VIEW_THREADS)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# This corner's libraries alone. With several corners loaded, the fast model takes the
# slow clock-to-output, which hides hold at the chip. The macros have a typical view only.
foreach vt {R L SL} {
    foreach group [list AO_%sVT_${corner}_nldm_211120.lib.gz INVBUF_%sVT_${corner}_nldm_220122.lib.gz \
                       OA_%sVT_${corner}_nldm_211120.lib.gz SIMPLE_%sVT_${corner}_nldm_211120.lib.gz \
                       SEQ_%sVT_${corner}_nldm_220123.lib] {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach name $macro_masters { read_liberty $platform_dir/lib/NLDM/$name.lib }
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
    layout_hook_session
}

read_db $out_dir/final.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_spef $out_dir/final.spef

# func constraints, without the input drivers
set ::clock_tree_built 1
set ::sdc_no_drivers 1
read_sdc [format $mode_sdc func]
write_sdc $view_dir/logs/model_$corner.sdc

write_timing_model -library_name ${top}_$corner $view_dir/${top}_$corner.lib
puts "timing_model: $corner [file size $view_dir/${top}_$corner.lib] bytes"
