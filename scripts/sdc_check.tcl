# ============================================================================
# sdc_check.tcl
# Standalone SDC timed against the project's own timing
# ============================================================================
# LEVEL=lpm_top SIGNOFF_MODE=func CORNER=ss SDC=FILE REFERENCE=FILE \
#     sta -exit -threads 1 scripts/sdc_check.tcl
# REFERENCE is a flat-timing report or a figures file of flow/handoff_sdc.tcl.
# TOP_DIR and PORT_DIR hold each level's 6_final.v and 6_final.spef.

# sta has no message filter of its own
if {[info commands suppress_message] eq ""} {
    proc suppress_message {args} {}
}
source flow/platform.tcl

set level     $::env(LEVEL)
set mode      $::env(SIGNOFF_MODE)
set corner    $::env(CORNER)
set sdc       $::env(SDC)
set reference $::env(REFERENCE)
set top_dir   $::env(TOP_DIR)
set port_dir  $::env(PORT_DIR)
set tag       "sdc_check $level $mode $corner"

# Equal within the last digit of the flat-timing report
set tolerance_ps 0.1

proc give_up {message} {
    puts "$::tag: $message"
    puts "$::tag: FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Plain commands only
# ----------------------------------------------------------------------------

if {![file readable $sdc] || ![file readable $reference]} {
    give_up "missing $sdc or $reference"
}
set handle [open $sdc]
set text [read $handle]
close $handle

set header [lindex [split $text "\n"] 0]
if {![string match "# $level $mode $corner: written by *" $header]} {
    give_up "first line does not name $level, $mode and $corner: $header"
}
foreach line [split $text "\n"] {
    if {[string index [string trim $line] 0] eq "#"} {
        continue
    }
    if {[regexp {\$|::env|^\s*(proc|source|foreach|for|while|if|set|switch|lappend)\s} $line]} {
        give_up "not a plain SDC command: $line"
    }
}

# ----------------------------------------------------------------------------
# Reference figures
# ----------------------------------------------------------------------------

set handle [open $reference]
set reference_text [read $handle]
close $handle
if {![regexp -nocase {setup[_ ]wns (-?[0-9.]+)} $reference_text -> reference_setup]
    || ![regexp -nocase {hold[_ ]wns (-?[0-9.]+)} $reference_text -> reference_hold]} {
    give_up "no setup and hold WNS in $reference"
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

if {[catch {
    read_corner_liberty $corner
    read_verilog $port_dir/6_final.v
    if {$level eq "lpm_top"} {
        read_verilog $top_dir/6_final.v
    }
    link_design $level
} message]} {
    give_up "design not read: $message"
}

# The SDC comes before the parasitics, as in the project's own timing
if {[catch {read_sdc $sdc} message]} {
    give_up "constraints not read: $message"
}

if {[catch {
    if {$level eq "lpm_top"} {
        read_spef $top_dir/6_final.spef
        foreach partition [get_cells -filter "ref_name == lpm_port" *] {
            read_spef -path [get_full_name $partition] $port_dir/6_final.spef
        }
    } else {
        read_spef $port_dir/6_final.spef
    }
} message]} {
    give_up "parasitics not read: $message"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set summary [format "%s: setup WNS %.2f ps (project %.2f), hold WNS %.2f ps (project %.2f)" \
    $tag $setup_wns $reference_setup $hold_wns $reference_hold]
puts $summary

set failures {}
if {abs($setup_wns - $reference_setup) > $tolerance_ps + 1e-6} {
    lappend failures [format "setup differs by %.2f ps" [expr {$setup_wns - $reference_setup}]]
}
if {abs($hold_wns - $reference_hold) > $tolerance_ps + 1e-6} {
    lappend failures [format "hold differs by %.2f ps" [expr {$hold_wns - $reference_hold}]]
}
# Every port against the project's SDC on the same netlist and parasitics
if {![file readable $::env(PORTS)]} {
    give_up "missing port figures $::env(PORTS)"
}
set handle [open $::env(PORTS)]
set expected {}
foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "port_slack"} {
        dict set expected [lindex $line 1] [lrange $line 2 3]
    }
}
close $handle
source scripts/port_slack.tcl
set lines [port_slack_lines]
if {[dict size $expected] == 0 || [dict size $expected] != [llength $lines]} {
    give_up "[dict size $expected] ports in $::env(PORTS), [llength $lines] in the design"
}
set port_misses 0
foreach line $lines {
    lassign $line - name setup hold
    if {![dict exists $expected $name]} {
        give_up "port $name has no figure in $::env(PORTS)"
    }
    lassign [dict get $expected $name] project_setup project_hold
    foreach kind {setup hold} {
        set here    [set $kind]
        set project [set project_$kind]
        # An unconstrained side reads inf, and must read inf in both
        if {$here eq $project} {
            continue
        }
        if {$here eq "inf" || $project eq "inf" || abs($here - $project) > $tolerance_ps + 1e-6} {
            incr port_misses
            if {$port_misses <= 5} {
                puts "$tag: $name $kind slack $here ps (project $project)"
            }
        }
    }
}
puts "$tag: [llength $lines] ports compared, $port_misses slacks differ"
if {$port_misses} {
    lappend failures "$port_misses port slacks differ"
}

if {[llength $failures]} {
    puts "$tag: FAIL ([join $failures {, }])"
    exit 1
}
puts "$tag: PASS"
exit 0
