# ============================================================================
# pdn.tcl : osuna_a2a grid with the M8 and M9 mesh
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The rows that end at an SRAM's pin edge are fed from one side only, and
# hold the banks' clock and input buffers. At 10.8 um an end stood up to
# 10.6 um from its last M5 strap, and a clock buffer there read 2.46% of
# static drop (run t32), so M5 stands at 5.4 um as in the partitions.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.800 -offset 0.513
# At 43.2 um on M8 and M9 and 21.6 um on M7 the static drop reached 3.4%
# (run t6), over the top's 2.2%, spread across the SRAM row.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 4.000 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays above M6 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The banks' M4 supply stripes take the core grid's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions stand on the port buffer strip. Their M6 supply pins take M7 straps,
# which an M8 strap over each partition joins to the M9 mesh.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells a2a_port \
  -grid_over_boundary
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.256 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid partition -layer M8 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 4.000
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114
