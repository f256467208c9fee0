.PHONY: check-targets flat-timing flat-stitch-cases

export FLOW_HOME ?= /opt/orfs/flow
CHECK_WORK = build/checks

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
else
BANK_FINAL_ODB ?= build/ptr_bank/final.odb
BANK_FINAL_NETLIST ?= build/ptr_bank/final.v
BANK_FINAL_SPEF ?= build/ptr_bank/final.spef
TOP_FINAL_ODB ?= build/ptr_top/final.odb
TOP_FINAL_NETLIST ?= build/ptr_top/final.v
TOP_FINAL_SPEF ?= build/ptr_top/final.spef
endif
BANK_VIEW_LIB ?= build/ptr_bank/ptr_bank_{corner}.lib

# TARGET CHECKS
# The top's check reads the port-register insertion that the bank's check measured, so the bank goes first.
# Both run even when the bank fails, and make fails after the top.
check-targets:
	mkdir -p $(CHECK_WORK)
	@status=0; \
	python3 scripts/check_targets.py bank --odb $(BANK_FINAL_ODB) --spef '$(BANK_FINAL_SPEF)' \
	  --record $(CHECK_WORK)/bank_port_insertion.txt || status=1; \
	python3 scripts/check_targets.py top --odb $(TOP_FINAL_ODB) --spef '$(TOP_FINAL_SPEF)' \
	  --bank-lib '$(BANK_VIEW_LIB)' --bank-insertion $(CHECK_WORK)/bank_port_insertion.txt || status=1; \
	exit $$status

# FLAT TIMING
# Each corner and mode has an sta session of its own, because a mode's port delays cannot be taken back once
# read, and the slow and fast views are never loaded together. The sessions run one after another, since one
# takes about 19 GB with estimated parasitics.
FLAT_CORNERS ?= slow:SS fast:FF
FLAT_MODES ?= func shift
FLAT_SDC_DIR ?= $(HANDOFF_WORK)/870/ptr_top

# The top's and the bank's extractions are joined into one SPEF, made again when either changes. Both corners
# share the file when the extractions have no corner of their own.
FLAT_BY_CORNER = $(findstring {corner},$(TOP_FINAL_SPEF) $(BANK_FINAL_SPEF))
FLAT_CODES = $(foreach pair,$(FLAT_CORNERS),$(word 2,$(subst :, ,$(pair))))
FLAT_SPEF = $(CHECK_WORK)/flat/ptr_top$(if $(FLAT_BY_CORNER),_{corner}).spef
flat_spef = $(subst {corner},$(1),$(FLAT_SPEF))
define flat_stitch
$(call keyed,$(CHECK_WORK)/flat,$(basename $(notdir $(call flat_spef,$(1)))),\
  $(subst {corner},$(1),$(TOP_FINAL_SPEF) $(BANK_FINAL_SPEF)) scripts/spef_stitch.py,\
  python3 scripts/spef_stitch.py --top $(subst {corner},$(1),$(TOP_FINAL_SPEF)) \
    --bank $(subst {corner},$(1),$(BANK_FINAL_SPEF)) --output $(call flat_spef,$(1)))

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

flat-timing: handoff-top-870
	mkdir -p $(CHECK_WORK)/flat
	$(foreach code,$(if $(FLAT_BY_CORNER),$(FLAT_CODES),$(firstword $(FLAT_CODES))),$(call flat_stitch,$(code)))
	@status=0; \
	for pair in $(FLAT_CORNERS); do \
	  corner=$${pair%:*}; code=$${pair#*:}; \
	  for mode in $(FLAT_MODES); do \
	    log=$(CHECK_WORK)/flat/$${corner}_$$mode.log; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORTS=$(CHECK_WORK)/flat FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
	    FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_BANK_NETLIST=$(BANK_FINAL_NETLIST) \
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
