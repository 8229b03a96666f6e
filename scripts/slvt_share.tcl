# ============================================================================
# slvt_share.tcl
# SLVT share of standard cells by level
# ============================================================================
# tclsh scripts/slvt_share.tcl
# TOP_DIR and PORT_DIR (defaults build/lpm_top and build/lpm_port) hold
# each level's 6_final.v.

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set port_netlist [setting PORT_DIR build/lpm_port]/6_final.v
set top_netlist  [setting TOP_DIR build/lpm_top]/6_final.v

# Specification's limit, share of cells
set slvt_max_pct 32.0

# Cells and SLVT cells of one netlist, and its partition copies
proc count_cells {file} {
    set handle [open $file]
    set cells 0
    set slvt  0
    set copies 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(\w+)_ASAP7_75t_(R|L|SL)\s} $line -> name flavour]} {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
                continue
            }
            incr cells
            if {$flavour eq "SL"} {
                incr slvt
            }
        } elseif {[regexp {^\s*lpm_port\s} $line]} {
            incr copies
        }
    }
    close $handle
    return [list $cells $slvt $copies]
}

set failed 0
set rows {}

foreach file [list $port_netlist $top_netlist] {
    if {![file readable $file]} {
        puts "slvt_share: missing $file"
        incr failed
    }
}

if {$failed == 0} {
    lassign [count_cells $port_netlist] port_cells port_slvt
    lassign [count_cells $top_netlist] top_cells top_slvt copies
    if {$port_cells == 0 || $top_cells == 0} {
        puts "slvt_share: no standard cells found"
        incr failed
    } elseif {$copies != 4} {
        puts "slvt_share: $top_netlist holds $copies partition copies, expected 4"
        incr failed
    }
}

if {$failed == 0} {
    lappend rows [list lpm_port $port_cells $port_slvt]
    lappend rows [list lpm_top  $top_cells  $top_slvt]
    lappend rows [list assembly [expr {$top_cells + $copies * $port_cells}] [expr {$top_slvt + $copies * $port_slvt}]]

    puts [format "%-10s %8s %8s %8s %8s  %s" level cells slvt share limit result]
    foreach row $rows {
        lassign $row level cells slvt
        set share [expr {100.0 * $slvt / $cells}]
        set result [expr {$share <= $slvt_max_pct ? "PASS" : "FAIL"}]
        if {$result eq "FAIL"} {
            incr failed
        }
        puts [format "%-10s %8d %8d %7.2f%% %7.1f%%  %s" $level $cells $slvt $share $slvt_max_pct $result]
    }
}

if {$failed > 0} {
    puts "slvt_share: FAIL"
    exit 1
}
puts "slvt_share: PASS"
