DESIGN_TOP ?= lyddite_enc

# SPEED GRADE
# GRADE=150 builds the 150 MHz grade, the level lyddite_enc_150, in a folder of its own from the
# same RTL. The default is the 140 MHz base. The functional constraints read the core period from
# CORE_PERIOD.
GRADE ?= 140
ifeq ($(GRADE),140)
CORE_PERIOD := 7.142
LEVEL := $(DESIGN_TOP)
else ifeq ($(GRADE),150)
CORE_PERIOD := 6.666
LEVEL := $(DESIGN_TOP)_150
else
$(error GRADE is 140 or 150, not $(GRADE))
endif
BUILD ?= build/$(LEVEL)
FLOW_THREADS ?= 8
# The release is laid out at placement seed 4. At seed 1 of release 1.7 the idle-word revision's
# ECO stopped on a Via4 that the router's last cleanup added beside the link group.
PLACE_SEED ?= 4

# SOURCES
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

# KIT
# The views are those that sign-off reads: the flow platform's where it has them, else the kit's.
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)) $(KIT_REF)/$(2)/$(1))
MACRO_LEFS := $(foreach m,$(MACROS),$(call view,lef/$(m).lef,sg13g2_sram))
SYNTH_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach m,$(MACROS),$(call view,lib/$(m)_slow_1p08V_125C.lib,sg13g2_sram))
FAST_VIEWS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $(foreach m,$(MACROS),$(call view,lib/$(m)_fast_1p32V_m55C.lib,sg13g2_sram))

# The platform's line-buffer SRAM views give the read data pins a capacitance limit of "6.4e-14"
# in a library whose unit is the picofarad. The layout's repairs took that as no load at all and
# put a buffer at each of the 384 pins, which still broke the limit. Sign-off reads 0.064 pF, the
# value that the kit's own rate-buffer SRAM views give, so layout reads copies with that value.
LIBERTY_COPIES := build/liberty
SLOW_LIBS := $(patsubst $(PLATFORM_DIR)/lib/RM_%,$(LIBERTY_COPIES)/RM_%,$(SYNTH_LIBS))
FAST_LIBS := $(patsubst $(PLATFORM_DIR)/lib/RM_%,$(LIBERTY_COPIES)/RM_%,$(FAST_VIEWS))

$(LIBERTY_COPIES)/RM_%.lib: $(PLATFORM_DIR)/lib/RM_%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14" *;/max_capacitance : 0.064 ;/' $< > $@.tmp
	grep -q 'max_capacitance : 0.064 ;' $@.tmp
	! grep -q 'e-14' $@.tmp
	mv $@.tmp $@
RC_FILE ?= $(PLATFORM_DIR)/setRC.tcl
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# CELLS
# Synthesis leaves one flop kind (sg13g2_dfrbpq_1) for a one-to-one scan swap and makes no clock
# gates or latches of its own. Layout keeps off the kit's probe, hold and gating cells.
DONT_USE_CELLS := sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* \
                  sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
LAYOUT_DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* \
                         sg13g2_dlh* sg13g2_dll*

# CONSTRAINTS
FUNC_SDC := constraints/$(DESIGN_TOP)_func.sdc
SHIFT_SDC := constraints/$(DESIGN_TOP)_shift.sdc
SYNTH_SDC := $(FUNC_SDC)
FLOW_SDC := $(FUNC_SDC)

# OUTLINE
# Fixed at RTL freeze: 4683 sites by 395 rows, 50.0% starting utilization, die 3:2.
CORE_WIDTH ?= 2247.84
CORE_HEIGHT ?= 1493.1

SYNTH_OUT := $(BUILD)
SYNTH_NETLIST := $(BUILD)/1_synth.v
LAST_NETLIST := 5_place.v

