# ============================================================================
# abstract.tcl
# Partition LEF abstract and slow-corner timing model
# ============================================================================

source flow/platform.tcl

set design $::env(DESIGN)
set out    $::env(OUT)
set sdc    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]

# Only the slow corner is loaded. With several corners in one session every
# view gets the slow clock-to-output, which hides hold at the top.
read_corner_liberty ss
read_db $out/4_place.odb

# The driving cell would be counted into every arc of the model (25 ps), so
# the SDC leaves it out for views.
set ::env(SDC_FOR_VIEWS) 1
read_sdc $sdc
set_kit_parasitics
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model $out/${design}_early_ss.lib
write_abstract_lef -bloat_occupied_layers $out/${design}_early.lef
