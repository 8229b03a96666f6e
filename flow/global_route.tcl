# ============================================================================
# global_route.tcl
# Global route with congestion picture and first timing
# ============================================================================

# Sourced with $out set, after the routing layers and adjustments

proc timing_figures {} {
    list \
        [sta::worst_slack -max -corner ss] \
        [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ff] \
        [sta::total_negative_slack -min -corner ff]
}

set congestion_report $out/6_route_congestion.rpt
file delete -force $congestion_report
set overflow [catch {global_route -congestion_report_file $congestion_report -verbose} message]

# Congestion picture, written before any stop
set ::env(QT_QPA_PLATFORM) offscreen
if {[catch {save_image -resolution 0.08 \
        -display_option {{Nets/Power} false} \
        -display_option {{Nets/Ground} false} \
        -display_option {{Nets/Signal} false} \
        -display_option {{Nets/Clock} false} \
        -display_option {{Heat Maps/Routing Congestion} true} \
        $out/6_route_congestion.png} picture_message]} {
    utl::warn FLW 50 "congestion picture not written: $picture_message"
}
if {$overflow} {
    utl::error FLW 51 "global route overflows, see $congestion_report: $message"
}

estimate_parasitics -global_routing
set timing_global [timing_figures]
utl::report "after global route: setup ss [lrange $timing_global 0 1], hold ff [lrange $timing_global 2 3]"
