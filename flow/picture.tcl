# Picture of the placed or the routed layout, drawn by OpenROAD from the DEF
source flow/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
if {[info exists ::env(PICTURE_DIR)]} { set out_dir $::env(PICTURE_DIR) }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# Placed: cells, macros, pins and the top mesh, since the lower straps would hide the cells.
# Routed: the signal wires, without the straps and mesh above M4.
if {$stage eq "placed"} {
    read_def $out_dir/placed.def
    set hidden {M1 M2 M3 M5 M6 M7 M8}
} else {
    read_def $out_dir/final.def
    set hidden {M8 M9}
}
set display {}
foreach layer $hidden { lappend display -display_option [list Layers/$layer false] }
save_image -resolution 0.1 {*}$display $out_dir/$stage.png
