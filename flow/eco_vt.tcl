# ============================================================================
# eco_vt.tcl
# Setup ECO on a routed database by threshold-voltage swap
# ============================================================================
#
# The cells of the ASAP7 library have the same outline and pins in all three
# flavours, so a swap to SLVT leaves the routing as it is. The ECO runs on
# extracted parasitics, after detailed route and before fill, so that the
# fillers are then chosen beside the new flavour.
#
# eco_vt_swap TARGET HOLD_FLOOR ROUNDS
#   Each round takes the paths at SS whose slack is under TARGET (ps), worst
#   first, and swaps every combinational cell on them that is RVT or LVT to
#   its SLVT twin. A swap is taken back if the worst hold slack at FF
#   through the cell's pins falls under HOLD_FLOOR (ps), or under the hold
#   slack it had before, whichever is lower. Flops, clock gates, latches
#   and dont_touch cells keep their flavour. Returns the number of cells
#   swapped.
#
# eco_vt_slew LIMIT MARGIN HOLD_FLOOR
#   Swaps the driver of each net with a pin within MARGIN (ps) of the slew
#   limit LIMIT (ps) at SS to its SLVT twin, scan flops included, under the
#   same hold rule.
#   Returns the number of cells swapped; a pin whose driver can't be
#   swapped is reported.

proc eco_vt_pin_hold {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
        set paths [find_timing_paths -path_delay min -corner ff -through $pin]
        if {[llength $paths] > 0} {
            set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
        }
    }
    return $worst
}

# Every swap kept, instance name to new master
set ::eco_vt_swaps [dict create]

# Swaps one cell to SLVT under the hold rule: "swapped", "refused" (taken
# back for hold) or "skipped" (not a cell that changes flavour). Scan flops
# change only where FLOPS is set, for a slew that no other cell can mend.
proc eco_vt_try {cell hold_floor {flops 0}} {
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch]} {
        return skipped
    }
    set old [[$inst getMaster] getName]
    if {[regexp {^(DFF|ICG|DHL|DLL|ASYNC|TIE)} $old]} {
        return skipped
    }
    if {!$flops && [string match SDF* $old]} {
        return skipped
    }
    if {![regsub {_ASAP7_75t_(R|L)$} $old {_ASAP7_75t_SL} new]} {
        return skipped
    }
    if {[[ord::get_db] findMaster $new] eq "NULL"} {
        return skipped
    }
    set hold_before [eco_vt_pin_hold $cell]
    replace_cell $cell $new
    set hold_after [eco_vt_pin_hold $cell]
    if {$hold_after < min($hold_floor, $hold_before)} {
        replace_cell $cell $old
        utl::report [format "vt eco: %s kept at %s, hold %.1f ps as %s" \
            $name $old $hold_after $new]
        return refused
    }
    # The database's own name, which keeps the escapes of a bus bit
    dict set ::eco_vt_swaps [$inst getName] $new
    return swapped
}

proc eco_vt_swap {target hold_floor rounds} {
    set swapped 0
    set refused {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set wns [sta::worst_slack -max -corner ss]
        utl::report [format "vt eco round %d: setup wns %.1f ps at ss" $round $wns]
        if {$wns >= $target} {
            break
        }

        # Cells on the failing paths, worst path first. A later
        # find_timing_paths frees the paths, so only the cells are kept.
        set cells {}
        set seen {}
        foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 500 \
                -endpoint_path_count 1 -slack_max $target] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {$name ni $seen && $name ni $refused} {
                    lappend seen $name
                    lappend cells $cell
                }
            }
        }

        set changed 0
        foreach cell $cells {
            set result [eco_vt_try $cell $hold_floor]
            if {$result eq "swapped"} {
                incr swapped
                incr changed
            } elseif {$result eq "refused"} {
                lappend refused [get_full_name $cell]
            }
        }
        if {$changed == 0} {
            break
        }
    }
    utl::report [format "vt eco: %d cells swapped to SLVT, setup wns %.1f ps at ss, hold wns %.1f ps at ff" \
        $swapped [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]
    return $swapped
}

# Pins within MARGIN of their slew limit at SS, from the checker's own
# report. The design's limit is lowered by MARGIN for the report and set
# back to LIMIT after it. No cell's Liberty limit is above LIMIT, so the
# checks are then as before.
proc eco_vt_slew_pins {limit margin} {
    set_max_transition [expr {$limit - $margin}] [current_design]
    with_output_to_variable text {
        report_check_types -max_slew -corner ss -violators -no_line_splits
    }
    set_max_transition $limit [current_design]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return $pins
}

# The output pin that drives the net of pin, or an empty list
proc eco_vt_driver {pin} {
    set driver {}
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $candidate direction] eq "output"} {
            set driver $candidate
        }
    }
    return $driver
}

proc eco_vt_slew {limit margin hold_floor} {
    set swapped 0
    set done {}
    foreach name [eco_vt_slew_pins $limit $margin] {
        set pin [get_pins $name]
        set driver [eco_vt_driver $pin]
        if {$driver eq ""} {
            utl::warn FLW 70 "vt eco: no driving cell for $name over its slew limit"
            continue
        }
        set cell [get_cells -of_objects $driver]
        if {[get_full_name $cell] in $done} {
            continue
        }
        lappend done [get_full_name $cell]
        set result [eco_vt_try $cell $hold_floor 1]
        if {$result eq "swapped"} {
            incr swapped
        } else {
            utl::warn FLW 71 "vt eco: driver [get_full_name $cell] of $name $result"
        }
    }
    set near [llength [eco_vt_slew_pins $limit $margin]]
    set left [llength [eco_vt_slew_pins $limit 0]]
    utl::report "vt eco: $swapped slew drivers swapped to SLVT, $near pins within $margin ps of the slew limit and $left over it left"
    return $swapped
}
