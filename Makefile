export FLOW_HOME ?= /opt/orfs/flow
# Runs repeat exactly only at a fixed thread count: the bank runs at 8 and the top at 7.
NUM_CORES ?= 4
export TMPDIR = /tmp

.PHONY: all model bank bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-eco bank-hold bank-views bank-picture
all: bank

# ORFS
# The platform assigns DONT_USE_CELLS itself, so only the command line can add DFFHQx4, which has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# $(call keyed,WORK,STAGE,INPUTS,COMMAND) runs COMMAND only when the contents of INPUTS or the
# command itself differ from the last run.
define keyed
	$(shell mkdir -p $(1))$(file >$(1)/$(2).command,$(4))
	@key=$$(cat $(1)/$(2).command $(3) | sha256sum | cut -c1-64); \
	if [ -f $(1)/$(2).key ] && [ "$$key" = "$$(cat $(1)/$(2).key)" ]; then \
	  echo "$(2): inputs unchanged"; \
	else \
	  rm -f $(1)/$(2).key; \
	  $(4) && echo "$$key" > $(1)/$(2).key; \
	fi
endef
# $(call copy_changed,FROM,TO) copies a stage's result to its place only when it differs, because another lane of
# make signoff may be reading the copy.
copy_changed = { cmp -s $(1) $(2) || cp $(1) $(2); }

comma = ,

# BANK PARTITION
BANK_WORK = build/ptr_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/ptr_bank/base
BANK_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ptr_bank/config.mk WORK_HOME=$(CURDIR)/$(BANK_WORK)
BANK_RTL = rtl/ptr_pkg.sv $(sort $(wildcard rtl/ptr_bank*.sv rtl/ptr_sub_bank*.sv)) \
  rtl/ptr_position_ram.sv rtl/ptr_limit_ram.sv rtl/ptr_clock_gate.sv
BANK_MODES = func shift

bank: bank-views

bank bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-eco bank-hold bank-views bank-picture: NUM_CORES = 8

