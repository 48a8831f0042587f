# Top level make settings, 900 MHz grade

DESIGN_TOP_voqd_900 := voqd
NETLIST_voqd_900 ?= $(BUILD)/voqd_900/synth.v
SDC_voqd_900 ?= constraints/voqd_900.sdc
MACRO_LEFS_voqd_900 := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BUILD)/plane_slice_900/plane_slice.lef

# The top is placed against the grade partition's abstract and timed with
# its budget models; its GDS takes in the grade partition's
BLOCK_INPUTS_voqd_900 := $(FLOW_DIR)/voqd/setup.tcl $(FLOW_DIR)/voqd/floorplan.tcl \
  $(FLOW_DIR)/voqd/clock.tcl $(BUILD)/plane_slice_900/plane_slice.lef \
  $(BUILD)/plane_slice_900/plane_slice_SS.lib $(BUILD)/plane_slice_900/plane_slice_FF.lib
BLOCK_GDS_voqd_900 := $(BUILD)/plane_slice_900/final.gds

IMAGE_RESOLUTION_voqd_900 := 0.15
LAYOUT_RESOLUTION_voqd_900 := 0.32

# Budget models
# The layout stages read the partition's budget models, so a changed budget
# reruns them
BLOCK_INPUTS_voqd_900 += $(BUILD)/voqd_900/budget/plane_slice_SS.lib \
  $(BUILD)/voqd_900/budget/plane_slice_FF.lib
