source $::env(PROJECT_ROOT)/flow/ptr_top/clock_balance.tcl

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/ptr_top/flow.sdc

repair_timing_helper -setup

# HOLD REPAIR WITH DELAY CELLS
# After the tree, 3,137 of the 5,896 hold buffers fed scan inputs (QN to SI in shift) and 1,584 the order lanes'
# ingress, and 1,698 of them stood in the west 25 um of the spine. The platform bars the HB delay cells (*xp*), so
# the repair strung BUFx2 cells of about 10 ps. The LVT delay cells are freed for the hold repair alone, so that
# one cell gives what three or four buffers gave; they are barred again for the later stages.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
if {[llength $hold_cells] == 0} {
  error "no HB delay cells found for the hold repair"
}
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
check_placement

# HOLD BUFFERS
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
utl::info FLW 931 "The top holds $hold_buffers hold buffers after the tree."