bank-synth:
	$(call keyed,$(BANK_WORK),synth,flow/common/asap7.mk flow/ptr_bank/config.mk flow/ptr_bank/flow.sdc \
	  constraints/ptr_bank_func.sdc $(BANK_RTL),\
	  $(BANK_ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	$(call copy_changed,$(BANK_RESULTS)/1_2_yosys.v,$(BANK_WORK)/synth.v)

bank-floorplan: bank-synth
	$(call keyed,$(BANK_WORK),floorplan,$(BANK_RESULTS)/1_2_yosys.v $(BANK_RESULTS)/1_synth.sdc \
	  flow/ptr_bank/floorplan.mk flow/ptr_bank/macros.tcl flow/ptr_bank/scan_swap.tcl flow/ptr_bank/pdn.tcl \
	  flow/common/scan.tcl flow/common/parasitics.tcl,\
	  $(BANK_ORFS) do-floorplan)
	$(call copy_changed,$(BANK_RESULTS)/2_floorplan.odb,$(BANK_WORK)/floorplan.odb)

# Placement stops at detailed placement and then holds the database to its constraints in every mode.
bank-place: bank-floorplan
	$(call keyed,$(BANK_WORK),place,$(BANK_RESULTS)/2_floorplan.odb $(BANK_RESULTS)/2_floorplan.sdc \
	  flow/ptr_bank/place.mk flow/ptr_bank/pins.tcl flow/ptr_bank/scan_stitch.tcl flow/ptr_bank/detail_place.tcl \
	  flow/ptr_bank/output_buffers.tcl flow/common/pin_dense_padding.tcl flow/common/scan.tcl,\
	  $(BANK_ORFS) do-place)
	$(call copy_changed,$(BANK_RESULTS)/3_place.odb,$(BANK_WORK)/place.odb)
	$(call keyed,$(BANK_WORK),place_checks,$(BANK_WORK)/place.odb flow/common/checks.tcl \
	  $(foreach mode,$(BANK_MODES),constraints/ptr_bank_$(mode).sdc),\
	  $(BANK_ORFS) vars && \
	  for mode in $(BANK_MODES); do \
	    CHECK_ODB=$(BANK_WORK)/place.odb CHECK_SDC=constraints/ptr_bank_$$mode.sdc \
	    bash -c 'source $(BANK_WORK)/objects/asap7/ptr_bank/base/vars.sh && \
	      openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/common/checks.tcl' || exit 1; \
	  done)

bank-cts: bank-place
	$(call keyed,$(BANK_WORK),cts,$(BANK_RESULTS)/3_place.odb $(BANK_RESULTS)/3_place.sdc \
	  flow/ptr_bank/cts.mk flow/ptr_bank/cts.tcl flow/ptr_bank/flow.sdc constraints/ptr_bank_func.sdc \
	  flow/common/clock.tcl flow/common/post_cts.tcl,\
	  $(BANK_ORFS) do-cts)
	$(call copy_changed,$(BANK_RESULTS)/4_cts.odb,$(BANK_WORK)/cts.odb)

# Global routing repairs setup and hold at both corners on routed estimates before the detailed route.
bank-route: bank-cts
	$(call keyed,$(BANK_WORK),route,$(BANK_RESULTS)/4_cts.odb $(BANK_RESULTS)/4_cts.sdc flow/ptr_bank/route.mk \
	  flow/common/gated_clock_ndr.tcl,\
	  $(BANK_ORFS) do-route)

# Extraction, the final report and the GDS, whose fake SRAMs stay empty.
bank-final: bank-route
	$(call keyed,$(BANK_WORK),final,$(BANK_RESULTS)/5_route.odb $(BANK_RESULTS)/5_route.sdc,\
	  $(BANK_ORFS) do-finish do-gds)
	$(foreach kind,odb gds spef v,$(call copy_changed,$(BANK_RESULTS)/6_final.$(kind),$(BANK_WORK)/route.$(kind)) &&) true

# Timing repair on the routed and extracted database, as an ECO round of a variant of its own. The SRAM clock
# buffers are fed a level higher on the tree, slew, setup and hold are repaired, nets still near the slew limit are
# split, the whole bank is routed again from the round's global route (flow/ptr_bank/eco.tcl), and a last pass of
# threshold swaps on the new extraction takes back what the reroute lost, with the drivers of pins over the slew
# limit. Capture flops still short of the swap margin then go to SLVT where their hold allows, chosen at SS and FF
# in sessions of their own. Its result replaces the final database, GDS and extraction.
BANK_ECO_RESULTS = $(BANK_WORK)/results/asap7/ptr_bank/eco
# The round's setup margin covers what the reroute takes: the last round read +3.83 ps on its estimate and -21.36 ps
# on the extraction after the reroute (run record "Layout repairs 5").
BANK_ECO_SETUP_MARGIN = 30
BANK_ECO_HOLD_MARGIN = 10
BANK_ECO_VT_SWAP_MARGIN = 10
# A capture flop short of the swap margin goes to SLVT only where its hold paths at FF keep this many ps.
BANK_ECO_FLOP_HOLD = 10
BANK_ECO_ORFS = $(BANK_ORFS) FLOW_VARIANT=eco ECO_SETUP_MARGIN=$(BANK_ECO_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(BANK_ECO_HOLD_MARGIN) ECO_VT_SWAP_MARGIN=$(BANK_ECO_VT_SWAP_MARGIN)

# $(call eco_route_sessions,ORFS,RESULTS,SDC,OUT) routes eco_global_route.odb of the folder RESULTS, with the
# constraints SDC of that folder, in up to five sessions of flow/common/eco_detail.tcl, each after the one before left
# eco_route_retry, and fails unless the last wrote OUT.
ECO_ROUTE_SESSIONS = 5
eco_route_sessions = rm -f $(2)/$(4) $(2)/eco_route_retry && \
  for attempt in $$(seq 1 $(ECO_ROUTE_SESSIONS)); do \
    $(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_detail.tcl RUN_LOG_NAME_STEM=eco_route_$$attempt \
      ECO_ROUTE_SDC=$(3) ECO_ROUTE_OUT=$(4) \
      ECO_ROUTE_LAST=$$([ $$attempt -eq $(ECO_ROUTE_SESSIONS) ] && echo 1 || echo 0) || exit 1; \
    [ -f $(2)/eco_route_retry ] || break; \
  done && \
  [ -f $(2)/$(4) ] && [ ! -f $(2)/eco_route_retry ]

# $(call capture_flops,ORFS,VARS,ODB,SPEF,DIR,MARGIN,HOLD,FUNC_SDC,FLOW_SDC) lists in DIR/capture_candidates.txt the
# capture flops of ODB short of MARGIN ps of setup at SS under FUNC_SDC, then keeps in DIR/capture_flops.txt those
# whose hold paths at FF under FLOW_SDC keep HOLD ps with SLVT, each corner in a session of its own
# (flow/common/capture_flops.tcl). VARS is the variables file that ORFS's vars target writes for the variant.
capture_flops = $(1) vars && \
  for corner in slow fast; do \
    CAPTURE_CORNER=$$corner CAPTURE_ODB=$(3) CAPTURE_SPEF=$(4) CAPTURE_LIST=$(5)/capture_candidates.txt \
    CAPTURE_KEPT=$(5)/capture_flops.txt ROUND_SETUP_MARGIN=$(6) ROUND_FLOP_HOLD=$(7) \
    CAPTURE_FUNC_SDC=$(CURDIR)/$(8) CAPTURE_FLOW_SDC=$(CURDIR)/$(9) bash -c 'source $(2) && \
      openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/common/capture_flops.tcl' || exit 1; \
  done

bank-eco: bank-final
	$(call keyed,$(BANK_WORK),eco,$(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.spef flow/ptr_bank/eco.tcl \
	  flow/ptr_bank/eco_vt_swap.tcl flow/ptr_bank/eco_vt_apply.tcl flow/ptr_bank/eco_capture_apply.tcl \
	  flow/common/capture_flops.tcl flow/common/eco.tcl flow/common/eco_split.tcl flow/common/eco_route.tcl \
	  flow/common/eco_detail.tcl flow/common/eco_round.tcl flow/ptr_bank/flow.sdc \
	  constraints/ptr_bank_func.sdc,\
	  mkdir -p $(BANK_ECO_RESULTS) && \
	  cp $(BANK_RESULTS)/6_final.odb $(BANK_ECO_RESULTS)/eco_start.odb && \
	  cp $(BANK_RESULTS)/6_final.sdc $(BANK_ECO_RESULTS)/eco_start.sdc && \
	  cp $(BANK_RESULTS)/6_final.spef $(BANK_ECO_RESULTS)/eco_start.spef && \
	  cp $(BANK_RESULTS)/6_final.sdc $(BANK_ECO_RESULTS)/6_1_fill.sdc && \
	  $(BANK_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ptr_bank/eco.tcl && \
	  $(call eco_route_sessions,$(BANK_ECO_ORFS),$(BANK_ECO_RESULTS),eco_start.sdc,eco_routed.odb) && \
	  $(BANK_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ptr_bank/eco_vt_swap.tcl RUN_LOG_NAME_STEM=vt_swap && \
	  $(BANK_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ptr_bank/eco_vt_apply.tcl RUN_LOG_NAME_STEM=vt_apply && \
	  $(call capture_flops,$(BANK_ECO_ORFS),$(BANK_WORK)/objects/asap7/ptr_bank/eco/vars.sh,$(BANK_ECO_RESULTS)/6_1_fill.odb,$(BANK_ECO_RESULTS)/eco_routed.spef,$(BANK_ECO_RESULTS),$(BANK_ECO_VT_SWAP_MARGIN),$(BANK_ECO_FLOP_HOLD),constraints/ptr_bank_func.sdc,flow/ptr_bank/flow.sdc) && \
	  $(BANK_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ptr_bank/eco_capture_apply.tcl RUN_LOG_NAME_STEM=capture_apply && \
	  $(BANK_ECO_ORFS) do-6_report do-gds)

# Hold touch-up on the ECO round's routed database and extraction (flow/ptr_bank/eco_hold.tcl): register data pins
# short of BANK_HOLD_MARGIN ps of hold at either corner, with scan enable free, get a delay buffer each where their
# setup keeps BANK_HOLD_DELAY_SETUP ps, and only the touched nets are routed again. Its result replaces the final
# database, GDS and extraction.
BANK_HOLD_RESULTS = $(BANK_WORK)/results/asap7/ptr_bank/hold
BANK_HOLD_MARGIN = 5
BANK_HOLD_DELAY_CELL = BUFx2_ASAP7_75t_L
BANK_HOLD_DELAY_SETUP = 30
BANK_HOLD_ORFS = $(BANK_ORFS) FLOW_VARIANT=hold ECO_HOLD_MARGIN=$(BANK_HOLD_MARGIN) \
  HOLD_DELAY_CELL=$(BANK_HOLD_DELAY_CELL) HOLD_DELAY_SETUP=$(BANK_HOLD_DELAY_SETUP)

bank-hold: bank-eco
	$(call keyed,$(BANK_WORK),hold,$(BANK_ECO_RESULTS)/6_final.odb $(BANK_ECO_RESULTS)/6_final.spef \
	  $(BANK_ECO_RESULTS)/eco_start.sdc flow/ptr_bank/eco_hold.tcl flow/common/eco.tcl flow/common/eco_split.tcl flow/common/eco_delay.tcl \
	  flow/common/eco_round.tcl flow/common/eco_route.tcl flow/common/eco_detail.tcl flow/ptr_bank/flow.sdc \
	  constraints/ptr_bank_func.sdc,\
	  mkdir -p $(BANK_HOLD_RESULTS) && \
	  cp $(BANK_ECO_RESULTS)/6_final.odb $(BANK_HOLD_RESULTS)/hold_start.odb && \
	  cp $(BANK_ECO_RESULTS)/6_final.spef $(BANK_HOLD_RESULTS)/hold_start.spef && \
	  cp $(BANK_ECO_RESULTS)/eco_start.sdc $(BANK_HOLD_RESULTS)/hold_start.sdc && \
	  cp $(BANK_ECO_RESULTS)/eco_start.sdc $(BANK_HOLD_RESULTS)/6_1_fill.sdc && \
	  $(BANK_HOLD_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ptr_bank/eco_hold.tcl RUN_LOG_NAME_STEM=hold && \
	  $(call eco_route_sessions,$(BANK_HOLD_ORFS),$(BANK_HOLD_RESULTS),hold_start.sdc,6_1_fill.odb) && \
	  $(BANK_HOLD_ORFS) do-6_report do-gds)
	$(foreach kind,odb gds spef v,$(call copy_changed,$(BANK_HOLD_RESULTS)/6_final.$(kind),$(BANK_WORK)/final.$(kind)) &&) true

ASAP7_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram_256x64.lef)

# Fill, decaps and taps are left out of the pictures, and only cell outlines, implants and pins are drawn, because
# fill covers every free site and the straps cover the rest.
PICTURE_SKIP = FILLER* DECAP* TAPCELL*
PICTURE_LAYERS = OUTLINE LVTN.OBS SLVTN.OBS M4.PIN M5.PIN M6.PIN M7.PIN
PICTURE = klayout -zz -r scripts/layout_png.py -rd skip='$(PICTURE_SKIP)' -rd layers='$(PICTURE_LAYERS)'

bank-picture: bank-hold
	echo 'read_db $(BANK_WORK)/final.odb; write_def $(BANK_WORK)/final.def' | openroad -no_init -no_splash
	$(PICTURE) -rd layout=$(BANK_WORK)/final.def -rd image=$(BANK_WORK)/final.png -rd lefs='$(ASAP7_LEFS)'

# VIEWS
# $(call level_views,LEVEL,ODB,SPEF,FUNC_SDC,DIR,LOGS[,BANK_LIB]) writes a level's Liberty view of each corner, one
# session a corner, with the limits of its ports, and its abstract LEF, by flow/handoff/views.tcl. BANK_LIB, with
# {corner} in its name, is given for the top, whose view is written with the bank's view of that corner loaded.
VIEW_CORNERS = slow typical fast
VIEW_INPUTS = flow/handoff/views.tcl flow/handoff/port_limits.tcl flow/common/libraries.tcl
# The library's maximum transition, which the views give an input unless the level's own wire needs less.
VIEW_PIN_SLEW = 320
# The core clock period of a functional SDC.
view_period = $(if $(wildcard $(1)),$(shell sed -nE 's/^set clk_period ([0-9.]+)$$/\1/p' $(1)))
level_views = mkdir -p $(5) $(6) && \
  for corner in $(VIEW_CORNERS); do \
    log=$(6)/views_$$corner.log; \
    HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$corner HANDOFF_ODB=$(2) HANDOFF_SPEF=$(3) HANDOFF_FUNC_SDC=$(4) \
    HANDOFF_PERIOD=$(call view_period,$(4)) HANDOFF_PIN_SLEW=$(VIEW_PIN_SLEW) HANDOFF_DIR=$(5) \
    $(if $(7),HANDOFF_BANK_LIB='$(7)') \
    openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/handoff/views.tcl > $$log 2>&1 || \
      { tail -20 $$log; echo "FAIL views $(1): $$corner ($$log)"; exit 1; }; \
  done

# The port limits on a two-bit block in tests/cases, and their refusal of an SDC without an output load.
.PHONY: port-limits-case
port-limits-case:
	mkdir -p build/checks/port_limits
	CASE_DIR=build/checks/port_limits sta -no_init -no_splash -exit scripts/port_limits_case.tcl \
	  > build/checks/port_limits/case.log 2>&1; status=$$?; grep -E '^(FAIL|port limits case)' build/checks/port_limits/case.log; \
	  [ $$status -eq 0 ] && grep -q '^port limits case: pass$$' build/checks/port_limits/case.log

# Views of the routed bank for the top, on its extraction.
bank-views: bank-hold
	$(call keyed,$(BANK_WORK),views,$(BANK_WORK)/final.odb $(BANK_WORK)/final.spef $(VIEW_INPUTS) \
	  flow/handoff/ptr_bank_views.sdc constraints/ptr_bank_func.sdc,\
	  $(call level_views,ptr_bank,$(BANK_WORK)/final.odb,$(BANK_WORK)/final.spef,constraints/ptr_bank_func.sdc,$(BANK_WORK),$(BANK_WORK)/views))

# RELEASED VIEWS
# The top is implemented on the bank's released views, committed under views/, so that its build runs beside the
# bank's instead of after it. bank-release writes the release from the bank's build. Sign-off's rebuilt check holds
# the release to the build's views, since sign-off times the top on those, and the top's touch-up runs it first.
RELEASE_VIEWS = ptr_bank.lef ptr_bank_slow.lib ptr_bank_typical.lib ptr_bank_fast.lib
BANK_RELEASE = views/ptr_bank
.PHONY: bank-release bank-release-check

bank-release: bank-views
	python3 scripts/release_views.py --build $(BANK_WORK) --release $(BANK_RELEASE) --target bank-release \
	  $(RELEASE_VIEWS)

bank-release-check: bank-views
	$(call signoff_check,ptr_bank,rebuilt,build/signoff_checks/ptr_bank_rebuilt)

# SIGN-OFF
# The project's own checks stand beside sign-off, which judges each level of both revisions from its final database,
# and the hand-off views close the run. The steps run in two lanes side by side (make -j2), at first the bank's build
# and the top's build up to its ECO round on the bank's released views. The top's touch-up, which writes its GDS
# with the bank's layout, waits for the bank's views, and each sign-off and check for the builds it reads. A step
# whose prerequisite step failed is skipped, and the target fails at the end if any step failed or was skipped.
# Each step is a make of its own at -j1, so that no flow run inside it takes the lanes' job slots.
SIGNOFF_STEPS = bank-views top-eco signoff-bank top-touchup bank900-views signoff-top check-targets flat-timing \
  scan-shift top900 signoff-bank-900 signoff-top-900 check-targets-900 flat-timing-900 scan-shift-900 xcheck handoff
SIGNOFF_FAILED = build/logs/signoff_failed.txt
SIGNOFF_SKIPPED = build/logs/signoff_skipped.txt
# The signoff-step-* targets are not phony, since make gives a phony target no pattern rule; no file has their names.
.PHONY: signoff signoff-bank signoff-top signoff-bank-900 signoff-top-900 $(SIGNOFF_STEPS)

signoff:
	@mkdir -p build/logs && rm -f $(SIGNOFF_FAILED) $(SIGNOFF_SKIPPED) && touch $(SIGNOFF_FAILED) $(SIGNOFF_SKIPPED)
	@$(MAKE) --no-print-directory -j2 $(addprefix signoff-step-,$(SIGNOFF_STEPS))
	@failed="$$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; skipped="$$(tr '\n' ' ' < $(SIGNOFF_SKIPPED))"; \
	[ -z "$$failed" ] || echo "signoff steps failed: $$failed"; \
	[ -z "$$skipped" ] || echo "signoff steps skipped after a failed step: $$skipped"; \
	[ -z "$$failed$$skipped" ] && echo "signoff steps passed: $(SIGNOFF_STEPS)"

signoff-step-%:
	@for step in $(patsubst signoff-step-%,%,$^); do \
	  if grep -qx "$$step" $(SIGNOFF_FAILED) $(SIGNOFF_SKIPPED); then \
	    echo "signoff step $* skipped: $$step did not pass"; echo "$*" >> $(SIGNOFF_SKIPPED); exit 0; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory -j1 $* || echo $* >> $(SIGNOFF_FAILED)

signoff-step-top-touchup: signoff-step-top-eco signoff-step-bank-views
signoff-step-bank900-views: signoff-step-bank-views
signoff-step-top900: signoff-step-top-touchup signoff-step-bank900-views
signoff-step-signoff-bank: signoff-step-bank-views
signoff-step-signoff-top signoff-step-check-targets signoff-step-flat-timing signoff-step-scan-shift: \
  signoff-step-top-touchup signoff-step-bank-views
signoff-step-signoff-bank-900: signoff-step-bank900-views
signoff-step-signoff-top-900 signoff-step-check-targets-900 signoff-step-flat-timing-900 signoff-step-scan-shift-900: \
  signoff-step-top900 signoff-step-bank900-views
signoff-step-handoff: signoff-step-top-touchup signoff-step-top900

# signoff exits 0 on an open verdict too, so a step passes only on its SIGNOFF PASS line. SIGNOFF_ARGS takes
# --release or --record for the whole set.
SIGNOFF_ARGS ?=
signoff_level = mkdir -p build/logs && signoff run signoff/$(1).toml -j $(NUM_CORES) $(SIGNOFF_ARGS) \
  > build/logs/signoff_$(1).log 2>&1; status=$$?; tail -n 30 build/logs/signoff_$(1).log; \
  [ $$status -eq 0 ] && grep -q '^SIGNOFF PASS' build/logs/signoff_$(1).log
# $(call signoff_check,CONFIG,CHECKS,OUT) runs sign-off's CHECKS alone, each of which must pass.
signoff_check = mkdir -p $(3) && signoff run signoff/$(1).toml --only $(2) --out $(3) > $(3).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' $(3).log; \
  [ $$status -eq 0 ] && [ $$(grep -cE '^PASS +($(subst $(comma),|,$(2))) ' $(3).log) -eq $(words $(subst $(comma), ,$(2))) ]

# Each lane keeps to its share of the 15 cores: the bank's sign-off runs beside the top's flow, and the top's beside
# the bank's 900 MHz rounds.
signoff-bank signoff-bank-900: NUM_CORES = 8
signoff-top signoff-top-900: NUM_CORES = 7

signoff-bank: bank-views
	$(call signoff_level,ptr_bank)

signoff-top: top-touchup
	$(call signoff_level,ptr_top)

signoff-bank-900: bank900-views
	$(call signoff_level,ptr_bank_eco)

# The 900 MHz top's configuration reads the 900 MHz bank's views, LEF and GDS.
signoff-top-900: bank900-views top900
	$(call signoff_level,ptr_top_eco)

# MODELS
# The Murphi models run outside CI.
model:
	$(MAKE) -C model all

-include flow/ptr_top/top.mk
-include flow/ptr_bank_900/eco.mk
-include flow/ptr_top_900/eco.mk
-include flow/signoff.mk flow/sim.mk
-include flow/handoff.mk
