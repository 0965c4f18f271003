# Routing settings

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(OFE_FLOW)/grt.tcl
export OFE_GRT_ADJUST_METAL2 = 0.30
export OFE_GRT_ADJUST_METAL3 = 0.30
export OFE_GRT_ADJUST_UPPER = 0.05
export OFE_RC_METAL4_CAP = 1.91E-04
export OFE_RC_METAL5_CAP = 2.23E-04
export OFE_PORT_DIODE = sg13g2_antennanp
export OFE_GRT_HOLD_MARGIN = -10.0
export OFE_GRT_SLEW_MARGIN = 20
export OFE_GRT_CAP_MARGIN = 10

# Fill
# Decap cells are left out of the filler list, so the fill adds no Metal1 shapes beside routed pins.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
