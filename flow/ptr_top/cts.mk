# CLOCK TREE
export PRE_CTS_TCL = $(TOP_FLOW)/cts.tcl
export CTS_BUF_DISTANCE = 60
export CTS_CLUSTER_SIZE = 20

# TIMING REPAIR AFTER THE TREE
# Port budgets move with the tree, so timing repair waits until the SDC is read again after it.
export SKIP_CTS_REPAIR_TIMING = 1
# The database after the tree and before the balance is kept (4_1_pre_repair_hold_setup.odb), so that the
# balance can be tried again on it alone.
export CTS_SNAPSHOTS = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# BALANCE AGAINST THE BANKS
# Clock insertion of the bank at its port registers, slow corner, late rise, in ps. It is measured on the bank's own
# database (make top-bank-insertion), because the bank view gives only the range over all its registers. Measure it
# again whenever the bank is routed anew.
export BANK_PORT_INSERTION = 185
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_L
export CLOCK_PAD_CELL = BUFx12_ASAP7_75t_L
export CLOCK_TRIM_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
