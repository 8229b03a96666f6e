# ============================================================================
# check_floorplan.tcl
# Placed design and flow settings against floorplan targets
# ============================================================================
# openroad -exit -no_init scripts/check_floorplan.tcl
# LEVELS (default "lpm_port lpm_top"), BUILD (default build) and FLOW
# (default flow) choose what is read. ROUTED=1 also reads the routed
# partition, and TOP_ODB names a top database other than the placed one.

set levels     [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : "lpm_port lpm_top"}]
set build_dir  [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set flow_dir   [expr {[info exists ::env(FLOW)] ? $::env(FLOW) : "flow"}]
set routed     [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Utilization after global placement is held to 56 +/- 2 %. The outline
# rounds to 0.2 points, the tap estimate to about 0.3, so 2 points leave
# room for a netlist that moved after sizing but not for a wrong outline.
set utilization_min   54.0
set utilization_max   58.0
set pin_channel_min   13.0
set pin_channel_max   15.5
set plain_channel_max 10.0
set macro_halo_min    2.0
set track_pitch       0.048
set track_offset      0.012

set passed 0
set failed 0

proc result {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
        incr ::passed
    } else {
        puts "FAIL $name: $detail"
        incr ::failed
    }
}

proc load_block {path} {
    if {![file exists $path]} {
        result 0 "[file tail $path]" "missing"
        return NULL
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc um {block value} {
    expr {$value / double([$block getDbUnitsPerMicron])}
}

# Value of "set NAME VALUE" in a flow script
proc script_setting {file name} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line "^\\s*set\\s+$name\\s+(\\S+)" $text -> value]} {
        return ""
    }
    return $value
}

# Fill and decap cells are not counted
proc utilization {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master] || [string match DECAP* $master]} {
            continue
        }
        set box [$inst getBBox]
        set used [expr {$used + double([$box getDX]) * [$box getDY]}]
    }
    set core [$block getCoreArea]
    expr {100.0 * $used / (double([$core dx]) * [$core dy])}
}

proc on_track {value_dbu block} {
    set dbu [$block getDbUnitsPerMicron]
    set pitch  [expr {round($::track_pitch * $dbu)}]
    set offset [expr {round($::track_offset * $dbu)}]
    expr {($value_dbu - $offset) % $pitch == 0}
}

proc bterm_box {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        return {}
    }
    lindex [[lindex $pins 0] getBoxes] 0
}

# Loads of a net reached through buffers and inverters
proc scan_loads {net} {
    set loads {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        if {$current eq "NULL" || [lsearch -exact $seen $current] >= 0} {
            continue
        }
        lappend seen $current
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* $master] && $pin eq "SI"} {
                lappend loads [list flop $inst]
            } elseif {[[$inst getMaster] isBlock]} {
                lappend loads [list block "[$inst getName]/$pin"]
            }
        }
    }
    return $loads
}

proc net_driver {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [net_driver $net] kind object
        if {$kind eq "port"} {
            return $object
        }
        if {$kind ne "pin"} {
            return {}
        }
        set cell [$object getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

proc first_sync_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        lassign [net_driver $net] kind object
        if {$kind eq "port"} {
            return [string match *rst_n $object]
        }
        if {$kind ne "pin"} {
            return 0
        }
        set cell [$object getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match SDF* $master]} {
            return [expr {[clock_root $cell] ne $domain}]
        } else {
            return 0
        }
    }
    return 0
}

# Follows one chain from its scan_in port to its scan_out port
proc trace_chain {block index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
        return [list error "no port scan_in\[$index\]"]
    }
    set net [$bterm getNet]
    set flops {}
    while {1} {
        set loads [scan_loads $net]
        set next [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $next] == 1} {
            set flop [lindex $next 0 1]
            if {[lsearch -exact $flops $flop] >= 0} {
                return [list error "loop at [$flop getName]"]
            }
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        } elseif {[llength $next] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$index\]"] >= 0} {
            return [list ok $flops]
        } else {
            return [list error "[llength $next] scan inputs and ports {$ports} after [llength $flops] flops"]
        }
    }
}

