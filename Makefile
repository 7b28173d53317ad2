# Lyddite-ENC build. `make ci` runs what every landing must pass, `make signoff` the full sign-off.

.DEFAULT_GOAL := help

include flow/flow.mk
include tools/sim.mk

SIGNOFF_CONFIG := signoff/lyddite_enc.toml
SIGNOFF_CORES ?= 8

.PHONY: help model cases function early signoff ci

help:
	@echo "make ci       checks of every landing: model, bench, coverage, mutants, flow to placement, equivalence, early sign-off, floorplan check"
	@echo "make model    reference model self-test and decoding of every expected stream"
	@echo "make cases    regenerate tests/cases from the reference model"
	@echo "make place    synthesis, floorplan, scan, power grid and global placement"
	@echo "make own_sims scan shift through every chain and reset from unknown values, on the netlist"
	@echo "make signoff  the whole sign-off"

# MODEL AND CASES
model:
	python3 model/lyddite_model.py selftest
	python3 model/lyddite_model.py check --levels 9 tests/cases/*.exp

cases:
	python3 tests/make_cases.py

# SIGN-OFF
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/function --only lock,design,bench,coverage,mutants

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/early --early $(BUILD)/placed.def

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/full

# CONTINUOUS INTEGRATION
ci: model function place eqcheck early check_floorplan check_floorplan_fails own_sims
