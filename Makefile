# Lyddite-ENC build. `make ci` runs what every landing must pass, `make signoff` the full sign-off.

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/views.mk
include tools/sim.mk
include eco/eco.mk
include flow/eco_flow.mk
include flow/macro_drc.mk
include tools/proof.mk
include flow/records.mk

SIGNOFF_CONFIG := signoff/lyddite_enc.toml
SIGNOFF_CORES ?= 8
# SIGNOFF_FLAGS=--record writes runs/signoff.csv, which is then committed
SIGNOFF_FLAGS ?=

.PHONY: help model cases power_sources function early signoff run_pictures ci

help:
	@echo "make ci       checks of every landing: model, bench, coverage, mutants, flow to placement, equivalence, early sign-off, floorplan check"
	@echo "make model    reference model self-test and decoding of every expected stream"
	@echo "make cases    regenerate tests/cases from the reference model"
	@echo "make place    synthesis, floorplan, scan, power grid and global placement"
	@echo "make own_sims scan shift through every chain and reset from unknown values, on the netlist"
	@echo "make signoff  both revisions to GDS and their whole sign-off"

# MODEL AND CASES
model:
	python3 model/lyddite_model.py selftest
	python3 model/lyddite_model.py check --levels 9 tests/cases/*.exp

cases:
	python3 tests/make_cases.py

# SIGN-OFF
# Feed points of the supplies, committed as signoff/lyddite_enc.sources.toml and compared by the
# sign-off run with this rebuilt copy.
power_sources: pdn
	python3 flow/power_sources.py $(BUILD)/4_pdn.def --out $(BUILD)/sources.toml

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/function --only lock,design,bench,coverage,mutants

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/early --early $(BUILD)/placed.def

# The whole sign-off of both revisions: the base layout and the idle-word revision's ECO on it,
# each with the project's own checks and simulations on its final netlist.
signoff: gds power_sources check_floorplan macro_drc packer_equivalence
	$(MAKE) own_sims SIM_NETLIST=$(BUILD)/final.v
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/full $(SIGNOFF_FLAGS)
	$(MAKE) eco_signoff eco_equivalence ECO_CORES=$(SIGNOFF_CORES) SIGNOFF_FLAGS=$(SIGNOFF_FLAGS)
	$(MAKE) spare_table eco_masks eco_masks_fails eco_upper_shapes eco_upper_shapes_fails

# EXTRA DRC
# Sign-off's drc with the kit's extra rules, from a copy of a configuration with only that key
# changed: make extra_drc [EXTRA_CONFIG=signoff/lyddite_enc_eco.toml] [EXTRA_OUT=FOLDER]
EXTRA_CONFIG ?= $(SIGNOFF_CONFIG)
EXTRA_OUT ?= build/signoff/extra_drc_$(basename $(notdir $(EXTRA_CONFIG)))
EXTRA_CORES ?= 3
.PHONY: extra_drc
extra_drc:
	@mkdir -p build/extra_cfg
	sed 's/^extra_rules = false$$/extra_rules = true/' $(EXTRA_CONFIG) > build/extra_cfg/$(notdir $(EXTRA_CONFIG))
	grep -q '^extra_rules = true$$' build/extra_cfg/$(notdir $(EXTRA_CONFIG))
	signoff run build/extra_cfg/$(notdir $(EXTRA_CONFIG)) -j $(EXTRA_CORES) --only drc --out $(EXTRA_OUT)

# ANOTHER PLACEMENT SEED
# The base laid out with another placement seed in a build folder of its own, and sign-off's
# slack, clocks, electrical and power checks on it, for the spread of the figures:
# make spread [SPREAD_SEED=N]
SPREAD_SEED ?= 3
SPREAD_BUILD = build/seed$(SPREAD_SEED)/$(DESIGN_TOP)
.PHONY: spread
spread:
	$(MAKE) gds BUILD=$(SPREAD_BUILD) PLACE_SEED=$(SPREAD_SEED)
	@mkdir -p build/spread_cfg
	sed 's|"build/lyddite_enc/|"$(SPREAD_BUILD)/|' $(SIGNOFF_CONFIG) > build/spread_cfg/$(notdir $(SIGNOFF_CONFIG))
	grep -q '^def = "$(SPREAD_BUILD)/final.def"$$' build/spread_cfg/$(notdir $(SIGNOFF_CONFIG))
	signoff run build/spread_cfg/$(notdir $(SIGNOFF_CONFIG)) -j $(SIGNOFF_CORES) --only slack,clocks,electrical,power \
	    --out build/signoff/seed$(SPREAD_SEED)

# RATE-BUFFER READ PATH
# Where each bank's read path stands after placement, for the release and the spread's seeds:
# make read_path_table [READ_PATH_BUILDS="1=build/lyddite_enc 2=..."]
READ_PATH_BUILDS ?= 1=$(BUILD) 2=build/seed2/$(DESIGN_TOP) 3=build/seed3/$(DESIGN_TOP)
.PHONY: read_path_table
read_path_table:
	for entry in $(READ_PATH_BUILDS); do \
	    seed=$${entry%%=*}; build=$${entry#*=}; \
	    env READ_PATH_DB=$$build/5_place.odb READ_PATH_OUT=$$build/read_path.txt READ_PATH_LABEL=$$seed \
	        $(PNR_CMD) flow/read_path.tcl > $$build/read_path.log 2>&1 || { tail -5 $$build/read_path.log; exit 1; }; \
	done
	python3 flow/read_path_table.py $(foreach entry,$(READ_PATH_BUILDS),$(lastword $(subst =, ,$(entry)))/read_path.txt) \
	    --source "the placed layouts of $(READ_PATH_BUILDS)" > runs/read_path.rst

# RUN PICTURES
# The layout pictures of the run records, cut to a 32-colour palette so that they stay small.
RUN_PICTURES := placed routed layout line_buffer_congestion rate_buffer_congestion

run_pictures: picture pictures
	for name in $(RUN_PICTURES); do \
	    convert $(BUILD)/$$name.png -resize '700x>' -colors 32 -strip PNG8:runs/$$name.png || exit 1; \
	done

# CONTINUOUS INTEGRATION
ci: ECO_CORES = $(SIGNOFF_CORES)
ci: tools_present model function eco_function place equivalence early check_floorplan check_floorplan_fails spare_check spare_check_fails own_sims \
    packer_equivalence packer_equivalence_fails
