# ============================================================================
# floorplan_port.tcl
# Partition outline, macro row, pins and taps
# ============================================================================

source flow/platform.tcl

set design $::env(DESIGN)
set out    $::env(OUT)
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out/1_synth.v"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_corner_liberty ss
read_verilog $netlist
link_design $design

source flow/scan_swap.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

set target_utilization 0.56
set pin_channel        14.0
set macro_halo         2.0
set tap_distance       25.0
set row_height         0.27
set height_step        4.32
set width_step         0.432
set track_pitch        0.048
set track_offset       0.012

# ----------------------------------------------------------------------------
# Macro banks
# ----------------------------------------------------------------------------

# Banks are found from the wrapper instance in each macro's path. They stand
# west to east in this order, headers in the middle above the order tags.
set bank_order {dat_p hdr_p hdr_nc dat_nc}
foreach bank $bank_order {
    set bank_macros($bank) {}
}
set macro_area 0.0
set macro_row_width 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match fakeregfile_* [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set found 0
    foreach bank $bank_order {
        if {[regexp "(^|\[./\])u_${bank}\[./\]" $name]} {
            lappend bank_macros($bank) $inst
            set found 1
        }
    }
    if {!$found} {
        utl::error FLW 20 "macro $name belongs to no bank"
    }
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set macro_area [expr {$macro_area + $width * $height}]
    set macro_row_width [expr {$macro_row_width + $width}]
}
foreach bank $bank_order {
    if {[llength $bank_macros($bank)] != 2} {
        utl::error FLW 21 "bank $bank has [llength $bank_macros($bank)] macros, expected 2"
    }
    set bank_macros($bank) [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bank_macros($bank)]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was frozen with the RTL, sized from the scan netlist at 56%
# utilization of cells and taps (no fill or decap) plus macros over the
# core. A later netlist keeps it, and the utilization it gives is reported
# and held within a point of the target.
set die_width  126.576
set die_height 82.080

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu) / $dbu}]

# The core is one row short of the die at the north and south edges, so the
# outermost rails and their vias stay inside the outline.
set core_margin [expr {$row_height}]
set core_height [expr {$die_height - 2 * $core_margin}]
set taps [expr {($core_height / $row_height) * (ceil($die_width / $tap_distance) + 2)}]
set utilization [expr {($cell_area + $taps * $tap_area + $macro_area) / ($die_width * $core_height)}]
if {abs($utilization - $target_utilization) > 0.01} {
    utl::error FLW 23 [format "utilization %.2f%% is more than a point off the target" [expr {100 * $utilization}]]
}
set channel [expr {($die_width - $macro_row_width) / 4}]
if {abs($channel - $pin_channel) > 2.0} {
    utl::error FLW 22 "pin channel of $channel um is more than 2 um off $pin_channel um"
}
utl::report [format "outline %.3f x %.3f um, pin channel %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
    $die_width $die_height $channel $cell_area $macro_area [expr {100 * $utilization}]]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "0 $core_margin $die_width [expr {$die_height - $core_margin}]" \
    -site $site_name
source $make_tracks_tcl
set_routing_layers -signal M2-M5 -clock M4-M5

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# Each bank is a pair facing across its pin channel, left macro MY and right
# macro R0, so all pins open into the channel. Banks stand back to back and
# the row is flush with the core's north edge.
set x 0.0
set macro_bottom $die_height
foreach bank $bank_order {
    lassign $bank_macros($bank) left right
    set height [expr {[[$left getMaster] getHeight] / double($dbu)}]
    set width  [expr {[[$left getMaster] getWidth] / double($dbu)}]
    set y [expr {floor(($die_height - $core_margin - $height) / $track_pitch) * $track_pitch}]
    place_macro -macro_name [$left getName] -location "$x $y" -orientation MY
    set channel_left [expr {$x + $width}]
    set x [expr {$x + $width + $channel}]
    place_macro -macro_name [$right getName] -location "$x $y" -orientation R0
    set channel_right $x
    set x [expr {$x + $width}]
    set macro_bottom [expr {min($macro_bottom, $y)}]

    # The placer would fill the channel with logic and choke its mouth, so
    # global placement is kept out. Legalization may still use it.
    create_blockage -region "$channel_left $y $channel_right $die_height" -soft
}
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set ::env(TAP_CELL_NAME)     $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $tapcell_tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins sit on the partition's own M4 and M5 tracks, and the outline is a
# whole number of track pitches. Each mirrored copy at the top then lands on
# the top's tracks when its origin is chosen by that rule.
# Split buses come out of the netlist as escaped names (sw_tlp_data\[5\])
proc bus_sorted {names} {
    lsort -command {apply {{a b} {
        regexp {^(.*?)(\[(\d+)\])?$} [string map {\\ {}} $a] -> base_a - index_a
        regexp {^(.*?)(\[(\d+)\])?$} [string map {\\ {}} $b] -> base_b - index_b
        if {$base_a ne $base_b} {
            return [string compare $base_a $base_b]
        }
        if {$index_a eq ""} {set index_a -1}
        if {$index_b eq ""} {set index_b -1}
        expr {$index_a - $index_b}
    }}} $names
}

proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
                lappend group $name
            }
        }
        if {[llength $group] == 0} {
            utl::error FLW 23 "no port matches $pattern"
        }
        lappend names {*}[bus_sorted $group]
    }
    return $names
}

proc on_track {value} {
    expr {round(($value - $::track_offset) / $::track_pitch) * $::track_pitch + $::track_offset}
}

# One pin a step along an edge, from start toward stop, skipping reserved
# tracks. Each group is followed by a gap of two steps.
proc place_edge {groups layer edge start stop {reserved {}}} {
    set count 0
    foreach group $groups {
        incr count [llength $group]
        incr count 2
    }
    set steps [expr {int(abs($stop - $start) / $::track_pitch)}]
    set pitch [expr {max(2, $steps / $count) * $::track_pitch}]
    set direction [expr {$stop > $start ? 1 : -1}]
    set position [on_track $start]
    foreach group $groups {
        foreach name $group {
            while {[lsearch -exact -real $reserved [format %.3f $position]] >= 0} {
                set position [expr {$position + $direction * $::track_pitch}]
            }
            switch $edge {
                east  {set location "$::die_width $position"}
                west  {set location "0 $position"}
                south {set location "$position 0"}
            }
            if {$edge eq "south"} {
                set size "0.024 0.192"
            } else {
                set size "0.192 0.024"
            }
            place_pin -pin_name $name -layer $layer -location $location \
                -pin_size $size -force_to_die_boundary
            set position [expr {$position + $direction * $pitch}]
        }
        set position [expr {$position + $direction * 2 * $pitch}]
    }
}

# Spine side (east). The clock pin is at the middle of the edge, where the
# H-tree tap lands, and the tracks on either side of it stay free.
set clock_y [on_track [expr {$die_height / 2}]]
place_pin -pin_name core_clk -layer M4 -location "$die_width $clock_y" \
    -pin_size "0.192 0.024" -force_to_die_boundary
set clock_tracks {}
for {set k -3} {$k <= 3} {incr k} {
    lappend clock_tracks [format %.3f [expr {$clock_y + $k * $track_pitch}]]
}

set pin_top [expr {$macro_bottom - $macro_halo}]
set east_groups [list \
    [ports_in_order {sw_tlp_valid sw_tlp_sop sw_tlp_eop sw_tlp_last_dw* sw_tlp_data*}] \
    [ports_in_order {sw_tlp_ready sw_credit_init sw_cr_hdr* sw_cr_data* sw_np_discard}] \
    [ports_in_order {pm_wake pm_*}] \
    [ports_in_order {cfg_*}] \
    [ports_in_order {stat_*}] \
    [ports_in_order {core_rst_n}] \
    [ports_in_order {scan_en test_mode scan_in* scan_out*}]]
place_edge $east_groups M4 east $pin_top 1.0 $clock_tracks

# Outer side (west): egress stream first, then credits, link state and power.
set west_groups [list \
    [ports_in_order {dl_tlp_valid dl_tlp_ready dl_tlp_sop dl_tlp_eop dl_tlp_last_dw* dl_tlp_data*}] \
    [ports_in_order {dl_fc_ph* dl_fc_pd* dl_fc_nph* dl_fc_npd* dl_fc_cplh* dl_fc_cpld* dl_fc_infinite*}] \
    [ports_in_order {dl_link_up dl_tl_reset dl_pm_state* dl_l0s_req dl_l1_req dl_l1_accept dl_l1_reject dl_exit_req dl_l12_allow}] \
    [ports_in_order {dl_ltr_*}]]
place_edge $west_groups M4 west $pin_top 1.0

# Pair side (south), mid edge, facing the partner across its channel
set pair_start [expr {$die_width / 2 - 0.5}]
place_edge [list [ports_in_order {pair_l12_ready_in pair_l12_ready_out}]] M5 south \
    $pair_start [expr {$pair_start + 1.0}]

# ----------------------------------------------------------------------------
# Pins on the top's tracks
# ----------------------------------------------------------------------------

# A copy mirrored across an axis is placed with its origin half a pitch
# (24 nm) off the track grid on that axis, so a pin at offset + k x pitch
# in the partition lands on a track of the top in all four orientations.
set pitch_dbu  [expr {round($track_pitch * $dbu)}]
set offset_dbu [expr {round($track_offset * $dbu)}]
set misses 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        utl::warn FLW 24 "port $name is not placed"
        incr misses
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$layer eq "M4"} {
            set along $y
            set span  [[$block getDieArea] dy]
        } elseif {$layer eq "M5"} {
            set along $x
            set span  [[$block getDieArea] dx]
        } else {
            utl::warn FLW 25 "port $name is on $layer, not M4 or M5"
            incr misses
            continue
        }
        set plain    [expr {($along - $offset_dbu) % $pitch_dbu}]
        set mirrored [expr {($span - $along + $pitch_dbu / 2 - $offset_dbu) % $pitch_dbu}]
        if {$plain != 0 || $mirrored != 0 || $span % $pitch_dbu != 0} {
            utl::warn FLW 26 "port $name is off the top's tracks in some copy"
            incr misses
        }
    }
}
if {$misses > 0} {
    utl::error FLW 27 "$misses pin placement misses"
}

write_db $out/2_floorplan.odb
