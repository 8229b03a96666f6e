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
# together between the M5 straps, offset from them so the stacked vias from
# M2 to M5 find room.
#
# The M5 pitch is set by the SRAMs. A fakeregfile_64x64 draws 9.6 mA per
# rail through its 18 M4 rails (0.53 mA each), and a strap feeds a rail
# through 2 cuts (5.9 ohm) and then along the rail (5.1 ohm/um) to the
# macro's centre. At a 5.4 um pitch one strap crossed u_hdr_nc.u_high,
# 1.13 um from its centre: 0.53 mA x (5.9 + 5.7) ohm = 6.2 mV, or 0.88 %
# of 0.7 V, as measured. At 1.8 um four straps cross every macro, the
# nearest within 0.9 um of its centre, and the same rail ladder gives
# 2.4 mV (0.34 %) against the partition's 0.5 %. The offset keeps the
# straps clear of the pair pins at the middle of the south edge.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.198 -pitch 10.8 -offset 3.15
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 1.8  -offset 0.45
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
