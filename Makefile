# ofe build and check targets

SHELL = /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/ofe.toml

include flow/flow.mk
include flow/notch.mk
include sim/sim.mk
include flow/views.mk

.PHONY: all test ci model cases cases-check bench early signoff power-sources final-check density-check stall-check \
    timing-figures view-check antenna-check

all: place

# Reference model and its unit tests
model:
	$(PYTHON) model/test_ofe_model.py

# Regenerate the committed cases, or check that they are current
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

# Lock, design, bench, coverage and mutants through the sign-off command
# The goals include the die area, which exists only on a layout, so they are judged by the full sign-off.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Constraints of every mode on the placed layout
early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_WORK)/ofe.placed.odb --out build/signoff/early

# Continuous integration: checks, the flow through global placement, the floorplan check and the own simulations
test: model cases-check bench lanes15 xcheck place-global place-check early scan_shift

ci: test

# Full sign-off from the sources to GDS
# The project's own checks run after the command, each on the final layout, and every result is printed before the
# target fails on any of them.
SIGNOFF_OUT = build/signoff/ofe
FINAL_DB = $(FLOW_RESULTS)/6_final.odb
OWN_CHECKS = scan_shift xcheck final-check density-check stall-check view-check antenna-check
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv in place of comparing them
SIGNOFF_ARGS ?=

signoff: notch views
	set -o pipefail; status=0; \
	signoff run $(SIGNOFF_CONFIG) -D work=$(FLOW_WORK) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff.log || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check SCAN_DB=$(FINAL_DB) >build/$$check.log 2>&1 || status=1; \
	    tail -3 build/$$check.log; \
	done; \
	grep -h "^SIGNOFF" build/signoff.log; \
	exit $$status

# Supply feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps
POWER_SOURCES_DB ?= $(FLOW_RESULTS)/2_floorplan.odb
power-sources:
	SOURCES_DB=$(POWER_SOURCES_DB) SOURCES_TOML=signoff/ofe.sources.toml SOURCES_STEP=75.6 SOURCES_FIRST=37.8 \
	    openroad -exit -no_splash -no_init scripts/power_sources.tcl

# Floorplan, layer and scan targets on the final layout
final-check:
	CHECK_DB=$(FINAL_DB) CHECK_CONFIG=flow/config.mk \
	    openroad -exit -no_splash -no_init scripts/check_floorplan.tcl >$(FLOW_WORK)/check_final.log 2>&1; \
	    status=$$?; cat $(FLOW_WORK)/check_final.log; exit $$status

# Standard-cell density by region of the floorplan
density-check:
	CHECK_DB=$(FINAL_DB) openroad -exit -no_splash -no_init scripts/check_density.tcl

# Stall timing from the hazard decision, on the final layout with the slow corner's hand-off parasitics
STALL_SPEF = $(VIEWS_DIR)/ofe_slow.spef
stall-check: $(STALL_SPEF)
	CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(STALL_SPEF) openroad -exit -no_splash -no_init scripts/check_stall.tcl

# Clock arrivals, the allowed offset between the clock ports and the scan enable's delay, from the hand-off views
# Each corner and mode has a session of its own.
VIEWS_LIBERTY_typ = $(VIEWS_CELLS)_typ_1p20V_25C.lib $(VIEWS_SRAM)_typ_1p20V_25C.lib
timing_figures = FIGURES_CORNER=$(1) FIGURES_MODE=$(3) FIGURES_LIBERTY="$(VIEWS_LIBERTY_$(1))" \
    FIGURES_NETLIST=$(VIEWS_DIR)/ofe.v FIGURES_SPEF=$(2) FIGURES_SDC=constraints/ofe_$(3).sdc \
    sta -no_splash -exit -threads 1 scripts/timing_figures.tcl
timing-figures: $(VIEWS_DIR)/ofe.v $(VIEWS_DIR)/ofe.spef $(VIEWS_DIR)/ofe_slow.spef $(VIEWS_DIR)/ofe_fast.spef
	$(call timing_figures,slow,$(VIEWS_DIR)/ofe_slow.spef,func)
	$(call timing_figures,typ,$(VIEWS_DIR)/ofe.spef,func)
	$(call timing_figures,fast,$(VIEWS_DIR)/ofe_fast.spef,func)
	$(call timing_figures,slow,$(VIEWS_DIR)/ofe_slow.spef,shift)
	$(call timing_figures,fast,$(VIEWS_DIR)/ofe_fast.spef,shift)

# Hand-off views read back as the chip reads them
# The outline is the die frozen at RTL freeze (doc/specification.rst, Floorplan).
VIEW_CHECK_DIR ?= $(FLOW_WORK)/views
view-check:
	VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) VIEW_CHECK_WORK=build/view-check VIEW_CHECK_DIE="2309.28 1549.80" \
	    VIEW_CHECK_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    VIEW_CHECK_CELL_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef VIEW_CHECK_TRACKS=flow/tracks.tcl \
	    VIEW_CHECK_LIBERTY_slow="$(VIEWS_LIBERTY_slow)" VIEW_CHECK_LIBERTY_fast="$(VIEWS_LIBERTY_fast)" \
	    openroad -exit -no_splash -no_init scripts/check_views.tcl

# Antenna ratios of the final GDS under a stricter copy of the kit's deck
# The copy counts a driver or diode only from the metal that joins it, and reads the gates and metal inside the macros,
# which the sign-off's check_antennas does not see. It is made from the kit's deck at run time.
ANTENNA_THREADS ?= 8
antenna-check:
	scripts/check_antenna.sh $(FLOW_RESULTS)/6_final.gds build/antenna $(ANTENNA_THREADS)
