# ==============================================================
# pdn.tcl  Power grid from M1 rails to M9 straps
# ==============================================================

# Sourced by the floorplan step, with the macros and taps placed.

# --------------------------------------------------------------
# Supplies
# --------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Core grid
# --------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# The pitches are set by the static drop, at about 1.8 W/mm2 of cell and
# macro power fed from bumps 50 um apart. M5 straps every 2.7 um keep the
# M1 and M2 rail runs short, M7 pairs every 10.8 um shorten the M6 runs,
# and M8 and M9 pairs every 6.4 um spread each bump's current.

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 6.40 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 6.40 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array stands 34 nm apart against a 45 nm rule, and
# the default V8 array breaks the wire rules of the GDS.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------

# Every SRAM's supply pins are M4 stripes along its length. On an
# upright macro they run east-west and M5 straps cross them.
define_pdn_grid -name macro_upright -voltage_domains CORE -macro \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_pg_pins -default
add_pdn_stripe -grid macro_upright -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_connect -grid macro_upright -layers {M4 M5}
add_pdn_connect -grid macro_upright -layers {M5 M6}

# On a macro lying on its side the M4 stripes run north-south, so M6
# straps cross them through stacked vias. The first strap pair stands
# 1 um in from the macro's south edge, so that no stacked via lands
# beside the signal pins of a macro whose pins face south or north.
define_pdn_grid -name macro_side -voltage_domains CORE -macro \
    -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0} -grid_over_pg_pins -default
add_pdn_stripe -grid macro_side -layer M6 -width 0.288 -spacing 0.096 -pitch 2.70 -offset 1.000
add_pdn_connect -grid macro_side -layers {M4 M6}
add_pdn_connect -grid macro_side -layers {M6 M7} -cut_pitch 0.078

pdngen