export DESIGN_TOP CORE_PERIOD BUILD FLOW_THREADS PLACE_SEED RTL_FILES TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS \
       SYNTH_LIBS RC_FILE DONT_USE_CELLS LAYOUT_DONT_USE_CELLS SYNTH_SDC FLOW_SDC SYNTH_OUT \
       SYNTH_NETLIST CORE_WIDTH CORE_HEIGHT RCX_RULES

include tools/tools.mk

STAGE := flow/stage.sh $(BUILD)
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(RC_FILE)
FLOW_TCL := flow/setup.tcl flow/checks.tcl $(FLOW_SDC) $(KIT_FILES)
LAYOUT_SETTINGS := $(LAYOUT_DONT_USE_CELLS)

.PHONY: synth floorplan scan pdn place clock route final gds pictures congestion picture check_floorplan check_floorplan_fails clean_flow

synth: $(filter $(LIBERTY_COPIES)/%,$(SLOW_LIBS) $(FAST_LIBS))
	@mkdir -p $(BUILD)
	@$(STAGE) 1_synth "$(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(KIT_FILES)" "$(DONT_USE_CELLS)" -- \
	    $(SYNTH_CMD)

floorplan: synth
	@$(STAGE) 2_floorplan "$(BUILD)/1_synth.v $(FLOW_TCL) flow/floorplan.tcl flow/spares.tcl flow/pin_places.csv" "$(CORE_WIDTH) $(CORE_HEIGHT)" -- \
	    $(PNR_CMD) flow/floorplan.tcl

scan: floorplan
	@$(STAGE) 3_scan "$(BUILD)/2_floorplan.odb $(FLOW_TCL) flow/scan.tcl" "swap" -- \
	    $(PNR_CMD) flow/scan.tcl

pdn: scan
	@$(STAGE) 4_pdn "$(BUILD)/3_scan.odb $(FLOW_TCL) flow/pdn.tcl" "$(LAYOUT_SETTINGS)" -- \
	    $(PNR_CMD) flow/pdn.tcl

place: pdn
	@$(STAGE) 5_place "$(BUILD)/4_pdn.odb $(FLOW_TCL) $(PNR_HOOKS) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/reset_tree.tcl" "$(LAYOUT_SETTINGS) seed $(PLACE_SEED)" -- \
	    $(PNR_CMD) flow/place.tcl
	@$(STAGE) 5_shift "$(BUILD)/5_place.odb $(KIT_FILES) flow/setup.tcl flow/checks.tcl flow/modes.tcl $(SHIFT_SDC)" "" -- \
	    env FLOW_SDC=$(SHIFT_SDC) $(PNR_CMD) flow/modes.tcl

# A trial global route of the placed design for its congestion map.
congestion: place
	@$(STAGE) 5_congestion "$(BUILD)/5_place.odb $(FLOW_TCL) flow/congestion.tcl" "" -- \
	    $(PNR_CMD) flow/congestion.tcl

# The clock tree is not part of the placement target that CI runs.
clock: place
	@$(STAGE) 6_clock "$(BUILD)/5_place.odb $(FLOW_TCL) $(PNR_HOOKS) flow/clock.tcl flow/tree.tcl" "$(LAYOUT_SETTINGS)" -- \
	    $(PNR_CMD) flow/clock.tcl

# ROUTING
route: clock
	@$(STAGE) 7_route "$(BUILD)/6_clock.odb $(FLOW_TCL) $(RCX_RULES) $(PNR_HOOKS) flow/route.tcl flow/tree.tcl flow/edge_check.tcl" "$(LAYOUT_SETTINGS)" -- \
	    $(PNR_CMD) flow/route.tcl

# Final database, DEF and netlist for sign-off, and the extracted timing.
final: route
	@$(STAGE) 8_final "$(BUILD)/7_route.odb $(FLOW_TCL) $(RCX_RULES) $(PNR_HOOKS) flow/finish.tcl flow/tree.tcl" "" -- \
	    $(PNR_CMD) flow/finish.tcl

