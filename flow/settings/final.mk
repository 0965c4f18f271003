# Timing ECO settings

export OFE_ECO_HOLD_REPAIRS = 20
export OFE_ECO_SLEW_MARGIN = 20
# A second round sees the nets that the first one rerouted. In run r6 the one round ended near zero slack by its own
# timing, and sign-off then read -0.945 ns on nets that had detoured once routed.
export OFE_ECO_ROUNDS = 2
export OFE_ECO_GATE_REACH = 50
