.PHONY: bank900 bank900-round1 bank900-round2 bank900-round4 bank900-views bank900-check-broken
include flow/common/eco_round.mk

# 900 MHZ REVISION OF THE BANK
# Timing rounds on the routed 870 MHz database, each in a flow variant of its own. A round chooses its changes on
# the start extraction, applies them and routes what moved, then takes back on the new extraction what the reroute
# lost, by threshold swaps that keep every wire.
BANK900_WORK = build/ptr_bank_900
BANK900_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ptr_bank/config.mk WORK_HOME=$(CURDIR)/$(BANK900_WORK)
BANK900_SCRIPTS = flow/ptr_bank_900/flow.sdc constraints/ptr_bank_func_900.sdc constraints/ptr_bank_func.sdc \
  flow/common/eco.tcl flow/common/eco_round.tcl
BANK900_SETUP_MARGIN = 15
# The touch-up only takes back what the reroute lost, and each of its swaps counts against the round's 3%.
BANK900_TOUCH_UP_MARGIN = 5

bank900 bank900-round1 bank900-round2 bank900-round4 bank900-views: NUM_CORES = 8

# The 870 MHz databases are only made when missing, so that a round never rebuilds the signed-off bank.
$(BANK_WORK)/final.odb $(BANK_WORK)/final.spef:
	$(MAKE) bank-hold

# $(call bank900_capture_flops,N) chooses round N's capture flops on its start database.
bank900_capture_flops = $(call capture_flops,$(BANK900_ROUND$(1)_ORFS),$(BANK900_WORK)/objects/asap7/ptr_bank/round_$(1)/vars.sh,$(BANK900_ROUND$(1))/eco_start.odb,$(BANK900_ROUND$(1))/eco_start.spef,$(BANK900_ROUND$(1)),$(BANK900_SETUP_MARGIN),$(BANK900_FLOP_HOLD),constraints/ptr_bank_func_900.sdc,flow/ptr_bank_900/flow.sdc)

# $(call bank900_route,N,EDITS,LISTS) applies round N's change list and the hand edits in EDITS, which read the
# LISTS, then routes what moved.
bank900_route = $(call keyed,$(BANK900_WORK),round$(1)_route,$(BANK900_ROUND$(1))/eco_start.odb \
  $(BANK900_ROUND$(1))/round_changes.txt $(3) flow/ptr_bank_900/apply.tcl $(2) flow/common/eco_route.tcl \
  flow/common/eco_detail.tcl flow/common/eco_split.tcl $(BANK900_SCRIPTS),\
  $(BANK900_ROUND$(1)_ORFS) ROUND_EDITS=$(CURDIR)/$(2) \
    run RUN_SCRIPT=$(CURDIR)/flow/ptr_bank_900/apply.tcl RUN_LOG_NAME_STEM=apply && \
  $(call eco_route_sessions,$(BANK900_ROUND$(1)_ORFS),$(BANK900_ROUND$(1)),eco_start.sdc,eco_routed.odb))