# GDS
# KLayout puts the cells' and macros' layouts into the routed DEF. The macros' GDS holds some
# empty placeholder cells of the bit cell kit, which may stay empty.
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
KLAYOUT_MAP := $(PLATFORM_DIR)/sg13g2.map
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(call view,gds/$(m).gds,sg13g2_sram))
GDS_ALLOW_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

gds: final
	@$(STAGE) 9_gds "$(BUILD)/final.def flow/gds.py $(GDS_FILES) $(KLAYOUT_TECH) $(KLAYOUT_MAP) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" "$(GDS_ALLOW_EMPTY)" -- \
	    klayout -zz -r flow/gds.py -rd tech=$(KLAYOUT_TECH) -rd layer_map=$(KLAYOUT_MAP) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd def_file=$(abspath $(BUILD)/final.def) \
	    -rd gds_files="$(GDS_FILES)" -rd top=$(DESIGN_TOP) -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -rd out=$(abspath $(BUILD)/final.gds)

# PICTURE
# The layout tool draws nothing, so OpenROAD renders the placed DEF.
picture: place
	@$(STAGE) 7_picture "$(BUILD)/placed.def flow/picture.tcl" "" -- \
	    env QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/picture.tcl

# The routed layout, the layout with its spare cells and pins marked, and the congestion of a
# global route of the line-buffer stack after the clock tree. Highlights and the heat map are
# drawn only with the GUI started.
pictures: final
	@$(STAGE) 9_pictures "$(BUILD)/final.def $(BUILD)/6_clock.def flow/routed_picture.tcl flow/layout_picture.tcl flow/congestion_picture.tcl" "" -- \
	    sh -c 'QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/routed_picture.tcl && \
	           QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -no_init flow/layout_picture.tcl && \
	           QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -no_init flow/congestion_picture.tcl'

# FLOORPLAN AND SCAN CHECK
PIN_ORDER := flow/pin_order.csv
CHECK_FLOORPLAN = python3 flow/check_floorplan.py --start $(BUILD)/4_pdn.def --settings flow/place.tcl \
    --pin-order $(PIN_ORDER) $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef))

check_floorplan: place
	$(CHECK_FLOORPLAN) --placed $(BUILD)/placed.def

# The same check on a copy of the placed layout with one macro turned by 90 degrees, two rate-buffer
# macros moved to abut, one video pin moved to the east edge and two link pins swapped. It passes
# only if the check finds all four. The floorplan fixes the pins at release 1.0's places, so a pin
# may stand as FIXED or PLACED.
check_floorplan_fails: place
	sed -e '0,/RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( \([0-9]*\) \([0-9]*\) ) [A-Z]* ;/s//RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( \1 \2 ) W ;/' \
	    -e '/ - u_buffer\.g_bank.\[0.\]\.u_bank\.u_macro /s/FIXED ( [0-9]* [0-9]* )/FIXED ( 849380 7560 )/' \
	    -e '/ - u_buffer\.g_bank.\[2.\]\.u_bank\.u_macro /s/FIXED ( [0-9]* [0-9]* )/FIXED ( 1552210 7560 )/' \
	    -e '/^    - vid_de /,/\(PLACED\|FIXED\)/s/+ \(PLACED\|FIXED\) ( [0-9]* \([0-9]*\) )/+ \1 ( 99999999 \2 )/' \
	    -e 's/^    - link_data\[0\] + NET link_data\[0\] /    - link_data[x] + NET link_data[x] /' \
	    -e 's/^    - link_data\[1\] + NET link_data\[1\] /    - link_data[0] + NET link_data[0] /' \
	    -e 's/^    - link_data\[x\] + NET link_data\[x\] /    - link_data[1] + NET link_data[1] /' \
	    $(BUILD)/placed.def > $(BUILD)/bad_placed.def
	! $(CHECK_FLOORPLAN) --placed $(BUILD)/bad_placed.def > $(BUILD)/bad_placed_check.txt
	grep -q 'MISS macro .* has orientation W' $(BUILD)/bad_placed_check.txt
	grep -q 'MISS macro u_buffer\.g_bank\[0\]\.u_bank\.u_macro touches u_buffer\.g_bank\[2\]\.u_bank\.u_macro' $(BUILD)/bad_placed_check.txt
	grep -q 'MISS pin vid_de is on the east edge' $(BUILD)/bad_placed_check.txt
	grep -q 'MISS pin link_data\[0\] is number [0-9]* from the south end of the east edge, the pin order has' $(BUILD)/bad_placed_check.txt
	grep -q 'MISS pin link_data\[1\] is number [0-9]* from the south end of the east edge, the pin order has' $(BUILD)/bad_placed_check.txt
	@echo "floorplan check fails on the bad layout, as it must"

