# Top level make settings

NETLIST_voqd ?= $(BUILD)/voqd/synth.v
SDC_voqd ?= constraints/voqd.sdc
MACRO_LEFS_voqd := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BUILD)/plane_slice/plane_slice.lef

# The top is placed against the partition's abstract and timed with its
# models, and its GDS takes in the partition's
BLOCK_INPUTS_voqd := $(BUILD)/plane_slice/plane_slice.lef \
  $(BUILD)/plane_slice/plane_slice_SS.lib $(BUILD)/plane_slice/plane_slice_FF.lib
BLOCK_GDS_voqd := $(BUILD)/plane_slice/final.gds

# Pictures in um a pixel, the final layout coarser so that its file stays
# small
IMAGE_RESOLUTION_voqd := 0.15
LAYOUT_RESOLUTION_voqd := 0.32
