# ============================================================================
# place.tcl
# Global placement, scan stitch, repair and legalization
# ============================================================================

source flow/platform.tcl

set design $::env(DESIGN)
set out    $::env(OUT)
set sdc    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------

set top_signal_layer(lpm_port) M5
set top_signal_layer(lpm_top)  M7
set signal_layer $top_signal_layer($design)

set extra_liberty {}
if {$design eq "lpm_top"} {
    set extra_liberty [dict create ss $::env(PORT_LIB)]
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_corner_liberty ss $extra_liberty
read_db $out/3_pdn.odb

# A constraint that matches nothing stops the flow
sta::redirect_string_begin
read_sdc $sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {not found} $sdc_messages]} {
    utl::error FLW 80 "$sdc names objects that do not exist"
}
set_kit_parasitics
set_dont_use $dont_use_cells

set ::env(MIN_ROUTING_LAYER)     M2
set ::env(MAX_ROUTING_LAYER)     $signal_layer
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform_dir/fastroute.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Rows and the core give a Rect, instances and blockages a dbBox
proc area_um2 {box} {
    if {[catch {set dx [$box dx]; set dy [$box dy]}]} {
        set dx [$box getDX]
        set dy [$box getDY]
    }
    expr {double($dx) * $dy / $::dbu / $::dbu}
}

proc utilization {} {
    set used 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set used [expr {$used + [area_um2 [$inst getBBox]]}]
    }
    expr {100.0 * $used / [area_um2 [[ord::get_db_block] getCoreArea]]}
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The target density is set from the area that the placer may fill: rows
# less the soft channel blockages and fixed cells. The 0.10 above that lower
# bound leaves room for repair buffers and tie cells near their loads.
set free_area 0.0
foreach row [$block getRows] {
    set free_area [expr {$free_area + [area_um2 [$row getBBox]]}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set dx [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
        set dy [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set free_area [expr {$free_area - double($dx) * $dy / $dbu / $dbu}]
        }
    }
}
set movable_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst isFixed]} {
        set free_area [expr {$free_area - [area_um2 [$inst getBBox]]}]
    } else {
        set movable_area [expr {$movable_area + [area_um2 [$inst getBBox]]}]
    }
}
set density [expr {min(0.90, $movable_area / $free_area + 0.10)}]
utl::report [format "placement density %.3f (movable %.1f um2 on %.1f um2)" $density $movable_area $free_area]

# Resizing done inside timing-driven placement is not kept, so the figure
# after placement is that of the scan netlist and repair_design does the rest.
global_placement -timing_driven -routability_driven -density $density \
    -keep_resize_below_overflow 0
estimate_parasitics -placement
set global_utilization [utilization]
utl::report [format "utilization after global placement %.2f%%" $global_utilization]
write_db $out/4_1_global_place.odb

# An unconstrained endpoint, a loop or an unclocked register stops the flow
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
if {[string trim $setup_messages] ne ""} {
    puts $setup_messages
    utl::error FLW 81 "check_setup is not clean after global placement"
}

# ----------------------------------------------------------------------------
# Scan stitch
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port of each level meets a buffer at its pin, so that
# the wire across the block is driven and loaded by a known cell. This comes
# after the stitch, which adds the scan ports' nets, and the estimate is
# taken again first because the stitch edits nets behind it (EST-0104).
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Repair buffers land on Steiner points, many of them inside the macro pin
# channels, where each adds a net through the channel mouth. The channels
# are closed (hard blockages) while repair buffers are legalized, and open
# again (soft) for the write-mask ties, which belong at the macro pins.
proc set_channel_blockages {soft} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne "NULL"} {
            continue
        }
        set box [$blockage getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
        set blockage [odb::dbBlockage_create $block {*}$corners]
        if {$soft} {
            $blockage setSoft
        }
    }
}

# scan_en and the partition reset reach thousands of flops. Without a
# fanout limit repair_design fixes their slew with a chain of buffers along
# the route (40 deep on scan_en), not a tree.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
set_channel_blockages 0
repair_design

# A cell at the closed end of a channel moves up to the channel height
# (33.6 um) to leave it, beyond the default reach of 100 rows (27 um).
detailed_placement -max_displacement {27 40}

set_channel_blockages 1
repair_tie_fanout -separation 1.0 $tie_high_pin
repair_tie_fanout -separation 1.0 [string map {TIEHI TIELO /H /L} $tie_high_pin]

# Synthesis already gives each write-mask bit its own tie, so the ties are
# moved to their macro pins here, just past the keep-out.
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set macro_box [$macro getBBox]
    set middle [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
            continue
        }
        foreach driver [$net getITerms] {
            set tie [$driver getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                continue
            }
            set pin [$iterm getBBox]
            set y [[$iterm getBBox] yMin]
            if {[$pin xMin] > $middle} {
                set x [expr {[$macro_box xMax] + round(2.2 * $dbu)}]
            } else {
                set x [expr {[$macro_box xMin] - round(2.2 * $dbu) - [[$tie getMaster] getWidth]}]
            }
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
        }
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_wns
report_tns
report_design_area

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        incr cells
    }
}

set report [open $out/4_place_report.txt w]
puts $report "design                               $design"
puts $report [format "utilization after global placement   %.2f %%" $global_utilization]
puts $report [format "utilization after legalization       %.2f %%" [utilization]]
puts $report [format "wns (ss)                             %.1f ps" $wns]
puts $report [format "tns (ss)                             %.1f ps" $tns]
puts $report "cells (no taps, no macros)           $cells"
puts $report ""
puts $report "worst paths (ss)"
foreach path [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack] {
    puts $report [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
close $report

write_db $out/4_place.odb

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# save_image needs Qt without a display. A failed picture is reported and
# does not stop the stage.
set ::env(QT_QPA_PLATFORM) offscreen
if {[catch {save_image -resolution 0.08 -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} $out/4_place.png} message]} {
    utl::warn FLW 30 "layout picture not written: $message"
}
