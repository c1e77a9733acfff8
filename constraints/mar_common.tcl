# Constraints of mar_top common to all modes, which each mode file sources after setting sdc_mode
# Units are those of the ASAP7 libraries: ps and fF.

if {![info exists sdc_mode]} { error "mar_common.tcl: set sdc_mode before sourcing it" }
foreach name {isp_period_ps isp_setup_uncertainty_ps pixel_delay_ps alpha_delay_ps stats_delay_ps} {
    if {![info exists ::$name]} { error "mar_common.tcl: $name is not set; read a grade file (mar_grade_*.sdc) first" }
}
set scan_mode [expr {$sdc_mode in {shift capture}}]

# The register that holds a control bit, found by name in the flat netlist, and the
# value to set on its output pin (inverted where the flop gives QN).
proc mar_register_output {pattern value} {
    set pins {}
    foreach cell [get_cells -quiet $pattern] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            # A tie cell split off in placement takes the name of the register it feeds.
            if {[get_property $pin lib_pin_name] ni {Q QN}} continue
            lappend pins $pin
        }
    }
    if {[llength $pins] != 1} { error "$pattern: expected one register output, found [llength $pins]" }
    set pin [lindex $pins 0]
    if {[get_property $pin lib_pin_name] eq "QN"} { set value [expr {1 - $value}] }
    list $value $pin
}

# clocks
if {$scan_mode} {
    set isp_period 10000
    set cfg_period 10000
} else {
    set isp_period $::isp_period_ps
    set cfg_period 4000
}
set tck_period 20000
create_clock -name clk_isp -period $isp_period [get_ports clk_isp]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
create_clock -name tck -period $tck_period [get_ports tck]

