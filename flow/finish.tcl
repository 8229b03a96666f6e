# ============================================================================
# finish.tcl
# Partition fill, final database and reports
# ============================================================================

source flow/platform.tcl

set design $::env(DESIGN)
set out    $::env(OUT)
set sdc    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]

read_corner_liberty {ss ff}
read_db $out/6_route.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The swaps that flow/eco.tcl chose on extracted parasitics. A flavour swap
# keeps outline and pins, so no wire changes.
proc eco_swap {name master_name} {
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 72 "ECO swap of $name to $master_name: no such instance or master"
    }
    $inst swapMaster $master
    incr ::eco_swaps
}
set eco_swaps 0
source $out/6_eco_swaps.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every gap gets a filler of its neighbours' Vt, because the placer keeps
# the implant layers of the three flavours apart (DPL-0050).
set fillers {}
foreach vt $vt_flavours {
    foreach cell {FILLERxp5 FILLER} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose

# Repair, tree and filler cells join the supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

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
# comes after the database and the DEF are written. The kit's extraction
# rules have one corner, so SS and FF read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out/6_final.spef
}

report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup
report_clock_skew -hold

set cell_area 0.0
set cells 0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master getName] in $fillers} {
        set fill_area [expr {$fill_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] ne $tap_cell} {
        incr cells
    }
}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / double($dbu) / $dbu}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]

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
