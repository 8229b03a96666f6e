# ----------------------------------------------------------------------------
# lpm_top.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/lpm_top.limits.toml"
design  = "design.json"

[files]
synth = "build/lpm_top/1_synth.v"
odb   = "build/lpm_top/6_final.odb"
gds   = "build/lpm_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lpm_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lpm_top.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beside the specification's
# ----------------------------------------------------------------------------

# Clock pins, driven as the other inputs
[[timing.port]]
name   = "core_clk"
modes  = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "fabric_clk"
modes  = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# Asynchronous resets, bounded by set_max_delay in place of a budget
[[timing.port]]
name   = "core_rst_n"
modes  = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "fabric_rst_n"
modes  = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# Scan chains, north edge, budgeted as the upstream pins
[[timing.port]]
name     = "scan_in*"
modes    = ["func", "shift"]
input_ns = [0.0, 0.50]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Shift mode keeps the function budgets against the 10 ns clocks
[[timing.port]]
name      = "sw*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "dl*"
modes     = ["shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "up_*"
modes     = ["shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "lpm_port"
lef  = "build/lpm_port/lpm_port.lef"
gds  = "build/lpm_port/6_final.gds"
lib  = { slow = "build/lpm_port/lpm_port_slow.lib", typical = "build/lpm_port/lpm_port_typical.lib", fast = "build/lpm_port/lpm_port_fast.lib" }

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
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous pin, asserted at once and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
modes  = ["func"]
reason = "asynchronous pin, asserted at once and released through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["config_req_reg", "status_req_reg"]
reason = "handshake requests, taken by a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from   = ["config_ack_reg", "status_ack_reg"]
reason = "handshake acknowledges, taken by a two-flop synchronizer in the sending domain"

[[crossing]]
scheme = "qualified"
from   = ["config_data*", "status_data*"]
reason = "words held by the sender from its request until the acknowledge, captured on the synchronized request"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the tester holds both resets inactive through shift"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after placement"
