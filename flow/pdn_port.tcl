# ============================================================================
# pdn_port.tcl
# Partition power grid, M1 to M5
# ============================================================================

source flow/platform.tcl

set out $::env(OUT)
read_db $out/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# The M5 straps are the partition's supply pins. The top crosses them with
# M6, and they cross the macros' M4 rails here. M3 straps tie the M2 rails
# together between the M5 straps. Their pitch is three M5 pitches and each
# pair stands midway between two M5 pairs, 1.4 um clear of the stacked vias
# from M2 to M5. At a 10.8 um pitch (run 16) the M3 pair near x = 122 um
# fell onto an M5 pair's via stacks, and the router ended there and 3 um
# from another stack with M3 spacing violations and two M2 shorts.
#
# The M5 pitch is set by the clock buffers in the pin channels. With the
# SRAMs' power at the specification's estimate, the routed partition of
# run 10 (5.4 um pitch) dropped 3.65 mV on VDD (0.52 %) and 3.86 mV on VSS
# (0.55 %) at clkbuf_sram_3, in the pin channel next to the macro row and
# 3 um along the M2 rail from the nearest strap, against the partition's
# 0.5 %. At 3.552 um (74 M5 tracks) no cell is more than 1.8 um from a
# strap. A 1.8 um pitch (run 14) crowded M3 and M4 with via stacks until
# detailed route did not converge. The 36 straps stand symmetric about the
# middle of the south edge, with the pair pins in the gap there, and end
# within 1.1 um of the east and west edges.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.198 -pitch 10.656 -offset 2.772
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 3.552 -offset 1.032
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb
