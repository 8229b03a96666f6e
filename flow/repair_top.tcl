# ============================================================================
# repair_top.tcl
# Top hold and slew repair on extracted parasitics
# ============================================================================

source flow/platform.tcl
source flow/detailed_route.tcl
source flow/eco_vt.tcl

set design   $::env(DESIGN)
set out      $::env(OUT)
set port_dir $::env(PORT_DIR)
set sdc      [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]

read_corner_liberty {ss ff} [dict create \
    ss $port_dir/lpm_port_slow.lib \
    ff $port_dir/lpm_port_fast.lib]
read_db $out/6_route.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Spine branch trim
# ----------------------------------------------------------------------------

# The spine delay stages take the flavours that the route stage chose, so
# that hold is judged on the clock arrivals that the finish stage builds
set trim [open $out/6_route_trim.txt]
foreach line [split [string trim [read $trim]] "\n"] {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 130 "spine delay stage $name not found"
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch 1
}
close $trim

# The route stage extracted its database before the trim. A flavour swap
# keeps every wire, so those parasitics stand.
set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics
foreach corner {ss ff} {
    read_spef -corner $corner $out/6_route.spef
}
set before [list [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]

# ----------------------------------------------------------------------------
# Repair buffers
# ----------------------------------------------------------------------------

# Repair at global route reads hold several picoseconds better than
# extraction does (run 43: +4.7 ps there, -2.4 ps extracted, at an input
# port's capture flop). Each endpoint under the margin at FF gets a buffer
# in front of its D pin, where setup at SS has room for it.
set hold_margin  5
set setup_needed 40

# Run 43 left two pins of the reset synchronizers' test bypass at 410 ps
# at SS. test_mode is under case analysis in the flow, so it has no port
# buffer, and the bypass sits 100 um from the pin. A pin within the margin
# of the slew limit gets a buffer at its driver, or at the port pin.
set slew_limit  320
set slew_margin 20

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

set buffers {}
proc add_buffer {cell pins x y prefix} {
    set index [llength $::buffers]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    # insert_buffer may add a number to the name it is given
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match ${prefix}_${index}* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 131 "[llength $found] instances named ${prefix}_$index after insert_buffer"
    }
    lappend ::buffers [lindex $found 0]
}

set hold_ends {}
foreach path [find_timing_paths -path_delay min -corner ff -slack_max $hold_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
    lappend hold_ends [get_full_name [get_property $path endpoint]]
}
foreach name [lsort -unique $hold_ends] {
    set pin [get_pins $name]
    set hold  [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$setup < $setup_needed} {
        utl::error FLW 132 [format "%s has %.1f ps of hold and %.1f ps of setup, too little for a hold buffer" \
            $name $hold $setup]
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    add_buffer BUFx2_ASAP7_75t_R [list $pin] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] hold_fix
    utl::report [format "hold buffer in front of %s, hold %.1f ps, setup %.1f ps" $name $hold $setup]
}

# A driver over the limit has every load of its net buffered, and a load
# over the limit is buffered alone
set slew_nets {}
foreach name [eco_vt_slew_pins $slew_limit $slew_margin] {
    # A port over the limit is the driver of its net, whose loads are listed
    if {[llength [get_ports -quiet $name]] > 0} {
        continue
    }
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    if {[get_property $pin direction] eq "output"} {
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            dict lappend slew_nets [get_full_name $net] $load
        }
    } else {
        dict lappend slew_nets [get_full_name $net] $pin
    }
}
dict for {net_name pins} $slew_nets {
    set pins [lsort -unique $pins]
    set driver [eco_vt_driver [lindex $pins 0]]
    if {$driver ne ""} {
        lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
    } else {
        set bterms [[$block findNet $net_name] getBTerms]
        if {[llength $bterms] != 1} {
            utl::error FLW 133 "no driving cell or port for $net_name over its slew limit"
        }
        set box  [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {max([$core xMin], min([$box xMin], [$core xMax]))}]
        set y [expr {max([$core yMin], min([$box yMin], [$core yMax]))}]
    }
    add_buffer BUFx4_ASAP7_75t_R $pins [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] slew_fix
    utl::report "slew buffer on $net_name for [llength $pins] pins"
}

if {[llength $buffers] == 0} {
    global_route -end_incremental
    utl::report "nothing to repair"
    write_db $out/6_repair.odb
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
# back from the driver in ROUTE_FIX_PINS, and its net is routed again too
if {[info exists ::env(ROUTE_FIX_PINS)]} {
    foreach name [regexp -all -inline {\S+} $::env(ROUTE_FIX_PINS)] {
        set cut [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 134 "instance of pin $name not found"
        }
        set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 135 "pin $name not found or not connected"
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

set drc_report $out/6_repair_drc.rpt
set left [detailed_route_counted $drc_report 24]
if {$left > 0} {
    utl::error FLW 136 "$left router violations after the repair reroute, see $drc_report"
}
write_db $out/6_repair.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Timing after the repair is read by the finish stage on its own extraction
set report [open $out/6_repair_report.txt w]
puts $report [format "before repair (route extraction)  setup ss %.1f ps, hold ff %.1f ps" {*}$before]
puts $report "buffers added                     [llength $buffers]"
puts $report "nets rerouted                     [llength [lsort -unique $nets]]"
puts $report "router violations                 $left"
foreach buffer $buffers {
    puts $report "  [$buffer getName] [[$buffer getMaster] getName]"
}
close $report