proc check_chains {level block chains domains} {
    set all_scan 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr all_scan
        }
    }
    set chained 0
    foreach chain $chains {
        lassign [trace_chain $block $chain] status detail
        if {$status ne "ok"} {
            result 0 "$level chain $chain" $detail
            continue
        }
        set roots [lsort -unique [lmap flop $detail {clock_root $flop}]]
        set domain [dict get $domains $chain]
        set last [lindex $detail end]
        set ends_on_sync [expr {[llength $detail] > 0 && [first_sync_stage $last $domain]}]
        set ok [expr {[llength $detail] > 0 && $roots eq [list $domain] && !$ends_on_sync}]
        result $ok "$level chain $chain" \
            "[llength $detail] flops, clock $roots, ends on a first synchronizer stage: $ends_on_sync"
        incr chained [llength $detail]
    }
    result [expr {$chained == $all_scan}] "$level chains cover every scan flop" "$chained of $all_scan"
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

proc check_partition {} {
    set script $::flow_dir/floorplan_port.tcl
    set place  $::flow_dir/place.tcl

    # Flow settings
    set target [script_setting $script target_utilization]
    result [expr {$target eq "0.56"}] "lpm_port target_utilization" "$target in [file tail $script]"
    set channel [script_setting $script pin_channel]
    result [expr {$channel ne "" && $channel >= $::pin_channel_min && $channel <= $::pin_channel_max}] \
        "lpm_port pin_channel setting" "$channel um"
    set halo [script_setting $script macro_halo]
    result [expr {$halo ne "" && $halo >= $::macro_halo_min}] "lpm_port macro_halo setting" "$halo um"

    set global [load_block $::build_dir/lpm_port/4_1_global_place.odb]
    set block  [load_block $::build_dir/lpm_port/4_place.odb]
    if {$global eq "NULL" || $block eq "NULL"} {
        return
    }

    # Utilization
    set value [utilization $global]
    result [expr {$value >= $::utilization_min && $value <= $::utilization_max}] \
        "lpm_port utilization after global placement" [format "%.2f %%" $value]
    result 1 "lpm_port utilization placed" [format "%.2f %% (reported)" [utilization $block]]
    if {$::routed} {
        set final [load_block $::build_dir/lpm_port/6_final.odb]
        if {$final ne "NULL"} {
            result 1 "lpm_port utilization routed" [format "%.2f %% (reported)" [utilization $final]]
        }
    }

    # Outline
    set die [$block getDieArea]
    set width  [um $block [$die dx]]
    set height [um $block [$die dy]]
    set dbu [$block getDbUnitsPerMicron]
    result [expr {[$die dy] % round(4.32 * $dbu) == 0 && [$die dx] % round(0.432 * $dbu) == 0}] \
        "lpm_port outline steps" [format "%.3f x %.3f um" $width $height]

    # Macros, keep-outs and channels
    set macros {}
    foreach inst [$block getInsts] {
        if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] $inst]
        }
    }
    set macros [lsort -integer -index 0 $macros]
    result [expr {[llength $macros] == 8}] "lpm_port macro count" [llength $macros]
    set core_top [[$block getCoreArea] yMax]
    set bank_order {dat_p hdr_p hdr_nc dat_nc}
    for {set bank 0} {$bank < [llength $macros] / 2} {incr bank} {
        set left  [lindex $macros [expr {2 * $bank}] 1]
        set right [lindex $macros [expr {2 * $bank + 1}] 1]
        set name [lindex $bank_order $bank]
        set ok [expr {[regexp "u_$name\[./\]" [$left getName]] && [regexp "u_$name\[./\]" [$right getName]]}]
        result $ok "lpm_port bank $name position" "[$left getName], [$right getName]"
        result [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"}] \
            "lpm_port bank $name orientation" "[$left getOrient] [$right getOrient]"
        set gap [um $block [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        result [expr {$gap >= $::pin_channel_min && $gap <= $::pin_channel_max}] \
            "lpm_port bank $name pin channel" [format "%.3f um" $gap]
        foreach inst [list $left $right] {
            set top [[$inst getBBox] yMax]
            result [expr {$core_top - $top <= round(0.048 * $dbu)}] "lpm_port [$inst getName] on the north edge" \
                [format "%.3f um below the core" [um $block [expr {$core_top - $top}]]]
        }
        set soft 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= [[$left getBBox] xMax] && [$box xMax] >= [[$right getBBox] xMin]} {
                set soft 1
            }
        }
        result $soft "lpm_port bank $name channel blockage" "soft blockage over the pin channel"
    }
    for {set bank 1} {$bank < [llength $macros] / 2} {incr bank} {
        set west [lindex $macros [expr {2 * $bank - 1}] 1]
        set east [lindex $macros [expr {2 * $bank}] 1]
        set gap [um $block [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        result [expr {abs($gap) < 0.01}] "lpm_port banks back to back ($bank)" [format "%.3f um" $gap]
    }

    set intruders 0
    set halo_missing 0
    foreach entry $macros {
        set macro [lindex $entry 1]
        set halo_box [$macro getHalo]
        if {$halo_box eq "NULL"} {
            incr halo_missing
            continue
        }
        set keep [expr {round($::macro_halo_min * $dbu)}]
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] - $keep}]
        set y0 [expr {[$box yMin] - $keep}]
        set x1 [expr {[$box xMax] + $keep}]
        set y1 [expr {[$box yMax] + $keep}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                incr intruders
            }
        }
    }
    result [expr {$halo_missing == 0}] "lpm_port macro halos" "$halo_missing macros without a halo"
    result [expr {$intruders == 0}] "lpm_port keep-outs" "$intruders cells within $::macro_halo_min um of a macro"

    # Pin sides, layers and tracks for every mirrored copy
    set misses {}
    foreach bterm [$block getBTerms] {
        set name [string map {\\ {}} [$bterm getName]]
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [bterm_box $bterm]
        if {$box eq ""} {
            lappend misses "$name unplaced"
            continue
        }
        set layer [[$box getTechLayer] getName]
        if {[regexp {^dl_} $name]} {
            set want {west M4}
        } elseif {[regexp {^pair_} $name]} {
            set want {south M5}
        } else {
            set want {east M4}
        }
        switch [lindex $want 0] {
            west  {set side_ok [expr {[$box xMin] == [$die xMin]}]}
            east  {set side_ok [expr {[$box xMax] == [$die xMax]}]}
            south {set side_ok [expr {[$box yMin] == [$die yMin]}]}
        }
        if {!$side_ok || $layer ne [lindex $want 1]} {
            lappend misses "$name on $layer, not [lindex $want 0] [lindex $want 1]"
            continue
        }
        if {$layer eq "M4"} {
            set along [expr {([$box yMin] + [$box yMax]) / 2}]
            set span [$die dy]
        } else {
            set along [expr {([$box xMin] + [$box xMax]) / 2}]
            set span [$die dx]
        }
        set half [expr {round($::track_pitch * $dbu / 2)}]
        if {![on_track $along $block] || ![on_track [expr {$half + $span - $along}] $block]} {
            lappend misses "$name off the top's tracks in a copy"
        }
    }
    result [expr {[llength $misses] == 0}] "lpm_port pin sides, layers and tracks" \
        [expr {[llength $misses] == 0 ? "all pins" : [join [lrange $misses 0 4] {; }]}]

    set clock [bterm_box [$block findBTerm core_clk]]
    set offset [um $block [expr {abs(([$clock yMin] + [$clock yMax]) / 2 - [$die dy] / 2)}]]
    result [expr {$offset <= 0.05}] "lpm_port clock pin at mid edge" [format "%.3f um off the middle" $offset]

    check_taps lpm_port $block

    # Routing layers
    check_layers lpm_port $block M5 M5
    set layer [script_setting $place {top_signal_layer\(lpm_port\)}]
    result [expr {$layer eq "M5"}] "lpm_port signal layer setting" "$layer in [file tail $place]"

    # Scan
    set domains {}
    foreach chain {0 1 2 3 4 5 6 7} {
        dict set domains $chain core_clk
    }
    check_chains lpm_port $block {0 1 2 3 4 5 6 7} $domains
}

