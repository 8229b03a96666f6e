# ============================================================================
# cts.tcl
# Partition clock tree and timing repair
# ============================================================================

source flow/platform.tcl

set design $::env(DESIGN)
set out    $::env(OUT)
set sdc    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_corner_liberty {ss ff}
read_db $out/4_place.odb
read_sdc $sdc
set_kit_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M5 -clock M4-M5

# The platform's clock wire (51 ohm/um) is far slower than the M4 and M5
# that the tree is routed on, so the tree is sized for M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------------

# M2 and M4, the only horizontal layers, are blocked over the macros, so a
# net can pass from one pin channel to another only below the macro row.
# Legalization leaves some repair buffers in a channel although they drive
# pins in another (shared write data of the header and payload banks), and
# global route then overflows across the macros. Such cells are moved just
# below the macro row here and legalized again.
set channels {}
set row_bottom [[$block getDieArea] yMax]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box xMax]]
        set row_bottom [expr {min($row_bottom, [$box yMin])}]
    }
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]
for {set k 1} {$k < [llength $macro_boxes]} {incr k} {
    set left  [lindex $macro_boxes [expr {$k - 1}] 1]
    set right [lindex $macro_boxes $k 0]
    if {$right - $left > 2 * $dbu} {
        lappend channels [list $left $right]
    }
}

proc channel_at {x y} {
    if {$y < $::row_bottom} {
        return -1
    }
    set index 0
    foreach channel $::channels {
        lassign $channel left right
        if {$x >= $left - $::dbu && $x <= $right + $::dbu} {
            return $index
        }
        incr index
    }
    return -1
}

set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    set home [channel_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$home < 0} {
        continue
    }
    set crossing 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            lassign [$other getAvgXY] found x y
            if {!$found} {
                set other_box [[$other getInst] getBBox]
                set x [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
                set y [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
            }
            set where [channel_at $x $y]
            if {$where >= 0 && $where != $home} {
                set crossing 1
            }
        }
    }
    if {$crossing} {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$row_bottom - [$master getHeight] - round(1.0 * $dbu)}]
        incr moved
    }
}
utl::report "$moved cells with nets into another pin channel moved below the macro row"
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts macro clock pins on a tree of their own, which
# clocks the SRAMs well before their registers. The pins are taken off
# core_clk here and hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq "core_clk"} {
            lappend sram_clock_pins $iterm
            $iterm disconnect
        }
    }
}
utl::report "[llength $sram_clock_pins] SRAM clock pins taken off core_clk"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Non-default rules on the tree stop repair_timing with ODB-0445
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# A macro's two clock pins load 50 fF, as much as a hundred flops, and sit
# at the far end of its pin channel. Each macro therefore gets a buffer of
# its own in the channel. It is fed two levels above the nearest leaf of the
# register tree (core_clk_regs), because the 40 um of wire to the channel
# cost about one level, and the macro then lands near the registers' mean.
# The leaves named after core_clk alone drive the clock gates.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_core_clk_regs [$inst getName]]} {
        lappend leaves $inst
    }
}
if {[llength $leaves] == 0} {
    utl::error FLW 40 "no leaf buffer of the core_clk register tree found"
}

set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_pins_by_macro {}
foreach iterm $sram_clock_pins {
    dict lappend sram_pins_by_macro [[$iterm getInst] getName] $iterm
}
set index 0
dict for {macro_name iterms} $sram_pins_by_macro {
    set macro [$block findInst $macro_name]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set step [expr {round(3.0 * $dbu)}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set buffer_x [expr {$pin_x - $step}]
    } else {
        set buffer_x [expr {$pin_x + $step}]
    }

    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
        }
    }
    set parent [[$best findITerm A] getNet]
    set parent [[[[$parent getFirstOutput] getInst] findITerm A] getNet]

    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation $buffer_x [expr {$pin_y - $step}]
    $buffer setPlacementStatus PLACED
    utl::report [format "%s clocked by clkbuf_sram_%d from %s, %.1f um from that leaf" \
        $macro_name $index [$parent getName] [expr {$best_distance / double($dbu)}]]
    incr index
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Budgets on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only now
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

proc clock_figures {} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set figures {}
    foreach corner {ss ff} {
        set arrivals {}
        dict for {pin corners} $pins {
            lappend arrivals [dict get $corners $corner]
        }
        lappend figures $corner \
            [expr {[tcl::mathfunc::min {*}$arrivals] * 1e12}] \
            [expr {[dict get $means $corner] * 1e12}] \
            [expr {[tcl::mathfunc::max {*}$arrivals] * 1e12}]
    }
    return $figures
}

proc timing_figures {} {
    list \
        [sta::worst_slack -max -corner ss] \
        [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ff] \
        [sta::total_negative_slack -min -corner ff]
}

set clock_before  [clock_figures]
set timing_before [timing_figures]
utl::report "after the tree: setup ss [lrange $timing_before 0 1], hold ff [lrange $timing_before 2 3]"
report_clock_skew -setup
report_clock_skew -hold

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup is judged at SS and hold at FF, both loaded. Hold keeps 10 ps over
# the SDC because flat timing at the top reads hold inside the partition a
# few picoseconds worse than here.
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose

# An SRAM input that shares its net with logic gets a buffer of its own at
# the pin. Hold repair then pads that private branch, and the SRAM's 50 ps
# of hold no longer delays the logic on the shared stem (order tags behind
# u_dat_nc.write_data).
set sram_buffer_cell BUFx2_ASAP7_75t_R
set sram_splits 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set macro_box [$macro getBBox]
    set middle [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
            continue
        }
        set sinks 0
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                incr sinks
            }
        }
        if {$sinks < 2} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$pin_x > $middle} {
            set x [expr {[$macro_box xMax] + round(2.2 * $dbu)}]
        } else {
            set x [expr {[$macro_box xMin] - round(2.6 * $dbu)}]
        }
        set pin [sta::find_pin "[$macro getName]/[[$iterm getMTerm] getName]"]
        insert_buffer -buffer_cell $sram_buffer_cell -load_pins [list $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
            -buffer_name sram_in -net_name sram_in_net
        incr sram_splits
    }
}
utl::report "$sram_splits shared SRAM inputs split off with a buffer at the pin"
detailed_placement
estimate_parasitics -placement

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
puts $report "register clock arrival                min      mean       max    spread"
foreach {corner low mean high} $clock_before {
    puts $report [format "  %-34s %6.1f ps %6.1f ps %6.1f ps %6.1f ps" \
        $corner $low $mean $high [expr {$high - $low}]]
}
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
close $report

write_db $out/5_cts.odb
