# Picture of the placed layout, drawn by OpenROAD from the DEF
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $out_dir/placed.def

# cells, macros, pins and the top mesh; the lower straps would hide the cells
set display {}
foreach layer {M1 M2 M3 M5 M6 M7 M8} { lappend display -display_option [list Layers/$layer false] }
save_image -resolution 0.1 {*}$display $out_dir/placed.png
