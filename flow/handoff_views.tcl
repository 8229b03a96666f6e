# ============================================================================
# handoff_views.tcl
# Top timing model per corner and abstract
# ============================================================================

source flow/platform.tcl

set design   $::env(DESIGN)
set top_dir  $::env(TOP_DIR)
set port_dir $::env(PORT_DIR)
set out      $::env(OUT)
set view     $::env(VIEW)

# One corner a session. With several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses in the chip.
set view_corner(slow)    ss
set view_corner(typical) tt
set view_corner(fast)    ff
set corner $view_corner($view)

read_corner_liberty $corner [dict create $corner $port_dir/lpm_port_$view.lib]
read_db $top_dir/6_final.odb

# The top's SDC drives every input, clock ports included, and the model
# would count that driver into every arc. Drivers are left out here, as
# for the partition's views, because the chip times its own.
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell

set_kit_parasitics
read_spef $top_dir/6_final.spef

write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib

if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