# Setup uncertainty is 3% of each period, rounded up to 0.1 ps; in function the grade gives clk_isp's.
set isp_uncertainty [expr {$scan_mode ? ceil($isp_period * 0.3) / 10.0 : $::isp_setup_uncertainty_ps}]
foreach clock {clk_isp clk_cfg tck} uncertainty [list $isp_uncertainty [expr {ceil($cfg_period * 0.3) / 10.0}] \
        [expr {ceil($tck_period * 0.3) / 10.0}]] {
    set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# case analysis
switch $sdc_mode {
    func {
        set_case_analysis 0 [get_ports scan_en] ;# scan shift is off
        set_case_analysis {*}[mar_register_output u_tap.test_mode* 0] ;# test mode bit of the TAP is clear
        set_case_analysis {*}[mar_register_output u_bist.bist_sel* 0] ;# the datapath owns the memory ports
    }
    mbist {
        set_case_analysis 0 [get_ports scan_en] ;# scan shift is off
        set_case_analysis {*}[mar_register_output u_tap.test_mode* 0] ;# test mode bit of the TAP is clear
        set_case_analysis {*}[mar_register_output u_bist.bist_sel* 1] ;# the BIST owns the memory ports
    }
    tap {
        set_case_analysis 0 [get_ports scan_en] ;# scan shift is off, TAP registers free
    }
    shift {
        set_case_analysis 1 [get_ports scan_en] ;# the tester shifts the chains
        set_case_analysis {*}[mar_register_output u_tap.test_mode* 1] ;# test mode is static during scan
    }
    capture {
        set_case_analysis 0 [get_ports scan_en] ;# the capture cycle itself
        set_case_analysis {*}[mar_register_output u_tap.test_mode* 1] ;# test mode is static during scan
    }
    default { error "unknown sdc_mode $sdc_mode" }
}

# drivers and loads
# The block's timing views are written with sdc_no_drivers set. OpenROAD's write_timing_model
# counts the clock port's driver into every arc, and the chip then counts its own a second time.
if {![info exists ::sdc_no_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_load 20 [get_ports m_axis_*]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM macros have a typical view only, so they carry 10% instead of 5%.
set macro_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# port budgets, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set isp_clock [at_mean_arrival clk_isp]
set cfg_clock [at_mean_arrival clk_cfg]
set tck_clock [at_mean_arrival tck]

# pixel stream in
set s_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$isp_clock -max $::pixel_delay_ps $s_in
set_input_delay {*}$isp_clock -min 0 $s_in
set_output_delay {*}$isp_clock -max $::pixel_delay_ps [get_ports s_axis_tready]
set_output_delay {*}$isp_clock -min 0 [get_ports s_axis_tready]

# alpha stream out
set m_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$isp_clock -max $::alpha_delay_ps $m_out
set_output_delay {*}$isp_clock -min 0 $m_out
set_input_delay {*}$isp_clock -max $::alpha_delay_ps [get_ports m_axis_tready]
set_input_delay {*}$isp_clock -min 0 [get_ports m_axis_tready]

# statistics pass-through
set stats_in [get_ports {stats_in_data* stats_in_valid}]
set stats_out [get_ports {stats_out_data* stats_out_valid}]
set_input_delay {*}$isp_clock -max $::stats_delay_ps $stats_in
set_input_delay {*}$isp_clock -min 0 $stats_in
set_output_delay {*}$isp_clock -max $::stats_delay_ps $stats_out
set_output_delay {*}$isp_clock -min 0 $stats_out

# register port
set cfg_in [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_out [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_clock -max 2000 $cfg_in
set_input_delay {*}$cfg_clock -min 0 $cfg_in
set_output_delay {*}$cfg_clock -max 2000 $cfg_out
set_output_delay {*}$cfg_clock -min 0 $cfg_out

# TAP
set_input_delay {*}$tck_clock -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tck_clock -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_clock -max 10000 [get_ports {tdo tdo_en}]
set_output_delay {*}$tck_clock -min 0 [get_ports {tdo tdo_en}]

# scan ports, a fifth of the clk_isp period in each direction
set scan_budget [expr {0.2 * $isp_period}]
set_input_delay {*}$isp_clock -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$isp_clock -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$isp_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$isp_clock -min 0 [get_ports scan_out*]
# The tester reads the scan outputs only while it shifts. In the other modes chain 11 ends
# on clk_cfg flops, whose path to the clk_isp budget would keep setup with hold cut.
if {$sdc_mode ne "shift"} {
    set_false_path -to [get_ports scan_out*] ;# observed only in shift
}

# asynchronous inputs
# The resets enter two-flop synchronizers in their own domain, so they need only a bound
# on the wire to the first stage, and no hold check against a clock that they ignore.
set_max_delay -ignore_clock_latency $isp_period -from [get_ports isp_rst_n] ;# one clk_isp period to its synchronizer
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n] ;# one clk_cfg period to its synchronizer
set_false_path -hold -from [get_ports {isp_rst_n cfg_rst_n}] ;# asynchronous, synchronized inside
# trst_n clears the TAP registers asynchronously; its release is bounded to half a tck
# period, and removal is not checked because the tester holds tck still around it.
set_max_delay -ignore_clock_latency [expr {$tck_period / 2}] -from [get_ports trst_n] ;# release within half a tck period
set_false_path -hold -from [get_ports trst_n] ;# tck is still while trst_n is released

# clock crossings
# clk_isp, clk_cfg and tck are asynchronous to each other, except in shift and capture,
# where the tester runs clk_isp and clk_cfg in phase. The groups say so, and -allow_paths
# keeps the crossings timed, so that the bounds below still hold them. Every crossing
# passes a two-flop synchronizer or is data held steady by a synchronized handshake (the
# committed set, the BIST results while done is high, test mode during scan), so the
# receiving clock's hold check means nothing. Setup keeps a bound of one period of the
# faster clock, so that held data settles before its synchronized control arrives.
if {!$scan_mode} {
    set_clock_groups -asynchronous -allow_paths -group clk_isp -group clk_cfg -group tck ;# three unrelated clock sources
    set_max_delay -ignore_clock_latency $isp_period -from [get_clocks clk_cfg] -to [get_clocks clk_isp] ;# committed set and its request
    set_max_delay -ignore_clock_latency $isp_period -from [get_clocks clk_isp] -to [get_clocks clk_cfg] ;# acknowledge, set request and status events
    set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_isp] ;# asynchronous, synchronized crossing
    set_false_path -hold -from [get_clocks clk_isp] -to [get_clocks clk_cfg] ;# asynchronous, synchronized crossing
} else {
    set_clock_groups -asynchronous -allow_paths -group {clk_isp clk_cfg} -group tck ;# tck is unrelated to the tester clocks
}
set_max_delay -ignore_clock_latency $isp_period -from [get_clocks tck] -to [get_clocks clk_isp] ;# BIST run bit and test mode
set_max_delay -ignore_clock_latency $isp_period -from [get_clocks clk_isp] -to [get_clocks tck] ;# BIST done and results
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_isp] ;# asynchronous, synchronized crossing
set_false_path -hold -from [get_clocks clk_isp] -to [get_clocks tck] ;# asynchronous, synchronized crossing
set_max_delay -ignore_clock_latency $cfg_period -from [get_clocks tck] -to [get_clocks clk_cfg] ;# test mode into the register port
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_cfg] ;# test mode is static while it matters

# In capture the tester pulses either clk_isp or clk_cfg in a cycle, never both, so a
# path between them is launched and captured in different cycles and cannot race: hold
# is not checked across, while setup stays timed at the tester period.
if {$sdc_mode eq "capture"} {
    set_false_path -hold -from [get_clocks clk_isp] -to [get_clocks clk_cfg] ;# one capture clock a cycle
    set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_isp] ;# one capture clock a cycle
}
