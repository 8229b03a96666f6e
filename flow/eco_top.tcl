# ============================================================================
# eco_top.tcl
# Functional ECO of the routed top from a cone plan
# ============================================================================

source flow/platform.tcl
source flow/detailed_route.tcl

set design    $::env(DESIGN)
set out       $::env(OUT)
set start_odb $::env(START_ODB)
set port_dir  $::env(PORT_DIR)
set sdc       [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]

read_corner_liberty {ss ff} [dict create \
    ss $port_dir/lpm_port_slow.lib \
    ff $port_dir/lpm_port_fast.lib]
read_db $start_odb
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics
set_dont_use $dont_use_cells

source $out/eco_plan.tcl

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Connections of every net, to find the nets that the ECO changes
proc net_connections {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

remove_fillers

set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] [net_connections $net]
}
set start_insts {}
set start_masters {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
utl::report "eco: [dict size $start_insts] cells and [dict size $start_nets] nets without fill"

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

proc bterm_xy {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest point of a net to a location, over its pins
proc net_distance {net xy} {
    set best 1e18
    foreach iterm [$net getITerms] {
        set best [expr {min($best, [distance [iterm_xy $iterm] $xy])}]
    }
    foreach bterm [$net getBTerms] {
        set best [expr {min($best, [distance [bterm_xy $bterm] $xy])}]
    }
    return $best
}

# The database keeps the brackets of bus bits in names escaped
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [db_name $name]]
    }
    return $inst
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [db_name $name]]
    }
    return $net
}

proc is_sequential {inst} {
    regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]
}

proc drives_clock_pin {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_sequential [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Endpoints in the database
# ----------------------------------------------------------------------------

# A port keeps its output buffer, whose input becomes the endpoint
proc endpoint_iterm {key} {
    set block [ord::get_db_block]
    if {[string match port:* $key]} {
        set bterm [$block findBTerm [string range $key 5 end]]
        if {$bterm eq "NULL"} {
            utl::error FLW 200 "eco: no port for $key"
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {![string match BUF* [[$driver getMaster] getName]]} {
                    utl::error FLW 201 "eco: $key is driven by [$driver getName], not a port buffer"
                }
                return [$driver findITerm A]
            }
        }
        utl::error FLW 202 "eco: $key has no driver"
    }
    lassign [split $key :] name pin position
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 203 "eco: endpoint $key not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm "$pin\[$position\]"]
    }
    if {$iterm eq "NULL"} {
        utl::error FLW 204 "eco: endpoint $key not in the database"
    }
    return $iterm
}

# ----------------------------------------------------------------------------
# New cells, nets and registers
# ----------------------------------------------------------------------------

foreach name $eco_nets {
    set eco_net($name) [odb::dbNet_create $block $name]
}

set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name source
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        utl::error FLW 205 "eco: cannot create $name ($master_name)"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
}
set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [find_inst $name] ne "NULL"} {
        utl::error FLW 206 "eco: cannot create register $name ($master_name)"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    lappend new_insts $inst
    lappend new_flops $inst
}

# Every connection as {instance-or-key pin reference}
set links {}
foreach entry $eco_pins {
    lassign $entry name pin ref
    lappend links [list [$block findInst $name] $pin $ref]
}
foreach flop $eco_flops {
    lassign $flop name master_name d_ref clock_ref output
    set inst [find_inst $name]
    lappend links [list $inst D $d_ref] [list $inst CLK $clock_ref] [list $inst QN [list new $output]]
}
set endpoint_links {}
foreach entry $eco_endpoints {
    lassign $entry key ref
    lappend endpoint_links [list [endpoint_iterm $key] $ref]
}

# ----------------------------------------------------------------------------
# Locations
# ----------------------------------------------------------------------------

# Each new cell is pulled to the endpoints it feeds and to the new cells
# around it. The old nets that a cell reads are chosen after a first pass,
# as the copy of the signal nearest to it, and pull it in the second.
set fixed_points {}
foreach link $endpoint_links {
    lassign $link iterm ref
    if {[lindex $ref 0] eq "new"} {
        dict lappend fixed_points [lindex $ref 1] [iterm_xy $iterm]
    }
}
foreach inst $new_insts {
    set location([$inst getName]) {}
}

foreach link $links {
    lassign $link inst pin ref
    dict lappend inst_links [$inst getName] [list $pin $ref]
}

