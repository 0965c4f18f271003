# Timing ECO settings

export OFE_ECO_HOLD_REPAIRS = 20
export OFE_ECO_SLEW_MARGIN = 20
export OFE_ECO_ROUNDS = 1
export OFE_ECO_GATE_REACH = 50
