# ============================================================================
# htree_measure.tcl
# Tap and spine register arrivals on core_clk
# ============================================================================

# The partition's own insertion is taken from its timing view, midway
# between the shortest and longest clock tree path of a rising edge.
proc partition_insertion {lib_file} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set start [string first {pin("core_clk")} $text]
    if {$start < 0} {
        utl::error FLW 110 "$lib_file has no core_clk pin"
    }
    set text [string range $text $start end]
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
        if {![regexp $pattern $text -> value($side)]} {
            utl::error FLW 111 "$lib_file gives no ${side}_clock_tree_path for core_clk"
        }
    }
    expr {($value(min) + $value(max)) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean arrival of the spine registers in ps. It also brings the timing up
# to date for tap_arrivals.
proc spine_arrival {corner} {
    lassign [::clock_arrival::measure core_clk] name pins means
    expr {[dict get $means $corner] * 1e12}
}

# Arrival at each partition clock pin in ps, by port number
proc tap_arrivals {corner} {
    set arrivals {}
    foreach cell [lsort [lmap cell [get_cells -filter "ref_name == lpm_port" *] {get_full_name $cell}]] {
        set times [::clock_arrival::at_vertex [lindex [[get_pins $cell/core_clk] vertices] 0] rise 1]
        lappend arrivals [expr {[dict get $times core_clk $corner] * 1e12}]
    }
    return $arrivals
}

# Spine registers against the partition registers, positive when the spine
# is late
proc spine_offset {corner insertion} {
    set spine [spine_arrival $corner]
    expr {$spine - [mean [tap_arrivals $corner]] - $insertion}
}
