.PHONY: top top-synth top-floorplan top-global-place top-place top-cts top-global-route top-route top-final top-eco \
  top-touchup top-ir top-ir-banks top-bank-insertion top-power-sources top-check top-picture
top: top-touchup

# The top runs at 7 threads, beside the bank's 8 on the 15 cores.
top top-synth top-floorplan top-global-place top-place top-cts top-global-route top-route top-final top-eco \
  top-touchup top-ir top-ir-banks top-bank-insertion top-power-sources top-check top-picture: NUM_CORES = 7

# TOP LEVEL
TOP_WORK = build/ptr_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/ptr_top/base
# The top is built on the bank's released views (BANK_RELEASE in the Makefile), so that it runs beside the bank's
# build. The touch-up, which writes the final database and GDS, waits for the bank's GDS and holds the bank's build
# to the release by bank-release-check.
BANK_VIEWS ?= $(CURDIR)/$(BANK_RELEASE)
BANK_GDS = $(CURDIR)/build/ptr_bank/final.gds
# $(call top_orfs,VIEWS) runs the top's ORFS configuration on the bank views in the folder VIEWS.
top_orfs = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ptr_top/config.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) BANK_VIEWS=$(1)
TOP_ORFS = $(call top_orfs,$(BANK_VIEWS))
TOP_SETTINGS = flow/ptr_top/config.mk flow/ptr_top/synth_canonicalize.tcl flow/common/asap7.mk flow/common/parasitics.tcl
# Every stage from the floorplan on keys on the bank views, because the database does not hold them: a floorplan that
# comes out the same on new views must not let placement and the later repairs stand on the old ones.
TOP_VIEWS = $(BANK_VIEWS)/ptr_bank.lef $(BANK_VIEWS)/ptr_bank_slow.lib $(BANK_VIEWS)/ptr_bank_fast.lib
TOP_RTL = $(sort $(wildcard rtl/ptr_*.sv macros/*.sv))
TOP_SDC = flow/ptr_top/flow.sdc constraints/ptr_top_func.sdc

# Synthesis needs no bank views, so CI can run it before the bank is hardened.
top-synth:
	$(call keyed,$(TOP_WORK),synth,$(TOP_SETTINGS) $(TOP_SDC) $(TOP_RTL),\
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys)
	$(call copy_changed,$(TOP_RESULTS)/1_2_yosys.v,$(TOP_WORK)/synth.v)

top-floorplan: top-synth
	@for view in $(TOP_VIEWS); do \
	  [ -f $$view ] || { echo "FAIL top: $$view is missing; make bank-release writes the bank's views"; exit 1; }; \
	done
	$(call keyed,$(TOP_WORK),floorplan,$(TOP_SETTINGS) $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
	  flow/ptr_top/banks.tcl flow/common/bank_instances.tcl flow/ptr_top/spine.tcl flow/ptr_top/scan_swap.tcl flow/ptr_top/pdn.tcl $(TOP_VIEWS),\
	  $(TOP_ORFS) do-1_synth do-floorplan)
	$(call copy_changed,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_WORK)/floorplan.odb)

top-global-place: top-floorplan
	$(call keyed,$(TOP_WORK),global_place,$(TOP_SETTINGS) $(TOP_VIEWS) $(TOP_RESULTS)/2_floorplan.odb \
	  $(TOP_RESULTS)/2_floorplan.sdc flow/ptr_top/scan_stitch.tcl flow/common/bank_instances.tcl flow/ptr_top/pins.tcl \
	  flow/ptr_top/bank_rows.tcl flow/ptr_top/place_gp_pre.tcl flow/ptr_top/place_gp_post.tcl \
	  flow/ptr_top/channel_repeaters.tcl flow/ptr_top/bank_outputs.tcl flow/common/eco_split.tcl,\
	  $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call copy_changed,$(TOP_RESULTS)/3_3_place_gp.odb,$(TOP_WORK)/global_place.odb)

top-place: top-global-place
	$(call keyed,$(TOP_WORK),place,$(TOP_SETTINGS) $(TOP_VIEWS) $(TOP_RESULTS)/3_3_place_gp.odb flow/ptr_top/bank_rows.tcl \
	  flow/ptr_top/place_dp_post.tcl flow/common/pin_dense_padding.tcl,\
	  $(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call copy_changed,$(TOP_RESULTS)/3_place.odb,$(TOP_WORK)/place.odb)
	$(call copy_changed,$(TOP_RESULTS)/3_place.sdc,$(TOP_WORK)/place.sdc)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ptr_top/write_def.tcl \
	  DEF_ODB=$(CURDIR)/$(TOP_WORK)/place.odb DEF_OUT=$(CURDIR)/$(TOP_WORK)/place.def

# The bank's clock insertion at its port registers, which BANK_PORT_INSERTION in flow/ptr_top/cts.mk takes.
INSERTION_ODB ?= $(BANK_WORK)/final.odb
INSERTION_SPEF ?= $(BANK_WORK)/final.spef
top-bank-insertion:
	$(BANK_ORFS) WORK_HOME=$(CURDIR)/build/top_bank_insertion run RUN_SCRIPT=$(CURDIR)/flow/ptr_top/bank_insertion.tcl \
	  RUN_LOG_NAME_STEM=insertion INSERTION_ODB=$(CURDIR)/$(INSERTION_ODB) \
	  HANDOFF_PERIOD=$(call view_period,constraints/ptr_bank_func.sdc) \
	  $(if $(INSERTION_SPEF),INSERTION_SPEF=$(CURDIR)/$(INSERTION_SPEF))

top-cts: top-place
	$(call keyed,$(TOP_WORK),cts,$(TOP_SETTINGS) $(TOP_VIEWS) $(TOP_SDC) $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc \
	  flow/ptr_top/cts.mk flow/ptr_top/cts.tcl flow/ptr_top/post_cts.tcl flow/ptr_top/clock_balance.tcl \
	  flow/ptr_top/clock_arrivals.tcl flow/common/bank_instances.tcl,\
	  $(TOP_ORFS) do-cts)
	$(call copy_changed,$(TOP_RESULTS)/4_cts.odb,$(TOP_WORK)/cts.odb)

# Global routing stops here so that its overflow and slack can be judged before the long detailed route.
top-global-route: top-cts
	$(call keyed,$(TOP_WORK),global_route,$(TOP_SETTINGS) $(TOP_VIEWS) $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc \
	  flow/ptr_top/route.mk flow/ptr_top/global_route.tcl flow/common/gated_clock_ndr.tcl flow/ptr_top/clock_balance.tcl \
	  flow/ptr_top/clock_arrivals.tcl flow/common/bank_instances.tcl,\
	  $(TOP_ORFS) do-5_1_grt)
	$(call copy_changed,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_WORK)/global_route.odb)

top-route: top-global-route
	$(call keyed,$(TOP_WORK),route,$(TOP_SETTINGS) $(TOP_VIEWS) $(TOP_RESULTS)/5_1_grt.odb flow/ptr_top/route.mk,\
	  $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call copy_changed,$(TOP_RESULTS)/5_route.odb,$(TOP_WORK)/route.odb)

# Extraction and the final report. Only the touch-up writes a GDS, so the stages before it need no bank layout.
top-final: top-route
	$(call keyed,$(TOP_WORK),final,$(TOP_SETTINGS) $(TOP_VIEWS) $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
	  flow/ptr_top/route.mk flow/ptr_top/upper_rc.tcl,\
	  $(TOP_ORFS) do-finish)
	$(foreach kind,odb spef v,$(call copy_changed,$(TOP_RESULTS)/6_final.$(kind),$(TOP_WORK)/route.$(kind)) &&) true

# Repairs on the routed database, as an ECO round of a variant of its own. Only the touch-up below writes the final
# database, so that a sign-off reading it is never handed the round's result midway.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/ptr_top/eco
TOP_ECO_SETUP_MARGIN = 20
TOP_ECO_HOLD_MARGIN = 10
TOP_ECO_CLOCK_TRIM = 0
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  ECO_CLOCK_TRIM=$(TOP_ECO_CLOCK_TRIM)

top-eco: top-final
	$(call keyed,$(TOP_WORK),eco,$(TOP_VIEWS) $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.sdc \
	  flow/ptr_top/eco.tcl flow/common/eco.tcl flow/common/eco_split.tcl flow/common/eco_route.tcl flow/common/eco_round.tcl flow/common/eco_detail.tcl \
	  flow/ptr_top/clock_trim.tcl flow/ptr_top/clock_arrivals.tcl flow/ptr_top/cts.mk flow/ptr_top/flow.sdc \
	  constraints/ptr_top_func.sdc,\
	  mkdir -p $(TOP_ECO_RESULTS) && \
	  cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/eco_start.odb && \
	  cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/eco_start.sdc && \
	  cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/eco_start.spef && \
	  cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc && \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ptr_top/eco.tcl && \
	  $(call eco_route_sessions,$(TOP_ECO_ORFS),$(TOP_ECO_RESULTS),eco_start.sdc,6_1_fill.odb) && \
	  $(TOP_ECO_ORFS) do-6_report)
	for kind in odb spef v; do cmp -s $(TOP_ECO_RESULTS)/6_final.$$kind $(TOP_WORK)/eco.$$kind || \
	  cp $(TOP_ECO_RESULTS)/6_final.$$kind $(TOP_WORK)/eco.$$kind || exit 1; done

# A second pass on the round's own extraction mends the few slew and hold misses that the round's estimates left,
# and its result becomes the final database.
TOP_TOUCHUP_RESULTS = $(TOP_WORK)/results/asap7/ptr_top/touchup
# Flat timing read the order inputs' hold 0.7 ps worse than sign-off, and edits are timed on the old extraction
# until the reroute, so the touch-up keeps 6 ps of hold margin.
TOP_TOUCHUP_HOLD_MARGIN = 6
TOP_TOUCHUP_DELAY_CELL = BUFx2_ASAP7_75t_L
TOP_TOUCHUP_DELAY_SETUP = 30
TOP_TOUCHUP_SPLIT_CELL = BUFx6f_ASAP7_75t_L
# The clock trim may leave an order input up to 12 ps short of setup, which threshold swaps on its data path then
# take back to the touch-up's setup margin.
TOP_TOUCHUP_SETUP_MARGIN = 5
TOP_TOUCHUP_TRIM_SETUP = -12
# Insertion of the bank's port registers behind its clock pin at the slow corner, in ps (the bank's check-targets
# record). Measure it again whenever the bank is routed anew.
TOP_TOUCHUP_BANK_PORT_INSERTION = 209.0 226.1
TOP_TOUCHUP_ORFS = $(TOP_ORFS) FLOW_VARIANT=touchup \
  ECO_HOLD_MARGIN=$(TOP_TOUCHUP_HOLD_MARGIN) \
  TOUCHUP_DELAY_CELL=$(TOP_TOUCHUP_DELAY_CELL) TOUCHUP_DELAY_SETUP=$(TOP_TOUCHUP_DELAY_SETUP) \
  TOUCHUP_SPLIT_CELL=$(TOP_TOUCHUP_SPLIT_CELL) TOUCHUP_SETUP_MARGIN=$(TOP_TOUCHUP_SETUP_MARGIN) \
  CLOCK_VT_SETUP_MARGIN=$(TOP_TOUCHUP_TRIM_SETUP) \
  CLOCK_VT_BANK_LOW=$(word 1,$(TOP_TOUCHUP_BANK_PORT_INSERTION)) \
  CLOCK_VT_BANK_HIGH=$(word 2,$(TOP_TOUCHUP_BANK_PORT_INSERTION))

top-touchup: top-eco bank-release-check
	$(call keyed,$(TOP_WORK),touchup,$(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.spef $(BANK_GDS) \
	  $(TOP_ECO_RESULTS)/eco_start.sdc flow/ptr_top/eco_touchup.tcl flow/common/eco.tcl flow/common/eco_route.tcl \
	  flow/common/eco_detail.tcl \
	  flow/common/eco_split.tcl flow/common/eco_delay.tcl flow/common/eco_round.tcl flow/ptr_top/clock_vt_trim.tcl flow/ptr_top/clock_arrivals.tcl \
	  flow/common/bank_instances.tcl $(TOP_VIEWS) flow/ptr_top/flow.sdc constraints/ptr_top_func.sdc,\
	  mkdir -p $(TOP_TOUCHUP_RESULTS) && \
	  cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_TOUCHUP_RESULTS)/touchup_start.odb && \
	  cp $(TOP_ECO_RESULTS)/6_final.spef $(TOP_TOUCHUP_RESULTS)/touchup_start.spef && \
	  cp $(TOP_ECO_RESULTS)/eco_start.sdc $(TOP_TOUCHUP_RESULTS)/touchup_start.sdc && \
	  cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_TOUCHUP_RESULTS)/6_1_fill.sdc && \
	  $(TOP_TOUCHUP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ptr_top/eco_touchup.tcl RUN_LOG_NAME_STEM=touchup && \
	  $(call eco_route_sessions,$(TOP_TOUCHUP_ORFS),$(TOP_TOUCHUP_RESULTS),touchup_start.sdc,6_1_fill.odb) && \
	  $(TOP_TOUCHUP_ORFS) do-6_report do-gds)
	for kind in odb gds spef v; do cmp -s $(TOP_TOUCHUP_RESULTS)/6_final.$$kind $(TOP_WORK)/final.$$kind || \
	  cp $(TOP_TOUCHUP_RESULTS)/6_final.$$kind $(TOP_WORK)/final.$$kind || exit 1; done

# Static IR on the placed top, fed from the committed bump sources and judged against the top's limit. Each bank
# draws the power that sign-off gives it, because its view carries none. top-ir puts that current on one node at
# each bank, as sign-off does, and top-ir-banks spreads it along the bank's M5 pins, with each SRAM's share over
# its outline.
IR_ODB ?= $(TOP_WORK)/place.odb
IR_LIMIT_PCT = $(shell sed -n 's/^ir_drop_pct = //p' signoff/ptr_top.limits.toml)
IR_BANK_MW = $(shell sed -n 's/^macro_mw.ptr_bank = //p' signoff/ptr_top.toml)
TOP_IR = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ptr_top/ir.tcl IR_ODB=$(CURDIR)/$(IR_ODB) \
  IR_SOURCES=$(CURDIR)/flow/ptr_top/power_sources.toml IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_BANK_MW=$(IR_BANK_MW)
top-ir:
	$(TOP_IR) RUN_LOG_NAME_STEM=ir IR_REPORTS=$(CURDIR)/$(TOP_WORK)/ir

# The targets of the requirements (Requirements, item 6) take 2 mW for each SRAM macro in the drop analysis.
top-ir-banks:
	$(TOP_IR) RUN_LOG_NAME_STEM=ir_banks IR_REPORTS=$(CURDIR)/$(TOP_WORK)/ir_banks \
	  IR_BANK_ODB=$(CURDIR)/$(BANK_WORK)/final.odb IR_SRAM_MW=2

# The bump sources are committed, so sign-off reads them without a flow run. Rerun this after a floorplan change.
top-power-sources: top-floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ptr_top/power_sources.tcl \
	  POWER_SOURCES_ODB=$(CURDIR)/$(TOP_WORK)/floorplan.odb POWER_SOURCES_OUT=$(CURDIR)/flow/ptr_top/power_sources.toml

top-check: top-place
	python3 scripts/check_top_floorplan.py --config flow/ptr_top/config.mk --lef $(BANK_VIEWS)/ptr_bank.lef \
	  --def $(TOP_WORK)/place.def

TOP_LEFS = $(ASAP7_LEFS) $(BANK_VIEWS)/ptr_bank.lef

# The whole die at a small size, then two close views at the frozen outline: the west end of the spine with the order
# pins, and the north mouth of the center channel with its repeaters.
top-picture: top-touchup
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ptr_top/write_def.tcl \
	  DEF_ODB=$(CURDIR)/$(TOP_WORK)/final.odb DEF_OUT=$(CURDIR)/$(TOP_WORK)/final.def
	$(PICTURE) -rd layout=$(TOP_WORK)/final.def -rd lefs='$(TOP_LEFS)' -rd image=$(TOP_WORK)/final.png -rd size=600x626
	$(PICTURE) -rd layout=$(TOP_WORK)/final.def -rd lefs='$(TOP_LEFS)' -rd image=$(TOP_WORK)/final_west.png \
	  -rd size=600x600 -rd window=0,175,80,255
	$(PICTURE) -rd layout=$(TOP_WORK)/final.def -rd lefs='$(TOP_LEFS)' -rd image=$(TOP_WORK)/final_channel.png \
	  -rd size=600x600 -rd window=186,226,227,267
