# ============================================================================
# lpm_top.sdc
# Top-level constraints, function and shift modes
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
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set core_period   10000
    set fabric_period 10000
} else {
    set core_period   1000
    set fabric_period 4000
}

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs sit inside the partitions and are seen only when both levels are
# timed flat. Their single typical view carries 10% there.
set typical_only [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeregfile_128x64}]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------

switch $mode {
    shift {
        # Shift: every register takes its scan input and the clock gates are open
        set_case_analysis 1 [get_ports scan_en]
        # Shift: the reset synchronizers are bypassed
        set_case_analysis 1 [get_ports test_mode]
        # The tester holds both resets inactive through shift, and the bypassed
        # synchronizers would otherwise hand the raw pins to every register
        set_case_analysis 1 [get_ports core_rst_n]
        # Same for the fabric domain
        set_case_analysis 1 [get_ports fabric_rst_n]
    }
    func {
        # Function mode: scan_en is tied low on the board
        set_case_analysis 0 [get_ports scan_en]
        # Function mode: test_mode is tied low on the board
        set_case_analysis 0 [get_ports test_mode]
    }
    default {
        # Flow: test_mode is tied low, scan_en stays free and gets a budget
        set_case_analysis 0 [get_ports test_mode]
    }
}

# ----------------------------------------------------------------------------
# Loads and drivers
# ----------------------------------------------------------------------------

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Port budgets, core_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Switch-core streams and credits, spine south edge
set_input_delay  {*}$core -max 550 [port_list input  sw*]
set_input_delay  {*}$core -min 0   [port_list input  sw*]
set_output_delay {*}$core -max 550 [port_list output sw*]
set_output_delay {*}$core -min 0   [port_list output sw*]

# Data-link layer, outer edges of the partitions
set_input_delay  {*}$core -max 400 [port_list input  dl*]
set_input_delay  {*}$core -min 0   [port_list input  dl*]
set_output_delay {*}$core -max 400 [port_list output dl*]
set_output_delay {*}$core -min 0   [port_list output dl*]

# Upstream power management, spine north edge
set_input_delay  {*}$core -max 500 [port_list input  up_*]
set_input_delay  {*}$core -min 0   [port_list input  up_*]
set_output_delay {*}$core -max 500 [port_list output up_*]
set_output_delay {*}$core -min 0   [port_list output up_*]

# Scan chains 0 to 33, north edge, budgeted as the upstream pins
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 500 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# Scan enable, flow only
if {$mode eq "flow"} {
    set_input_delay {*}$core -max 500 [get_ports scan_en]
    set_input_delay {*}$core -min 0   [get_ports scan_en]
    # scan_en moves only between shift and capture at the 10 ns test clock,
    # so the flow bounds its paths by that period, into both domains.
    # Sign-off holds it by case analysis in both modes.
    set_max_delay 10000 -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port budgets, fabric_clk
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival fabric_clk]

# AHB-Lite register file, north edge
set_input_delay  {*}$fabric -max 1800 [port_list input  ahb_*]
set_input_delay  {*}$fabric -min 0    [port_list input  ahb_*]
set_output_delay {*}$fabric -max 1800 [port_list output ahb_*]
set_output_delay {*}$fabric -min 0    [port_list output ahb_*]

# Scan chain 34
set_input_delay  {*}$fabric -max 500 [get_ports {scan_in[34]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[34]}]
set_output_delay {*}$fabric -max 500 [get_ports {scan_out[34]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[34]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

if {$mode ne "shift"} {
    # core_rst_n is asynchronous and reaches only the clear pins of its
    # synchronizer, bounded to one core period
    set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
    # No hold relation exists to an asynchronous pin
    set_false_path -hold -from [get_ports core_rst_n]
    # fabric_rst_n reaches only its synchronizer, bounded as core_rst_n
    set_max_delay 1000 -ignore_clock_latency -from [get_ports fabric_rst_n]
    # No hold relation exists to an asynchronous pin
    set_false_path -hold -from [get_ports fabric_rst_n]
}

# ----------------------------------------------------------------------------
# Core and fabric crossings
# ----------------------------------------------------------------------------

# Configuration and status cross in a four-phase handshake whose request and
# acknowledge are synchronized, so each path is bounded to one core period
# to keep the held word ahead of its request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Fabric to core, bounded alike
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Fabric to core, as above
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
