# Plane slice make settings, 900 MHz grade

DESIGN_TOP_plane_slice_900 := plane_slice
NETLIST_plane_slice_900 ?= $(BUILD)/plane_slice_900/synth.v
SDC_plane_slice_900 ?= constraints/plane_slice_900.sdc
MACRO_LEFS_plane_slice_900 := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# The grade's settings start from the 800 MHz grade's
BLOCK_INPUTS_plane_slice_900 := $(FLOW_DIR)/plane_slice/setup.tcl \
  $(FLOW_DIR)/plane_slice/floorplan.tcl $(FLOW_DIR)/plane_slice/clock.tcl

IMAGE_RESOLUTION_plane_slice_900 := 0.08
LAYOUT_RESOLUTION_plane_slice_900 := 0.14
