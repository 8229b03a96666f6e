# ============================================================================
# finish_top.tcl
# Top fill, final database and reports
# ============================================================================

source flow/platform.tcl

set design   $::env(DESIGN)
set out      $::env(OUT)
set port_dir $::env(PORT_DIR)
set sdc      [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]

read_corner_liberty {ss ff} [dict create \
    ss $port_dir/lpm_port_slow.lib \
    ff $port_dir/lpm_port_fast.lib]
read_db $out/6_repair.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Spine branch trim
# ----------------------------------------------------------------------------

# The route stage chose the Vt of each spine delay stage on extracted
# parasitics. The flavours share one layout, so the routing stands.
set trim [open $out/6_route_trim.txt]
foreach line [split [string trim [read $trim]] "\n"] {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 120 "spine delay stage $name not found"
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch 1
}
close $trim

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

source flow/fill.tcl

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat $tap_cell $fillers] $out/6_final.v

# ----------------------------------------------------------------------------
# Timing and power at SS and FF
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics

# Extraction drops the router's patches from the database in memory, so it
# comes after the database, DEF and netlist are written.
set spef $out/6_final.spef
source flow/extract.tcl

report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

source flow/htree_measure.tcl
foreach corner {ss ff} view {slow fast} {
    set offset($corner) [spine_offset $corner [partition_insertion $port_dir/lpm_port_$view.lib]]
    set taps($corner) [tap_arrivals $corner]
}
report_clock_skew -setup
report_clock_skew -hold

source flow/area.tcl

set report [open $out/6_final_report.txt w]
puts $report "design                               $design"
puts $report [format "utilization (cells, taps, partitions) %.2f %%" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report "cells (no taps, fill or partitions)  $cells"
puts $report ""
puts $report "corner   setup wns   setup tns    hold wns    hold tns       power"
foreach corner {ss ff} {
    set power [lindex [sta::design_power [sta::find_scene $corner]] 3]
    puts $report [format "%-6s %8.1f ps %8.1f ps %8.1f ps %8.1f ps %8.3f mW" $corner \
        [sta::worst_slack -max -corner $corner] \
        [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] \
        [sta::total_negative_slack -min -corner $corner] \
        [expr {$power * 1e3}]]
}
puts $report ""
puts $report "core_clk arrival                      tap 0     tap 1     tap 2     tap 3    spread"
foreach corner {ss ff} {
    set values $taps($corner)
    puts $report [format "  %-34s %6.1f ps %6.1f ps %6.1f ps %6.1f ps %6.1f ps" $corner {*}$values \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
puts $report [format "spine against partition registers    ss %.1f ps, ff %.1f ps" $offset(ss) $offset(ff)]
close $report
report_power -scene ss
report_power -scene ff

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

set ::env(QT_QPA_PLATFORM) offscreen
if {[catch {save_image -resolution 0.08 -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} $out/6_final.png} message]} {
    utl::warn FLW 60 "layout picture not written: $message"
}
