# Metal-only ECO, result: rule and wiring checks, final database, netlists and parasitics
source flow/setup.tcl
set meco_dir [expr {[info exists ::env(MECO_DIR)] ? $::env(MECO_DIR) : "build/meco"}]

read_def $meco_dir/spliced.def
hook design

# checks
# The rule check reads the whole layout. The wiring check also counts the dead ends that
# the cuts leave on tie nets of one pin, and its log lists them.
drt::check_drc -output_file $meco_dir/drc.rpt
set violations 0
set handle [open $meco_dir/drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $handle
puts "meco: rule check, $violations violations"
set faults [hook wiring_check]
puts "meco: wiring check, [expr {$faults eq "" ? "not run" : "$faults faults"}]"

# final database and netlists
write_db $meco_dir/final.odb
write_def $meco_dir/final.def
write_verilog $meco_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $meco_dir/final_pg.v

# parasitics, as the routing stage extracts them
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $meco_dir/final.spef
if {$violations > 0} { error "meco: $violations rule violations left, see $meco_dir/drc.rpt" }
