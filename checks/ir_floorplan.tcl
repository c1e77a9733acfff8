# Static IR drop of the block before routing, fed at the bump feed points
# Run: IR_DEF=DEF IR_SOURCES=LIST openroad -no_init -exit checks/ir_floorplan.tcl
# (IR_SOURCES from checks/power_sources.py; IR_OUT is the report folder; IR_MACRO_MW gives each
# macro master and the mW added to its Liberty power, IR_GRADE the grade file)

proc fail {message} {
    puts "ir_floorplan: FAIL: $message"
    exit 1
}

foreach name {IR_DEF IR_SOURCES} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} { fail "$name names no readable file" }
}
set out_dir [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "build/checks/ir_floorplan"}]
file mkdir $out_dir
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.2}]

# limits
# The locked drop limit holds at the workload's own power; 3% at 1.25 times that power is
# the same bar, because static drop is linear in current.
set drop_limit_pct 2.4
set workload_scale 1.25
set macro_extra_mw [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : {fakeram_256x128 3.0 fakeram7_256x32 0.0}}]
set grade_sdc [expr {[info exists ::env(IR_GRADE)] ? $::env(IR_GRADE) : "constraints/mar_grade_1200.sdc"}]

# design at the typical corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro [dict keys $macro_extra_mw] { read_lef $platform_dir/lef/$macro.lef }
foreach vt {R L SL} {
    foreach group {AO_%sVT_TT_nldm_211120.lib.gz INVBUF_%sVT_TT_nldm_220122.lib.gz OA_%sVT_TT_nldm_211120.lib.gz
                   SIMPLE_%sVT_TT_nldm_211120.lib.gz SEQ_%sVT_TT_nldm_220123.lib} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro [dict keys $macro_extra_mw] { read_liberty $platform_dir/lib/NLDM/$macro.lib }
read_def $::env(IR_DEF)
read_sdc $grade_sdc
read_sdc constraints/mar_func.sdc

# feed points
# The solver feeds a net over its block pins, so each feed point becomes a pin of 1.6 um
# square on its net's top stripe. The pins go in before parasitics and activity are set,
# because a new port clears both and the solver would then draw the default power.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set half [expr {round(0.8 * $dbu)}]
set points 0
set handle [open $::env(IR_SOURCES)]
foreach line [split [read $handle] \n] {
    if {[llength $line] < 4} { continue }
    lassign $line net_name layer_name x y
    set net [$block findNet $net_name]
    set layer [$tech findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL"} { fail "cannot place the feed point $line" }
    set bterm [odb::dbBTerm_create $net ir_feed_[incr points]]
    $bterm setSigType [$net getSigType]
    set pin [odb::dbBPin_create $bterm]
    $pin setPlacementStatus FIRM
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin $layer [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
}
close $handle
if {$points == 0} { fail "no feed points in $::env(IR_SOURCES)" }

# parasitics
# The platform gives M8 and M9 no resistance, which stops the solver (PSM-0021), so both
# get the value that sign-off uses.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
estimate_parasitics -placement

# power: vectorless for the cells, macros raised to their planned figure
set_power_activity -input -activity $activity -duty 0.5
array set no_keys {}
set scene [sta::parse_scene no_keys]
set cell_mw 0.0
set macro_mw 0.0
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set watts [lindex [sta::instance_power $inst $scene] 3]
    if {[dict exists $macro_extra_mw $master]} {
        # The solver adds a power given here to the power that timing gives the instance, so a
        # macro gets only its planned addition. Its Liberty power would otherwise count twice.
        set extra [expr {[dict get $macro_extra_mw $master] * 1e-3}]
        if {$extra > 0} { set_pdnsim_inst_power -inst $name -power $extra }
        set watts [expr {$watts + $extra}]
        set macro_mw [expr {$macro_mw + $watts * 1e3}]
    } else {
        set cell_mw [expr {$cell_mw + $watts * 1e3}]
    }
}
if {$macro_mw <= 0 || $cell_mw <= 0} { fail "no power for the cells or the macros" }
set total_mw [expr {$cell_mw + $macro_mw}]
puts [format "ir_floorplan: power %.1f mW: standard cells %.1f mW at input activity %s, macros %.1f mW with the planned additions" \
    $total_mw $cell_mw $activity $macro_mw]

# drop on each net
set handle [open $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read $handle] -> supply]} { fail "no nominal voltage in the typical library" }
close $handle
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set worst_pct 0.0
foreach net_name {VDD VSS} {
    set voltage_file $out_dir/$net_name.voltage.csv
    file delete $voltage_file
    analyze_power_grid -net $net_name -voltage_file $voltage_file
    if {![file readable $voltage_file]} { fail "no voltages for $net_name" }
    set handle [open $voltage_file]
    set worst -1.0
    foreach line [lrange [split [read $handle] \n] 1 end] {
        set fields [split $line ,]
        if {[llength $fields] < 2} { continue }
        set volts [lindex $fields end]
        set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} { set worst $drop }
    }
    close $handle
    if {$worst < 0} { fail "cannot read $voltage_file" }
    set pct [expr {100.0 * $worst / $supply}]
    set worst_pct [expr {max($worst_pct, $pct)}]
    puts [format "ir_floorplan: %s worst drop %.2f mV = %.2f%% of %.2f V at the workload's power, %.2f%% at %.2f times it" \
        $net_name [expr {$worst * 1e3}] $pct $supply [expr {$pct * $workload_scale}] $workload_scale]
}

if {$worst_pct > $drop_limit_pct} {
    puts [format "ir_floorplan: FAIL: %.2f%% over the limit of %.1f%% (%.1f%% at %.2f times the power)" \
        $worst_pct $drop_limit_pct [expr {$drop_limit_pct * $workload_scale}] $workload_scale]
    exit 1
}
puts [format "ir_floorplan: PASS: %.2f%% within %.1f%% (%.1f%% at %.2f times the power)" \
    $worst_pct $drop_limit_pct [expr {$drop_limit_pct * $workload_scale}] $workload_scale]
exit 0
