.PHONY: top top-synth top-floorplan top-global-place top-place top-power-sources top-check
top: top-place

# TOP LEVEL
TOP_WORK = build/ptr_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/ptr_top/base
BANK_VIEWS ?= $(CURDIR)/build/ptr_bank
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ptr_top/config.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) BANK_VIEWS=$(BANK_VIEWS)
TOP_SETTINGS = flow/ptr_top/config.mk flow/ptr_top/synth_canonicalize.tcl flow/common/asap7.mk flow/common/parasitics.tcl
TOP_VIEWS = $(BANK_VIEWS)/ptr_bank.lef $(BANK_VIEWS)/ptr_bank_slow.lib $(BANK_VIEWS)/ptr_bank_fast.lib
TOP_RTL = $(sort $(wildcard rtl/ptr_*.sv macros/*.sv))
TOP_SDC = flow/ptr_top/flow.sdc constraints/ptr_top_func.sdc

# Synthesis needs no bank views, so CI can run it before the bank is hardened.
top-synth:
	$(call keyed,$(TOP_WORK),synth,$(TOP_SETTINGS) $(TOP_SDC) $(TOP_RTL),\
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

top-floorplan: top-synth
	$(call keyed,$(TOP_WORK),floorplan,$(TOP_SETTINGS) $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
	  flow/ptr_top/banks.tcl flow/ptr_top/spine.tcl flow/ptr_top/scan_swap.tcl flow/ptr_top/pdn.tcl $(TOP_VIEWS),\
	  $(TOP_ORFS) do-1_synth do-floorplan)
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/floorplan.odb

top-global-place: top-floorplan
	$(call keyed,$(TOP_WORK),global_place,$(TOP_SETTINGS) $(TOP_RESULTS)/2_floorplan.odb \
	  $(TOP_RESULTS)/2_floorplan.sdc flow/ptr_top/scan_stitch.tcl flow/ptr_top/pins.tcl,\
	  $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_WORK)/global_place.odb

top-place: top-global-place
	$(call keyed,$(TOP_WORK),place,$(TOP_SETTINGS) $(TOP_RESULTS)/3_3_place_gp.odb,\
	  $(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/place.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_WORK)/place.sdc
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ptr_top/write_def.tcl \
	  DEF_ODB=$(CURDIR)/$(TOP_WORK)/place.odb DEF_OUT=$(CURDIR)/$(TOP_WORK)/place.def

# The bump sources are committed, so sign-off reads them without a flow run. Rerun this after a floorplan change.
top-power-sources: top-floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ptr_top/power_sources.tcl \
	  POWER_SOURCES_ODB=$(CURDIR)/$(TOP_WORK)/floorplan.odb POWER_SOURCES_OUT=$(CURDIR)/flow/ptr_top/power_sources.toml

top-check: top-place
	python3 scripts/check_top_floorplan.py --config flow/ptr_top/config.mk --lef $(BANK_VIEWS)/ptr_bank.lef \
	  --def $(TOP_WORK)/place.def
