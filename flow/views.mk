# HAND-OFF VIEWS
# Written from the final files of the revision in BUILD, which no target here rebuilds, so that
# the same target serves the base layout and the change order's.
VIEWS = $(BUILD)/views
VIEW_LOGS = $(BUILD)/views_logs
SLOW_CORNER := $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(firstword $(SLOW_LIBS))))
FAST_CORNER := $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(firstword $(FAST_LIBS))))
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN_TOP),.v .lef .gds _$(SLOW_CORNER).lib _$(FAST_CORNER).lib \
    _max.spef _min.spef) $(VIEWS)/$(notdir $(FUNC_SDC)) $(VIEWS)/$(notdir $(SHIFT_SDC))
VIEW_INPUTS = $(BUILD)/final.odb $(KIT_FILES) $(RCX_RULES) $(FUNC_SDC)
VIEW_STAGE = flow/stage.sh $(VIEW_LOGS)

.PHONY: views views_fails

views:
	rm -rf $(VIEWS) $(VIEW_LOGS)
	mkdir -p $(VIEWS) $(VIEW_LOGS)
	cp $(BUILD)/final.v $(VIEWS)/$(DESIGN_TOP).v
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN_TOP).gds
	@$(VIEW_STAGE) slow "$(VIEW_INPUTS) flow/views.tcl" "" -- \
	    env VIEWS=$(VIEWS) VIEW_CORNER=slow FUNC_SDC=$(FUNC_SDC) $(PNR_CMD) flow/views.tcl
	@$(VIEW_STAGE) fast "$(VIEW_INPUTS) flow/views.tcl" "" -- \
	    env VIEWS=$(VIEWS) VIEW_CORNER=fast FUNC_SDC=$(FUNC_SDC) $(PNR_CMD) flow/views.tcl
	@$(VIEW_STAGE) func "$(VIEW_INPUTS) $(FLOW_TCL) flow/views_sdc.tcl" "" -- \
	    env VIEWS=$(VIEWS) FLOW_SDC=$(FUNC_SDC) $(PNR_CMD) flow/views_sdc.tcl
	@$(VIEW_STAGE) shift "$(VIEW_INPUTS) $(FLOW_TCL) $(SHIFT_SDC) flow/views_sdc.tcl" "" -- \
	    env VIEWS=$(VIEWS) FLOW_SDC=$(SHIFT_SDC) $(PNR_CMD) flow/views_sdc.tcl
	tclsh flow/views_check.tcl $(DESIGN_TOP) $(VIEW_FILES)
	python3 flow/check_floorplan.py --pin-order $(PIN_ORDER) --pins $(VIEWS)/$(DESIGN_TOP).lef

# The same checks on a copy of the views with link_valid taken out of the LEF, the min SPEF
# emptied, the shift constraints removed, two link pins swapped and the other grade's core period
# in the functional constraints. It passes only if the checks find all five.
BAD_VIEWS = $(BUILD)/bad_views
OTHER_PERIOD = $(if $(filter 150,$(GRADE)),7.142,6.666)

views_fails:
	rm -rf $(BAD_VIEWS)
	cp -r $(VIEWS) $(BAD_VIEWS)
	sed -e '/^  PIN link_valid$$/,/^  END link_valid$$/d' \
	    -e 's/^  PIN link_data\[0\]$$/  PIN link_data[x]/; s/^  END link_data\[0\]$$/  END link_data[x]/' \
	    -e 's/^  PIN link_data\[1\]$$/  PIN link_data[0]/; s/^  END link_data\[1\]$$/  END link_data[0]/' \
	    -e 's/^  PIN link_data\[x\]$$/  PIN link_data[1]/; s/^  END link_data\[x\]$$/  END link_data[1]/' \
	    $(VIEWS)/$(DESIGN_TOP).lef > $(BAD_VIEWS)/$(DESIGN_TOP).lef
	: > $(BAD_VIEWS)/$(DESIGN_TOP)_min.spef
	rm $(BAD_VIEWS)/$(notdir $(SHIFT_SDC))
	sed 's/^create_clock -name clk -period [0-9.]* /create_clock -name clk -period $(OTHER_PERIOD) /' \
	    $(VIEWS)/$(notdir $(FUNC_SDC)) > $(BAD_VIEWS)/$(notdir $(FUNC_SDC))
	! cmp -s $(VIEWS)/$(notdir $(FUNC_SDC)) $(BAD_VIEWS)/$(notdir $(FUNC_SDC))
	! tclsh flow/views_check.tcl $(DESIGN_TOP) $(subst $(VIEWS)/,$(BAD_VIEWS)/,$(VIEW_FILES)) > $(BAD_VIEWS)/check.txt
	! python3 flow/check_floorplan.py --pin-order $(PIN_ORDER) --pins $(BAD_VIEWS)/$(DESIGN_TOP).lef >> $(BAD_VIEWS)/check.txt
	grep -q 'MISS port link_valid of the netlist has no pin in' $(BAD_VIEWS)/check.txt
	grep -q 'MISS .*_min.spef is empty' $(BAD_VIEWS)/check.txt
	grep -q 'MISS .*_shift.sdc is missing' $(BAD_VIEWS)/check.txt
	grep -q 'MISS pin link_data\[0\] is number [0-9]* from the south end of the east edge, the pin order has' $(BAD_VIEWS)/check.txt
	grep -q 'MISS .*_func.sdc gives clk a period of $(OTHER_PERIOD) ns, the grade has $(CORE_PERIOD) ns' $(BAD_VIEWS)/check.txt
	@echo "views check fails on the bad views, as it must"
