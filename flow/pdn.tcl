# ---------------------------------------------------------------------------
# pdn.tcl  Block power grid with SRAM supply connections
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage 2_4_scan.odb

# ---------------------------------------------------------------------------
# Global connections
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The SRAM array and periphery supplies both run from VDD.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Metal1 rails join the vertical TopMetal1 stripes, which are the block's
# supply pins. TopMetal2 belongs to the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -spacing 35.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The horizontal Metal5 stripes cross the whole core and the SRAMs. They
# run parallel to the rails, so they stand in a grid of their own: in the
# core grid the generator looks for rail connections on Metal5 and stops
# with PDN-0179.
# Each stripe lies between two rails (0.79 um above a row edge, pitch and
# pair step whole rows). A stripe over a rail put its TopVia1 array on top
# of the rail's via stack, and the merged cuts broke TV1.a (0.42 um).
define_pdn_grid -name metal5 -voltage_domains CORE
add_pdn_stripe -grid metal5 -layer Metal5 -width 2.20 -pitch 52.92 -offset 9.45 -spacing 20.48
add_pdn_connect -grid metal5 -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM supply pins
# ---------------------------------------------------------------------------

# VDD!, VDDARRAY! and VSS! run upright on Metal4 over the full macro. The
# core grid's Metal5 stripes cross them, and this grid adds the vias.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACRO) -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

write_stage 2_5_pdn.odb
