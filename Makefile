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

# SIGN-OFF PREREQUISITES
# The sign-off's LVS extractor crashes when HOME is unset, twenty minutes into a run, so the goals
# that reach it stop at once when HOME or another thing that they need is missing.
SIGNOFF_GOALS := signoff level_signoff spread eco_signoff
ifneq ($(filter $(SIGNOFF_GOALS),$(MAKECMDGOALS)),)
ifeq ($(strip $(HOME)),)
$(error HOME is not set, and the sign-off's LVS extractor needs it: set HOME to a writable folder and run again)
endif
ifeq ($(shell test -d "$(HOME)" && test -w "$(HOME)" && echo yes),)
$(error HOME ($(HOME)) is not a writable folder, and the sign-off's LVS extractor needs one)
endif
ifeq ($(shell command -v signoff),)
$(error the signoff command is not on PATH)
endif
ifeq ($(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref),)
$(error PDK_ROOT ($(PDK_ROOT)) does not hold the ihp-sg13g2 kit)
endif
endif

SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT := build/signoff/$(if $(filter 150,$(GRADE)),full_150,full)
SIGNOFF_CORES ?= 8
# SIGNOFF_FLAGS=--record writes runs/signoff.csv, which is then committed
SIGNOFF_FLAGS ?=

.PHONY: help model cases power_sources function early signoff run_pictures ci

help:
	@echo "make ci       checks of every landing: model, bench, coverage, mutants, flow to placement, equivalence, early sign-off, floorplan check,"
	@echo "              and the 150 MHz grade's bench and early sign-off"
	@echo "make model    reference model self-test and decoding of every expected stream"
	@echo "make cases    regenerate tests/cases from the reference model"
	@echo "make place    synthesis, floorplan, scan, power grid and global placement"
	@echo "make own_sims scan shift through every chain and reset from unknown values, on the netlist"
	@echo "make signoff  both revisions of the base and the 150 MHz grade to GDS, and their whole sign-off"
	@echo "              (GRADE=150 before another target builds the grade in build/lyddite_enc_150)"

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
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/early$(LEVEL:$(DESIGN_TOP)%=%) --early $(BUILD)/placed.def

# The whole sign-off of all three levels: the base layout, the idle-word revision's ECO on it and
# the 150 MHz grade, each with the project's own checks and simulations on its final netlist.
GRADE_150 := GRADE=150 BUILD=build/$(DESIGN_TOP)_150

.PHONY: level_signoff
signoff: level_signoff
	$(MAKE) eco_signoff eco_equivalence ECO_CORES=$(SIGNOFF_CORES) SIGNOFF_FLAGS=$(SIGNOFF_FLAGS)
	$(MAKE) spare_table eco_masks eco_masks_fails eco_upper_shapes eco_upper_shapes_fails eco_split eco_split_fails
	$(MAKE) edge_report BUILD=$(ECO_BUILD)
	$(MAKE) $(GRADE_150) level_signoff

# One level: its layout, checks and simulations, and its sign-off run.
level_signoff: gds power_sources check_floorplan macro_drc packer_equivalence
	$(MAKE) edge_report edge_check_fails
	$(MAKE) own_sims SIM_NETLIST=$(BUILD)/final.v
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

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
# Both revisions laid out with another placement seed in folders of their own, with the base's
# whole sign-off and the revision's layout checks: make spread [SPREAD_SEED=N]. A sign-off run
# that fails stops make, and make -k spread still lays out and judges the revision. With
# GRADE=150 the grade is laid out and signed off alone.
SPREAD_SEED ?= 3

# Folders of a seed: base, revision, base sign-off, revision sign-off, mask table
spread_build = build/seed$(1)/$(LEVEL)
spread_folders = $(call spread_build,$(1)) $(call spread_build,$(1))_eco build/signoff/seed$(1)$(LEVEL:$(DESIGN_TOP)%=%) \
    build/signoff/seed$(1)_eco $(call spread_build,$(1))_eco/eco_masks.rst

SPREAD_BUILD = $(word 1,$(call spread_folders,$(SPREAD_SEED)))
SPREAD_ECO_BUILD = $(word 2,$(call spread_folders,$(SPREAD_SEED)))
SPREAD_OUT = $(word 3,$(call spread_folders,$(SPREAD_SEED)))
SPREAD_ECO_OUT = $(word 4,$(call spread_folders,$(SPREAD_SEED)))
SPREAD_MASKS = $(word 5,$(call spread_folders,$(SPREAD_SEED)))
SPREAD_CFG = build/spread_cfg/seed$(SPREAD_SEED)
SPREAD_VARS = --no-print-directory BUILD=$(SPREAD_BUILD) ECO_BUILD=$(SPREAD_ECO_BUILD) PLACE_SEED=$(SPREAD_SEED)

# A rewritten copy must hold the new folder wherever the original held the release's, and the
# release's nowhere, so that a sed that matched nothing stops the target.
# $(1) copy, $(2) original, $(3) release folder, $(4) new folder
spread_moved = test $$(grep -c '"$(3)/' $(2)) -gt 0 && test $$(grep -c '"$(4)/' $(1)) -eq $$(grep -c '"$(3)/' $(2)) \
    && ! grep -q '"$(3)/' $(1)

.PHONY: spread spread_layout spread_signoff spread_eco spread_eco_signoff spread_masks

# The 150 MHz grade has no revision, so its spread is the layout and its sign-off.
ifeq ($(GRADE),150)
spread: spread_signoff
else
spread: spread_signoff spread_eco_signoff spread_masks
endif

# LAYOUT
# The base to GDS, and what the signoff target builds beside it. Every call names the seed,
# because the placement stage runs again whenever its seed changes.
spread_layout:
	$(MAKE) $(SPREAD_VARS) gds power_sources check_floorplan macro_drc
	$(MAKE) $(SPREAD_VARS) packer_equivalence PROOF_DIR=$(SPREAD_BUILD)/packer_proof
	$(MAKE) $(SPREAD_VARS) own_sims SIM_NETLIST=$(SPREAD_BUILD)/final.v

spread_eco: spread_layout
	$(MAKE) $(SPREAD_VARS) eco_layout

spread_masks: spread_eco
	$(MAKE) $(SPREAD_VARS) eco_masks ECO_MASKS_RST=$(SPREAD_MASKS) \
	    ECO_MASKS_SOURCE='the final GDS files of make spread SPREAD_SEED=$(SPREAD_SEED)'
	$(MAKE) $(SPREAD_VARS) eco_upper_shapes eco_split

# SIGN-OFF
spread_signoff: spread_layout
	@mkdir -p $(SPREAD_CFG)
	sed 's|"build/$(LEVEL)/|"$(SPREAD_BUILD)/|' $(SIGNOFF_CONFIG) > $(SPREAD_CFG)/$(notdir $(SIGNOFF_CONFIG))
	$(call spread_moved,$(SPREAD_CFG)/$(notdir $(SIGNOFF_CONFIG)),$(SIGNOFF_CONFIG),build/$(LEVEL),$(SPREAD_BUILD))
	grep -qx 'def = "$(SPREAD_BUILD)/final.def"' $(SPREAD_CFG)/$(notdir $(SIGNOFF_CONFIG))
	grep -qx 'built = "$(SPREAD_BUILD)/sources.toml"' $(SPREAD_CFG)/$(notdir $(SIGNOFF_CONFIG))
	signoff validate $(SPREAD_CFG)/$(notdir $(SIGNOFF_CONFIG))
	signoff run $(SPREAD_CFG)/$(notdir $(SIGNOFF_CONFIG)) -j $(SIGNOFF_CORES) --out $(SPREAD_OUT)

# The revision's configuration starts from the seed's base, and its design file lists the RTL
# copy in the seed's revision folder.
spread_eco_signoff: spread_eco
	@mkdir -p $(SPREAD_CFG)
	sed 's|"build/$(DESIGN_TOP)_eco/|"$(SPREAD_ECO_BUILD)/|' eco/design.json > $(SPREAD_CFG)/design.json
	$(call spread_moved,$(SPREAD_CFG)/design.json,eco/design.json,build/$(DESIGN_TOP)_eco,$(SPREAD_ECO_BUILD))
	sed -e 's|"build/$(DESIGN_TOP)_eco/|"$(SPREAD_ECO_BUILD)/|' -e 's|"build/$(DESIGN_TOP)/|"$(SPREAD_BUILD)/|' \
	    -e 's|^design = "eco/design.json"$$|design = "$(SPREAD_CFG)/design.json"|' $(ECO_CONFIG) > $(SPREAD_CFG)/$(notdir $(ECO_CONFIG))
	$(call spread_moved,$(SPREAD_CFG)/$(notdir $(ECO_CONFIG)),$(ECO_CONFIG),build/$(DESIGN_TOP)_eco,$(SPREAD_ECO_BUILD))
	$(call spread_moved,$(SPREAD_CFG)/$(notdir $(ECO_CONFIG)),$(ECO_CONFIG),build/$(DESIGN_TOP),$(SPREAD_BUILD))
	grep -qx 'design = "$(SPREAD_CFG)/design.json"' $(SPREAD_CFG)/$(notdir $(ECO_CONFIG))
	grep -qx 'def = "$(SPREAD_ECO_BUILD)/final.def"' $(SPREAD_CFG)/$(notdir $(ECO_CONFIG))
	grep -qx 'start = "$(SPREAD_BUILD)/final.def"' $(SPREAD_CFG)/$(notdir $(ECO_CONFIG))
	grep -qx 'built = "$(SPREAD_ECO_BUILD)/sources.toml"' $(SPREAD_CFG)/$(notdir $(ECO_CONFIG))
	signoff validate $(SPREAD_CFG)/$(notdir $(ECO_CONFIG))
	signoff run $(SPREAD_CFG)/$(notdir $(ECO_CONFIG)) --only $(ECO_LAYOUT_CHECKS) -j $(ECO_CORES) --out $(SPREAD_ECO_OUT)

# SPREAD TABLE
# The figures of both revisions at each seed, the release's marked, written to SPREAD_TABLE. The
# release's seed is read from the folders of make signoff, the others from those of make spread;
# SPREAD_FOLDERS_N points seed N elsewhere, in the order of spread_folders.
SPREAD_TABLE_SEEDS ?= 1 2 3 4
SPREAD_RELEASE_SEED ?= $(PLACE_SEED)
SPREAD_TABLE ?= runs/spread_1_7.rst
# The grade's table has no revision rows.
SPREAD_LEVEL_FLAGS = $(if $(filter 150,$(GRADE)),--no-revision --title "150 MHz grade")
# Seeds whose revision did not come to a layout, as SEED:REASON with underscores for spaces (the
# reason stands in the revision's rows)
SPREAD_STOPPED ?=
SPREAD_FOLDERS_$(SPREAD_RELEASE_SEED) ?= $(if $(filter 150,$(GRADE)),$(BUILD) none $(SIGNOFF_OUT) none none,\
    $(BUILD) $(ECO_BUILD) $(SIGNOFF_OUT) $(ECO_FULL_OUT) $(ECO_MASKS_RST))
spread_table_folders = $(or $(SPREAD_FOLDERS_$(1)),$(call spread_folders,$(1)))

.PHONY: spread_table spread_table_fails
spread_table:
	python3 flow/spread_table.py $(foreach seed,$(SPREAD_TABLE_SEEDS),--seed $(seed) $(call spread_table_folders,$(seed))) \
	    --release $(SPREAD_RELEASE_SEED) $(foreach entry,$(SPREAD_STOPPED),--stopped $(subst :, ,$(entry))) $(SPREAD_LEVEL_FLAGS) \
	    --out $(SPREAD_TABLE)

# The release's base report without its cell area must stop the table, which then names it.
SPREAD_BAD = build/spread_table_bad
SPREAD_BAD_FROM = $(call spread_table_folders,$(SPREAD_RELEASE_SEED))

spread_table_fails:
	rm -rf $(SPREAD_BAD)
	mkdir -p $(SPREAD_BAD)
	sed '/^  "cell_area_um2": /d' $(word 3,$(SPREAD_BAD_FROM))/report.json > $(SPREAD_BAD)/report.json
	! cmp -s $(word 3,$(SPREAD_BAD_FROM))/report.json $(SPREAD_BAD)/report.json
	! python3 flow/spread_table.py --seed 1 $(wordlist 1,2,$(SPREAD_BAD_FROM)) $(SPREAD_BAD) $(wordlist 4,5,$(SPREAD_BAD_FROM)) \
	    --release 1 --out $(SPREAD_BAD)/table.rst 2> $(SPREAD_BAD)/table.txt
	grep -qx 'spread table: no figure cell_area_um2 in $(SPREAD_BAD)/report.json' $(SPREAD_BAD)/table.txt
	test ! -e $(SPREAD_BAD)/table.rst
	@echo "the spread table stops on a report without its cell area, and names the figure"

# RATE-BUFFER READ PATH
# Where each bank's read path stands after placement, for the release and the spread's seeds:
# make read_path_table [READ_PATH_BUILDS="1=build/lyddite_enc 2=..."]
READ_PATH_BUILDS ?= 1=$(BUILD) 2=build/seed2/$(DESIGN_TOP) 3=build/seed3/$(DESIGN_TOP)
READ_PATH_SOURCE ?= the placed layouts of $(READ_PATH_BUILDS)
.PHONY: read_path_table
read_path_table:
	for entry in $(READ_PATH_BUILDS); do \
	    seed=$${entry%%=*}; build=$${entry#*=}; \
	    env READ_PATH_DB=$$build/5_place.odb READ_PATH_OUT=$$build/read_path.txt READ_PATH_LABEL=$$seed \
	        $(PNR_CMD) flow/read_path.tcl > $$build/read_path.log 2>&1 || { tail -5 $$build/read_path.log; exit 1; }; \
	done
	python3 flow/read_path_table.py $(foreach entry,$(READ_PATH_BUILDS),$(lastword $(subst =, ,$(entry)))/read_path.txt) \
	    --source "$(READ_PATH_SOURCE)" > runs/read_path.rst

# RUN PICTURES
# The layout pictures of the run records, cut to a 32-colour palette so that they stay small. The
# 150 MHz grade's carry the suffix _150.
RUN_PICTURES := placed routed layout line_buffer_congestion rate_buffer_congestion
PICTURE_SUFFIX = $(if $(filter 150,$(GRADE)),_150)

run_pictures: picture pictures
	for name in $(RUN_PICTURES); do \
	    convert $(BUILD)/$$name.png -resize '700x>' -colors 32 -strip PNG8:runs/$${name}$(PICTURE_SUFFIX).png || exit 1; \
	done

# CONTINUOUS INTEGRATION
# The 150 MHz grade is a level of its own: its bench at 6.666 ns and its early sign-off on its
# placed layout. Coverage and mutants are the base's, on the same RTL.
.PHONY: grade_ci
grade_ci:
	signoff run signoff/$(DESIGN_TOP)_150.toml -j $(SIGNOFF_CORES) --out build/signoff/function_150 --only lock,design,bench
	$(MAKE) $(GRADE_150) early

ci: ECO_CORES = $(SIGNOFF_CORES)
ci: tools_present model function eco_function place equivalence early check_floorplan check_floorplan_fails spare_check spare_check_fails own_sims \
    packer_equivalence packer_equivalence_fails grade_ci
