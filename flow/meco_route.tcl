# Metal-only ECO, routing: the new branches and nets on M1-M4 in a scratch layout where every other shape is held
source flow/settings.tcl
set_thread_count $place_threads
set meco_dir [expr {[info exists ::env(MECO_DIR)] ? $::env(MECO_DIR) : "build/meco"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $meco_dir/scratch.def

# The scratch layout holds every existing wire as a special net, so the router sees only
# the branch nets and the new nets. It routes every pin of a net anew and keeps no wire that
# it is given, which is why each branch goes in as a net of its own.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} { incr routed }
}
puts "meco_route: $routed nets to route"

# M1 is reached only through V1 at the pins.
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -congestion_report_file $meco_dir/congestion.rpt -verbose
# Each branch meets the held vias of its net on its start pin, which the router reports
# against the scratch layout and cannot clear, so the rounds are bounded; the rule check of
# the spliced result is the one that counts. A branch that starts from a pin which the held
# metal shuts in stops the router at once (DRT-0073), and the stage then puts that pin on
# the avoid list and prepares again.
if {[catch {detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $meco_dir/scratch_drc.rpt \
        -verbose 1 -droute_end_iter 20} message]} {
    puts "meco_route: $message"
    exit 3
}
write_def $meco_dir/scratch_routed.def
