# ============================================================================
# views.tcl
# Partition timing model per corner and routed abstract
# ============================================================================

source flow/platform.tcl

set design $::env(DESIGN)
set out    $::env(OUT)
set view   $::env(VIEW)
set sdc    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]

# One corner a session. With several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the top.
set view_corner(slow)    ss
set view_corner(typical) tt
set view_corner(fast)    ff
set corner $view_corner($view)

read_corner_liberty $corner
read_db $out/6_final.odb

# The driving cell would be counted into every arc of the model (25 ps), so
# the SDC leaves it out for views.
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics
read_spef $out/6_final.spef

write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib

# The abstract comes from the routed database and replaces the early one
# written from placement.
if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
