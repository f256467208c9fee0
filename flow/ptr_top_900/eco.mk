.PHONY: top900 top900-round1 top900-round1-choose
include flow/common/eco_round.mk

# 900 MHZ REVISION OF THE TOP
# Timing rounds on the routed 870 MHz top, each in a flow variant of its own, against the bank's 900 MHz views. A
# round chooses its changes on the start extraction, applies them with the bank's apply session and routes what
# moved, then takes back on the new extraction what the reroute lost, by threshold swaps that keep every wire.
TOP900_WORK = build/ptr_top_900
TOP900_START = $(TOP_WORK)/final
TOP900_VIEWS = $(CURDIR)/build/ptr_bank_900
# The GDS takes the bank's 900 MHz layout, which sign-off of this revision reads beside the top's.
TOP900_BANK_GDS = $(CURDIR)/build/ptr_bank_900/final.gds
TOP900_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ptr_top/config.mk WORK_HOME=$(CURDIR)/$(TOP900_WORK) \
  BANK_VIEWS=$(TOP900_VIEWS) ADDITIONAL_GDS=$(TOP900_BANK_GDS)
# Inputs of the sessions that edit the database, and of those that also time it.
TOP900_EDIT_INPUTS = flow/ptr_top_900/flow.sdc flow/common/eco.tcl flow/common/eco_round.tcl \
  $(TOP900_VIEWS)/ptr_bank.lef
TOP900_TIMING_INPUTS = $(TOP900_EDIT_INPUTS) flow/ptr_top_900/corner_check.tcl flow/ptr_top_900/held_cells.tcl \
  constraints/ptr_top_func_900.sdc constraints/ptr_top_func.sdc constraints/ptr_top_shift.sdc \
  $(TOP900_VIEWS)/ptr_bank_slow.lib $(TOP900_VIEWS)/ptr_bank_fast.lib
TOP900_SETUP_MARGIN = 15
TOP900_TOUCH_UP_MARGIN = 5
# A change is kept only where every hold path through its cell keeps this much slack at FF, or no less than it had.
# Hold at FF starts at 5.1 ps, with 34 endpoints under 10 ps.
TOP900_HOLD_MARGIN = 10
# Cells with less hold slack than this at FF are left out of the setup repair.
TOP900_HOLD_ROOM = 20

top900 top900-round1 top900-round1-choose: NUM_CORES = 7

# The 870 MHz databases are only made when missing, so that a round never rebuilds the signed-off top.
$(TOP_WORK)/final.odb $(TOP_WORK)/final.spef:
	$(MAKE) top-touchup

# $(call top900_check,VARIANT,CORNER,MODE,ODB,SPEF,SETTINGS) times one corner and mode in a session of its own.
define top900_check
CHECK_CORNER=$(2) CHECK_MODE=$(3) CHECK_ODB=$(4) CHECK_SPEF=$(5) ROUND_SETUP_MARGIN=$(TOP900_SETUP_MARGIN) \
  ROUND_HOLD_MARGIN=$(TOP900_HOLD_MARGIN) ROUND_HOLD_ROOM=$(TOP900_HOLD_ROOM) $(6) \
  bash -c 'source $(TOP900_WORK)/objects/asap7/ptr_top/$(1)/vars.sh && \
    openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/ptr_top_900/corner_check.tcl'
endef

# $(call top900_keep,VARIANT,FOLDER,START,CHANGES,KEPT_FUNC,KEPT) keeps the changes that leave hold at FF its
# margin on START.odb and START.spef, first in functional mode and then in shift mode. The lists are .txt files in
# FOLDER.
top900_keep = $(call top900_check,$(1),fast,func,$(2)/$(3).odb,$(2)/$(3).spef,\
  CHECK_CHANGES=$(2)/$(4).txt CHECK_KEPT=$(2)/$(5).txt) && \
  $(call top900_check,$(1),fast,shift,$(2)/$(3).odb,$(2)/$(3).spef,\
  CHECK_CHANGES=$(2)/$(5).txt CHECK_KEPT=$(2)/$(6).txt)

