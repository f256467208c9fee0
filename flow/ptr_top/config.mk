export PROJECT_ROOT := $(realpath $(dir $(DESIGN_CONFIG))../..)
TOP_FLOW = $(PROJECT_ROOT)/flow/ptr_top
BANK_VIEWS ?= $(PROJECT_ROOT)/views/ptr_bank

include $(PROJECT_ROOT)/flow/common/asap7.mk

# DESIGN
# The bank is a hardened block here. Its RTL is still read, because the front end resolves every instance inside
# a black box before it drops the body.
export DESIGN_NAME = ptr_top
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/ptr_pkg.sv \
  $(sort $(filter-out %/ptr_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/ptr_*.sv))) \
  $(wildcard $(PROJECT_ROOT)/macros/*.sv)
export SYNTH_BLACKBOXES = ptr_bank
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_canonicalize.tcl
export SDC_FILE = $(TOP_FLOW)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE 's/^set clk_period ([0-9.]+)$$/\1/p' $(PROJECT_ROOT)/constraints/ptr_top_func.sdc)

# BANK VIEWS
# The SRAMs sit inside the bank, so the top reads only the bank's own views, one Liberty file per corner.
# Synthesis reads no bank Liberty, because the front end gives each black box instance parameters that a Liberty
# cell lacks.
BANK_LEF = $(BANK_VIEWS)/ptr_bank.lef
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS =
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/ptr_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/ptr_bank_fast.lib

# FLOORPLAN
# Two rows of four banks on either side of the spine, so the die follows from the bank outline.
export TOP_MARGIN_X = 5.0
export TOP_MARGIN_Y = 4.0
export TOP_CHANNEL = 10.0
export TOP_SPINE = 60.0
BANK_SIZE := $(shell awk '/^ *SIZE / {print $$2, $$4; exit}' $(BANK_LEF) 2>/dev/null)
export DIE_AREA := $(if $(BANK_SIZE),$(shell echo $(BANK_SIZE) | awk '{printf "0 0 %.3f %.3f", \
  2 * $(TOP_MARGIN_X) + 4 * $$1 + 3 * $(TOP_CHANNEL), 2 * $(TOP_MARGIN_Y) + 2 * $$2 + $(TOP_SPINE)}'))
# The core leaves two rows free at the north and south edges, so that the outer rails keep their vias.
export CORE_AREA := $(if $(BANK_SIZE),$(shell echo $(DIE_AREA) | awk '{printf "%.3f %.3f %.3f %.3f", $$1, $$2 + 0.54, $$3, $$4 - 0.54}'))
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/banks.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/spine.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_gp_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_gp_post.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_dp_post.tcl
# Cells with five inputs or more keep two free sites on each side from the detailed placement on: the spine's center
# packed the store and ingress entries' AO32 and AO221 multiplexers at 44% of its area (design review T29).
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/pin_dense_padding.tcl
export PIN_DENSE_MIN_INPUTS = 5
# Report and AXI wires across the center channels get a repeater every CHANNEL_REPEATER_SPACING at most, which
# makes three segments of 62 um across a bank row. Extraction puts the coupling capacitance of a straight wire at
# one end, and with that model a buffer of about 30 ps on M3 (32 ohm/um, 0.15 fF/um) gives the least delay per
# micron at 80 um. BUFx6f crossed 15 ps faster than BUFx4f at global route, and BUFx8 loads its driver too much.
export CHANNEL_REPEATER_SPACING = 80
export CHANNEL_REPEATER_CELL = BUFx6f_ASAP7_75t_L
# Bank outputs are buffered at their pins, unless their one load lies within BANK_OUTPUT_REACH (um), where a
# BUFx2 input and the wire stay under the 5 fF of the bank's budget.
export BANK_OUTPUT_BUFFER_CELL = BUFx6f_ASAP7_75t_L
export BANK_OUTPUT_REACH = 10
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

include $(TOP_FLOW)/cts.mk $(TOP_FLOW)/route.mk
