# Parasitics of the routed layout, extracted by OpenROAD from the final DEF
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $out_dir/final.def

# The LEF leaves the cut layers without resistance, so the vias get the platform's.
foreach {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
puts "extract: [llength [[ord::get_db_block] getNets]] nets to $out_dir/final.spef"
