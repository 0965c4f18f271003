# Clock tree settings

# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks and the root wire
# is buffered every 100 um. No dummy loads are added, because every clock buffer must drive a sink.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 100 \
    -dont_use_dummy_load
# The port budgets count from the mean register arrival, so timing is repaired only after the hook has read the
# constraints again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(OFE_FLOW)/cts_trunk.tcl
export OFE_CLOCK_TRUNK_CELL = sg13g2_buf_16
export OFE_CLOCK_GATE_REACH = 50
export POST_CTS_TCL = $(OFE_FLOW)/cts.tcl
export OFE_CTS_SDC = $(OFE_ROOT)/constraints/ofe_func.sdc
export OFE_MACRO_CLOCK_LEAD = 0.6
export OFE_CLOCK_DELAY_CELL = sg13g2_dlygate4sd3_1
# Region roots and early clock gates are delayed to within this of their target, longest cell first
export OFE_CLOCK_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8
export OFE_CLOCK_BALANCE_TOLERANCE = 0.08
