# The 900 MHz clock comes first, so that it binds ahead of the 870 MHz entry of the locked limits, which give
# every other limit unchanged.
include = ["signoff/ptr_bank_eco.limits.toml", "signoff/ptr_bank.limits.toml"]
design = "designs/ptr_bank.json"

[files]
synth = "build/ptr_bank/synth.v"
odb = "build/ptr_bank_900/final.odb"
gds = "build/ptr_bank_900/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptr_bank_func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptr_bank_shift.sdc"]

# ROUND START
# Resized cells and new buffers are legalized into new places, so placement is not kept.
[frozen]
start = "build/ptr_bank_900/final_start.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# PORT BUDGETS
# The same shares of the period as at 870 MHz (the plan, section "Port budgets").
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# MACROS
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

# POWER
# The bench runs the core clock at the design's 870 MHz period unless told otherwise.
[power]
workload = "test=workload +period_ns=1.1111"
# The requirements give the IR limit at SS, 0.63 V, so power and drop are judged there rather than at
# sign-off's default typical corner.
corner = "SS"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after synthesis"
