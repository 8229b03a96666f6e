# ----------------------------------------------------------------------------
# lpm_port.toml
# Sign-off configuration of the port partition
# ----------------------------------------------------------------------------

include = "signoff/lpm_port.limits.toml"
design  = "designs/lpm_port.json"

[files]
synth = "build/lpm_port/1_synth.v"
odb   = "build/lpm_port/6_final.odb"
gds   = "build/lpm_port/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lpm_port.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lpm_port.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Clock, from the tap at the middle of the spine-side edge
[[timing.port]]
name      = "core_clk"
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"

# Spine side: a spine register launches or captures every path beside the
# edge, through at most 100 um of wire
[[timing.port]]
name      = "sw_*"
modes     = ["func", "shift"]
input_ns  = [0.015, 0.150]
output_ns = [-0.025, 0.150]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 20

[[timing.port]]
name      = "pm_*"
modes     = ["func", "shift"]
input_ns  = [0.015, 0.150]
output_ns = [-0.025, 0.150]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 20

[[timing.port]]
name      = "cfg_*"
modes     = ["func", "shift"]
input_ns  = [0.015, 0.150]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "stat_*"
modes     = ["func", "shift"]
output_ns = [-0.025, 0.150]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 20

[[timing.port]]
name      = "test_mode"
modes     = ["func", "shift"]
input_ns  = [0.015, 0.150]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "core_rst_n"
modes     = ["func", "shift"]
input_ns  = [0.015, 0.150]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_in*"
modes     = ["func", "shift"]
input_ns  = [0.015, 0.150]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "shift"]
output_ns = [-0.025, 0.150]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 20

# Data-link layer: the top's 400 ps plus its port buffer
[[timing.port]]
name      = "dl_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Pair partner: the two copies share one cycle across the channel
[[timing.port]]
name      = "pair_*"
modes     = ["func", "shift"]
input_ns  = [0.015, 0.510]
output_ns = [-0.025, 0.510]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The SRAMs' Liberty is the kit's without its placeholder internal power
# (flow/macro_views.py), so that their power is the specification's
# estimate alone, which [power] adds to each instance.
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]
lib   = { typical = "build/kit/fakeregfile_64x64.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib   = { typical = "build/kit/fakeregfile_128x64.lib" }

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass, and the pin keeps its port list equal to the spine's test bus"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after placement"

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------

# Pin order for chip integration, written by flow/handoff_pins.tcl
[[rebuilt]]
committed = "doc/pins/lpm_port.txt"
built     = "build/lpm_port/pins.txt"

# ----------------------------------------------------------------------------
# Partition bench and faults
# ----------------------------------------------------------------------------

# The spine masks some partition outputs in reset, so this bench drives the
# partition's own pins.
[[extra_bench]]
top   = "lpm_port_tb"
files = ["tb/lpm_port_tb.sv"]

[[fault]]
patch   = "tests/faults/np_discard_reset.patch"
command = "sh scripts/port_bench.sh"
says    = "sw_np_discard is not 0 in reset"

[[fault]]
patch = "tests/faults/l1_request_reset.patch"
fails = "bench"
