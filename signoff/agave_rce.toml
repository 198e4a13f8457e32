# Agave-RCE sign-off configuration
include = ["signoff/agave_rce.limits.toml", "signoff/agave_rce.feed.toml"]
design = "design.json"
patience = 4

# Both clocks come from one source with aligned rising edges
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/flow/results/asap7/agave_rce/base/1_2_yosys.v"
odb = "build/flow/results/asap7/agave_rce/eco/6_final.odb"
gds = "build/flow/results/asap7/agave_rce/eco/6_final.gds"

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

# Registers that synthesis renamed
[[retimed]]
registers = ["u_chain.chain_code*"]
reason = "synthesis packs the four 10-bit words of the chain builder's code register into two 20-bit words, so the final netlist's chain_code[1][0] to [1][9] hold the RTL's chain_code[2] and a match by name pairs the wrong flops; equiv proves the final netlist against the synthesized one, and gatesim runs every bench run on both"

[power]
mode = "func"
workload = "test=workload"

# Entry 3 of every chain is slot 0 by specification
[[allow]]
what = "constant_output"
names = ["rsp_data[51]", "rsp_data[52]", "rsp_data[53]", "rsp_data[54]"]
reason = "the slot field of response entry 3 is always slot 0, the station's most robust rate; the port keeps the four-entry format"

# Input bits that the specification ignores
[[allow]]
what = "unread_input"
names = ["qry_data[8]", "qry_data[9]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "test_mode"]
reason = "retry counts use a quarter of the budget, so its two low bits drop out; AXI addresses are word aligned; test_mode is held by the tester and the block needs only scan_en"

# Hand-off views committed for the SoC, written by make handoff-only
[[rebuilt]]
committed = "views/agave_rce.lef"
built = "build/handoff/agave_rce.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

# Release 1.1 power targets, on the sustained workload of [power]
# Release 1.0 measured 66.2 mW in all and 6.13 mW in the clock network.
[[goal]]
figure = "power_mw"
max = 64.0

[[goal]]
figure = "clock_power_mw"
max = 4.90
