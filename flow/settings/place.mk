# Placement settings

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(OFE_FLOW)/scan_chains.tcl
export PRE_IO_PLACEMENT_TCL = $(OFE_FLOW)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(OFE_FLOW)/place_anchors.tcl
export POST_GLOBAL_PLACE_TCL = $(OFE_FLOW)/place_release.tcl
# Global-route repair and the ECO add three to five points to the bands, which run r6 left at 60.2 % against the
# 60 % region limit of the floorplan, so the placer aims below 0.55.
export PLACE_DENSITY = 0.53
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
