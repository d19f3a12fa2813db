# ============================================================================
# power_grid.tcl  Top grid: M7 over the die, rails in channels
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails and the M5/M6 straps exist only in the top-level region and the
# channels, since the stops block M1 to M6. The M7 straps run over the whole
# die and are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 2.580 -pitch 5.400  -offset 1.200
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.400  -offset 1.200
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.800 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between M6 and M7 at the default cut pitch break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ----------------------------------------------------------------------------
# Stops
# ----------------------------------------------------------------------------
# Each stop's M6 supply pins join the M7 straps that cross it. The core
# grid's straps and rails keep 0.3 um off the stops, since an M5 strap along
# a stop's edge and its vias at the stop's corners broke the spacing to the
# stop's obstruction.
define_pdn_grid -name stops -macro -cells ring_stop -halo {0.3 0.3 0.3 0.3}
add_pdn_connect -grid stops -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# The top's supply pins are its M7 straps alone.
keep_supply_pins M7
