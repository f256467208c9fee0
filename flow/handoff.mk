.PHONY: handoff handoff-bank-870 handoff-top-870 handoff-bank-900 handoff-top-900 handoff-port-budgets

# HAND-OFF VIEWS
# Each revision and level gets its views in build/handoff/REVISION/LEVEL. Keys and logs stay in build/handoff/work.
HANDOFF_WORK = build/handoff

# SOURCES
# The routed databases and constraints of each revision. The shift clock is the same in both revisions, and so is
# the shift SDC.
BANK_870_ODB ?= build/ptr_bank/final.odb
BANK_870_SPEF ?= build/ptr_bank/final.spef
BANK_870_NETLIST ?= build/ptr_bank/final.v
BANK_870_GDS ?= build/ptr_bank/final.gds
BANK_870_FUNC_SDC ?= constraints/ptr_bank_func.sdc
BANK_870_SHIFT_SDC ?= constraints/ptr_bank_shift.sdc

TOP_870_ODB ?= build/ptr_top/final.odb
TOP_870_SPEF ?= build/ptr_top/final.spef
TOP_870_NETLIST ?= build/ptr_top/final.v
TOP_870_GDS ?= build/ptr_top/final.gds
TOP_870_FUNC_SDC ?= constraints/ptr_top_func.sdc
TOP_870_SHIFT_SDC ?= constraints/ptr_top_shift.sdc

BANK_900_ODB ?= build/ptr_bank_900/final.odb
BANK_900_SPEF ?= build/ptr_bank_900/final.spef
BANK_900_NETLIST ?= build/ptr_bank_900/final.v
BANK_900_GDS ?= build/ptr_bank_900/final.gds
BANK_900_FUNC_SDC ?= constraints/ptr_bank_func_900.sdc
BANK_900_SHIFT_SDC ?= constraints/ptr_bank_shift.sdc

TOP_900_ODB ?= build/ptr_top_900/final.odb
TOP_900_SPEF ?= build/ptr_top_900/final.spef
TOP_900_NETLIST ?= build/ptr_top_900/final.v
TOP_900_GDS ?= build/ptr_top_900/final.gds
TOP_900_FUNC_SDC ?= constraints/ptr_top_func_900.sdc
TOP_900_SHIFT_SDC ?= constraints/ptr_top_shift.sdc

handoff: handoff-bank-870 handoff-top-870 handoff-bank-900 handoff-top-900 handoff-port-budgets

# $(call handoff_level,LEVEL,REVISION,SOURCES,BANK_LIB) writes the views of one level. BANK_LIB, with {corner} in
# its name, is given for the top, whose timing model is written with the bank's view of that corner loaded.
# The platform has one extraction rules file, and sign-off times every corner on the same extraction, so the SPEF
# of each corner is the routed database's one extraction.
define handoff_level
	@missing=""; \
	for file in $($(3)_ODB) $($(3)_SPEF) $($(3)_NETLIST) $($(3)_GDS) $($(3)_FUNC_SDC) $($(3)_SHIFT_SDC) \
	  $(foreach corner,$(if $(4),$(VIEW_CORNERS)),$(subst {corner},$(corner),$(4))); do \
	  [ -f $$file ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "FAIL handoff $(2) $(1): missing$$missing"; exit 1; fi
	mkdir -p $(HANDOFF_WORK)/$(2)/$(1) $(HANDOFF_WORK)/work/$(2)/$(1)

	$(call keyed,$(HANDOFF_WORK)/work/$(2)/$(1),views,$($(3)_ODB) $($(3)_SPEF) $($(3)_FUNC_SDC) $(VIEW_INPUTS) \
	  flow/handoff/$(1)_views.sdc $(foreach corner,$(if $(4),$(VIEW_CORNERS)),$(subst {corner},$(corner),$(4))),\
	  $(call level_views,$(1),$($(3)_ODB),$($(3)_SPEF),$($(3)_FUNC_SDC),$(HANDOFF_WORK)/$(2)/$(1),$(HANDOFF_WORK)/work/$(2)/$(1),$(4)))

	$(call keyed,$(HANDOFF_WORK)/work/$(2)/$(1),sdc,$($(3)_ODB) $($(3)_SPEF) $($(3)_FUNC_SDC) $($(3)_SHIFT_SDC) \
	  flow/handoff/sdc.tcl flow/common/libraries.tcl $(if $(4),$(subst {corner},slow,$(4))),\
	  for pair in func:$($(3)_FUNC_SDC) shift:$($(3)_SHIFT_SDC); do \
	    mode=$${pair%%:*}; \
	    log=$(HANDOFF_WORK)/work/$(2)/$(1)/sdc_$$mode.log; \
	    HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_ODB=$($(3)_ODB) HANDOFF_SPEF=$($(3)_SPEF) \
	    HANDOFF_SDC=$${pair#*:} \
	    HANDOFF_DIR=$(HANDOFF_WORK)/$(2)/$(1) $(if $(4),HANDOFF_BANK_LIB='$(4)') \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/handoff/sdc.tcl > $$log 2>&1 || \
	      { tail -20 $$log; echo "FAIL handoff $(2) $(1): $$mode SDC ($$log)"; exit 1; }; \
	  done)

	cp $($(3)_GDS) $(HANDOFF_WORK)/$(2)/$(1)/$(1).gds
	cp $($(3)_NETLIST) $(HANDOFF_WORK)/$(2)/$(1)/$(1).v
	for corner in $(VIEW_CORNERS); do \
	  cp $($(3)_SPEF) $(HANDOFF_WORK)/$(2)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
endef

handoff-bank-870:
	$(call handoff_level,ptr_bank,870,BANK_870)

handoff-top-870: handoff-bank-870
	$(call handoff_level,ptr_top,870,TOP_870,$(HANDOFF_WORK)/870/ptr_bank/ptr_bank_{corner}.lib)

handoff-bank-900:
	$(call handoff_level,ptr_bank,900,BANK_900)

handoff-top-900: handoff-bank-900
	$(call handoff_level,ptr_top,900,TOP_900,$(HANDOFF_WORK)/900/ptr_bank/ptr_bank_{corner}.lib)

# PORT BUDGETS
# The tables of the integration notes, from the bank's SDCs, its views and the flat-timing boundary reports.
BUDGET_BOUNDARY_870 ?= build/checks/flat/boundary_slow_func.txt build/checks/flat/boundary_fast_func.txt
BUDGET_BOUNDARY_900 ?= build/checks/900/flat/boundary_slow_func.txt build/checks/900/flat/boundary_fast_func.txt

handoff-port-budgets: handoff-bank-870 handoff-bank-900
	python3 scripts/port_budgets.py --sdc-870 $(BANK_870_FUNC_SDC) --sdc-900 $(BANK_900_FUNC_SDC) \
	  --lib-870 '$(HANDOFF_WORK)/870/ptr_bank/ptr_bank_{corner}.lib' \
	  --lib-900 '$(HANDOFF_WORK)/900/ptr_bank/ptr_bank_{corner}.lib' \
	  --boundary-870 $(BUDGET_BOUNDARY_870) $(if $(BUDGET_BOUNDARY_900),--boundary-900 $(BUDGET_BOUNDARY_900)) \
	  > $(HANDOFF_WORK)/port_budgets.rst.tmp
	mv $(HANDOFF_WORK)/port_budgets.rst.tmp $(HANDOFF_WORK)/port_budgets.rst
