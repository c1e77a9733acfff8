# Flow settings for mar_top and mar2k_top, by stage

# block: mar (mar_top) or mar2k (mar2k_top), from the Makefile's BLOCK
set flow_block [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "mar"}]
if {$flow_block ni {mar mar2k}} { error "settings: FLOW_BLOCK is $flow_block, not mar or mar2k" }

# platform
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform_dir $vt }]
set macro_masters {fakeram_256x128 fakeram7_256x32}
if {$flow_block eq "mar2k"} {
    set macro_masters {fakeram7_256x256 fakeram_256x64}
}
set macro_lefs [lmap name $macro_masters { format %s/lef/%s.lef $platform_dir $name }]
set lib_files {}
foreach vt {R L SL} {
    foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                   SIMPLE_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
        lappend lib_files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
set ff_lib_files {}
foreach vt {R L SL} {
    foreach group {AO_%sVT_FF_nldm_211120.lib.gz INVBUF_%sVT_FF_nldm_220122.lib.gz OA_%sVT_FF_nldm_211120.lib.gz
                   SIMPLE_%sVT_FF_nldm_211120.lib.gz SEQ_%sVT_FF_nldm_220123.lib} {
        lappend ff_lib_files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
# The macros have one Liberty view, which serves both corners.
foreach name $macro_masters {
    lappend lib_files $platform_dir/lib/NLDM/$name.lib
    lappend ff_lib_files $platform_dir/lib/NLDM/$name.lib
}
set top mar_top
set flow_sdc constraints/mar_func.sdc
set out_dir build/flow
set modes {func mbist tap shift capture}
set mode_sdc constraints/mar_%s.sdc
# Synthesis, placement, the tree, repair and routing close at the 1.2 GHz grade, whose
# budgets are tighter on every path than the 1.06 GHz grade's.
set grade_sdc constraints/mar_grade_1200.sdc
if {$flow_block eq "mar2k"} {
    set top mar2k_top
    set out_dir build/flow2k
}
source $grade_sdc
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF*}

# floorplan
# The outline is release 1.1's, which the chip has placed. It came from 53%
# utilization at 1.5:1, and later netlists must fit it.
set core_size {222.372 148.230}
set outline {aspect 1.5}
set pin_list flow/pins.txt
set core_utilization 0.53
set core_margin 1.08
set site asap7sc7p5t
set macro_row {u_band_hist u_guide0 u_guide1 u_guide2 u_coef0 u_coef1 u_coef2 u_coef3}
set pin_channel 12.0
set channel_mouth {}
set pair_gap 2.16
set macro_halo 1.0
set corridor_width 18.0
set corridor_gap 2.0
set corridor_modules {u_stats}
set east_modules {}
set west_modules {u_moment u_solver}
set scan_enable_pins {SE}
set scan_cfg_chain 11
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M1-M7
set clock_layers M4-M7
# The derivative keeps the base's die height, pin sides and pin order. Its core width is
# (cells + 20,253.2 um2 of macros) / 0.53 / 148.230 um at its first synthesis, rounded
# to a site. The corridor keeps the base's distance from the east edge, so it stands
# clear of the macro row, and the pins above and below it move with it.
if {$flow_block eq "mar2k"} {
    set core_size {359.424 148.230}
    set outline {height 150.390}
    set first_synthesis_area 7981.8
    set pin_list flow/pins_2k.txt
    set corridor_gap 15.018
    set channel_mouth {8.0 16.0 0.0}
    # the alpha stream's register slice stands beside the m_axis pins
    set east_modules {g_alpha_slice}
}

# pins
set west_ports {s_axis_* cfg_* tck tms tdi tdo tdo_en trst_n scan_* clk_isp clk_cfg isp_rst_n cfg_rst_n}
set east_ports {m_axis_*}
set north_ports {stats_in_*}
set south_ports {stats_out_*}
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# power grid
# bumps, straps and mesh
set bump_pitch 50.0
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.300
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_pitch 7.2
set m7_offset 1.0
set mesh_width 2.0
set mesh_pitch [expr {$bump_pitch / 8}]
set macro_m5_width 0.12
set macro_m5_pitch 1.08
set macro_m5_offset 1.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# placement
# The fences leave about 15,300 um2 of rows west of the corridor for 9,500 um2 of cells
# (62%), so the target density stands above that to give the placer room.
set place_density 0.66
set place_threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set clock_wire_layer M5
set place_repair_timing 1
# Price of speed in area for the repairs, left at the tool's default where empty
set area_per_period {}
if {$flow_block eq "mar2k"} {
    set area_per_period 10
}
# Input ports whose port buffer is a delay cell, under dont_touch so that the repairs keep
# it. In the derivative the corridor's registers are clocked about 25 ps after the
# reference register of the stats_in budgets at FF, and hold repair gave each stats_in bit
# one or two buffers (407 to 414 in all).
set delay_input_ports {}
set delay_input_cell HB4xp67_ASAP7_75t_R
if {$flow_block eq "mar2k"} {
    set delay_input_ports {stats_in_data*}
}

# spare cells
# A group stands at each site (x y in um, the centre of the group), so that every cell
# lies within 30 um of one with 4 um to spare for legalization. The floorplan document
# (Spare cells) derives the grid.
set spare_prefix spare_
set spare_sites {}
# below the macro row: two rows 28 um apart along x, the second staggered
lappend spare_sites {15 13} {43 13} {71 13} {99 13} {127 13} {155 13} {183 13}
lappend spare_sites {3 51} {29 51} {57 51} {85 51} {113 51} {141 51} {169 51}
# pin channels, and the strip below u_band_hist
lappend spare_sites {16.44 86} {16.44 128} {64.04 86} {64.04 128} {111.64 86} {111.64 128} {159.24 86} {159.24 128}
lappend spare_sites {6 90}
# statistics corridor and the strip east of it
lappend spare_sites {194 16} {194 46} {194 76} {194 106} {194 136}
lappend spare_sites {213 16} {213 46} {213 76} {213 106} {213 136}
# control logic: the register file's write decode, line-buffer control, output unit, BIST
lappend spare_sites {6 74} {6 103} {16.44 107} {111.64 107} {64.04 142}
# The derivative's grid follows the same rules over its wider strip, its pin channels and
# the zone between the macro row and the corridor.
if {$flow_block eq "mar2k"} {
    set spare_sites {}
    foreach x {15 43 71 99 127 155 183 211 239 267 295} { lappend spare_sites [list $x 13] }
    foreach x {3 29 57 85 113 141 169 197 225 253 281 309} { lappend spare_sites [list $x 51] }
    foreach x {24.8 105.46 186.12 266.78} { lappend spare_sites [list $x 86] [list $x 128] }
    lappend spare_sites {6 74} {6 103} {12 80} {16 60} {24.8 107}
    lappend spare_sites {314.5 86} {314.5 128}
    foreach y {16 46 76 106 136} { lappend spare_sites [list 331 $y] [list 350.3 $y] }
}

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
# With the gated branches of release 1.2 a skew bound of 30 ps left launch and capture
# about 28 ps apart on the hold paths. 20 ps (15 gave the same tree) took the hold
# buffers from 2,610 to 1,521, for 19 ps of setup at the flow's SS timing.
set cts_max_skew 20
set cts_max_slew 50
# Hold repair pads only the ends that miss its margin. At 10 ps the inputs from
# stats_in_data lost 6 ps between global routing and extraction and ended at +4.1 ps;
# 14 ps ended at +8.6 ps for 801 hold buffers (15 ps: +9.9 ps, 928).
set hold_margin 14
# The derivative's hold repair took 1,370 to 1,430 buffers at 14 ps, most on the stats_in
# inputs, within the solver and on the scan paths, so it pads to 12 ps.
if {$flow_block eq "mar2k"} {
    set hold_margin 12
}
set setup_margin 15
# Repairs run on tap and shift alone, at SS and FF, to keep memory near 5 GB (all ten
# scenes took 21 GB). tap leaves the BIST select and test mode free, so its paths take in
# those of func and mbist; shift adds hold between clk_isp and clk_cfg to those of capture.
set repair_modes {tap shift}
set clock_follow {clk_cfg clk_isp shift_ss}
set clock_follow_buffer BUFx4_ASAP7_75t_L
# Wrapper input registers: the least lag of their early edge behind the macro pin's late
# edge at FF, in ps. With a lag of 0, a macro whose clock shares only the first levels of
# the tree with its registers still falls inside the hold margin. At 8, global routing
# took two macros' pins back under it (264 buffers); 14 kept them clear.
set macro_input_lag 14.0
set macro_input_buffer BUFx4_ASAP7_75t_L
set macro_input_rounds 4
# In the derivative global routing took the guide1 and guide2 pins back under a lag of 14
# (397 hold buffers on their write data), so it keeps 20.
if {$flow_block eq "mar2k"} {
    set macro_input_lag 20.0
}
# Scan chains are reordered on the arrivals of shift at FF, in runs over windows of the
# core's width. Within a run, a leaf less than the tolerance later than the latest one left
# may come first where it lies nearer.
set scan_order_scene shift_ff
set scan_order_window 60
set scan_order_tolerance 0.5

# routing
set route_signal_layers M2-M7
set route_clock_layers M4-M7
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
# The derivative's long nets gained slew between global and detailed routing, up to 0.44 ns
# against the 0.32 ns limit on u_band_hist's read_done, so its repair on the global routes
# keeps a fifth of each limit in hand. Its east strip lies 160 um from the output unit, and
# the regrouping after repair moved a slew buffer of m_tdata[1] there, which left the
# register driving 166 um of wire (0.324 ns), so it repairs once more after the regrouping.
set route_repair_options {}
set route_repair_again 0
if {$flow_block eq "mar2k"} {
    set route_repair_options {-slew_margin 20}
    set route_repair_again 1
}
# Resistance of one via on each cut layer in ohms, the platform's timing values. The
# router's own extraction leaves vias out, and its routed hold at FF read up to 5.5 ps
# above sign-off's, so the final parasitics are extracted with them by OpenROAD.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
# Filler cells of each threshold flavour, which fill the gaps next to cells of that flavour.
set fill_cells {}
foreach vt {R L SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${name}_ASAP7_75t_$vt }
}
