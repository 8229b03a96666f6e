# ============================================================================
# floorplan_top.tcl
# Top outline, partition copies, spine and pins
# ============================================================================

source flow/platform.tcl

set design   $::env(DESIGN)
set out      $::env(OUT)
set port_dir $::env(PORT_DIR)
set netlist  [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out/1_synth.v"}]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(PORT_LEF)
read_corner_liberty ss [dict create ss $::env(PORT_LIB)]
read_verilog $netlist
link_design $design

source flow/scan_swap.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

set port_channel  5.0
set pair_channel  5.0
set spine_width   60.0
set core_margin   1.08
set partition_halo 0.54
set row_height    0.27
set site_width    0.054
set track_pitch   0.048
set track_offset  0.012

# ----------------------------------------------------------------------------
# Partition copies
# ----------------------------------------------------------------------------

# Copies are found by master and numbered from their instance names
set partition_master [$db findMaster lpm_port]
set partition_width  [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $partition_master} {
        continue
    }
    if {![regexp {(^|[./])u_port([0-3])$} [$inst getName] -> - number]} {
        utl::error FLW 60 "partition copy [$inst getName] has no port number"
    }
    set partition($number) $inst
}
if {[array size partition] != 4} {
    utl::error FLW 61 "found [array size partition] partition copies, expected 4"
}

# An origin on the track grid suits an unmirrored axis. A copy mirrored
# across an axis takes its origin half a pitch off the grid on that axis,
# which puts its pins back on the top's tracks.
proc grid_at_or_above {value half} {
    set shift [expr {$half ? $::track_pitch / 2 : 0.0}]
    expr {ceil(($value - $shift) / $::track_pitch - 1e-6) * $::track_pitch + $shift}
}

set west_x  [grid_at_or_above $port_channel 0]
set spine_x [expr {$west_x + $partition_width}]
set east_x  [grid_at_or_above [expr {$spine_x + $spine_width}] 1]
set south_y [grid_at_or_above $core_margin 1]
set north_y [grid_at_or_above [expr {$south_y + $partition_height + $pair_channel}] 0]

set die_width  [expr {ceil(($east_x + $partition_width + $port_channel) / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil(($north_y + $partition_height + $core_margin) / $row_height - 1e-6) * $row_height}]
set spine_east [expr {$east_x}]
utl::report [format "die %.3f x %.3f um, spine %.3f to %.3f um" $die_width $die_height $spine_x $spine_east]

# The core stands four rows inside the die at the north and south edges,
# clear of the spine's pins, which would otherwise take the vias of the
# outermost rails.
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "0 $core_margin $die_width [expr {$die_height - $core_margin}]" \
    -site $site_name
source $make_tracks_tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Ports 0 and 1 west of the spine, 2 and 3 east of it. The pair edges face
# across the plain channel and the spine-side edges face the spine.
set placement {
    0 R0   west_x north_y
    1 MX   west_x south_y
    2 MY   east_x north_y
    3 R180 east_x south_y
}
foreach {number orientation x_name y_name} $placement {
    set inst $partition($number)
    place_macro -macro_name [$inst getName] -orientation $orientation \
        -location "[set $x_name] [set $y_name]" -exact
    $inst setPlacementStatus FIRM
    set halo_dbu [expr {round($partition_halo * $dbu)}]
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set ::env(TAP_CELL_NAME)     $tap_cell
set ::env(MACRO_ROWS_HALO_X) $partition_halo
set ::env(MACRO_ROWS_HALO_Y) $partition_halo
source $tapcell_tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc on_grid {value pitch offset} {
    expr {round(($value - $offset) / $pitch) * $pitch + $offset}
}

proc pin_layer {iterm} {
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            return [[$box getTechLayer] getName]
        }
    }
}

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

# Data-link pins face their partition's own dl_ pin across the port-buffer
# channel, on the same M4 track.
foreach {number side} {0 west 1 west 2 east 3 east} {
    set inst $partition($number)
    foreach name [ports_matching "^dl${number}_"] {
        set net [[$block findBTerm $name] getNet]
        set target {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                set target $iterm
            }
        }
        if {$target eq ""} {
            utl::error FLW 62 "$name does not reach u_port$number directly"
        }
        set box [$target getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set x [expr {$side eq "west" ? 0 : $die_width}]
        place_pin -pin_name $name -layer M4 -location "$x $y" \
            -pin_size "0.192 0.024" -force_to_die_boundary
    }
}

# Pins along a spine edge alternate between M5 and M7, each on its own
# tracks, from start to stop.
proc place_spine_row {names edge start stop} {
    set count [llength $names]
    set pitch [expr {($stop - $start) / double($count)}]
    set y [expr {$edge eq "south" ? 0 : $::die_height}]
    set index 0
    foreach name $names {
        set x [expr {$start + ($index + 0.5) * $pitch}]
        if {$index % 2 == 0} {
            set layer M5
            set x [on_grid $x 0.048 0.012]
        } else {
            set layer M7
            set x [on_grid $x 0.064 0.016]
        }
        place_pin -pin_name $name -layer $layer -location "$x $y" \
            -pin_size "0.032 0.192" -force_to_die_boundary
        incr index
    }
}

# Spine south edge: core_clk at the middle on M7, under the H-tree root.
# The streams of ports 0 and 1 go west of it, those of 2 and 3 east.
set spine_middle [expr {($spine_x + $spine_east) / 2}]
set clock_x [on_grid $spine_middle 0.064 0.016]
place_pin -pin_name core_clk -layer M7 -location "$clock_x 0" \
    -pin_size "0.032 0.192" -force_to_die_boundary
set west_streams [concat [ports_matching {^sw0_}] [ports_matching {^sw1_}]]
set east_streams [concat [ports_matching {^sw2_}] [ports_matching {^sw3_}]]
place_spine_row $west_streams south [expr {$spine_x + 1.0}] [expr {$clock_x - 0.5}]
place_spine_row $east_streams south [expr {$clock_x + 0.5}] [expr {$spine_east - 1.0}]

# Spine north edge: test and reset pins, upstream PM, then the register file
# on the fabric clock
set north_pins [concat \
    [ports_matching {^scan_}] [ports_matching {^test_mode$}] \
    [ports_matching {^core_rst_n$}] [ports_matching {^up_}] \
    [ports_matching {^fabric_}] [ports_matching {^ahb_}]]
place_spine_row $north_pins north [expr {$spine_x + 1.0}] [expr {$spine_east - 1.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] eq "SIGNAL"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    utl::error FLW 63 "unplaced pins: [join [lrange $unplaced 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Partition pins on the top's tracks
# ----------------------------------------------------------------------------

set pitch_dbu  [expr {round($track_pitch * $dbu)}]
set offset_dbu [expr {round($track_offset * $dbu)}]
set misses 0
foreach number {0 1 2 3} {
    foreach iterm [$partition($number) getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        switch [pin_layer $iterm] {
            M4      {set along [expr {([$box yMin] + [$box yMax]) / 2}]}
            M5      {set along [expr {([$box xMin] + [$box xMax]) / 2}]}
            default {set along -1}
        }
        if {$along < 0 || ($along - $offset_dbu) % $pitch_dbu != 0} {
            utl::warn FLW 64 "u_port$number/[[$iterm getMTerm] getName] is off the top's tracks"
            incr misses
        }
    }
}
if {$misses > 0} {
    utl::error FLW 65 "$misses partition pins off the top's tracks"
}

write_db $out/2_floorplan.odb
