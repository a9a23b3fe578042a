# Second outline: the slice at the block's 5:1 height, its core sized for the cell area that the
# signed-off outline ended with, and a wider hold margin, since flat timing reads hold inside a
# block a few ps worse than the block alone.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
export SLICE_HEIGHT = 146.0
export SLICE_AREA_GROWTH = 1.16

# ECO on the routed database
export SLICE_ECO_HOLD_MARGIN = 8
