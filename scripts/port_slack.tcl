# ============================================================================
# port_slack.tcl
# Setup and hold slack at every port of a level
# ============================================================================

# Lines "port_slack PORT SETUP HOLD" in ps, so that a wrong budget on any
# port shows, not only one that holds the level's worst path
proc port_slack_lines {} {
    set lines {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        lappend lines [format "port_slack %s %.3f %.3f" [get_full_name $port] \
            [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $lines
}
