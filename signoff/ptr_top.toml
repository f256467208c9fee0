include = ["signoff/ptr_top.limits.toml", "flow/ptr_top/power_sources.toml"]
design = "designs/ptr_top.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

# The layout folder can be named on the command line (-D layout=FOLDER) to judge a copy of the final database.
[vars]
layout = "build/ptr_top"

[files]
synth = "build/ptr_top/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptr_top_shift.sdc"]

# RESETS
# The response gate samples axi_rst_n beside the AXI synchronizer, so its entry must come before the reset entry.
[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
to = ["u_axi.responses_open*"]
modes = ["func"]
reason = "The AXI response gate samples the raw pin, so that BVALID and RVALID fall at the first axi_clk edge that samples it low. Its sample may resolve either way at the edge where the pin falls, which moves the fall by at most one cycle. At release the AND with the synchronizer's early stage holds D at 0, so no metastable value reaches the outputs."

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
lef = "build/ptr_bank/ptr_bank.lef"
gds = "build/ptr_bank/final.gds"
lib = { slow = "build/ptr_bank/ptr_bank_slow.lib", typical = "build/ptr_bank/ptr_bank_typical.lib", fast = "build/ptr_bank/ptr_bank_fast.lib" }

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
# The specification takes 2 mW for each SRAM macro in the drop analysis. The bank's own run draws 69.08 mW, of
# which 63.42 mW is the power that the SRAMs' Liberty views state, so each bank counts here with its logic
# (5.66 mW) and ten macros at 2 mW.
[power]
macro_mw.ptr_bank = 25.7
# The requirements give the IR limit at SS, 0.63 V, so power and drop are judged there rather than at
# sign-off's default typical corner.
corner = "SS"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after synthesis and stitched between the last bank chain and scan_out, while the RTL wires scan_in through the bank chains"
