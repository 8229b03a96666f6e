# ============================================================================
# detailed_route.tcl
# Detailed route and its violation count, for every routing stage
# ============================================================================

# Routes with the project's router settings, writes the router's report
# to drc_report and returns the number of violations in it. A report left
# by an earlier run is removed first, so that it is never counted.
proc detailed_route_counted {drc_report end_iter} {
    file delete -force $drc_report
    detailed_route \
        -output_drc $drc_report \
        -or_seed 7 \
        -droute_end_iter $end_iter \
        -verbose 1

    set violations 0
    if {[file exists $drc_report]} {
        set file [open $drc_report]
        foreach line [split [read $file] "\n"] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr violations
            }
        }
        close $file
    }
    return $violations
}
