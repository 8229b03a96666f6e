# ============================================================================
# flat_timing.tcl
# Flat timing of the assembly, one mode and corner
# ============================================================================
# SIGNOFF_MODE=func CORNER=ss sta -exit -threads 1 scripts/flat_timing.tcl
# TOP_DIR and PORT_DIR (defaults build/lpm_top and build/lpm_port) hold
# each level's 6_final.v and 6_final.spef. The report goes to
# OUT/MODE_CORNER.txt (OUT defaults to build/flat).

# sta has no message filter of its own
if {[info commands suppress_message] eq ""} {
    proc suppress_message {args} {}
}
source flow/platform.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set mode     [setting SIGNOFF_MODE func]
set corner   [setting CORNER ss]
set top_dir  [setting TOP_DIR build/lpm_top]
set port_dir [setting PORT_DIR build/lpm_port]
set out_dir  [setting OUT build/flat]
set ::env(SIGNOFF_MODE) $mode

file mkdir $out_dir
set report $out_dir/${mode}_$corner.txt
set tag "flat_timing $mode $corner"

# Share of nets left without parasitics above which the run is void
set unannotated_max_pct 2.0

proc give_up {message} {
    puts "$::tag: $message"
    puts "$::tag: FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$mode ni {func shift} || $corner ni {ss ff}} {
    give_up "mode must be func or shift, corner ss or ff"
}

set inputs [list $top_dir/6_final.v $top_dir/6_final.spef $port_dir/6_final.v $port_dir/6_final.spef]
foreach file [concat $inputs $::liberty($corner)] {
    if {![file readable $file]} {
        give_up "missing $file"
    }
}

if {[catch {
    read_corner_liberty $corner
    read_verilog $port_dir/6_final.v
    read_verilog $top_dir/6_final.v
    link_design lpm_top
} message]} {
    give_up "design not read: $message"
}

# A module or cell that is not found is linked as a black box, with only a
# warning, so every leaf must have its Liberty cell.
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
        lappend black_boxes [get_full_name $cell]
    }
}
if {[llength $black_boxes] > 0} {
    give_up "[llength $black_boxes] cells without a model, [join [lrange $black_boxes 0 4] {, }]"
}

# The partition's SRAMs are seen only here, so the SDC's 10% derate on
# their typical-only view needs their Liberty loaded before it is read.
set sram_cells [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeregfile_128x64}]
if {[llength $sram_cells] != 2} {
    give_up "SRAM Liberty not loaded"
}

# The SDC comes before the parasitics, because a load set after them is
# timed wrongly until they are read again.
set ::clock_tree_built 1
if {[catch {read_sdc constraints/lpm_top.sdc} message]} {
    give_up "constraints not read: $message"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set partitions [lsort [lmap cell [get_cells -filter "ref_name == lpm_port" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
    give_up "found [llength $partitions] partition copies, expected 4"
}

if {[catch {
    read_spef $top_dir/6_final.spef
    foreach partition $partitions {
        read_spef -path $partition $port_dir/6_final.spef
    }
} message]} {
    give_up "parasitics not read: $message"
}

# Unannotated drivers that reach a load, against all nets. The tree's dummy
# loads and unread ports drive nothing and are not counted.
proc drives_load {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
        return 0
    }
    expr {[llength [get_pins -quiet -filter "direction == input" -of_objects $net]] > 0}
}

set annotation_file $out_dir/${mode}_${corner}_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if {![regexp {^Found \d+ unannotated drivers} [lindex $lines 0]]} {
    give_up "parasitic annotation report not understood"
}
set unannotated {}
foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    if {[drives_load $name]} {
        lappend unannotated $name
    }
}
set net_count [llength [get_nets -hierarchical *]]
set unannotated_pct [expr {100.0 * [llength $unannotated] / max($net_count, 1)}]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set handle [open $report w]
puts $handle "flat timing of lpm_top, mode $mode, corner $corner"
puts $handle "netlists $top_dir/6_final.v, $port_dir/6_final.v"
puts $handle "partitions [join $partitions {, }]"
puts $handle [format "unannotated nets with a load: %d of %d (%.2f %%)" [llength $unannotated] $net_count $unannotated_pct]
foreach name [lrange $unannotated 0 19] {
    puts $handle "    $name"
}
close $handle

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

set failures {}
if {$unannotated_pct > $unannotated_max_pct} {
    lappend failures [format "%.2f %% of nets unannotated" $unannotated_pct]
}
if {$setup_wns < 0} {
    lappend failures "setup"
}
if {$hold_wns < 0} {
    lappend failures "hold"
}

set summary [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d nets unannotated" \
    $tag $setup_wns $setup_tns $hold_wns $hold_tns [llength $unannotated]]
set handle [open $report a]
puts $handle $summary
close $handle
puts $summary

if {[llength $failures] > 0} {
    puts "$tag: FAIL ([join $failures {, }])"
    exit 1
}
puts "$tag: PASS"
exit 0