# ROUND 1
# The choice is made at SS on the slow corner alone. Cells short of hold at FF are listed first and held, and FF
# then keeps only the changes that leave hold its margin, in each mode. The last four sessions estimate the result
# at both corners without routing. The touch-up's swaps pass the same FF check before they are applied.
TOP900_ROUND1 = $(TOP900_WORK)/results/asap7/ptr_top/round_1
TOP900_ROUND1_ORFS = $(TOP900_ORFS) FLOW_VARIANT=round_1

top900-round1-choose: $(TOP900_START).odb $(TOP900_START).spef
	$(call keyed,$(TOP900_WORK),round1_choose,$(TOP900_START).odb $(TOP900_START).spef \
	  flow/ptr_top_900/round_1.tcl $(TOP900_TIMING_INPUTS),\
	  $(call round_start,$(TOP900_START),$(TOP900_ROUND1),flow/ptr_top_900/flow.sdc) && \
	  $(TOP900_ROUND1_ORFS) vars && \
	  for mode in func shift; do \
	    $(call top900_check,round_1,fast,$$mode,$(TOP900_ROUND1)/eco_start.odb,$(TOP900_ROUND1)/eco_start.spef,\
	      CHECK_ROOM=$(TOP900_ROUND1)/hold_room_$$mode.txt) || exit 1; \
	  done && \
	  $(TOP900_ROUND1_ORFS) CORNERS=slow ROUND_SETUP_MARGIN=$(TOP900_SETUP_MARGIN) \
	    run RUN_SCRIPT=$(CURDIR)/flow/ptr_top_900/round_1.tcl RUN_LOG_NAME_STEM=round_1 && \
	  $(call top900_keep,round_1,$(TOP900_ROUND1),eco_start,round_candidates,round_kept_func,round_changes) && \
	  for corner in slow fast; do for mode in func shift; do \
	    $(call top900_check,round_1,$$corner,$$mode,$(TOP900_ROUND1)/eco_start.odb,$(TOP900_ROUND1)/eco_start.spef,\
	      CHECK_CHANGES=$(TOP900_ROUND1)/round_changes.txt) || exit 1; \
	  done; done)

top900-round1: top900-round1-choose
	$(call keyed,$(TOP900_WORK),round1_route,$(TOP900_ROUND1)/eco_start.odb $(TOP900_ROUND1)/round_changes.txt \
	  flow/ptr_bank_900/apply.tcl flow/common/eco_route.tcl flow/common/eco_detail.tcl flow/common/eco_split.tcl \
	  $(TOP900_EDIT_INPUTS),\
	  $(TOP900_ROUND1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ptr_bank_900/apply.tcl RUN_LOG_NAME_STEM=apply && \
	  $(call eco_route_sessions,$(TOP900_ROUND1_ORFS),$(TOP900_ROUND1),eco_start.sdc,eco_routed.odb))
	$(call keyed,$(TOP900_WORK),round1_touch_up,$(TOP900_ROUND1)/eco_routed.odb $(TOP900_ROUND1)/hold_room_func.txt \
	  $(TOP900_ROUND1)/hold_room_shift.txt flow/ptr_top_900/touch_up.tcl flow/ptr_bank/eco_vt_apply.tcl \
	  $(TOP900_TIMING_INPUTS) $(TOP900_BANK_GDS),\
	  $(TOP900_ROUND1_ORFS) CORNERS=slow ROUND_TOUCH_UP_MARGIN=$(TOP900_TOUCH_UP_MARGIN) \
	    run RUN_SCRIPT=$(CURDIR)/flow/ptr_top_900/touch_up.tcl RUN_LOG_NAME_STEM=touch_up && \
	  $(call top900_keep,round_1,$(TOP900_ROUND1),eco_routed,eco_vt_candidates,eco_vt_kept_func,eco_vt_swaps) && \
	  $(TOP900_ROUND1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ptr_bank/eco_vt_apply.tcl RUN_LOG_NAME_STEM=vt_apply && \
	  $(TOP900_ROUND1_ORFS) do-6_report do-gds)
	$(call round_result,$(TOP900_ROUND1),$(TOP900_WORK),round_1,$(TOP_WORK)/synth.v)

# LAST ROUND
# Sign-off reads final.* and holds it to final_start.odb, the last round's input.
TOP900_LAST = 1

top900: top900-round$(TOP900_LAST)
	$(call round_final,$(TOP900_WORK),ptr_top,$(TOP900_LAST))
