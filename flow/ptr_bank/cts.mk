# CLOCK TREE
export PRE_CTS_TCL = $(BANK_FLOW)/cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# TIMING REPAIR AFTER THE TREE
# The flow's own repair runs before the port delays can find the registers' mean arrival, so it is
# skipped and repeated in the hook with the constraints read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export FLOW_SDC = $(BANK_FLOW)/flow.sdc
export HOLD_SLACK_MARGIN = 10
