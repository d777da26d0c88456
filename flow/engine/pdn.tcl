source flow/engine/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAPS
# One VDD and one VSS strap in each 96-track period, both inside the 64 free tracks, so no
# supply shape enters a reserved band. Straps of 0.544 um with 1 um between them.
set tracks [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set period [expr {96 * 0.064}]
set m7_offset [expr {[lindex $tracks 8] / double($dbu)}]

# CORE GRID
# Spine cells: M1 and M2 rails, M5 and M6 straps, then M7 between the bands and the M8 and
# M9 mesh that carries the supply from the bumps. M5 and M6 repeat every 2.7 um and M8
# every 6 um, so that both nets reach the 6 um strips along the die edges.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch $period -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.8 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm spacing, wider than pdngen's default array, and V8 needs its own pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# LANE GRID
# Lanes have their supply pins on M6. The core's M7, M8 and M9 straps run on over the
# lanes, and the lane grid only drops M6 to M7 vias where they cross the lane pins.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells fde_lane -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# CHECKS
# The engine is fed from bumps on M9, so its nets have no block pins.
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals
save_stage pdn
