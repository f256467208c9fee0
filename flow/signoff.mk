.PHONY: check-targets check-targets-900 flat-timing flat-timing-900 flat-stitch-cases

export FLOW_HOME ?= /opt/orfs/flow
CHECK_WORK = build/checks

# REVISIONS
# Each check has one recipe for both revisions. REVISION is empty for the 870 MHz targets, whose variables carry no
# number, and 900 for the 900 MHz ones, so $(BANK$(REVISION)_FINAL_ODB) reads BANK_FINAL_ODB or BANK900_FINAL_ODB.
CHECK900_WORK = $(CHECK_WORK)/900

# FINAL VIEWS
# FINAL_FROM=flow reads the flow's final netlist and its one extraction, FINAL_FROM=signoff reads what sign-off
# wrote, with a SPEF for each corner ({corner} becomes SS or FF).
FINAL_FROM ?= flow
ifeq ($(FINAL_FROM),signoff)
BANK_FINAL_ODB ?= build/signoff/ptr_bank/layout/final.odb
BANK_FINAL_NETLIST ?= build/signoff/ptr_bank/layout/final.v
BANK_FINAL_SPEF ?= build/signoff/ptr_bank/parasitics/{corner}.spef
TOP_FINAL_ODB ?= build/signoff/ptr_top/layout/final.odb
TOP_FINAL_NETLIST ?= build/signoff/ptr_top/layout/final.v
TOP_FINAL_SPEF ?= build/signoff/ptr_top/parasitics/{corner}.spef
BANK900_FINAL_ODB ?= build/signoff/ptr_bank_eco/layout/final.odb
BANK900_FINAL_NETLIST ?= build/signoff/ptr_bank_eco/layout/final.v
BANK900_FINAL_SPEF ?= build/signoff/ptr_bank_eco/parasitics/{corner}.spef
TOP900_FINAL_ODB ?= build/signoff/ptr_top_eco/layout/final.odb
TOP900_FINAL_NETLIST ?= build/signoff/ptr_top_eco/layout/final.v
TOP900_FINAL_SPEF ?= build/signoff/ptr_top_eco/parasitics/{corner}.spef
else
BANK_FINAL_ODB ?= build/ptr_bank/final.odb
BANK_FINAL_NETLIST ?= build/ptr_bank/final.v
BANK_FINAL_SPEF ?= build/ptr_bank/final.spef
TOP_FINAL_ODB ?= build/ptr_top/final.odb
TOP_FINAL_NETLIST ?= build/ptr_top/final.v
TOP_FINAL_SPEF ?= build/ptr_top/final.spef
BANK900_FINAL_ODB ?= build/ptr_bank_900/final.odb
BANK900_FINAL_NETLIST ?= build/ptr_bank_900/final.v
BANK900_FINAL_SPEF ?= build/ptr_bank_900/final.spef
TOP900_FINAL_ODB ?= build/ptr_top_900/final.odb
TOP900_FINAL_NETLIST ?= build/ptr_top_900/final.v
TOP900_FINAL_SPEF ?= build/ptr_top_900/final.spef
endif
BANK_VIEW_LIB ?= build/ptr_bank/ptr_bank_{corner}.lib
BANK900_VIEW_LIB ?= build/ptr_bank_900/ptr_bank_{corner}.lib

# TARGET CHECKS
# The top's check reads the port-register insertion that the bank's check measured, so the bank goes first.
# Both run even when the bank fails, and make fails after the top. The modes and SDC files come from the sign-off
# configuration, which the script takes as signoff/ptr_LEVEL.toml (870 MHz) unless one is named.
BANK900_SIGNOFF_CONFIG = signoff/ptr_bank_eco.toml
TOP900_SIGNOFF_CONFIG = signoff/ptr_top_eco.toml
check_config = $(if $($(1)$(REVISION)_SIGNOFF_CONFIG), --config $($(1)$(REVISION)_SIGNOFF_CONFIG))
CHECK_RECORD = $(CHECK$(REVISION)_WORK)/bank_port_insertion.txt
# The 870 MHz top's clock tree (BANK_PORT_INSERTION in flow/ptr_top/cts.mk) and touch-up take the bank's insertion as
# constants, so the bank's check holds them to what it measures. The 900 MHz rounds keep the clock tree.
CHECK_FLOW_INSERTION = --flow-insertion $(TOP_TOUCHUP_BANK_PORT_INSERTION) \
  $(shell sed -n 's/^export BANK_PORT_INSERTION = //p' flow/ptr_top/cts.mk)

check-targets: REVISION =
check-targets-900: REVISION = 900

