# Unknown-state and scan shift simulations

SIM_WORK ?= build/sim
SCAN_DB ?= $(FLOW_WORK)/ofe.placed.odb

.PHONY: xcheck scan_shift lanes15

# Control outputs known after reset, RTL in Icarus
xcheck:
	sim/xcheck.sh $(SIM_WORK)/xcheck

# Shift through every chain of the placed netlist
scan_shift:
	sim/scan_shift.sh $(SCAN_DB) $(SIM_WORK)/scan

# Bench runs of the RTL with 15 product lanes
lanes15:
	sim/lanes15.sh $(SIM_WORK)/lanes15
