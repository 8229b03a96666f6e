# ============================================================================
# htree.tcl
# core_clk H-tree from the spine center to the partition taps
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# BUFx12 in LVT is also the root buffer of the partition's own tree, so both
# levels of the clock path scale alike from SS to FF. It drives a full M7
# branch (about 90 um and two buffer inputs) well inside the clock slew limit.
set htree_master [$db findMaster BUFx12_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Clock port, taps and spine sinks
# ----------------------------------------------------------------------------

set clock_port [lindex [get_property [get_clocks core_clk] sources] 0]
set port_bterm [$block findBTerm [get_full_name $clock_port]]
set port_net   [$port_bterm getNet]
set port_box   [[lindex [$port_bterm getBPins] 0] getBBox]
set port_x     [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

set spine_sinks {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        lappend spine_sinks $iterm
        continue
    }
    if {![regexp {u_port([0-3])$} [$inst getName] -> number]} {
        utl::error FLW 100 "[$inst getName] on core_clk is not a partition copy"
    }
    set tap_pin($number) $iterm
}
if {[array size tap_pin] != 4} {
    utl::error FLW 101 "core_clk reaches [array size tap_pin] partition clock pins, expected 4"
}
utl::report "core_clk: 4 partition clock pins, [llength $spine_sinks] spine sinks"

# Ports 0 and 1 stand west of the spine and 2 and 3 east of it, with 0 and
# 2 at the north.
foreach number {0 1 2 3} {
    set box [$tap_pin($number) getBBox]
    set tap_x($number) [expr {([$box xMin] + [$box xMax]) / 2}]
    set tap_y($number) [expr {([$box yMin] + [$box yMax]) / 2}]
}
set spine_west [[[$tap_pin(0) getInst] getBBox] xMax]

# ----------------------------------------------------------------------------
# Root and branch geometry
# ----------------------------------------------------------------------------

proc track_near {layer_name axis value} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [[ord::get_db_block] findTrackGrid $layer]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    expr {$origin + round(double($value - $origin) / $step) * $step}
}

# The root sits on the clock port's M7 track, midway between the north and
# south taps.
set root_x [track_near M7 x $port_x]
set root_y [track_near M6 y [expr {($tap_y(0) + $tap_y(1)) / 2}]]
set tap_offset [expr {abs(($tap_x(0) + $tap_x(2)) / 2 - $root_x)}]
if {$tap_offset > $dbu / 10} {
    utl::error FLW 102 "clock port is [expr {$tap_offset / double($dbu)}] um off the middle of the taps"
}

# Each M7 branch runs on the first track pair, mirrored about the root, that
# clears the M7 supply straps by two pitches. The search starts one cell
# width inside the partition halo, where the tap buffers stand.
set m7_layer [[ord::get_db_tech] findLayer M7]
set m7_pitch [$m7_layer getPitch]
set strap_spans {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m7_layer} {
                lappend strap_spans [list [$wire xMin] [$wire xMax]]
            }
        }
    }
}

proc clear_of_straps {x} {
    foreach span $::strap_spans {
        lassign $span low high
        if {$x > $low - 2 * $::m7_pitch && $x < $high + 2 * $::m7_pitch} {
            return 0
        }
    }
    return 1
}

set halo [expr {round(0.54 * $dbu)}]
set west_track [track_near M7 x [expr {$spine_west + $halo + [$htree_master getWidth]}]]
while {![clear_of_straps $west_track] || ![clear_of_straps [expr {2 * $root_x - $west_track}]]} {
    incr west_track $m7_pitch
}
set branch_x(west) $west_track
set branch_x(east) [expr {2 * $root_x - $west_track}]
utl::report [format "H-tree root %.3f %.3f um, branches at x %.3f and %.3f um" \
    [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] \
    [expr {$branch_x(west) / double($dbu)}] [expr {$branch_x(east) / double($dbu)}]]

# ----------------------------------------------------------------------------
# Buffer placement
# ----------------------------------------------------------------------------

proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    utl::error FLW 103 "no row at y [expr {$y / double($::dbu)}] um"
}

# Tree buffers are dont_touch, which global_connect passes over, so their
# supply pins are joined here.
proc connect_supply {inst} {
    set block [ord::get_db_block]
    foreach net_name {VDD VSS} {
        [$inst findITerm $net_name] connect [$block findNet $net_name]
    }
}

# A buffer is centred on x in the row that holds y. The west buffers are
# mirrored, so that each branch has the same pin order as its twin.
proc place_htree_buffer {name x y mirrored} {
    set block  [ord::get_db_block]
    set master $::htree_master
    set row    [row_at $y]
    set site   [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set left   [expr {$origin + round(double($x - [$master getWidth] / 2 - $origin) / $site) * $site}]
    set orient [$row getOrient]
    if {$mirrored} {
        set orient [dict get {R0 MY MX R180} $orient]
    }
    set inst [odb::dbInst_create $block $master $name]
    connect_supply $inst
    $inst setOrient $orient
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    return $inst
}

set root_buffer  [place_htree_buffer htree_root  $root_x $root_y 0]
set spine_buffer [place_htree_buffer htree_spine $root_x [expr {$root_y + [$htree_master getHeight]}] 0]
set edge(west)   [place_htree_buffer htree_edge_west $branch_x(west) $root_y 1]
set edge(east)   [place_htree_buffer htree_edge_east $branch_x(east) $root_y 0]
foreach {number side} {0 west 1 west 2 east 3 east} {
    set tap($number) [place_htree_buffer htree_tap_$number $branch_x($side) $tap_y($number) \
        [expr {$side eq "west"}]]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Nets take the clock's name and instances the tree's, because an instance
# and a net of one name are confused in SPEF.
proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

foreach iterm [$port_net getITerms] {
    $iterm disconnect
}
[$root_buffer findITerm A] connect $port_net

set root_net [clock_net core_clk_root]
[$root_buffer findITerm Y] connect $root_net
foreach inst [list $edge(west) $edge(east) $spine_buffer] {
    [$inst findITerm A] connect $root_net
}

foreach side {west east} {
    set branch_net($side) [clock_net core_clk_$side]
    [$edge($side) findITerm Y] connect $branch_net($side)
}
foreach {number side} {0 west 1 west 2 east 3 east} {
    [$tap($number) findITerm A] connect $branch_net($side)
    set tap_net [clock_net core_clk_tap_$number]
    [$tap($number) findITerm Y] connect $tap_net
    $tap_pin($number) connect $tap_net
}

set spine_net [clock_net core_clk_spine]
[$spine_buffer findITerm Y] connect $spine_net
foreach iterm $spine_sinks {
    $iterm connect $spine_net
}

# Repair never resizes or buffers the H-tree
set htree_insts [list $root_buffer $spine_buffer $edge(west) $edge(east) \
    $tap(0) $tap(1) $tap(2) $tap(3)]
set htree_nets [list $port_net $root_net $branch_net(west) $branch_net(east)]
foreach number {0 1 2 3} {
    lappend htree_nets [$block findNet core_clk_tap_$number]
}
foreach inst $htree_insts {
    $inst setDoNotTouch 1
}
foreach net $htree_nets {
    $net setDoNotTouch 1
}
