# ============================================================================
# cts_top.tcl
# Top clock trees and timing repair
# ============================================================================

source flow/platform.tcl

set design   $::env(DESIGN)
set out      $::env(OUT)
set port_dir $::env(PORT_DIR)
set sdc      [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]
set start    [clock seconds]

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set port_views [dict create \
    ss $port_dir/lpm_port_slow.lib \
    ff $port_dir/lpm_port_fast.lib]
read_corner_liberty {ss ff} $port_views
read_db $out/4_place.odb
read_sdc $sdc
set_kit_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M6

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------

source flow/htree.tcl
source flow/htree_measure.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Spine and fabric trees
# ----------------------------------------------------------------------------

set fabric_port [lindex [get_property [get_clocks fabric_clk] sources] 0]
set fabric_net  [[$block findBTerm [get_full_name $fabric_port]] getNet]

# Only the spine branch and fabric_clk are listed, so the tree builder
# leaves the H-tree above them as it is.
clock_tree_synthesis \
    -clk_nets [list [$spine_net getName] [$fabric_net getName]] \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none
detailed_placement

set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Spine branch delay
# ----------------------------------------------------------------------------

foreach corner {ss ff} {
    set internal($corner) [partition_insertion [dict get $port_views $corner]]
}

proc spine_error {corner} {
    estimate_parasitics -placement
    expr {-[spine_offset $corner $::internal($corner)]}
}

# Delay stages go between the spine buffer and the tree below it until the
# spine registers meet the partition registers at FF, where hold is decided.
$spine_buffer setDoNotTouch 0
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set delay_stages {}
set error [spine_error ff]
utl::report [format "spine branch %.1f ps early at ff before delay stages" $error]
while {$error > 0} {
    set stage [llength $delay_stages]
    set driver [$spine_net getFirstOutput]
    set inst [odb::dbInst_create $block $delay_master htree_spine_delay_$stage]
    connect_supply $inst
    set net  [clock_net core_clk_spine_delay_$stage]
    $driver disconnect
    $driver connect $net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $spine_net
    lassign [[$driver getInst] getLocation] x y
    $inst setLocation $x [expr {$y + [$delay_master getHeight]}]
    $inst setPlacementStatus PLACED
    detailed_placement
    set last_error $error
    set error [spine_error ff]
    lappend delay_stages $inst
    if {$stage > 20} {
        utl::error FLW 112 "spine branch still $error ps early after 20 delay stages"
    }
}

# The last stage is sized to the smallest remaining error
if {[llength $delay_stages] > 0} {
    set last [lindex $delay_stages end]
    set best [list [expr {abs($error)}] [[$last getMaster] getName]]
    foreach size {2 3 4 5 6f 8 10 12} {
        $last swapMaster [$db findMaster BUFx${size}_ASAP7_75t_L]
        set trial [spine_error ff]
        if {abs($trial) < [lindex $best 0]} {
            set best [list [expr {abs($trial)}] BUFx${size}_ASAP7_75t_L]
        }
    }
    $last swapMaster [$db findMaster [lindex $best 1]]
    if {abs($last_error) < [lindex $best 0]} {
        set driver [[[$last findITerm A] getNet] getFirstOutput]
        set net [$driver getNet]
        $driver disconnect
        $driver connect $spine_net
        odb::dbInst_destroy $last
        odb::dbNet_destroy $net
        set delay_stages [lrange $delay_stages 0 end-1]
    }
    detailed_placement
}
foreach inst [concat $spine_buffer $delay_stages] {
    $inst setDoNotTouch 1
}
foreach corner {ss ff} {
    set offset($corner) [expr {-[spine_error $corner]}]
}
utl::report [format "spine branch: %d delay stages, %.1f ps from the partition registers at ss, %.1f ps at ff" \
    [llength $delay_stages] $offset(ss) $offset(ff)]

# ----------------------------------------------------------------------------
# Timing after the tree
# ----------------------------------------------------------------------------

proc timing_figures {} {
    list \
        [sta::worst_slack -max -corner ss] \
        [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ff] \
        [sta::total_negative_slack -min -corner ff]
}

# The delay stages moved the mean register arrival that the port budgets
# count from
read_sdc $sdc
estimate_parasitics -placement
foreach corner {ss ff} {
    set spine($corner) [spine_arrival $corner]
    set taps($corner)  [tap_arrivals $corner]
}
set timing_before [timing_figures]
utl::report "after the tree: setup ss [lrange $timing_before 0 1], hold ff [lrange $timing_before 2 3]"
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1
write_db $out/5_1_tree.odb

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold keeps 10 ps over the SDC, as in the partition, because flat timing
# reads hold a few picoseconds worse than the partition's view.
repair_timing -setup -repair_tns 100 -verbose

set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
repair_timing -hold -hold_margin 10 -verbose
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        set master [$inst getMaster]
        incr hold_buffers
        set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
set timing_after [timing_figures]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}

set report [open $out/5_cts_report.txt w]
puts $report "design                               $design"
puts $report ""
puts $report "core_clk arrival                      tap 0     tap 1     tap 2     tap 3    spread"
foreach corner {ss ff} {
    set values $taps($corner)
    puts $report [format "  %-34s %6.1f ps %6.1f ps %6.1f ps %6.1f ps %6.1f ps" $corner {*}$values \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
puts $report ""
puts $report "spine branch                          partition  spine mean    offset"
foreach corner {ss ff} {
    puts $report [format "  %-34s %6.1f ps %6.1f ps %6.1f ps" $corner \
        [expr {[mean $taps($corner)] + $internal($corner)}] $spine($corner) \
        [expr {$spine($corner) - [mean $taps($corner)] - $internal($corner)}]]
}
puts $report "  delay stages                       [llength $delay_stages]"
puts $report ""
puts $report "                                     after tree   after repair"
foreach {label index} {"setup wns (ss)" 0 "setup tns (ss)" 1 "hold wns (ff)" 2 "hold tns (ff)" 3} {
    puts $report [format "%-36s %10.1f ps %10.1f ps" $label \
        [lindex $timing_before $index] [lindex $timing_after $index]]
}
puts $report ""
puts $report [format "hold buffers                         %d, %.1f um2, %.2f %% of cell area" \
    $hold_buffers $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts $report [format "standard-cell area                   %.1f um2" $cell_area]
puts $report "run time                             [expr {[clock seconds] - $start}] s"
close $report

write_db $out/5_cts.odb
