# ofe hand-off views, for inclusion in the top Makefile

VIEWS_DIR = $(FLOW_WORK)/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
# VIEWS_PARASITICS = placement estimates the wires of a database that is not routed yet and leaves out the GDS.
# Such views serve only to try these rules.
VIEWS_PARASITICS ?= extract

# Liberty of each corner
# The cells are the flow's, which the layout was repaired and signed off with. The kit's own copies are a later
# revision and time the block 0.13 ns worse at the slow corner.
VIEWS_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
VIEWS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
VIEWS_LIBERTY_slow = $(VIEWS_CELLS)_slow_1p08V_125C.lib $(VIEWS_SRAM)_slow_1p08V_125C.lib
VIEWS_LIBERTY_fast = $(VIEWS_CELLS)_fast_1p32V_m40C.lib $(VIEWS_SRAM)_fast_1p32V_m55C.lib

# Capacitance of each corner against the kit's nominal extraction rules, as the ECO reads it (flow/settings/final.mk)
VIEWS_CAPACITANCE_slow = $(OFE_CAPACITANCE_slow)
VIEWS_CAPACITANCE_fast = $(OFE_CAPACITANCE_fast)
VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Tools and their inputs
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF_slow=$(VIEWS_DIR)/ofe_slow.spef VIEWS_SPEF_fast=$(VIEWS_DIR)/ofe_fast.spef \
    VIEWS_NETLIST=$(VIEWS_DIR)/ofe.v VIEWS_LIBERTY_slow="$(VIEWS_LIBERTY_slow)" \
    VIEWS_LIBERTY_fast="$(VIEWS_LIBERTY_fast)" VIEWS_OUTPUT=$@
VIEWS_OPENROAD = openroad -exit -no_splash -no_init -threads $(FLOW_CORES)
VIEWS_STA = sta -no_splash -exit -threads $(FLOW_CORES)
VIEWS_WORK = $(VIEWS_DIR)/work

VIEWS_FILES = ofe.lef ofe.v ofe.spef ofe_slow.spef ofe_fast.spef ofe_slow.lib ofe_fast.lib ofe_func.sdc ofe_shift.sdc
ifeq ($(VIEWS_PARASITICS),extract)
VIEWS_FILES += ofe.gds
endif

.PHONY: views views-source

# Every view of the final layout
views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	@echo "views: $(VIEWS_FILES) written to $(VIEWS_DIR) from $(VIEWS_DB)"
ifneq ($(VIEWS_PARASITICS),extract)
	@echo "views: parasitics estimated from placement and no GDS, so these views are not for hand-off"
endif

# Source of the views
# The file changes only with VIEWS_DB, VIEWS_GDS or VIEWS_PARASITICS, so that every view is redone when the source
# changes, even to an older database.
VIEWS_SOURCE = $(VIEWS_DIR)/source.txt
$(VIEWS_SOURCE): views-source
	@mkdir -p $(VIEWS_DIR)
	@echo "$(abspath $(VIEWS_DB)) $(abspath $(VIEWS_GDS)) $(VIEWS_PARASITICS)" | cmp -s - $@ \
	    || echo "$(abspath $(VIEWS_DB)) $(abspath $(VIEWS_GDS)) $(VIEWS_PARASITICS)" >$@

# Final GDS
$(VIEWS_DIR)/ofe.gds: $(VIEWS_GDS) $(VIEWS_SOURCE)
	@mkdir -p $(VIEWS_DIR)
	@echo "views: copying $< to $@"
	cp $< $@

# Abstract with the supply pins
$(VIEWS_DIR)/ofe.lef: $(VIEWS_DB) $(VIEWS_SOURCE) flow/views_lef.tcl
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: abstract from $(VIEWS_DB), log $(VIEWS_LOGS)/$(@F).log"
	@set -o pipefail; $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views_lef.tcl 2>&1 | tee $(VIEWS_LOGS)/$(@F).log \
	    || { rm -f $@; exit 1; }

# Netlist without physical-only cells
$(VIEWS_DIR)/ofe.v: $(VIEWS_DB) $(VIEWS_SOURCE) flow/views_netlist.tcl
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: netlist from $(VIEWS_DB), log $(VIEWS_LOGS)/$(@F).log"
	@set -o pipefail; $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views_netlist.tcl 2>&1 | tee $(VIEWS_LOGS)/$(@F).log \
	    || { rm -f $@; exit 1; }

# Nominal parasitics of the routed layout
$(VIEWS_DIR)/ofe.spef: $(VIEWS_DB) $(VIEWS_SOURCE) flow/views_spef.tcl flow/cut_resistance.tcl
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: parasitics ($(VIEWS_PARASITICS)) from $(VIEWS_DB), log $(VIEWS_LOGS)/$(@F).log"
	@set -o pipefail; $(VIEWS_ENV) VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
	    VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) $(VIEWS_OPENROAD) flow/views_spef.tcl 2>&1 | tee $(VIEWS_LOGS)/$(@F).log || { rm -f $@; exit 1; }

