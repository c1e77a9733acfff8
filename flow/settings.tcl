# Flow settings for mar_top, by stage

# platform
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform_dir $vt }]
set macro_masters {fakeram_256x128 fakeram7_256x32}
set macro_lefs [lmap name $macro_masters { format %s/lef/%s.lef $platform_dir $name }]
set lib_files {}
foreach vt {R L SL} {
    foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                   SIMPLE_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
        lappend lib_files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach name $macro_masters { lappend lib_files $platform_dir/lib/NLDM/$name.lib }
set top mar_top
set flow_sdc constraints/mar_func.sdc
set out_dir build/flow
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF*}

# floorplan
set core_utilization 0.53
set core_aspect 1.5
# Cell area that the outline is sized for when the netlist is smaller (a stand-in top).
set least_cell_area [expr {[info exists ::env(LEAST_CELL_AREA)] ? $::env(LEAST_CELL_AREA) : 0}]
set core_margin 1.08
set site asap7sc7p5t
set macro_row {u_band_hist u_guide0 u_guide1 u_guide2 u_coef0 u_coef1 u_coef2 u_coef3}
set pin_channel 12.0
set pair_gap 2.16
set macro_halo 1.0
set corridor_width 18.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M1-M7
set clock_layers M4-M7

# pins
set west_ports {s_axis_* cfg_* tck tms tdi tdo tdo_en trst_n scan_* clk_isp clk_cfg isp_rst_n cfg_rst_n}
set east_ports {m_axis_*}
set north_ports {stats_in_*}
set south_ports {stats_out_*}
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set mesh_width 1.6
set mesh_pitch 25.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# placement
set place_density 0.62
set place_threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set clock_wire_layer M5
set place_repair_timing 1
