export PLATFORM = asap7

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/parasitics.tcl

# SRAM VIEWS
export SRAM_MASTERS = fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS += $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS += $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# The fakeregfile has no layout, so the merge must accept empty cells for every fake macro.
export GDS_ALLOW_EMPTY = fake.*