# $(call bank900_touch_up,N) takes back on round N's new extraction what the reroute lost, by threshold swaps that
# the 870 MHz round's own session applies.
bank900_touch_up = $(call keyed,$(BANK900_WORK),round$(1)_touch_up,$(BANK900_ROUND$(1))/eco_routed.odb \
  flow/ptr_bank_900/touch_up.tcl flow/ptr_bank/eco_vt_apply.tcl $(BANK900_SCRIPTS),\
  $(BANK900_ROUND$(1)_ORFS) ROUND_TOUCH_UP_MARGIN=$(BANK900_TOUCH_UP_MARGIN) \
    run RUN_SCRIPT=$(CURDIR)/flow/ptr_bank_900/touch_up.tcl RUN_LOG_NAME_STEM=touch_up && \
  $(BANK900_ROUND$(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ptr_bank/eco_vt_apply.tcl RUN_LOG_NAME_STEM=vt_apply && \
  $(BANK900_ROUND$(1)_ORFS) do-6_report do-gds)

# ROUND 1
BANK900_ROUND1 = $(BANK900_WORK)/results/asap7/ptr_bank/round_1
BANK900_ROUND1_ORFS = $(BANK900_ORFS) FLOW_VARIANT=round_1

bank900-round1: $(BANK_WORK)/final.odb $(BANK_WORK)/final.spef
	$(call keyed,$(BANK900_WORK),round1_choose,$(BANK_WORK)/final.odb $(BANK_WORK)/final.spef \
	  flow/ptr_bank_900/round_1.tcl $(BANK900_SCRIPTS),\
	  $(call round_start,$(BANK_WORK)/final,$(BANK900_ROUND1),flow/ptr_bank_900/flow.sdc) && \
	  $(BANK900_ROUND1_ORFS) ROUND_SETUP_MARGIN=$(BANK900_SETUP_MARGIN) \
	    run RUN_SCRIPT=$(CURDIR)/flow/ptr_bank_900/round_1.tcl RUN_LOG_NAME_STEM=round_1)
	$(call bank900_route,1,flow/ptr_bank_900/read_select_split.tcl)
	$(call bank900_touch_up,1)
	$(call round_result,$(BANK900_ROUND1),$(BANK900_WORK),round_1,$(BANK_WORK)/synth.v)

# ROUND 2
# It starts from round 1, first swaps capture flops that are short of the margin to SLVT, and puts repeaters on
# long register-file read nets.
BANK900_ROUND2 = $(BANK900_WORK)/results/asap7/ptr_bank/round_2
BANK900_ROUND2_ORFS = $(BANK900_ORFS) FLOW_VARIANT=round_2
# A swapped capture flop keeps more hold slack at FF than the worst of the round's start (9.7 ps).
BANK900_FLOP_HOLD = 10
BANK900_REPEATER_SPAN = 80

bank900-round2: bank900-round1
	$(call keyed,$(BANK900_WORK),round2_choose,$(BANK900_WORK)/round_1.odb $(BANK900_WORK)/round_1.spef \
	  flow/common/capture_flops.tcl flow/ptr_bank_900/round_2.tcl $(BANK900_SCRIPTS),\
	  $(call round_start,$(BANK900_WORK)/round_1,$(BANK900_ROUND2),flow/ptr_bank_900/flow.sdc) && \
	  $(call bank900_capture_flops,2) && \
	  $(BANK900_ROUND2_ORFS) ROUND_SETUP_MARGIN=$(BANK900_SETUP_MARGIN) ROUND_REPEATER_SPAN=$(BANK900_REPEATER_SPAN) \
	    run RUN_SCRIPT=$(CURDIR)/flow/ptr_bank_900/round_2.tcl RUN_LOG_NAME_STEM=round_2)
	$(call bank900_route,2,flow/ptr_bank_900/read_data_repeaters.tcl,$(BANK900_ROUND2)/read_data_nets.txt)
	$(call bank900_touch_up,2)
	$(call round_result,$(BANK900_ROUND2),$(BANK900_WORK),round_2,$(BANK_WORK)/synth.v)

# ROUND 4
# It starts from round 2, because round 3 was not kept. The capture flops are judged again on round 2's extraction,
# and a buffer on a path still short of setup goes where its loads sit next to it.
BANK900_ROUND4 = $(BANK900_WORK)/results/asap7/ptr_bank/round_4
BANK900_ROUND4_ORFS = $(BANK900_ORFS) FLOW_VARIANT=round_4
BANK900_REMOVAL_REACH = 3
BANK900_REMOVAL_LOADS = 3
BANK900_REMOVAL_HOLD = 30

bank900-round4: bank900-round2
	$(call keyed,$(BANK900_WORK),round4_choose,$(BANK900_WORK)/round_2.odb $(BANK900_WORK)/round_2.spef \
	  flow/common/capture_flops.tcl flow/ptr_bank_900/round_4.tcl $(BANK900_SCRIPTS),\
	  $(call round_start,$(BANK900_WORK)/round_2,$(BANK900_ROUND4),flow/ptr_bank_900/flow.sdc) && \
	  $(call bank900_capture_flops,4) && \
	  $(BANK900_ROUND4_ORFS) ROUND_REMOVAL_REACH=$(BANK900_REMOVAL_REACH) ROUND_REMOVAL_LOADS=$(BANK900_REMOVAL_LOADS) \
	    ROUND_REMOVAL_HOLD=$(BANK900_REMOVAL_HOLD) run RUN_SCRIPT=$(CURDIR)/flow/ptr_bank_900/round_4.tcl \
	    RUN_LOG_NAME_STEM=round_4)
	$(call bank900_route,4,flow/ptr_bank_900/remove_buffers.tcl,$(BANK900_ROUND4)/removed_buffers.txt)
	$(call bank900_touch_up,4)
	$(call round_result,$(BANK900_ROUND4),$(BANK900_WORK),round_4,$(BANK_WORK)/synth.v)

# LAST ROUND
# Sign-off reads final.* and holds it to final_start.odb, the last round's input.
BANK900_LAST = 4

bank900: bank900-round$(BANK900_LAST)
	$(call round_final,$(BANK900_WORK),ptr_bank,$(BANK900_LAST))

# Expected to fail. The copy swaps enough cells to SLVT to break both the 3% and the 28% limits, moves one SRAM
# and removes one supply wire, and every one of the four must be reported.
bank900-check-broken:
	mkdir -p $(BANK900_WORK)/check_broken
	BROKEN_IN=$(BANK900_WORK)/final.odb BROKEN_OUT=$(BANK900_WORK)/check_broken/final.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/eco_round_overreach.tcl
	! ECO_START=$(BANK900_WORK)/final.odb ECO_FINAL=$(BANK900_WORK)/check_broken/final.odb \
	  ECO_SYNTH=$(BANK_WORK)/synth.v openroad -no_init -no_splash -threads 1 -exit scripts/eco_round_check.tcl \
	  > $(BANK900_WORK)/check_broken/check.log
	cat $(BANK900_WORK)/check_broken/check.log
	for reason in "the round touched" "SLVT is" "macro " "the power grid changed"; do \
	  grep -q "FAIL eco round: $$reason" $(BANK900_WORK)/check_broken/check.log || exit 1; \
	done

# VIEWS FOR THE TOP
bank900-views: bank900
	$(call keyed,$(BANK900_WORK),views,$(BANK900_WORK)/final.odb $(BANK900_WORK)/final.spef $(VIEW_INPUTS) \
	  flow/handoff/ptr_bank_views.sdc constraints/ptr_bank_func_900.sdc,\
	  $(call level_views,ptr_bank,$(BANK900_WORK)/final.odb,$(BANK900_WORK)/final.spef,constraints/ptr_bank_func_900.sdc,$(BANK900_WORK),$(BANK900_WORK)/views))
