# GLOBAL PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_FLOW)/scan_stitch.tcl

# PINS
export PRE_IO_PLACEMENT_TCL = $(BANK_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# OUTPUT BUFFERS AT THEIR PINS, BEFORE THE RESIZER
export PRE_RESIZE_TCL = $(BANK_FLOW)/output_buffers.tcl

# DETAILED PLACEMENT
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW)/detail_place.tcl

# CELLS WITH SIX INPUTS OR MORE KEEP TWO FREE SITES ON EACH SIDE
# The pending table's one-hot read multiplexers map to OA33x2 and similar cells (design review T28).
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/pin_dense_padding.tcl
export PIN_DENSE_MIN_INPUTS = 6
