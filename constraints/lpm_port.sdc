# ============================================================================
# lpm_port.sdc
# Port partition constraints, function and shift modes
# ============================================================================

# Sign-off names the mode in SIGNOFF_MODE. Without it the file gives the
# flow's constraints: function-mode clocks with scan_en left free, so that
# placement and hold repair also see the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

proc port_list {direction patterns} {
    return [get_ports -filter "direction == $direction" $patterns]
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------

# test_mode reaches no logic of the partition and is timed as a spine input
switch $mode {
    shift {
        # Shift: every register takes its scan input and the clock gates are open
        set_case_analysis 1 [get_ports scan_en]
    }
    func {
        # Function mode: scan_en is tied low at the top
        set_case_analysis 0 [get_ports scan_en]
    }
}

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

# Spine-side outputs drive up to 100 um of wire to the spine's registers
set_load 20 [port_list output {sw_* pm_* stat_* scan_out*}]
set_load 5  [port_list output {dl_* pair_*}]

# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------

# Left out while the Liberty views are written (SDC_FOR_VIEWS set), because
# write_timing_model counts the clock port's driving cell into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Spine side, launched and captured by spine registers beside the edge
set spine_inputs  [port_list input  {core_rst_n test_mode sw_* pm_* cfg_* scan_in*}]
set spine_outputs [port_list output {sw_* pm_* stat_* scan_out*}]
set_input_delay  {*}$core -max 150 $spine_inputs
set_input_delay  {*}$core -min 15  $spine_inputs
set_output_delay {*}$core -max 150 $spine_outputs
set_output_delay {*}$core -min -25 $spine_outputs

# Scan enable, flow only
if {$mode eq "flow"} {
    set_input_delay {*}$core -max 150 [get_ports scan_en]
    set_input_delay {*}$core -min 15  [get_ports scan_en]
}

# Data-link layer, through the top's port buffers
set_input_delay  {*}$core -max 440 [port_list input  dl_*]
set_input_delay  {*}$core -min 0   [port_list input  dl_*]
set_output_delay {*}$core -max 440 [port_list output dl_*]
set_output_delay {*}$core -min 0   [port_list output dl_*]

# Pair partner, across the channel between mirrored copies
set_input_delay  {*}$core -max 510 [port_list input  pair_*]
set_input_delay  {*}$core -min 15  [port_list input  pair_*]
set_output_delay {*}$core -max 510 [port_list output pair_*]
set_output_delay {*}$core -min -25 [port_list output pair_*]
