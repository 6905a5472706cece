# Before global routing

# Set the layer capacities again
# This session starts from the clock-tree database, so the adjustments of the
# floorplan session are applied once more.
source $::env(PLATFORM_DIR)/fastroute.tcl
