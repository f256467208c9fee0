# The 900 MHz clocks come first, so that they bind ahead of the 870 MHz entries of the locked limits, which give
# every other limit unchanged.
include = ["signoff/ptr_top_eco.limits.toml", "signoff/ptr_top.limits.toml", "flow/ptr_top/power_sources.toml"]
design = "designs/ptr_top.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

# The layout folder can be named on the command line (-D layout=FOLDER) to judge a copy of a round. The folder
# holds the round's result and its input database.
[vars]
layout = "build/ptr_top_900"

[files]
synth = "build/ptr_top/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptr_top_func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptr_top_shift.sdc"]

# ROUND START
# Resized cells and new buffers are legalized into new places, so placement is not kept.
[frozen]
start = "$layout/final_start.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets, sampled by synchronizers of four flops (core) and three flops (AXI)"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["dec0_data[30]", "dec0_data[31]", "dec1_data[30]", "dec1_data[31]"]
reason = "bits 31 and 30 of a decision word are reserved and always zero"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose codes share a low bit of zero"

# MACROS
[[macro]]
name = "ptr_bank"
lef = "build/ptr_bank_900/ptr_bank.lef"
gds = "build/ptr_bank_900/final.gds"
lib = { slow = "build/ptr_bank_900/ptr_bank_slow.lib", typical = "build/ptr_bank_900/ptr_bank_typical.lib", fast = "build/ptr_bank_900/ptr_bank_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.sv"]

# POWER OF THE BANKS
# The specification takes 2 mW for each SRAM macro in the drop analysis. At 900 MHz the bank's own run draws
# 70.73 mW, of which 64.85 mW is the power that the SRAMs' Liberty views state, so each bank counts here with its
# logic (5.88 mW) and ten macros at 2 mW. The bench runs the core clock at the design's 870 MHz period unless the
# workload names the 900 MHz one.
[power]
macro_mw.ptr_bank = 25.9
workload = "test=workload +period_ns=1.1111"
# The requirements give the IR limit at SS, 0.63 V, so power and drop are judged there rather than at
# sign-off's default typical corner.
corner = "SS"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after synthesis and stitched between the last bank chain and scan_out, while the RTL wires scan_in through the bank chains"
