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

# Each exception reaches the first stage of the pin's own synchronizer only,
# so any other path from a reset pin is left without a bound and fails.
set core_reset_pins   [get_pins {u_core_reset.first_stage_reg/D}]
set fabric_reset_pins [get_pins {u_fabric_reset.first_stage_reg/D}]

if {$mode ne "shift"} {
    # Each reset pin gets an arrival at its clock's edge, so that the bound
    # below has a start
    set_input_delay 0 -clock core_clk   [get_ports core_rst_n]
    set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
    # core_rst_n is asynchronous and reaches the logic only through its
    # synchronizer, so its path to the first stage is bounded to one core
    # period in place of a budget
    set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_pins
    # No hold relation exists to an asynchronous pin
    set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_pins
    # fabric_rst_n is bounded as core_rst_n
    set_max_delay 1000 -ignore_clock_latency -from [get_ports fabric_rst_n] -to $fabric_reset_pins
    # No hold relation exists to an asynchronous pin
    set_false_path -hold -from [get_ports fabric_rst_n] -to $fabric_reset_pins
}

# ----------------------------------------------------------------------------
# Configuration handshake, fabric_clk to core_clk
# ----------------------------------------------------------------------------

# Only the handshake's own registers cross between the clocks. The
# exceptions name them at both ends, so a crossing added anywhere else is
# timed as a core_clk and fabric_clk path and fails.
set config_word    [get_cells {config_data*_reg}]
set config_capture [get_pins {u_cfg_rx.received*_reg/D u_cfg_rx.index*_reg/D}]
set config_request [get_pins {u_cfg_rx.u_receiver.u_req_sync.first_stage_reg/D}]
set status_ack     [get_pins {u_stat_tx.u_sender.u_ack_sync.first_stage_reg/D}]

# The held word is captured on the synchronized request, at least two core
# edges after the request leaves, so one core period keeps it ahead.
set_max_delay 1000 -ignore_clock_latency -from $config_word -to $config_capture
# The clocks are asynchronous, so no hold relation exists
set_false_path -hold -from $config_word -to $config_capture
# Request into its synchronizer, bounded as the word it qualifies
set_max_delay 1000 -ignore_clock_latency -from [get_cells config_req_reg] -to $config_request
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_cells config_req_reg] -to $config_request
# Status acknowledge into the sender's synchronizer, bounded alike
set_max_delay 1000 -ignore_clock_latency -from [get_cells status_ack_reg] -to $status_ack
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_cells status_ack_reg] -to $status_ack

# ----------------------------------------------------------------------------
# Status handshake, core_clk to fabric_clk
# ----------------------------------------------------------------------------

# Bit 37 of the held status word is named after the sender's read-back wire
set status_word    [get_cells {status_data*_reg u_stat_tx.sent_resync_reg}]
set status_capture [get_pins {u_stat_rx.received*_reg/D u_stat_rx.index*_reg/D}]
set status_request [get_pins {u_stat_rx.u_receiver.u_req_sync.first_stage_reg/D}]
set config_ack     [get_pins {u_cfg_tx.u_sender.u_ack_sync.first_stage_reg/D}]

# The held word is captured on the synchronized request, at least two
# fabric edges after the request leaves, so one core period keeps it ahead.
set_max_delay 1000 -ignore_clock_latency -from $status_word -to $status_capture
# The clocks are asynchronous, so no hold relation exists
set_false_path -hold -from $status_word -to $status_capture
# Request into its synchronizer, bounded as the word it qualifies
set_max_delay 1000 -ignore_clock_latency -from [get_cells status_req_reg] -to $status_request
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_cells status_req_reg] -to $status_request
# Configuration acknowledge into the sender's synchronizer, bounded alike
set_max_delay 1000 -ignore_clock_latency -from [get_cells config_ack_reg] -to $config_ack
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_cells config_ack_reg] -to $config_ack
