# ============================================================================
# detailed_route.tcl
# Detailed route and its violation count
# ============================================================================

# Sourced with $out and $droute_end_iter set

set drc_report $out/6_route_drc.rpt
detailed_route \
    -output_drc $drc_report \
    -or_seed 7 \
    -droute_end_iter $droute_end_iter \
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