check-targets check-targets-900:
	mkdir -p $(CHECK$(REVISION)_WORK)
	@status=0; \
	python3 scripts/check_targets.py bank --odb $(BANK$(REVISION)_FINAL_ODB) --spef '$(BANK$(REVISION)_FINAL_SPEF)' \
	  --record $(CHECK_RECORD)$(call check_config,BANK) $(if $(REVISION),,$(CHECK_FLOW_INSERTION)) || status=1; \
	python3 scripts/check_targets.py top --odb $(TOP$(REVISION)_FINAL_ODB) --spef '$(TOP$(REVISION)_FINAL_SPEF)' \
	  --bank-lib '$(BANK$(REVISION)_VIEW_LIB)' --bank-insertion $(CHECK_RECORD)$(call check_config,TOP) || status=1; \
	exit $$status

# FLAT TIMING
# Each corner and mode has an sta session of its own, because a mode's port delays cannot be taken back once
# read, and the slow and fast views are never loaded together. The sessions run one after another, since one
# takes about 19 GB.
FLAT_CORNERS ?= slow:SS fast:FF
FLAT_MODES ?= func shift
FLAT_SDC_DIR ?= $(HANDOFF_WORK)/870/ptr_top
FLAT900_SDC_DIR ?= $(HANDOFF_WORK)/900/ptr_top
FLAT_WORK = $(CHECK$(REVISION)_WORK)/flat

# The top's and the bank's extractions are joined into one SPEF, made again when either changes. Both corners
# share the file when the extractions have no corner of their own.
FLAT_TOP_SPEF = $(TOP$(REVISION)_FINAL_SPEF)
FLAT_BANK_SPEF = $(BANK$(REVISION)_FINAL_SPEF)
FLAT_BY_CORNER = $(findstring {corner},$(FLAT_TOP_SPEF) $(FLAT_BANK_SPEF))
FLAT_CODES = $(foreach pair,$(FLAT_CORNERS),$(word 2,$(subst :, ,$(pair))))
FLAT_SPEF = $(FLAT_WORK)/ptr_top$(if $(FLAT_BY_CORNER),_{corner}).spef
flat_spef = $(subst {corner},$(1),$(FLAT_SPEF))
define flat_stitch
$(call keyed,$(FLAT_WORK),$(basename $(notdir $(call flat_spef,$(1)))),\
  $(subst {corner},$(1),$(FLAT_TOP_SPEF) $(FLAT_BANK_SPEF)) scripts/spef_stitch.py,\
  python3 scripts/spef_stitch.py --top $(subst {corner},$(1),$(FLAT_TOP_SPEF)) \
    --bank $(subst {corner},$(1),$(FLAT_BANK_SPEF)) --output $(call flat_spef,$(1)))

endef

# The stitch passes on the small pair in tests/cases and must fail on each broken copy of its bank file.
flat-stitch-cases:
	mkdir -p $(CHECK_WORK)/stitch_cases
	python3 scripts/spef_stitch.py --top tests/cases/spef_stitch_top.spef --bank tests/cases/spef_stitch_bank.spef \
	  --output $(CHECK_WORK)/stitch_cases/joined.spef
	for broken in truncated units; do \
	  ! python3 scripts/spef_stitch.py --top tests/cases/spef_stitch_top.spef \
	    --bank tests/cases/spef_stitch_bank_$$broken.spef --output $(CHECK_WORK)/stitch_cases/$$broken.spef || exit 1; \
	done

# Each revision is timed with the top's constraints as its hand-off writes them.
flat-timing: REVISION =
flat-timing: handoff-top-870
flat-timing-900: REVISION = 900
flat-timing-900: handoff-top-900

flat-timing flat-timing-900:
	mkdir -p $(FLAT_WORK)
	$(foreach code,$(if $(FLAT_BY_CORNER),$(FLAT_CODES),$(firstword $(FLAT_CODES))),$(call flat_stitch,$(code)))
	@status=0; \
	for pair in $(FLAT_CORNERS); do \
	  corner=$${pair%:*}; code=$${pair#*:}; \
	  for mode in $(FLAT_MODES); do \
	    log=$(FLAT_WORK)/$${corner}_$$mode.log; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORTS=$(FLAT_WORK) FLAT_SDC_DIR=$(FLAT$(REVISION)_SDC_DIR) \
	    FLAT_TOP_NETLIST=$(TOP$(REVISION)_FINAL_NETLIST) FLAT_BANK_NETLIST=$(BANK$(REVISION)_FINAL_NETLIST) \
	    FLAT_SPEF=$$(echo '$(FLAT_SPEF)' | sed "s/{corner}/$$code/") \
	    sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > $$log 2>&1; result=$$?; \
	    grep -E '^(FAIL|flat )' $$log; \
	    if [ $$result -ne 0 ]; then \
	      status=1; \
	      grep -q '^FAIL' $$log || echo "FAIL flat $$corner $$mode: sta stopped with exit code $$result ($$log)"; \
	    fi; \
	  done; \
	done; \
	exit $$status
