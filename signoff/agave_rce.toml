# Agave-RCE sign-off configuration
include = "signoff/agave_rce.limits.toml"
design = "design.json"
patience = 4

# Both clocks come from one source with aligned rising edges
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/flow/results/asap7/agave_rce/base/1_2_yosys.v"
odb = "build/flow/results/asap7/agave_rce/base/6_final.odb"
gds = "build/flow/results/asap7/agave_rce/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# Functional mode, scan held off
[[mode]]
name = "func"
sdc = ["constraints/agave_rce_func.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/agave_rce_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the back end after synthesis"

# Reset inputs enter two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "the SoC reset controller drives both resets asynchronously"

[power]
mode = "func"
workload = "test=workload"
