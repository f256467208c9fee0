# OUTLINE
# The core leaves two rows free at the north and south edges, so that the outer rails keep their vias.
export DIE_AREA = 0 0 93.312 181.44
export CORE_AREA = 0 0.54 93.312 180.90

# SRAMS AND TAPS
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1

# SCAN FLOPS AND GRID
export POST_FLOORPLAN_TCL = $(BANK_FLOW)/scan_swap.tcl
export PDN_TCL = $(BANK_FLOW)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
