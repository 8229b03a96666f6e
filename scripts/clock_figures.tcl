# ============================================================================
# clock_figures.tcl
# Clock-tree figures of the assembled design at one corner
# ============================================================================
# usage, top database with the partition's timing view (openroad):
#   CORNER=ss TOP_ODB=build/lpm_top/5_cts.odb PORT_DIR=build/lpm_port \
#       openroad -exit -no_init scripts/clock_figures.tcl
# usage, flat with both levels' parasitics (sta):
#   CORNER=ss TOP_NETLIST=build/lpm_top/6_final.v TOP_SPEF=build/lpm_top/6_final.spef \
#       PORT_DIR=build/lpm_port sta -no_splash -exit scripts/clock_figures.tcl
# PORT_DIR gives lpm_port_slow.lib or lpm_port_fast.lib, 6_final.v and
# 6_final.spef. TOP_SPEF may also be given with TOP_ODB.

# sta has no message filter of its own
if {[info commands suppress_message] eq ""} {
    proc suppress_message {args} {}
}
source flow/platform.tcl

set corner   $::env(CORNER)
set port_dir $::env(PORT_DIR)
set flat     [expr {![info exists ::env(TOP_ODB)]}]

set view_name(ss) slow
set view_name(ff) fast
set port_lib     $port_dir/lpm_port_$view_name($corner).lib
set port_netlist $port_dir/6_final.v

# ----------------------------------------------------------------------------
# Specification's limits
# ----------------------------------------------------------------------------

set limit(tap_spread_ps)       20.0
set limit(insertion_ps)        595.0
set limit(skew_ps)             100.0
set limit(hold_area_top_pct)   10.0
set limit(hold_area_port_pct)  10.0

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

if {$flat} {
    read_corner_liberty $corner
    read_verilog $port_netlist
    read_verilog $::env(TOP_NETLIST)
    link_design lpm_top
} else {
    read_corner_liberty $corner [dict create $corner $port_lib]
    read_db $::env(TOP_ODB)
}

set ::clock_tree_built 1
read_sdc constraints/lpm_top.sdc

set partitions [lsort [lmap cell [get_cells -filter "ref_name == lpm_port" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
    puts "clock_figures: found [llength $partitions] partition copies, expected 4"
    exit 2
}

if {[info exists ::env(TOP_SPEF)]} {
    read_spef $::env(TOP_SPEF)
    if {$flat} {
        foreach partition $partitions {
            read_spef -path $partition $port_dir/6_final.spef
        }
    }
} elseif {$flat} {
    puts "clock_figures: flat timing needs TOP_SPEF"
    exit 2
} else {
    # Before routing the tree is estimated as the flow builds it
    set_kit_parasitics
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

proc picoseconds {seconds} {
    expr {$seconds * 1e12}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register latencies, midway between early and late, by level
lassign [::clock_arrival::measure core_clk] name register_pins means
set top_arrivals  {}
set port_arrivals {}
dict for {pin corners} $register_pins {
    set arrival [picoseconds [dict get $corners $corner]]
    if {[regexp {^u_port[0-3]/} [get_full_name $pin]]} {
        lappend port_arrivals $arrival
    } else {
        lappend top_arrivals $arrival
    }
}

# A tap is the partition's clock pin, or flat, the cell pins on its net
proc tap_pins {partition} {
    if {$::flat} {
        set pins {}
        foreach pin [get_pins -of_objects [get_nets $partition/core_clk]] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                lappend pins $pin
            }
        }
        return $pins
    }
    return [get_pins $partition/core_clk]
}

set taps {}
foreach partition $partitions {
    set values {}
    foreach pin [tap_pins $partition] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $times core_clk $corner]} {
            lappend values [picoseconds [dict get $times core_clk $corner]]
        }
    }
    if {[llength $values] == 0} {
        set taps {}
        break
    }
    lappend taps [mean $values]
}

# Without the partition's netlist, its registers stand at the tap plus the
# view's shortest and longest clock tree path.
proc view_tree_paths {lib_file} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set text [string range $text [string first {pin("core_clk")} $text] end]
    set paths {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            error "$lib_file gives no ${side}_clock_tree_path for core_clk"
        }
        lappend paths $value
    }
    return $paths
}

if {!$flat && [llength $taps] == 4} {
    lassign [view_tree_paths $port_lib] shortest longest
    foreach tap $taps {
        lappend port_arrivals [expr {$tap + $shortest}] [expr {$tap + $longest}]
    }
}

# Hold buffers are the repair's hold<n> instances. Taps, fill and decap
# count as no cell area.
proc netlist_areas {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set hold 0.0
    set total 0.0
    foreach {- cell instance} [regexp -all -inline -line {^\s*([A-Za-z]\w*_ASAP7_75t_[RLS]+)\s+(\S+)\s*\(} $text] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
            continue
        }
        set area [get_property [lindex [get_lib_cells */$cell] 0] area]
        set total [expr {$total + $area}]
        if {[regexp {^hold[0-9]+$} $instance]} {
            set hold [expr {$hold + $area}]
        }
    }
    if {$total == 0.0} {
        error "$file holds no standard cells"
    }
    expr {100.0 * $hold / $total}
}

proc database_areas {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set hold 0.0
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        set total [expr {$total + $area}]
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            set hold [expr {$hold + $area}]
        }
    }
    expr {100.0 * $hold / $total}
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set figures {}
set failures 0

proc figure {key script} {
    if {[catch {uplevel 1 $script} value]} {
        puts [format "%-24s %10s %10s  FAIL (%s)" $key - $::limit($key) $value]
        incr ::failures
        return
    }
    set result [expr {$value <= $::limit($key) ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
        incr ::failures
    }
    puts [format "%-24s %10.1f %10.1f  %s" $key $value $::limit($key) $result]
}

proc need {values what} {
    if {[llength $values] == 0} {
        error "no $what found"
    }
    return $values
}

puts ""
puts "clock figures, corner $corner, [expr {$flat ? {flat} : {top with partition view}}]"
puts [format "%-24s %10s %10s  %s" figure value limit result]

figure tap_spread_ps {
    need $taps "arrival at every partition clock pin"
    expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}
}

figure insertion_ps {
    need $top_arrivals "spine register"
    need $port_arrivals "partition register"
    tcl::mathfunc::max {*}$top_arrivals {*}$port_arrivals
}

figure skew_ps {
    need $top_arrivals "spine register"
    need $port_arrivals "partition register"
    set all [concat $top_arrivals $port_arrivals]
    expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}
}

figure hold_area_top_pct {
    if {$flat} {
        netlist_areas $::env(TOP_NETLIST)
    } else {
        database_areas
    }
}

figure hold_area_port_pct {
    netlist_areas $port_netlist
}

# Spine branch against the partition registers, for the record
if {[llength $top_arrivals] && [llength $port_arrivals]} {
    puts [format "spine register mean %.1f ps, partition register mean %.1f ps" \
        [mean $top_arrivals] [mean $port_arrivals]]
}
if {[llength $taps] == 4} {
    puts [format "tap arrivals %s ps" [join [lmap tap $taps {format %.1f $tap}] " "]]
}

if {$failures > 0} {
    puts "clock figures: $failures FAIL"
    exit 1
}
puts "clock figures: PASS"
exit 0
