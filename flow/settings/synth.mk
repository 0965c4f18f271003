# Synthesis settings

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(OFE_FLOW)/synth.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 400
export OFE_CLOCK_GATE = sg13g2_slgcp_1
export OFE_CLOCK_GATE_MIN_FLOPS = 4
# Registers whose enable comes late from far away keep it as a multiplexer: the FIFO data (from the flow_ready
# port), and the bank address and the scrubber's lane exclusion, whose enables run from the issue decision across
# the bands and ended run r7's worst setup paths at their gates (-0.810 ns at the slow corner).
export OFE_UNGATED = ofe_fifo/flow_data ofe_bank/address ofe_scrubber/exclude
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8700
