# ============================================================================
# eco_route.tcl
# Partition ECO: swaps, slew buffers and their reroute
# ============================================================================

source flow/platform.tcl
source flow/detailed_route.tcl

set design $::env(DESIGN)
set out    $::env(OUT)
set sdc    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]

read_corner_liberty {ss ff}
read_db $out/6_route_fix.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------

# The swaps that flow/eco.tcl chose on extracted parasitics. A flavour swap
# keeps outline and pins, so no wire changes.
proc eco_swap {name master_name} {
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 72 "ECO swap of $name to $master_name: no such instance or master"
    }
    $inst swapMaster $master
}
source $out/6_eco_swaps.tcl

set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics
read_spef $out/6_eco.spef

# ----------------------------------------------------------------------------
# Slew buffers
# ----------------------------------------------------------------------------

# Run 23 left one pin at 322 ps after its driver, a scan flop, had gone to
# SLVT: the flop's QN drives 31 um of wire (23 fF) to one far load. Each
# pin still within the ECO's margin of the limit gets a buffer at its
# driver, which then drives the long wire. The buffer only adds delay on a
# path that has the setup slack for it.
source flow/eco_vt.tcl
set slew_limit  320
set slew_margin 20
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M4 0.15
set buffers {}
global_route -start_incremental
foreach name [eco_vt_slew_pins $slew_limit $slew_margin] {
    set pin [get_pins $name]
    set driver [eco_vt_driver $pin]
    if {$driver eq ""} {
        utl::error FLW 90 "no driving cell for $name over its slew limit"
    }
    set setup [get_property $pin slack_max]
    if {$setup < 40} {
        utl::error FLW 91 [format "%s has %.1f ps of setup slack, too little for a slew buffer" $name $setup]
    }
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
    set index [llength $buffers]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name slew_buffer_$index -net_name slew_net_$index
    # insert_buffer may add a number to the name it is given
    set buffer {}
    foreach inst [$block getInsts] {
        if {[string match slew_buffer_${index}* [$inst getName]]} {
            lappend buffer $inst
        }
    }
    if {[llength $buffer] != 1} {
        utl::error FLW 95 "[llength $buffer] instances named slew_buffer_$index after insert_buffer"
    }
    lappend buffers $buffer
    utl::report [format "slew buffer %d in front of %s, driven by %s, setup slack %.1f ps" \
        $index $name [get_full_name $driver] $setup]
}

if {[llength $buffers] == 0} {
    global_route -end_incremental
    utl::report "no pin within $slew_margin ps of the slew limit, nothing rerouted"
    write_db $out/6_eco.odb
    exit
}

# Only the new buffers move in legalization
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Reroute of the buffered nets
# ----------------------------------------------------------------------------

set nets {}
foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
}

# A pin that loses its access points in this router run (DRT-1231) comes
# back from the driver (eco_route.sh) in ROUTE_FIX_PINS, and its net is
# routed again too
if {[info exists ::env(ROUTE_FIX_PINS)]} {
    foreach name [regexp -all -inline {\S+} $::env(ROUTE_FIX_PINS)] {
        set cut [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 92 "instance of pin $name not found"
        }
        set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 93 "pin $name not found or not connected"
        }
        lappend nets [$iterm getNet]
    }
}
foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set drc_report $out/6_eco_drc.rpt
set left [detailed_route_counted $drc_report 24]
if {$left > 0} {
    utl::error FLW 94 "$left router violations after the ECO reroute, see $drc_report"
}
utl::report "[llength $buffers] slew buffers placed and [llength [lsort -unique $nets]] nets rerouted, 0 router violations"
write_db $out/6_eco.odb
