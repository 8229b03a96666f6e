# ============================================================================
# route.tcl
# Partition global and detailed routing
# ============================================================================

source flow/platform.tcl

set design $::env(DESIGN)
set out    $::env(OUT)
set sdc    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]
set start  [clock seconds]

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_corner_liberty {ss ff}
read_db $out/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M1 carries cell pins only. Nothing is routed above M5, which belongs to
# the top.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# The M5 supply straps' via stacks narrow M4 beside them, and the nets that
# pass below the macro row into the outer pin channels overflowed M4 there.
set_global_routing_layer_adjustment M4 0.15

# The macros end 0.27 um below the die's north edge. Global route used that
# strip to cross the macro row with core_clk's branch to the SRAM clock
# buffers, which put 160 um of M4 and M5 ahead of the dat_nc registers and
# 130 ps of skew. M2 and M4 are closed there for routing and opened again
# before the database is written.
set die [$block getDieArea]
set crossings {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach layer {M2 M4} {
        lappend crossings [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
    }
}

source flow/global_route.tcl

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Extracted slews came out up to a third above the global-route estimate.
# Repaired to a fifth below the limits, run 16 still had 7 pins over the
# slew limit at sign-off (worst 372 ps), so the margin is 30%, and nets
# over 100 um are buffered, as at the top. Setup is repaired again after
# hold, and no pass removes buffers, which would take out the port buffers
# and hold buffers.
#
# Run 16 read +4.9 ps of setup in the flow and -4.6 ps at sign-off, on
# dl_tlp_ready into u_egress's queued flags, and flat timing put that path
# another 14 ps short. Setup is repaired to 20 ps above the limit.
set setup_margin 20
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 10 -max_wire_length 100
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 10 -verbose

# Hold endpoints that repair_timing leaves (RSZ-0064) sit behind a stem that
# also feeds a setup-critical path. Each gets a buffer in front of its own
# pin, as long as the endpoint has setup slack to give.
set end_buffers 0
for {set round 0} {$round < 3} {incr round} {
    set added 0

    # A later find_timing_paths frees the paths, so only their pins are kept
    set pins {}
    foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 200 \
            -endpoint_path_count 1 -slack_max 5] {
        lappend pins [get_property $path endpoint]
    }
    foreach pin $pins {
        set setup_paths [find_timing_paths -path_delay max -corner ss -to $pin]
        if {[llength $setup_paths] > 0 && [get_property [lindex $setup_paths 0] slack] < 150} {
            set setup_slack [get_property [lindex $setup_paths 0] slack]
            utl::warn FLW 53 "hold endpoint [get_full_name $pin] left, setup slack $setup_slack ps"
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name hold_end -net_name hold_end_net
        incr end_buffers
        incr added
    }
    if {$added == 0} {
        break
    }
}
utl::report "$end_buffers buffers in front of hold endpoints"

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
set timing_repaired [timing_figures]
utl::report "after repair: setup ss [lrange $timing_repaired 0 1], hold ff [lrange $timing_repaired 2 3]"
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1
set global_seconds [expr {[clock seconds] - $start}]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# With the 3.552 um grid the router was down to 7 violations by iteration
# 20, then spent over an hour of stubborn-tile passes on the last two, so
# it stops at 24.
source flow/detailed_route.tcl
set drc_report $out/6_route_drc.rpt
set violations [detailed_route_counted $drc_report 24]
foreach obstruction $crossings {
    odb::dbObstruction_destroy $obstruction
}
write_db $out/6_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $out/6_route_report.txt w]
puts $report "design                               $design"
puts $report ""
puts $report "                                     global route   after repair"
foreach {label index} {"setup wns (ss)" 0 "setup tns (ss)" 1 "hold wns (ff)" 2 "hold tns (ff)" 3} {
    puts $report [format "%-36s %10.1f ps  %10.1f ps" $label \
        [lindex $timing_global $index] [lindex $timing_repaired $index]]
}
puts $report ""
puts $report "global-route overflow                0"
puts $report "detailed-route violations            $violations"
puts $report "global route and repair              $global_seconds s"
puts $report "detailed route                       [expr {[clock seconds] - $start - $global_seconds}] s"
close $report

if {$violations > 0} {
    utl::warn FLW 52 "$violations detailed-route violations left, see $drc_report"
}