# EDGES AS SIGN-OFF READS THEM
# Data edges over EDGE_DATA_LIMIT (0.95 ns by default) and clock edges over 0.5 ns on the final
# layout, read by OpenROAD's timer on the slow corner's parasitics (flow/edge_check.tcl).
EDGE_DATA_LIMIT ?= 0.95
.PHONY: edge_report
edge_report:
	env EDGE_DEF=$(BUILD)/final.def EDGE_SPEF=$(BUILD)/8_final_slow.spef EDGE_SDC=$(FUNC_SDC) \
	    EDGE_DATA_LIMIT=$(EDGE_DATA_LIMIT) EDGE_CLOCK_LIMIT=0.5 EDGE_OUT=$(BUILD)/edges.rpt \
	    openroad -exit -no_splash -no_init -threads $(FLOW_THREADS) flow/edge_check.tcl > $(BUILD)/edges.log 2>&1 \
	    || { tail -5 $(BUILD)/edges.log; exit 1; }
	grep -q '^pins over: [0-9]*$$' $(BUILD)/edges.rpt
	grep -q '^clock pins over 0.50 ns: [0-9]*$$' $(BUILD)/edges.rpt
	cat $(BUILD)/edges.rpt

# The same check on a copy of the final layout whose clock tree leaves are all sg13g2_buf_1 must
# count clock pins over 0.5 ns: the timer itself applies the constraints' clock limit to no pin of
# a propagated clock, and the check judges them (flow/edge_check.tcl).
.PHONY: edge_check_fails
edge_check_fails:
	sed -E 's/^(    - clkbuf_leaf_[^ ]+ )sg13g2_buf_[0-9]+ /\1sg13g2_buf_1 /' $(BUILD)/final.def > $(BUILD)/bad_edges.def
	test $$(grep -c '^    - clkbuf_leaf_[^ ]* sg13g2_buf_1 ' $(BUILD)/bad_edges.def) -gt 100
	env EDGE_DEF=$(BUILD)/bad_edges.def EDGE_SPEF=$(BUILD)/8_final_slow.spef EDGE_SDC=$(FUNC_SDC) \
	    EDGE_DATA_LIMIT=$(EDGE_DATA_LIMIT) EDGE_CLOCK_LIMIT=0.5 EDGE_OUT=$(BUILD)/bad_edges.rpt \
	    openroad -exit -no_splash -no_init -threads $(FLOW_THREADS) flow/edge_check.tcl > $(BUILD)/bad_edges.log 2>&1 \
	    || { tail -5 $(BUILD)/bad_edges.log; exit 1; }
	grep '^clock pins' $(BUILD)/bad_edges.rpt
	grep -q '^clock pins over 0.50 ns: [1-9][0-9]*$$' $(BUILD)/bad_edges.rpt
	! grep -q '^pins over: 0$$' $(BUILD)/bad_edges.rpt
	@echo "edge check fails on the layout with weak clock leaves, as it must"

