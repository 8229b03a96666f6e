# ============================================================================
# route_fix.tcl
# Reroute of the nets left in router violations
# ============================================================================

source flow/platform.tcl

set design $::env(DESIGN)
set out    $::env(OUT)

read_db $out/6_route.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets in the router's report
# ----------------------------------------------------------------------------

set report $out/6_route_drc.rpt
if {![file exists $report]} {
    utl::error FLW 70 "router report $report missing"
}
set file [open $report]
set text [read $file]
close $file

set violations 0
set nets {}
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
        incr violations
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend nets $name
            }
        }
    } elseif {$line ne "" && ![regexp {^bbox = } $line] && ![regexp {^comment} $line]} {
        utl::error FLW 71 "unread line in $report: $line"
    }
}
set nets [lsort -unique $nets]
utl::report "$violations router violations on nets: [join $nets {, }]"

if {$violations == 0} {
    write_db $out/6_route_fix.odb
    exit
}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

# The nets' wires are taken out and the nets routed again from new guides.
# Supply nets and nets the report does not name keep their wires.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M4 0.15
global_route -start_incremental
set rerouted 0
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 72 "net $name of the router report not found"
    }
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
if {$rerouted == 0} {
    utl::error FLW 73 "violations lie on supply nets only"
}

# A routed block's pin can lose its access points in a second router run
# (DRT-1231), on a net that was not touched. The driver runs this script
# again with each such pin in ROUTE_FIX_PINS, and that pin's net is routed
# again too.
if {[info exists ::env(ROUTE_FIX_PINS)]} {
    foreach name [regexp -all -inline {\S+} $::env(ROUTE_FIX_PINS)] {
        set cut [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 75 "instance of pin $name not found"
        }
        set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 76 "pin $name not found or not connected"
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
global_route -end_incremental

set drc_report $out/6_route_fix_drc.rpt
detailed_route \
    -output_drc $drc_report \
    -or_seed 7 \
    -droute_end_iter 24 \
    -verbose 1

set left 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr left
        }
    }
    close $file
}
if {$left > 0} {
    utl::error FLW 74 "$left router violations left after the reroute, see $drc_report"
}
utl::report "rerouted $rerouted nets, 0 router violations left"
write_db $out/6_route_fix.odb
