# ============================================================================
# finish.tcl
# Partition fill, final database and reports
# ============================================================================

source flow/platform.tcl

set design $::env(DESIGN)
set out    $::env(OUT)
set sdc    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]

read_corner_liberty {ss ff}
read_db $out/6_eco.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set file [open $out/6_eco_swaps.tcl]
set eco_swaps [llength [regexp -all -inline -line {^eco_swap } [read $file]]]
close $file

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
report_clock_skew -setup
report_clock_skew -hold

source flow/area.tcl

set report [open $out/6_final_report.txt w]
puts $report "design                               $design"
puts $report [format "utilization (cells, taps, macros)    %.2f %%" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report "cells (no taps, fill or macros)      $cells"
puts $report "cells swapped to SLVT by the ECO     $eco_swaps"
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
