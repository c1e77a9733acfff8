# Power grid: M1/M2 rails, M5-M7 straps, an M8/M9 mesh under the bumps, and the macros' M4 pins

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump grid
# The bumps stand on a 50 um grid centred on the die, VDD and VSS in a checkerboard, as in
# the IR estimate's feed points. The mesh pitch is an eighth of the bump pitch, and each
# net's straps sit a quarter pitch to either side of the bump rows and columns, so that
# every 16 um pad covers three M9 straps of its own net.
proc bump_origin {low high pitch} {
    set count [expr {max(1, int(($high - $low) / $pitch))}]
    return [expr {($low + $high - ($count - 1) * $pitch) / 2.0}]
}
proc mesh_offset {bump core_low pitch} {
    set first [expr {$bump - $pitch / 4.0 - $core_low}]
    return [expr {$first - floor($first / $pitch) * $pitch}]
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_x [bump_origin [expr {[$die xMin] / $dbu}] [expr {[$die xMax] / $dbu}] $bump_pitch]
set bump_y [bump_origin [expr {[$die yMin] / $dbu}] [expr {[$die yMax] / $dbu}] $bump_pitch]
set m8_offset [mesh_offset $bump_y [expr {[$core yMin] / $dbu}] $mesh_pitch]
set m9_offset [mesh_offset $bump_x [expr {[$core xMin] / $dbu}] $mesh_pitch]

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays put cuts 34 nm apart where the rules want 45, and default V8 arrays
# break the wire rules, so both pairs get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macro grids
# The macros block M1 to M4 only, so the core's M5 to M9 run on over them; the macro grid
# adds M5 straps across the M4 supply pins and joins them to the core's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
