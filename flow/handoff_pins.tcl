# ============================================================================
# handoff_pins.tcl
# Pin order of one level from its final database
# ============================================================================

source flow/platform.tcl

set level $::env(LEVEL)
set odb   $::env(ODB)
set out   $::env(OUT)

read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# A horizontal layer's tracks are rows of y, a vertical layer's columns of x
proc track_of {layer x y} {
    set grid [$::block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return "no grid"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set axis Y
        set value $y
    } else {
        set axis X
        set value $x
    }
    for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
        lassign [$grid getGridPattern$axis $index] origin count step
        set offset [expr {$value - $origin}]
        if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} {
            return "[string tolower $axis] [expr {$offset / $step}]"
        }
    }
    return "off track"
}

# ----------------------------------------------------------------------------
# Top-level pins by edge
# ----------------------------------------------------------------------------

set rows {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMax] >= [$die yMax]} {
            set edge N
            set along $x
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge E
            set along $y
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge S
            set along $x
        } elseif {[$box xMin] <= [$die xMin]} {
            set edge W
            set along $y
        } else {
            utl::error FLW 130 "pin [$bterm getName] is on no edge of the die"
        }
        lappend rows [list $edge $along [$layer getName] [$bterm getName] [$bterm getIoType]]
    }
}

# Edges clockwise from the north, each from its low end
set order {N 0 E 1 S 2 W 3}
set rows [lsort -command {apply {{a b} {
    set by_edge [expr {[dict get $::order [lindex $a 0]] - [dict get $::order [lindex $b 0]]}]
    if {$by_edge != 0} {
        return $by_edge
    }
    expr {[lindex $a 1] - [lindex $b 1]}
}}} $rows]

set handle [open $out w]
puts $handle "# $level pins: written by flow/handoff_pins.tcl from the final database, do not edit"
puts $handle [format "# die %s x %s um, positions along each edge from its west or south end" \
    [um [expr {[$die xMax] - [$die xMin]}]] [um [expr {[$die yMax] - [$die yMin]}]]]
puts $handle ""
puts $handle [format "%-5s %10s  %-6s %-7s %s" edge position layer dir pin]
foreach row $rows {
    lassign $row edge along layer name direction
    puts $handle [format "%-5s %10s  %-6s %-7s %s" $edge [um $along] $layer [string tolower $direction] $name]
}

# ----------------------------------------------------------------------------
# Partition copies and their pins on the top's tracks
# ----------------------------------------------------------------------------

set copies {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "lpm_port"} {
        lappend copies $inst
    }
}
set copies [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $copies]

if {[llength $copies]} {
    puts $handle ""
    puts $handle "# Partition copies, lower-left corner of each"
    puts $handle ""
    puts $handle [format "%-10s %-10s %-6s %10s %10s" instance master orient x y]
    foreach inst $copies {
        set box [$inst getBBox]
        puts $handle [format "%-10s %-10s %-6s %10s %10s" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    }

    puts $handle ""
    puts $handle "# Partition pins at the top, centre of each pin and its track on the top's grid"
    foreach inst $copies {
        puts $handle ""
        puts $handle [format "%-10s %-6s %10s %10s  %-12s %s" instance layer x y track pin]
        set pins {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set mpins [$mterm getMPins]
            if {![llength $mpins]} {
                continue
            }
            set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend pins [list $x $y $layer [$mterm getName]]
        }
        foreach pin [lsort -command {apply {{a b} {
            set by_x [expr {[lindex $a 0] - [lindex $b 0]}]
            if {$by_x != 0} {
                return $by_x
            }
            expr {[lindex $a 1] - [lindex $b 1]}
        }}} $pins] {
            lassign $pin x y layer name
            puts $handle [format "%-10s %-6s %10s %10s  %-12s %s" [$inst getName] [$layer getName] \
                [um $x] [um $y] [track_of $layer $x $y] $name]
        }
    }
}
close $handle
utl::report "$level: [llength $rows] pins written to $out"
