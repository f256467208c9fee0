# CLOCK TREE
# cts.tcl places the trunks and H-trees and hands the tree builder only the leaf nets below them, through CTS_ARGS,
# which it writes with these two settings.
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
# Clock insertion of the bank at its port registers, slow corner, in ps: the mean of the 209.0 to 226.1 ps that
# the bank's own database gives (make top-bank-insertion, or the bank's check-targets record). The bank view gives
# only the range over all its registers. Measure it again whenever the bank is routed anew.
export BANK_PORT_INSERTION = 218
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
# What one delay buffer ahead of a BUFx24 input adds at the slow corner, in ps, as the first guess of the balance.
export CLOCK_DELAY_STEP = 24
# The ECO's trim on the extracted clock (clock_trim.tcl) delays a leaf whose registers lie more than the tolerance
# before the target, and keeps the latest top registers within the window after it, both in ps.
export CLOCK_TRIM_TOLERANCE = 5
export CLOCK_TRIM_WINDOW = 20
export CLOCK_TRIM_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
# Largest tap of the register trees in cts.tcl: registers, or clock gates, whose own trees hang below them. The
# gated registers sit a gate and a tree level deeper than the others, so their taps stay one to a column (at most
# 64 gates): split in two or four, they were clocked up to 25 ps after the register taps, and the balance can only
# delay a tap.
export CLOCK_TAP_REGISTERS = 160
export CLOCK_TAP_GATES = 64