# DRC MARKERS
# The markers of sign-off's drc runs by deck and rule, inside and outside the SRAM macros:
# make drc_markers DRC_RUNS="base=FOLDER revision=FOLDER" [DRC_MARKERS_RST=FILE]
DRC_RUNS ?= base=build/signoff/full/drc
DRC_MARKERS_RST ?= $(BUILD)/drc_markers.rst
.PHONY: drc_markers
drc_markers:
	python3 flow/drc_markers.py --def $(BUILD)/final.def $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
	    $(foreach run,$(DRC_RUNS),--run $(run)) --rst $(DRC_MARKERS_RST) --source "$(DRC_RUNS)"

# SPARE CELLS
# The groups' places, cells and flops, every register within 250 um of a group, the link group
# beside link_ready and the reader's outputs, and the spares' share of the cell area
# (specification, Floorplan, Spare cells), on the placed layout or another: make spare_check
# [SPARE_DEF=...]. spare_table writes the table of the final layout into the run records.
SPARE_DEF ?= $(BUILD)/placed.def
SPARE_CHECK = python3 flow/spare_check.py $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
    --chains $(BUILD)/scan_chains.txt

.PHONY: spare_check spare_check_fails spare_table
spare_check: place
	$(SPARE_CHECK) --def $(SPARE_DEF)

# The same check on a copy of the placed layout whose groups g01 to g09 stand in the die's corner.
# It passes only if the check finds the registers that these groups served out of reach.
spare_check_fails: place
	sed -E 's/^(    - spare_g0[1-9]_\S+ \S+ \+ PLACED) \( [0-9]+ [0-9]+ \)/\1 ( 0 0 )/' $(BUILD)/placed.def > $(BUILD)/bad_spares.def
	test $$(grep -c '^    - spare_g0[1-9]_.* PLACED ( 0 0 )' $(BUILD)/bad_spares.def) -gt 100
	! $(SPARE_CHECK) --def $(BUILD)/bad_spares.def > $(BUILD)/bad_spares_check.txt
	grep -q 'MISS register .* lies [0-9]* um from the nearest group' $(BUILD)/bad_spares_check.txt
	@echo "spare check fails on the moved groups, as it must"

# The routed base with its spare cells highlighted, for the run records.
.PHONY: spares_picture
spares_picture: final
	env BUILD=$(abspath $(BUILD)) QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -no_init \
	    flow/spares_picture.tcl > $(BUILD)/spares_picture.log 2>&1 || { tail -5 $(BUILD)/spares_picture.log; exit 1; }
	convert $(BUILD)/spares.png -resize '700x>' -colors 32 -strip PNG8:runs/spares.png

spare_table: final
	$(SPARE_CHECK) --def $(BUILD)/final.def --rst runs/spares.rst --source "the final layout of make gds"

clean_flow:
	rm -rf $(BUILD)

# A script of one's own in the layout tool, with the flow's settings: make run_tcl SCRIPT=FILE
.PHONY: run_tcl
run_tcl:
	$(PNR_CMD) $(SCRIPT)

# The worst setup paths of each clock at the slow corner on the final layout, read with the
# capacitance scaled as at sign-off, grouped by region: make worst_paths [PATHS_SPEF=...]
PATHS_COUNT ?= 50
PATHS_SPEF ?= $(BUILD)/8_final_slow.spef
PATHS_OUT ?= $(BUILD)/worst_paths
.PHONY: worst_paths
worst_paths:
	env PATHS_ODB=$(BUILD)/final.def PATHS_SPEF=$(PATHS_SPEF) PATHS_LIBS="$(SLOW_LIBS)" PATHS_SDC=$(FUNC_SDC) \
	    PATHS_COUNT=$(PATHS_COUNT) PATHS_OUT=$(PATHS_OUT) openroad -exit -no_splash -no_init -threads $(FLOW_THREADS) \
	    flow/worst_paths.tcl > $(PATHS_OUT).log 2>&1 || { tail -5 $(PATHS_OUT).log; exit 1; }
	python3 flow/worst_paths.py $(PATHS_OUT) --table $(PATHS_OUT)/groups.rst
