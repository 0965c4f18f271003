# Timing ECO settings

export OFE_ECO_HOLD_REPAIRS = 20
export OFE_ECO_SLEW_MARGIN = 20
# A further round sees the nets that the one before rerouted, but a round takes over an hour here, so one is set.
export OFE_ECO_ROUNDS = 1
export OFE_ECO_GATE_REACH = 50
# Register clock pins above this slew at the slow corner (ns) get a buffer of their own
export OFE_ECO_CLOCK_SLEW = 0.15
