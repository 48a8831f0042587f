# Plane slice make settings

NETLIST_plane_slice ?= $(BUILD)/plane_slice/synth.v
SDC_plane_slice ?= constraints/plane_slice.sdc
MACRO_LEFS_plane_slice := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Pictures in um a pixel, the final layout coarser so that its file stays
# small
IMAGE_RESOLUTION_plane_slice := 0.08
LAYOUT_RESOLUTION_plane_slice := 0.14
