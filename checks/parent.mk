# A chip's parent built for release 2.1 reading the views of release 2.2

.PHONY: parent-timing-21

parent-timing-21: VIEWS21 ?= build/eco21/$(BLOCK)/views
parent-timing-21: VIEWS22 ?= build/scu22/$(BLOCK)/views
parent-timing-21: OUT ?= build/scu22/checks/parent21
parent-timing-21: INSERTION21 ?= $(VIEWS21)/logs

# Both layouts are timed at the grade's periods and at the insertion that 2.1's netlist run
# measured, each corner and each side in a session of its own. The netlist run of each layout
# is the reference that its model is held to, and gives that layout's mean clock arrival.
parent-timing-21:
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	    for file in $(VIEWS21)/$(BLOCK)_$$corner.lib $(VIEWS22)/$(BLOCK)_$$corner.lib \
	            $(INSERTION21)/parent_netlist_$$corner.txt; do \
	        [ -f $$file ] || { echo "parent-timing-21: $$file is missing"; status=1; }; \
	    done; \
	done; \
	for file in $(VIEWS21)/$(BLOCK).v $(VIEWS21)/$(BLOCK).spef $(VIEWS22)/$(BLOCK).v $(VIEWS22)/$(BLOCK).spef; do \
	    [ -f $$file ] || { echo "parent-timing-21: $$file is missing"; status=1; }; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	for release in 21 22; do \
	    views=$$([ $$release = 21 ] && echo $(VIEWS21) || echo $(VIEWS22)); \
	    mkdir -p $(OUT)/$$release; \
	    rm -f $(OUT)/$$release/parent_*; \
	    for corner in $(VIEW_CORNERS); do \
	        for mode in netlist model; do \
	            log=$(OUT)/$$release/parent_$${mode}_$$corner.log; \
	            SDC_SET=scu_900 GRADE_SETTINGS=flow/scu/grade_900.tcl CLOCK_SDC=constraints/scu_900_func.sdc \
	            INSERTION_FROM=$(INSERTION21)/parent_netlist_$$corner.txt PARENT_OUT=$(OUT)/$$release \
	            CORNER=$$corner MODE=$$mode VIEWS=$$views $(ROUTER) checks/parent_timing.tcl > $$log 2>&1 \
	                || { echo "parent-timing-21: $$release $$mode $$corner failed, see $$log"; \
	                     grep -E '^FAIL|rror' $$log; status=1; }; \
	        done; \
	    done; \
	done; \
	python3 checks/parent_compare.py --older $(OUT)/21 --newer $(OUT)/22 --insertion $(INSERTION21) \
	    --corners "$(VIEW_CORNERS)" --label "$(VIEWS21) against $(VIEWS22)" --out $(OUT)/parent21.txt \
	    || status=1; \
	exit $$status
