# ofe notch stage, for inclusion in the top Makefile after flow/flow.mk

# Notch fills beside the jog patches, then fill cells, final report and GDS again
# The stage has a file of its own, because flow/flow.mk is an input of every stage and a change there would redo the
# whole flow.
FLOW_NOTCH_INPUTS = flow/notch.mk flow/notches.py
FLOW_NOTCH_HASH := $(call flow_hash,$(FLOW_FINAL_HASH),$(FLOW_NOTCH_INPUTS))

.PHONY: notch

$(FLOW_STAMPS)/notch-$(FLOW_NOTCH_HASH): $(FLOW_STAMPS)/final-$(FLOW_FINAL_HASH)
	rm -f $(FLOW_STAMPS)/notch-*
	openroad -python -exit flow/notches.py $(FLOW_RESULTS)/5_2_route.odb $(FLOW_WORK)/jogs.log \
	    $(FLOW_RESULTS)/5_2_route.odb >$(FLOW_WORK)/notches.log 2>&1 || { tail -20 $(FLOW_WORK)/notches.log; exit 1; }
	grep -E "^notches: (fill|skip|added)" $(FLOW_WORK)/notches.log
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	touch $@

notch: $(FLOW_STAMPS)/notch-$(FLOW_NOTCH_HASH)