# Parasitics of one corner, ofe_slow.spef or ofe_fast.spef
# Only the capacitance unit in the header changes, as in the sign-off's own files.
$(VIEWS_DIR)/ofe_%.spef: $(VIEWS_DIR)/ofe.spef flow/views.mk
	@echo "views: $* parasitics, capacitance $(VIEWS_CAPACITANCE_$*) times nominal"
	@test -n "$(VIEWS_CAPACITANCE_$*)" || { echo "views: no capacitance for the corner $*"; exit 1; }
	@sed '1,/^\*D_NET/s/^\*C_UNIT 1 \([PF]F\)$$/*C_UNIT $(VIEWS_CAPACITANCE_$*) \1/' $< >$@.part
	@grep -m 1 "^\*C_UNIT" $@.part | grep -qx "\*C_UNIT $(VIEWS_CAPACITANCE_$*) [PF]F" \
	    || { echo "views: $< has no C_UNIT line of 1 PF or 1 FF"; rm -f $@.part; exit 1; }
	@mv $@.part $@

# Timing model of one corner, ofe_slow.lib or ofe_fast.lib
# The margins then add what the chip's derates cannot reach and set the area to the outline (doc/integration.rst,
# Views). The slow model keeps the longest clock-to-output delays for setup, the fast one takes the shortest for hold.
VIEWS_OUTPUT_DELAYS_slow = late
VIEWS_OUTPUT_DELAYS_fast = early
$(VIEWS_DIR)/ofe_%.lib: $(VIEWS_DB) $(VIEWS_SOURCE) $(VIEWS_DIR)/ofe_%.spef $(VIEWS_DIR)/ofe.v $(VIEWS_DIR)/ofe.lef \
    constraints/ofe_func.sdc flow/views_model.tcl flow/views_margin.py
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_WORK)
	@echo "views: $* timing model from $(VIEWS_DIR)/ofe.v and ofe_$*.spef, log $(VIEWS_LOGS)/$(@F).log"
	@set -o pipefail; $(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_DIR)/ofe_$*.spef VIEWS_SDC=constraints/ofe_func.sdc \
	    VIEWS_MODEL=$(VIEWS_WORK)/ofe_$*.nominal.lib VIEWS_PORTS=$(VIEWS_WORK)/ofe_$*.ports.tsv \
	    $(VIEWS_STA) flow/views_model.tcl 2>&1 | tee $(VIEWS_LOGS)/$(@F).log || { rm -f $@; exit 1; }
	@set -o pipefail; $(PYTHON) flow/views_margin.py --outputs $(VIEWS_OUTPUT_DELAYS_$*) \
	    $(VIEWS_WORK)/ofe_$*.nominal.lib $(VIEWS_WORK)/ofe_$*.ports.tsv $(VIEWS_DIR)/ofe.lef $@ 2>&1 \
	    | tee -a $(VIEWS_LOGS)/$(@F).log || { rm -f $@; exit 1; }

# Constraints of one mode, ofe_func.sdc or ofe_shift.sdc, then read back on the netlist
# The read-back must give the same worst slack as the session that wrote them, and no warning.
$(VIEWS_DIR)/ofe_%.sdc: $(VIEWS_DB) $(VIEWS_SOURCE) $(VIEWS_DIR)/ofe_slow.spef $(VIEWS_DIR)/ofe_fast.spef $(VIEWS_DIR)/ofe.v \
    constraints/ofe_%.sdc flow/views_sdc.tcl flow/views_sdc_check.tcl
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $* constraints from $(VIEWS_DB), log $(VIEWS_LOGS)/$(@F).log"
	@set -o pipefail; $(VIEWS_ENV) VIEWS_SDC=constraints/ofe_$*.sdc \
	    $(VIEWS_OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_LOGS)/$(@F).log || { rm -f $@; exit 1; }
	@echo "views: reading $@ back in sta, log $(VIEWS_LOGS)/$(@F).check.log"
	@set -o pipefail; $(VIEWS_ENV) $(VIEWS_STA) flow/views_sdc_check.tcl 2>&1 | tee $(VIEWS_LOGS)/$(@F).check.log \
	    || { rm -f $@; exit 1; }
	@! grep -E "^(Warning|Error)" $(VIEWS_LOGS)/$(@F).check.log || { echo "views: $@ reads back with warnings"; \
	    rm -f $@; exit 1; }
	@test "$$(grep -c '^worst slack' $(VIEWS_LOGS)/$(@F).check.log)" = 2 \
	    && diff <(grep "^worst slack" $(VIEWS_LOGS)/$(@F).log) <(grep "^worst slack" $(VIEWS_LOGS)/$(@F).check.log) \
	    || { echo "views: $@ does not give the same slack when read back"; rm -f $@; exit 1; }
	@echo "views: $@ reads back with the same slack"
