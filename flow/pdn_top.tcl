# ============================================================================
# pdn_top.tcl
# Top power grid to M9 and bump feed points
# ============================================================================

source flow/platform.tcl

set out $::env(OUT)
read_db $out/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# M5 straps serve the spine's rows only, since the partitions obstruct M5.
# M6 crosses the partitions' M5 supply pins, M7 joins M6 to the mesh, and
# M8 and M9 carry the bump current at a 10 um pitch per net, so every
# 16 um pad covers at least one strap of its own net.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 3.400 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 3.400 -pitch 10.0 -offset 2.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default cut arrays break the via spacing rules above M6
# (V6 wants 45 nm between cuts, V8 74 nm), so the cut pitch is given.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

define_pdn_grid -name partition -macro -voltage_domains CORE -cells lpm_port \
    -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# Bumps stand in columns 20 um apart that alternate VDD and VSS, and in rows
# 40 um apart, so each rail has a bump every 40 um both ways. The pattern
# is centred on the die, with the outer rows over the macro rows. Sign-off
# takes each bump as points on the M9 straps of its net under the pad.
set bump_pitch 40.0
set pad_size   16.0
set die [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# The south copies carry their macro row along the die's south edge
set payload_macro_height 33.6
set south_edge $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lpm_port"} {
        set south_edge [expr {min($south_edge, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
set macro_row_middle [expr {$south_edge + $payload_macro_height / 2}]
set best {}
foreach shift {0.0 20.0} {
    set rows {}
    for {set k -10} {$k <= 10} {incr k} {
        set y [expr {$die_height / 2 + $shift + $k * $bump_pitch}]
        if {$y >= $pad_size / 2 && $y <= $die_height - $pad_size / 2} {
            lappend rows $y
        }
    }
    set miss [expr {abs([lindex $rows 0] - $macro_row_middle)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $rows]
    }
}
set bump_rows [lindex $best 1]

set columns {}
for {set k -20} {$k <= 20} {incr k} {
    set x [expr {$die_width / 2 + 10.0 + $k * $bump_pitch / 2}]
    if {$x >= $pad_size / 2 && $x <= $die_width - $pad_size / 2} {
        lappend columns [list $x [expr {$k % 2 == 0 ? "VDD" : "VSS"}]]
    }
}

foreach net_name {VDD VSS} {
    set straps($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps($net_name) [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        }
    }
    set straps($net_name) [lsort -unique -real $straps($net_name)]
    set points($net_name) {}
}

foreach y $bump_rows {
    foreach column $columns {
        lassign $column x net_name
        set covered 0
        foreach strap $straps($net_name) {
            if {abs($strap - $x) <= $pad_size / 2} {
                foreach offset {-6.0 -2.0 2.0 6.0} {
                    lappend points($net_name) [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
                }
                incr covered
            }
        }
        if {$covered == 0} {
            utl::error FLW 70 [format "no %s strap under the bump at %.1f %.1f" $net_name $x $y]
        }
    }
}

set sources [open $out/power_sources.toml w]
puts $sources "# Generated by flow/pdn_top.tcl: C4 bump feed points on the M9 straps"
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
    puts $sources "sources.$net_name = \["
    puts $sources "    [join $points($net_name) ",\n    "],"
    puts $sources "\]"
}
close $sources
utl::report "bumps: [llength $bump_rows] rows by [llength $columns] columns"
