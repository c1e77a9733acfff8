# Abstract of the final mar_top for the chip's floorplan and router
source flow/settings.tcl
# VIEW_FROM names the folder of another final database, such as the ECO's
if {[info exists ::env(VIEW_FROM)]} { set out_dir $::env(VIEW_FROM) }
set_thread_count $::env(VIEW_THREADS)

read_db $out_dir/final.odb
# Every layer in use is closed over the whole die, so the chip reaches the block only at
# its edge pins and routes around it.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$top.lef
puts "abstract: [file size $::env(VIEW_DIR)/$top.lef] bytes"
