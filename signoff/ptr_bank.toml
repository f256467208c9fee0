include = "signoff/ptr_bank.limits.toml"
design = "designs/ptr_bank.json"

[files]
synth = "build/ptr_bank/synth.v"
odb = "build/ptr_bank/final.odb"
gds = "build/ptr_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptr_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptr_bank_shift.sdc"]

# PORT BUDGETS
# Inputs come from the spine-center repeaters and outputs go to the join registers, about 213 and 313 um away, so
# the top keeps 60% of the period on each side (the plan, section "Port budgets").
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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after synthesis"

# RELEASED VIEWS
# The top is built on the views committed in views/ptr_bank, so they must equal the ones this build writes.
[[rebuilt]]
committed = "views/ptr_bank/ptr_bank_*.lib"
built = "build/ptr_bank/ptr_bank_*.lib"

[[rebuilt]]
committed = "views/ptr_bank/ptr_bank.lef"
built = "build/ptr_bank/ptr_bank.lef"

# POWER
# The requirements give the IR limit at SS, 0.63 V, so power and drop are judged there rather than at sign-off's
# default typical corner.
[power]
corner = "SS"
