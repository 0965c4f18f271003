# Timing ECO settings

export OFE_ECO_HOLD_REPAIRS = 20
export OFE_ECO_SLEW_MARGIN = 20
export OFE_ECO_SETUP_MARGIN = 0.05
# A further round extracts the nets that the one before rerouted and repairs what they still miss. A round that finds
# no violation leaves the database as it is, and no round follows it. On run r8's routed database the first round
# reached +0.053 ns by its own timing, and the extraction after it read -0.728 ns on about 20 endpoints (TNS -2.7 ns,
# from -17.9 ns). In run r13 the third and last round buffered a net whose routed load broke the slew limit at
# sign-off; a fourth round on a copy of its database removed that miss. On copies of run r14's database, the sixth
# round was the first to find no violation, and once pins near a limit counted too, the ninth. In run r21 the first
# round rerouted a scrubber net over 3,423 um between pins 440 um apart, and the fifth round still read -0.358 ns.
export OFE_ECO_ROUNDS = 10
export OFE_ECO_GATE_REACH = 50
# Outputs on failing setup paths above this slew at the slow corner (ns) get a stronger driver. On run r14's first
# extraction the 95 such outputs were weak gates, buffers and registers driving long nets, up to 2.07 ns.
export OFE_ECO_PATH_SLEW = 0.75
# The first round that drives them
export OFE_ECO_PATH_FIRST_ROUND = 2
# Pins within this percentage of their slew or capacitance limit count as violations, among the worst pins of each
# check; in run r14 the sign-off flagged 300.9 fF against 300 fF, a miss that OpenSTA's own count treats as met
export OFE_ECO_LIMIT_MARGIN = 2
export OFE_ECO_LIMIT_COUNT = 500
# Register clock pins above this slew at the slow corner (ns) get a buffer of their own
export OFE_ECO_CLOCK_SLEW = 0.15

# Capacitance of each corner against the kit's nominal extraction rules
# The sign-off extracts once with the flow's rules and scales the capacitance of the slow and fast corners by the
# spread of the kit's other rule sets; the resistance stays nominal. The ECO and the hand-off SPEF use the same.
export OFE_CAPACITANCE_slow = 1.12
export OFE_CAPACITANCE_fast = 0.88

# Router jog patches
# Jogs up to this length (um) get a patch. The patch covers shapes up to this width across the jog (um), and keeps
# another net's metal at the layer's spacing plus this margin (um), which covers Metal2's 0.24 um rule for lines over
# 0.195 um wide.
export OFE_JOG_LENGTH = 0.01
export OFE_JOG_COLUMN_WIDTH = 0.3
export OFE_JOG_SPACE_MARGIN = 0.03
