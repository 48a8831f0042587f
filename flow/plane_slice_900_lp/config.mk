# Plane slice make settings, low-power build of the 900 MHz grade

DESIGN_TOP_plane_slice_900_lp := plane_slice
NETLIST_plane_slice_900_lp ?= $(BUILD)/plane_slice_900_lp/synth.v
SDC_plane_slice_900_lp ?= constraints/plane_slice_900.sdc
MACRO_LEFS_plane_slice_900_lp := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# The settings start from the grade's, and the pins come from release 1.3's
# grade partition
BLOCK_INPUTS_plane_slice_900_lp := $(FLOW_DIR)/plane_slice/setup.tcl $(FLOW_DIR)/plane_slice/floorplan.tcl \
  $(FLOW_DIR)/plane_slice/clock.tcl $(FLOW_DIR)/plane_slice_900/setup.tcl \
  $(FLOW_DIR)/plane_slice_900_lp/floorplan.tcl $(FLOW_DIR)/plane_slice_900_lp/clock.tcl \
  $(BUILD)/plane_slice_900/final.def

IMAGE_RESOLUTION_plane_slice_900_lp := 0.08
LAYOUT_RESOLUTION_plane_slice_900_lp := 0.14
STAGE_SCRIPT_plane_slice_900_lp_clock_tree.tcl := $(FLOW_DIR)/plane_slice_900_lp/clock_tree.tcl
SCAN_STITCH_TCL_plane_slice_900_lp := $(FLOW_DIR)/plane_slice_900_lp/scan_stitch.tcl
BLOCK_INPUTS_plane_slice_900_lp += $(FLOW_DIR)/plane_slice_900_lp/gated_balance.tcl
