# Synthesis of mar_top or mar2k_top at SS (0.63 V, 100 C) with RVT, LVT and SLVT cells.
# Inputs come from the environment: SYNTH_RTL (files), SYNTH_TOP, SYNTH_SDC (files), SYNTH_OUT (folder),
# SYNTH_THREADS, SYNTH_PARAMS (NAME=VALUE words for the top) and SYNTH_MACROS (the top's SRAM masters).

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries, standard cells first so that the time unit is ps
foreach vt {R L SL} {
    foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                   SIMPLE_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro $::env(SYNTH_MACROS) { read_liberty $lib_dir/$macro.lib }
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $::env(SYNTH_MACROS) { read_lef $::env(PLATFORM_DIR)/lef/$macro.lef }

# cells left out
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come in by a swap after the floorplan.
# Clock gates are instantiated in the RTL and kept, never inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF*}

set_thread_count $::env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set params {}
foreach word $::env(SYNTH_PARAMS) { lappend params -parameter $word }
read_rtl -top $::env(SYNTH_TOP) {*}$params {*}$::env(SYNTH_RTL)
link_design

# Keep every instantiated clock gate, an always-enabled one too.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# Keep the revision fields' tie cells, both of each bit, and the bit's net, so that no
# constant is folded into the logic that reads it and a metal change can move the net.
set ties [get_cells -hierarchical -quiet -filter "ref_name =~ TIE*"]
if {[llength $ties] != 24} { error "synth: [llength $ties] revision tie cells, 24 expected" }
set_dont_touch $ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $ties -filter "direction == output"]]

# read_sdc runs each file alone, seeing only the script's global variables, so the grade
# file that sets them (every file but the last) is sourced by the script itself.
foreach file [lrange $::env(SYNTH_SDC) 0 end-1] { source $file }
read_sdc -read_dir /opt/signoff [lindex $::env(SYNTH_SDC) end]

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/synth.v
