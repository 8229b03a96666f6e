# ============================================================================
# handoff_sdc.tcl
# Project SDC evaluated into plain commands, one mode and corner
# ============================================================================

# sta has no message filter of its own
if {[info commands suppress_message] eq ""} {
    proc suppress_message {args} {}
}
source flow/platform.tcl

set level    $::env(LEVEL)
set mode     $::env(SIGNOFF_MODE)
set corner   $::env(CORNER)
set top_dir  $::env(TOP_DIR)
set port_dir $::env(PORT_DIR)
set out_dir  $::env(OUT)
set sdc      constraints/$level.sdc

file mkdir $out_dir
set body_file    $out_dir/${level}_${mode}_$corner.sdc
set figures_file $out_dir/${level}_${mode}_$corner.txt

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The design is read as scripts/flat_timing.tcl reads it, so that the port
# budgets pick the same reference registers as the flat timing does.
read_corner_liberty $corner
read_verilog $port_dir/6_final.v
if {$level eq "lpm_top"} {
    read_verilog $top_dir/6_final.v
}
link_design $level

set bus_width [dict create]
foreach port [get_ports *] {
    if {[regexp {^(.+)\[[0-9]+\]$} [get_full_name $port] -> base]} {
        dict incr bus_width $base
    }
}
set all_input_names  [lsort [lmap port [all_inputs] {get_full_name $port}]]
set all_output_names [lsort [lmap port [all_outputs] {get_full_name $port}]]

# ----------------------------------------------------------------------------
# Source statements and their comments
# ----------------------------------------------------------------------------

# The file is split into top-level statements as read_sdc splits it, each
# with the comment lines above it.
set handle [open $sdc]
set statements {}
set preamble {}
set pending ""
foreach line [split [read $handle] "\n"] {
    append pending $line "\n"
    if {![info complete $pending]} {
        continue
    }
    set text [string trim $pending]
    if {$text eq "" || [string index $text 0] eq "#"} {
        lappend preamble [string trimright $line]
    } else {
        lappend statements [list $text $preamble]
        set preamble {}
    }
    set pending ""
}
close $handle

# ----------------------------------------------------------------------------
# Recording
# ----------------------------------------------------------------------------

proc object_type {word} {
    if {[regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $word -> type]} {
        return $type
    }
    return ""
}

proc name_list {names} {
    set lines {}
    set line ""
    foreach name $names {
        if {$line ne "" && [string length "$line $name"] > 72} {
            lappend lines $line
            set line ""
        }
        set line [string trimleft "$line $name"]
    }
    lappend lines $line
    if {[llength $lines] == 1} {
        return "{[lindex $lines 0]}"
    }
    return "{[join $lines " \\\n        "]}"
}

# Whole buses are written as name[*], other ports bit by bit
proc port_names {names} {
    set bits [dict create]
    set singles {}
    foreach name $names {
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
            dict lappend bits $base $index
        } else {
            lappend singles $name
        }
    }
    set result $singles
    dict for {base indices} $bits {
        if {[llength [lsort -unique $indices]] == [dict get $::bus_width $base]} {
            lappend result "$base\[*\]"
        } else {
            foreach index [lsort -integer $indices] {
                lappend result "$base\[$index\]"
            }
        }
    }
    return [lsort -dictionary $result]
}

proc render_objects {word} {
    set type [object_type [lindex $word 0]]
    foreach object $word {
        if {[object_type $object] ne $type} {
            error "mixed object list in an SDC command: $word"
        }
    }
    switch $type {
        Port {
            set names [lsort [lmap object $word {get_full_name $object}]]
            if {$names eq $::all_input_names} {
                return {[all_inputs]}
            }
            if {$names eq $::all_output_names} {
                return {[all_outputs]}
            }
            return "\[get_ports [name_list [port_names $names]]\]"
        }
        Pin {
            return "\[get_pins [name_list [lsort -dictionary [lmap object $word {get_full_name $object}]]]\]"
        }
        Instance {
            return "\[get_cells [name_list [lsort -dictionary [lmap object $word {get_full_name $object}]]]\]"
        }
        Net {
            return "\[get_nets [name_list [lsort -dictionary [lmap object $word {get_full_name $object}]]]\]"
        }
        Clock {
            set names [lsort [lmap object $word {get_name $object}]]
            if {$names eq [lsort [lmap clock [all_clocks] {get_name $clock}]]} {
                return {[all_clocks]}
            }
            return "\[get_clocks [name_list $names]\]"
        }
        LibertyCell {
            # The library name follows the reader's Liberty, the cell name does not
            return "\[get_lib_cells [name_list [lmap object $word {string cat */ [get_name $object]}]]\]"
        }
    }
    error "object type $type has no query"
}

