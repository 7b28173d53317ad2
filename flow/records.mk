# STAGE AND WIRE CHANGES
# The cells that the clock and routed stages added and resized, by reason, and the routed wire by net
# class and layer with the signal nets' half-perimeter at each stage, of this build alone or beside
# an earlier release's build folder: make stage_changes wire_changes CHANGES_BEFORE=FOLDER
# CHANGES_NAMES="1.3 1.4" CHANGES_REPORTS="EARLIER/report.json build/signoff/full/report.json"
CHANGES_BEFORE ?=
CHANGES_NAMES ?=
CHANGES_REPORTS ?=
CHANGES_SOURCE ?= $(strip $(CHANGES_BEFORE) $(BUILD))
STAGE_CHANGES_RST ?= $(BUILD)/stage_changes.rst
WIRE_CHANGES_RST ?= $(BUILD)/wire_changes.rst
STAGE_CHANGES_BAD ?= $(BUILD)/stage_changes_bad
CHANGES_FLAGS = $(if $(CHANGES_NAMES),--names $(CHANGES_NAMES)) --source "$(CHANGES_SOURCE)"

.PHONY: stage_changes stage_changes_fails wire_changes

stage_changes: route
	python3 flow/stage_changes.py $(CHANGES_BEFORE) $(BUILD) $(CHANGES_FLAGS) --out $(STAGE_CHANGES_RST)

# A copy of the build without the routed stage's log, and one whose routed log stops before the
# stage wrote its netlist: the tables must fail on both.
stage_changes_fails: route
	rm -rf $(STAGE_CHANGES_BAD)
	mkdir -p $(STAGE_CHANGES_BAD)/missing $(STAGE_CHANGES_BAD)/cut
	for file in 5_place.v 6_clock.v 6_clock.log 7_route.v; do \
	    ln -s $(abspath $(BUILD))/$$file $(STAGE_CHANGES_BAD)/missing/$$file && \
	    ln -s $(abspath $(BUILD))/$$file $(STAGE_CHANGES_BAD)/cut/$$file || exit 1; \
	done
	sed '/7_route\.v sha256=/,$$d' $(BUILD)/7_route.log > $(STAGE_CHANGES_BAD)/cut/7_route.log
	! python3 flow/stage_changes.py $(STAGE_CHANGES_BAD)/missing > $(STAGE_CHANGES_BAD)/missing.rst 2> $(STAGE_CHANGES_BAD)/missing.txt
	grep -q '^stage_changes: .*/missing/7_route\.log is missing$$' $(STAGE_CHANGES_BAD)/missing.txt
	! python3 flow/stage_changes.py $(STAGE_CHANGES_BAD)/cut > $(STAGE_CHANGES_BAD)/cut.rst 2> $(STAGE_CHANGES_BAD)/cut.txt
	grep -q '^stage_changes: .*/cut/7_route\.log did not write .*/cut/7_route\.v' $(STAGE_CHANGES_BAD)/cut.txt
	@echo "stage changes fail without the routed log and on a cut one, as they must"

wire_changes: final
	python3 flow/wire_changes.py $(CHANGES_BEFORE) $(BUILD) $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	    $(if $(CHANGES_REPORTS),--reports $(CHANGES_REPORTS)) $(CHANGES_FLAGS) --out $(WIRE_CHANGES_RST)
