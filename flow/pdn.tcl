# ==========================================================================
# pdn.tcl  Power grid from M1 rails to the M9 bump mesh
# ==========================================================================

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock via arrays break the V6 spacing rule (45 nm) and the M9 wiring
# check, so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Line buffer macros
# --------------------------------------------------------------------------

# The macro supply pins are M4 stripes across the whole width. The core
# M5 straps pass over the macro and take them down with M4-M5 vias.
#
# The core grid's vias stop at this halo. The rows stop 1.08 um from a
# macro (MACRO_ROWS_HALO_Y), so a halo of 1.08 um put the rail of the row
# next to the macro on the halo's edge, and it got no via down from M5 over
# the macro's width: F13's worst VSS drop (3.44%) lay on that rail at
# y = 152.28 under lane 0's macros. Half a row pitch reaches it.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x128 \
    -orient {R0 MY} -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid macros -layers {M4 M5}