# A long line is broken before its object list and before each -from, -to
# and -through list
proc render_command {command} {
    set words [list [lindex $command 0]]
    foreach word [lrange $command 1 end] {
        if {$word ne "" && [object_type [lindex $word 0]] ne ""} {
            lappend words [render_objects $word]
        } elseif {[regexp {^[-A-Za-z0-9_.*/]+$} $word]} {
            lappend words $word
        } else {
            lappend words "{$word}"
        }
    }
    set line [join $words " "]
    if {[string length $line] <= 100 && [string first "\n" $line] < 0} {
        return $line
    }
    set lines [list [lindex $words 0]]
    set last [expr {[llength $words] - 1}]
    for {set index 1} {$index <= $last} {incr index} {
        set word [lindex $words $index]
        if {$word in {-from -to -through} && $index < $last} {
            incr index
            lappend lines "    $word [lindex $words $index]"
        } elseif {$index == $last && [string match {\[*} $word]} {
            lappend lines "    $word"
        } else {
            lset lines end "[lindex $lines end] $word"
        }
    }
    return [join $lines " \\\n"]
}

# Comment lines right above the command inside its statement
proc inner_comments {statement command cursor_name} {
    upvar $cursor_name cursor
    set at [string first $command $statement $cursor]
    if {$at < 0} {
        set at [string first $command $statement]
    }
    if {$at < 0} {
        return {}
    }
    set cursor [expr {$at + [string length $command]}]
    set above [split [string range $statement 0 [expr {$at - 1}]] "\n"]
    set comments {}
    for {set index [expr {[llength $above] - 2}]} {$index >= 0} {incr index -1} {
        set line [string trim [lindex $above $index]]
        if {[string index $line 0] ne "#"} {
            break
        }
        set comments [linsert $comments 0 $line]
    }
    return [list $at $comments]
}

set records {}
proc record {command operation} {
    # Only commands of the SDC file itself, not of the procs that it calls
    set frame [info frame [expr {[info frame] - 2}]]
    if {![dict exists $frame proc] || [dict get $frame proc] ne "::sta::include_file"} {
        return
    }
    lappend ::records [list [string trim [dict get $frame cmd]] [render_command $command]]
}

set traced {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
    set_timing_derate set_case_analysis set_logic_zero set_logic_one
    set_load set_driving_cell set_drive set_input_transition
    set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing group_path
    set_max_transition set_max_capacitance set_max_fanout set_data_check
}
foreach command $traced {
    if {[info commands $command] ne ""} {
        trace add execution $command enter record
    }
}

# ----------------------------------------------------------------------------
# Evaluation
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc

foreach command $traced {
    if {[info commands $command] ne ""} {
        trace remove execution $command enter record
    }
}

# ----------------------------------------------------------------------------
# Plain commands with the source's comments
# ----------------------------------------------------------------------------

proc is_rule {line} {
    regexp {^# -{20,}$} $line
}

set output {}
set banner {}
set comments {}
set record_index 0
set propagated_written 0
foreach statement $statements {
    lassign $statement text preamble

    # A ruled title starts a section and drops the comments before it
    set lines $preamble
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {[is_rule [lindex $lines $index]] && [is_rule [lindex $lines [expr {$index + 2}]]]} {
            set banner [lrange $lines $index [expr {$index + 2}]]
            set comments {}
            incr index 2
        } elseif {[string index [lindex $lines $index] 0] eq "#"} {
            lappend comments [lindex $lines $index]
        } elseif {[llength $comments] && [lindex $comments end] ne ""} {
            lappend comments ""
        }
    }

    # A statement owns the records whose command text it holds, in order
    set own {}
    while {$record_index < [llength $records]
           && [string first [lindex $records $record_index 0] $text] >= 0} {
        lappend own [lindex $records $record_index]
        incr record_index
    }
    if {![llength $own]} {
        # Comments on a choice that gave nothing in this mode, or on a
        # setting read from the environment, do not apply
        if {![regexp {^(set|lappend) } $text] || [string match {*::env*} $text]} {
            set comments {}
        }
        continue
    }

    if {[llength $banner]} {
        lappend output "" {*}$banner ""
        set banner {}
    }
    while {[llength $comments] && [lindex $comments end] eq ""} {
        set comments [lrange $comments 0 end-1]
    }
    if {[string match {*::env*} $text]} {
        set comments {}
    }
    if {[llength $comments] && [lindex $output end] ne ""} {
        lappend output ""
    }
    lappend output {*}$comments
    set comments {}

    set cursor 0
    set seen {}
    set previous ""
    foreach entry $own {
        lassign $entry command rendered
        set command_comments {}
        if {$command ne $text} {
            lassign [inner_comments $text $command cursor] at command_comments
            if {$at in $seen} {
                set command_comments {}
            }
            lappend seen $at
        }
        if {[llength $command_comments] && $previous ne ""} {
            lappend output ""
        }
        lappend output {*}$command_comments $rendered
        set previous $rendered

        # Budgets count from the propagated arrival, so the tree's clocks
        # are propagated as soon as they exist
        if {!$propagated_written && [string match "set_clock_uncertainty *" $rendered]
            && [string match "*-hold*" $rendered]} {
            lappend output "" "# The clock tree is built" {set_propagated_clock [all_clocks]}
            set propagated_written 1
        }
    }
}
if {$record_index != [llength $records]} {
    error "[expr {[llength $records] - $record_index}] SDC commands not matched to a source statement"
}

set handle [open $body_file w]
puts $handle [string trimleft [join $output "\n"] "\n"]
close $handle

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
if {$level eq "lpm_top"} {
    read_spef $top_dir/6_final.spef
    foreach partition [get_cells -filter "ref_name == lpm_port" *] {
        read_spef -path [get_full_name $partition] $port_dir/6_final.spef
    }
} else {
    read_spef $port_dir/6_final.spef
}

# Mean arrival of each clock at the registers, and the early and late
# arrival at each reference pin that the port budgets count from
set handle [open $figures_file w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $handle [format "mean_arrival %s %.1f" $name [mean_clock_arrival $name]]
}
foreach pin_name [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} [join $output "\n"]]] {
    regexp {\{([^\}]+)\}} $pin_name -> pin_name
    set pin [get_pins $pin_name]
    puts $handle [format "reference_arrival %s %.3f %.3f" $pin_name \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
puts $handle [format "setup_wns %.3f" [worst_slack -max]]
puts $handle [format "hold_wns %.3f" [worst_slack -min]]
source scripts/port_slack.tcl
puts $handle [join [port_slack_lines] "\n"]
close $handle

puts [format "handoff_sdc %s %s %s: setup WNS %.2f ps, hold WNS %.2f ps" \
    $level $mode $corner [worst_slack -max] [worst_slack -min]]
