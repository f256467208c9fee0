.PHONY: scan-shift scan-shift-900 scan-shift-broken xcheck xcheck-broken xcheck-broken-run

SIM_WORK = build/sims
SIM900_WORK = $(SIM_WORK)/900

# SCAN SHIFT
# One recipe for both revisions, chosen by REVISION as for the checks in flow/signoff.mk.
SCAN_BANK_NETLIST ?= build/ptr_bank/final.v
SCAN_TOP_NETLIST ?= build/ptr_top/final.v
SCAN900_BANK_NETLIST ?= build/ptr_bank_900/final.v
SCAN900_TOP_NETLIST ?= build/ptr_top_900/final.v

scan-shift: REVISION =
scan-shift-900: REVISION = 900

scan-shift scan-shift-900:
	TMPDIR=/tmp python3 scripts/scan_shift.py --bank $(SCAN$(REVISION)_BANK_NETLIST) --top $(SCAN$(REVISION)_TOP_NETLIST) \
	  --work $(SIM$(REVISION)_WORK)/scan --threads 2

# The copy ties the scan enable of one bank flop low, which breaks one chain of the bank and of every top chain
# through that chain. The target passes when the shift fails on it.
scan-shift-broken:
	mkdir -p $(SIM_WORK)/scan_broken
	sed -f tests/cases/scan_enable_stuck.sed $(SCAN_BANK_NETLIST) > $(SIM_WORK)/scan_broken/ptr_bank.v
	! cmp -s $(SCAN_BANK_NETLIST) $(SIM_WORK)/scan_broken/ptr_bank.v
	! TMPDIR=/tmp python3 scripts/scan_shift.py --bank $(SIM_WORK)/scan_broken/ptr_bank.v --top $(SCAN_TOP_NETLIST) \
	  --work $(SIM_WORK)/scan_broken --threads 2

# FOUR-STATE RUN AFTER RESET
# Icarus 13 cannot index an array of nets with a variable, which the join and decision output do, so Yosys
# elaborates the RTL first. Its output keeps every register as an always block, and the SRAM and clock gate
# models stay as written.
XCHECK_RTL = rtl/ptr_pkg.sv $(filter-out rtl/ptr_pkg.sv,$(sort $(wildcard rtl/ptr_*.sv)))
XCHECK_MODELS = macros/fakeregfile_128x64.sv macros/fakeram_256x64.sv tb/ptr_cell_models.sv

define xcheck_run
	mkdir -p $(1)
	TMPDIR=/tmp yosys -q -l $(1)/elaborate.log -p 'read_verilog -lib -sv $(XCHECK_MODELS); \
	  read_slang --top ptr_top $(2); hierarchy -top ptr_top; write_verilog -noattr $(1)/ptr_top.v'
	iverilog -g2012 -o $(1)/xcheck.vvp -s ptr_xcheck_tb $(1)/ptr_top.v rtl/ptr_pkg.sv $(XCHECK_MODELS) \
	  tb/ptr_xcheck_tb.sv
	vvp -n $(1)/xcheck.vvp | tee $(1)/xcheck.log
	tail -n 1 $(1)/xcheck.log | grep -q '^XCHECK PASS'
endef

xcheck:
	$(call xcheck_run,$(SIM_WORK)/xcheck,$(XCHECK_RTL))

# The copy of the top leaves dec1_valid undriven. The target passes when the run fails on it.
xcheck-broken:
	! $(MAKE) --no-print-directory xcheck-broken-run

xcheck-broken-run:
	mkdir -p $(SIM_WORK)/xcheck_broken
	sed -f tests/cases/xcheck_undriven_valid.sed rtl/ptr_top.sv > $(SIM_WORK)/xcheck_broken/ptr_top.sv
	! cmp -s rtl/ptr_top.sv $(SIM_WORK)/xcheck_broken/ptr_top.sv
	$(call xcheck_run,$(SIM_WORK)/xcheck_broken,\
	  $(filter-out rtl/ptr_top.sv,$(XCHECK_RTL)) $(SIM_WORK)/xcheck_broken/ptr_top.sv)