proc relax {rounds} {
    global links inst_links new_insts fixed_points location chosen_xy
    for {set round 0} {$round < $rounds} {incr round} {
        # Points on each new net: its fixed points and its cells
        set net_points $fixed_points
        foreach link $links {
            lassign $link inst pin ref
            set here $location([$inst getName])
            if {[lindex $ref 0] eq "new" && $here ne ""} {
                dict lappend net_points [lindex $ref 1] $here
            }
        }
        foreach inst $new_insts {
            set name [$inst getName]
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach entry [dict get $inst_links $name] {
                lassign $entry pin ref
                set points {}
                if {[lindex $ref 0] eq "new"} {
                    if {[dict exists $net_points [lindex $ref 1]]} {
                        set points [dict get $net_points [lindex $ref 1]]
                    }
                } elseif {[info exists chosen_xy($name,$pin)]} {
                    set points [list $chosen_xy($name,$pin)]
                }
                foreach point $points {
                    set sum_x [expr {$sum_x + [lindex $point 0]}]
                    set sum_y [expr {$sum_y + [lindex $point 1]}]
                    incr count
                }
            }
            if {$count > 0} {
                set location($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }
}

# Nearest pin of a net to a location
proc nearest_point {net xy} {
    set best {}
    set best_distance 1e18
    foreach iterm [$net getITerms] {
        set point [iterm_xy $iterm]
        set here [distance $point $xy]
        if {$here < $best_distance} {
            set best $point
            set best_distance $here
        }
    }
    foreach bterm [$net getBTerms] {
        set point [bterm_xy $bterm]
        set here [distance $point $xy]
        if {$here < $best_distance} {
            set best $point
            set best_distance $here
        }
    }
    return $best
}

# Nearest copy of an old signal; a clock pin takes a net that already
# clocks registers, and no other pin takes a clock net
proc choose_net {candidates pin xy} {
    set block [ord::get_db_block]
    set best {}
    set best_distance 1e18
    foreach name $candidates {
        set net [find_net $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set clock [drives_clock_pin $net]
        if {($pin eq "CLK") != $clock} {
            continue
        }
        set here [net_distance $net $xy]
        if {$here < $best_distance} {
            set best $net
            set best_distance $here
        }
    }
    if {$best eq ""} {
        utl::error FLW 207 "eco: no usable net among [lrange $candidates 0 4] for pin $pin"
    }
    return $best
}

relax 30
foreach inst $new_insts {
    if {$location([$inst getName]) eq ""} {
        utl::error FLW 208 "eco: [$inst getName] has no placed neighbour"
    }
}
foreach round {1 2} {
    foreach link $links {
        lassign $link inst pin ref
        if {[lindex $ref 0] eq "old"} {
            set net [choose_net [lrange $ref 1 end] $pin $location([$inst getName])]
            set chosen([$inst getName],$pin) $net
            set chosen_xy([$inst getName],$pin) [nearest_point $net $location([$inst getName])]
        }
    }
    relax 30
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

foreach link $links {
    lassign $link inst pin ref
    if {[lindex $ref 0] eq "new"} {
        set net $eco_net([lindex $ref 1])
    } else {
        set net $chosen([$inst getName],$pin)
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 209 "eco: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# Endpoints move to the new logic, and their old nets are swept
set swept {}
foreach link $endpoint_links {
    lassign $link iterm ref
    if {[lindex $ref 0] eq "new"} {
        set net $eco_net([lindex $ref 1])
    } else {
        set net [choose_net [lrange $ref 1 end] [[$iterm getMTerm] getName] [iterm_xy $iterm]]
    }
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old_net ne "NULL"} {
        lappend swept [$old_net getName]
    }
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# A combinational cell whose output no longer drives a pin or port is
# removed, and so on back through its inputs. Nets go by name, because one
# can be reached twice after it is destroyed.
set removed {}
while {[llength $swept] > 0} {
    set net [$block findNet [lindex $swept 0]]
    set swept [lrange $swept 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver ne "" && ![is_sequential $driver] && [[$driver getMaster] getType] eq "CORE"
            && [lsearch -exact $new_insts $driver] < 0} {
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
                lappend swept [$input getName]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
utl::report "eco: [llength $new_insts] cells added, [llength $removed] dead cells removed"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A new register joins the chain of the nearest register on its clock net,
# after it in shift order, and takes its scan enable
foreach flop $new_flops {
    set clock_net [[$flop findITerm CLK] getNet]
    set here $location([$flop getName])
    set placed {}
    foreach iterm [$clock_net getITerms] {
        set other [$iterm getInst]
        if {$other ne $flop && [lsearch -exact $new_flops $other] < 0
                && [string match SDF* [[$other getMaster] getName]]} {
            lappend placed [list [distance [iterm_xy $iterm] $here] $other]
        }
    }
    set joined 0
    foreach entry [lsort -real -index 0 $placed] {
        set previous [lindex $entry 1]
        set chain_net [[$previous findITerm QN] getNet]
        set next {}
        foreach iterm [$chain_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next $iterm
            }
        }
        if {[llength $next] != 1} {
            continue
        }
        set next_si [lindex $next 0]
        [$flop findITerm SI] connect $chain_net
        [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
        $next_si disconnect
        $next_si connect [[$flop findITerm QN] getNet]
        utl::report "eco: [$flop getName] joins the scan chain after [$previous getName], before [[$next_si getInst] getName]"
        set joined 1
        break
    }
    if {!$joined} {
        utl::error FLW 210 "eco: no scan chain on the clock net of [$flop getName]"
    }
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

proc legalize_new {} {
    global block start_insts
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

foreach inst $new_insts {
    lassign $location([$inst getName]) x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
legalize_new

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# The release has no slew or load violation, so repair finds only what the
# new logic brings. Hold repair is left out, because placement estimates of
# the routed nets would move hold on old paths by more than the release's
# margin of a few picoseconds. The finish stage times the result extracted.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 10 -max_wire_length 100

# The first ECO run read -13.7 ps at SS extracted on the new ready path of
# sw2 (synchronized reset, two tree buffers, NOR2x1, port buffer) and
# -9.8 ps on another port. The release's setup paths keep over 60 ps, so a
# 20 ps margin reaches only the new ones.
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
legalize_new
check_placement -verbose

set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
utl::report "eco: $resized start cells resized by repair"

# ----------------------------------------------------------------------------
# Reroute of the changed nets
# ----------------------------------------------------------------------------

set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_connections $net]} {
        lappend rerouted $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Pins that lost their access points in an earlier attempt (DRT-1231)
# come back in ROUTE_FIX_PINS, and their nets are routed again too
if {[info exists ::env(ROUTE_FIX_PINS)]} {
    foreach name [regexp -all -inline {\S+} $::env(ROUTE_FIX_PINS)] {
        set cut [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 211 "eco: instance of pin $name not found"
        }
        set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
        if {[lsearch -exact $rerouted [$net getName]] < 0} {
            lappend rerouted [$net getName]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
global_route -end_incremental

set drc_report $out/6_eco_drc.rpt
set left [detailed_route_counted $drc_report 24]
if {$left > 0} {
    utl::error FLW 212 "eco: $left router violations after the reroute, see $drc_report"
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
        incr added
    }
}
set report [open $out/6_eco_report.txt w]
puts $report [format "cells added           %6d" $added]
puts $report [format "cells removed         %6d" [llength $removed]]
puts $report [format "nets rerouted         %6d" [llength $rerouted]]
puts $report [format "router violations     %6d" $left]
puts $report "removed cells"
foreach name [lsort $removed] {
    puts $report "    $name"
}
close $report
utl::report "eco: $added cells added, [llength $removed] removed, [llength $rerouted] nets rerouted, 0 router violations"

# The frozen table of the sign-off configuration, with the cells that the
# ECO removed and the registers that joined the clock tree as exceptions
set names {}
foreach name [concat [lsort $removed] [lmap flop $new_flops {$flop getName}]] {
    lappend names "\"[string map {\\ {}} $name]\""
}
set frozen [open $out/frozen.toml w]
puts $frozen "# Generated by flow/eco_top.tcl: frozen table of the top ECO"
puts $frozen "\[frozen\]"
puts $frozen "start  = \"$start_odb\""
puts $frozen "keep   = \[\"ports\", \"pins\", \"pin_order\", \"outline\", \"clock_tree\", \"placement\"\]"
puts $frozen "except = \[\n    [join $names ",\n    "]\n\]"
puts $frozen "reason = \"the cells of the replaced cones are removed, and the new registers join the clock tree of their domain\""
close $frozen

write_db $out/6_route.odb