# Signal shapes up to signal_top, supply shapes up to supply_top only, and
# the block's routing limit at signal_top
proc check_layers {level block signal_top supply_top} {
    set tech [[$block getDataBase] getTech]
    set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
    set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
    set max_layer [$block getMaxRoutingLayer]
    result [expr {$max_layer == $signal_level}] "$level routing limit" "level $max_layer, $signal_top is $signal_level"
    set high {}
    foreach bterm [$block getBTerms] {
        set box [bterm_box $bterm]
        if {$box eq ""} {
            continue
        }
        set limit [expr {[$bterm getSigType] eq "SIGNAL" ? $signal_level : $supply_level}]
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
            lappend high "pin [$bterm getName]"
        }
    }
    foreach net [$block getNets] {
        set limit [expr {[$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK" ? $signal_level : $supply_level}]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    continue
                }
                if {[[$wire getTechLayer] getRoutingLevel] > $limit} {
                    lappend high "[$net getName] on [[$wire getTechLayer] getName]"
                    break
                }
            }
        }
    }
    result [expr {[llength $high] == 0}] "$level layers" \
        [expr {[llength $high] == 0 ? "signals to $signal_top, supplies to $supply_top" : [join [lrange [lsort -unique $high] 0 4] {; }]}]
}

# Every point of a row within 30 um of a tap in that row. Short rows beside
# macros are where the tap cell can be missing.
proc check_taps {level block} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(30.0 * $dbu)}]
    set taps {}
    foreach inst [$block getInsts] {
        if {[string match TAPCELL* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set bare 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set xs {}
        if {[dict exists $taps [$box yMin]]} {
            foreach x [dict get $taps [$box yMin]] {
                if {$x >= [$box xMin] && $x <= [$box xMax]} {
                    lappend xs $x
                }
            }
        }
        if {[llength $xs] == 0} {
            incr bare
            continue
        }
        set xs [lsort -integer $xs]
        set gaps [list [expr {[lindex $xs 0] - [$box xMin]}] [expr {[$box xMax] - [lindex $xs end]}]]
        for {set k 1} {$k < [llength $xs]} {incr k} {
            lappend gaps [expr {([lindex $xs $k] - [lindex $xs [expr {$k - 1}]]) / 2}]
        }
        if {[tcl::mathfunc::max {*}$gaps] > $reach} {
            incr bare
        }
    }
    result [expr {$bare == 0}] "$level taps" "$bare of [llength [$block getRows]] rows with a point beyond 30 um of a tap"
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

proc check_top {} {
    set script $::flow_dir/floorplan_top.tcl
    set place  $::flow_dir/place.tcl

    foreach name {port_channel pair_channel} {
        set value [script_setting $script $name]
        result [expr {$value ne "" && $value <= $::plain_channel_max}] "lpm_top $name setting" "$value um"
    }

    set odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "$::build_dir/lpm_top/4_place.odb"}]
    set block [load_block $odb]
    if {$block eq "NULL"} {
        return
    }
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    result 1 "lpm_top die" [format "%.3f x %.3f um" [um $block [$die dx]] [um $block [$die dy]]]

    # Partition copies: orientation, channels and pins on the top's tracks
    set copies {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lpm_port" && [regexp {u_port([0-3])$} [$inst getName] -> number]} {
            dict set copies $number $inst
        }
    }
    result [expr {[dict size $copies] == 4}] "lpm_top partition copies" [dict size $copies]
    if {[dict size $copies] != 4} {
        return
    }
    foreach {number orientation} {0 R0 1 MX 2 MY 3 R180} {
        set inst [dict get $copies $number]
        result [expr {[$inst getOrient] eq $orientation}] "lpm_top u_port$number orientation" [$inst getOrient]
        set misses 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set box [$iterm getBBox]
            set layer {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [[$geometry getTechLayer] getName]
                }
            }
            if {$layer eq "M4"} {
                set along [expr {([$box yMin] + [$box yMax]) / 2}]
            } elseif {$layer eq "M5"} {
                set along [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                incr misses
                continue
            }
            if {![on_track $along $block]} {
                incr misses
            }
        }
        result [expr {$misses == 0}] "lpm_top u_port$number pins on tracks" "$misses off track"
    }
    set box0 [[dict get $copies 0] getBBox]
    set box1 [[dict get $copies 1] getBBox]
    set box2 [[dict get $copies 2] getBBox]
    set pair_west [um $block [expr {[$box0 yMin] - [$box1 yMax]}]]
    set west_edge [um $block [expr {[$box0 xMin] - [$die xMin]}]]
    set east_edge [um $block [expr {[$die xMax] - [$box2 xMax]}]]
    foreach {name value} [list "pair channel" $pair_west "west port-buffer channel" $west_edge "east port-buffer channel" $east_edge] {
        result [expr {$value > 0 && $value <= $::plain_channel_max}] "lpm_top $name" [format "%.3f um" $value]
    }

    # Pin sides
    set misses {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set name [$bterm getName]
        set box [bterm_box $bterm]
        if {$box eq ""} {
            lappend misses "$name unplaced"
            continue
        }
        set layer [[$box getTechLayer] getName]
        if {[regexp {^dl([01])_} $name]} {
            set ok [expr {[$box xMin] == [$die xMin] && $layer eq "M4"}]
        } elseif {[regexp {^dl([23])_} $name]} {
            set ok [expr {[$box xMax] == [$die xMax] && $layer eq "M4"}]
        } elseif {[regexp {^sw[0-3]_} $name] || $name eq "core_clk"} {
            set ok [expr {[$box yMin] == [$die yMin] && ($layer eq "M5" || $layer eq "M7")
                && [$box xMin] >= [$box1 xMax] && [$box xMax] <= [[[dict get $copies 3] getBBox] xMin]}]
        } else {
            set ok [expr {[$box yMax] == [$die yMax] && ($layer eq "M5" || $layer eq "M7")
                && [$box xMin] >= [$box0 xMax] && [$box xMax] <= [$box2 xMin]}]
        }
        if {!$ok} {
            lappend misses "$name on $layer"
        }
    }
    result [expr {[llength $misses] == 0}] "lpm_top pin sides and layers" \
        [expr {[llength $misses] == 0 ? "all pins" : [join [lrange $misses 0 4] {; }]}]

    check_taps lpm_top $block
    check_layers lpm_top $block M7 M9
    set layer [script_setting $place {top_signal_layer\(lpm_top\)}]
    result [expr {$layer eq "M7"}] "lpm_top signal layer setting" "$layer in [file tail $place]"

    # Scan: spine chains, and the partitions' chains reached from the top
    check_chains lpm_top $block {32 33 34} {32 core_clk 33 core_clk 34 fabric_clk}
    set misses 0
    foreach number {0 1 2 3} {
        set inst [dict get $copies $number]
        for {set k 0} {$k < 8} {incr k} {
            set chain [expr {8 * $number + $k}]
            set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
            if {[lsearch -exact -index 1 $loads "[$inst getName]/scan_in\[$k\]"] < 0} {
                incr misses
            }
            set loads [scan_loads [[$inst findITerm "scan_out\[$k\]"] getNet]]
            if {[lsearch -exact -index 1 $loads "scan_out\[$chain\]"] < 0} {
                incr misses
            }
        }
    }
    result [expr {$misses == 0}] "lpm_top partition chains 0 to 31" "$misses broken ends"
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

foreach level $levels {
    switch $level {
        lpm_port {check_partition}
        lpm_top  {check_top}
        default  {result 0 "level $level" "unknown"}
    }
}
puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0 || $passed == 0} {
    exit 1
}
