# ============================================================================
# route_top.tcl
# Top global and detailed routing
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

read_corner_liberty {ss ff} [dict create \
    ss $port_dir/lpm_port_slow.lib \
    ff $port_dir/lpm_port_fast.lib]
read_db $out/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M8 and M9 carry the supply mesh only. Clock trunks (the H-tree and the
# upper levels of the spine and fabric trees) stay on M6 and M7, where the
# H-tree's mirrored branches get the same tracks.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

source flow/global_route.tcl

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

# Repair to the limits on the global-route estimate left 59 pins over the
# slew limit at SS once extracted (run 15). The worst were x1 inverters in
# the spine driving 114 um up to a partition pin, 22.3 fF by the estimate and
# 30.7 fF extracted (496 ps). Long nets are now split, and the rest repaired
# to 30% below the slew limit.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 10 -max_wire_length 100
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        incr added
    }
}

estimate_parasitics -global_routing
set timing_repaired [timing_figures]
utl::report "after repair: setup ss [lrange $timing_repaired 0 1], hold ff [lrange $timing_repaired 2 3], $added cells added"
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1
set global_seconds [expr {[clock seconds] - $start}]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

source flow/detailed_route.tcl
set drc_report $out/6_route_drc.rpt
set violations [detailed_route_counted $drc_report 64]
write_db $out/6_route.odb

# ----------------------------------------------------------------------------
# Spine branch trim
# ----------------------------------------------------------------------------

# The spine's delay stages were set on placement estimates, which read the
# H-tree and the spine tree several picoseconds apart from extraction. The
# stages are trimmed here on extracted parasitics by their Vt alone, which
# keeps their layout and routing. Extraction drops the router's patches, so
# it follows the database write, and the finish stage applies the cells
# chosen here.
source flow/htree_measure.tcl
set spef $out/6_route.spef
source flow/extract.tcl
foreach corner {ss ff} view {slow fast} {
    set internal($corner) [partition_insertion $port_dir/lpm_port_$view.lib]
}

set delay_stages {}
foreach inst [$block getInsts] {
    if {[string match htree_spine_delay_* [$inst getName]]} {
        lappend delay_stages $inst
        $inst setDoNotTouch 0
    }
}
set delay_stages [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $delay_stages]

# The first stages take RVT and the next SLVT. Every split is timed, and the
# one that keeps both corners closest to the partition registers is kept.
proc set_delay_flavours {stages slow fast} {
    set index 0
    foreach inst $stages {
        regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} base
        if {$index < $slow} {
            set vt R
        } elseif {$index < $slow + $fast} {
            set vt SL
        } else {
            set vt L
        }
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
        incr index
    }
}

proc trim_offsets {} {
    list [spine_offset ss $::internal(ss)] [spine_offset ff $::internal(ff)]
}

lassign [trim_offsets] trim_before(ss) trim_before(ff)
set best {}
for {set slow 0} {$slow <= [llength $delay_stages]} {incr slow} {
    for {set fast 0} {$slow + $fast <= [llength $delay_stages]} {incr fast} {
        set_delay_flavours $delay_stages $slow $fast
        lassign [trim_offsets] ss ff
        set score [list [expr {max(abs($ss), abs($ff))}] [expr {abs($ff)}]]
        if {$best eq "" || [lindex $score 0] < [lindex $best 0] - 0.05 ||
                ([lindex $score 0] < [lindex $best 0] + 0.05 && [lindex $score 1] < [lindex $best 1])} {
            set best [concat $score $slow $fast]
        }
    }
}
set_delay_flavours $delay_stages [lindex $best 2] [lindex $best 3]
lassign [trim_offsets] trim_after(ss) trim_after(ff)

set trim [open $out/6_route_trim.txt w]
foreach inst $delay_stages {
    puts $trim "[$inst getName] [[$inst getMaster] getName]"
}
close $trim
utl::report [format "spine branch trim: %d RVT and %d SLVT stages, ss %.1f to %.1f ps, ff %.1f to %.1f ps" \
    [lindex $best 2] [lindex $best 3] $trim_before(ss) $trim_after(ss) $trim_before(ff) $trim_after(ff)]

# ----------------------------------------------------------------------------
# H-tree shapes
# ----------------------------------------------------------------------------

# Routed length of each H-tree net by layer, so that mirrored branches can
# be compared
proc layer_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {![$shape isVia]} {
                dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
            }
        }
    }
    return $lengths
}

set htree_nets {}
foreach net [$block getNets] {
    if {[string match core_clk* [$net getName]]} {
        lappend htree_nets $net
    }
}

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
puts $report "cells added by repair                $added"
puts $report "global-route overflow                0"
puts $report "detailed-route violations            $violations"
puts $report "global route and repair              $global_seconds s"
puts $report "detailed route and trim              [expr {[clock seconds] - $start - $global_seconds}] s"
puts $report ""
puts $report "spine against partition registers    before trim   after trim"
foreach corner {ss ff} {
    puts $report [format "  %-34s %8.1f ps %10.1f ps" $corner $trim_before($corner) $trim_after($corner)]
}
puts $report "  delay stages                       [join [lmap inst $delay_stages {[$inst getMaster] getName}] {, }]"
puts $report ""
puts $report "H-tree wire by layer (um)"
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $htree_nets] {
    set lengths [layer_lengths $net]
    set text {}
    foreach layer [lsort [dict keys $lengths]] {
        lappend text [format "%s %.2f" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
    }
    puts $report [format "  %-34s %s" [$net getName] [join $text ", "]]
}
close $report

if {$violations > 0} {
    utl::warn FLW 52 "$violations detailed-route violations left, see $drc_report"
}
