# IDLE-WORD REVISION
# The revision is the frozen RTL and bench with two patches applied, in a copy under $(ECO_SRC).
# eco/design.json lists that copy.
ECO_BUILD := build/lyddite_enc_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/idle_word.patch
ECO_BENCH_PATCH := eco/idle_word_bench.patch
ECO_CONFIG := signoff/lyddite_enc_eco.toml
ECO_CORES ?= 2
# A revision laid out in another ECO_BUILD reads its own copy of the files, not the one in the
# release folder.
ECO_LISTED_SRC := build/lyddite_enc_eco/src
ECO_RTL = $(patsubst $(ECO_LISTED_SRC)/%,$(ECO_SRC)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))
ECO_RUNS = $(shell python3 -c 'import json; print(" ".join(arg.split("=")[1] for arg in json.load(open("eco/design.json"))["bench"]["plusargs"]))')
ECO_TOP = $(SIM_TOP) lyddite_enc_tb +period_ns=7.142
ECO_BENCH = $(ECO_SRC)/tb/lyddite_enc_tb.sv $(ECO_TOP)
ECO_SIM_DIR := $(ECO_BUILD)/sim
# no fuzz, so a change in the frozen lines around a hunk stops the build
ECO_APPLY = patch -p1 --batch --fuzz=0 --no-backup-if-mismatch

.PHONY: eco_sources eco_patches eco_model eco_bench eco_bench_fails eco_function

# SOURCES
eco_sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_BENCH_PATCH) $(wildcard rtl/*.sv) tb/lyddite_enc_tb.sv
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(ECO_APPLY) -d $(ECO_SRC) < $(ECO_PATCH)
	$(ECO_APPLY) -d $(ECO_SRC) < $(ECO_BENCH_PATCH)
	touch $@

# The revision is changed in the copy and written back as patches.
eco_patches:
	for file in rtl/*.sv; do \
	    diff -u --label a/$$file --label b/$$file $$file $(ECO_SRC)/$$file; test $$? -le 1 || exit 1; \
	done > $(ECO_PATCH)
	for file in tb/lyddite_enc_tb.sv; do \
	    diff -u --label a/$$file --label b/$$file $$file $(ECO_SRC)/$$file; test $$? -le 1 || exit 1; \
	done > $(ECO_BENCH_PATCH)

# MODEL
# The receiver's check is also run with the idle word set to the header's first word, where it
# must fail.
eco_model:
	@mkdir -p $(ECO_BUILD)
	python3 model/lyddite_model.py selftest --idle-word
	! python3 -c 'import sys; sys.path.insert(0, "model"); import lyddite_model as model; \
	    model.IDLE_WORD = model.HEADER_SYNC; sys.exit(0 if model.selftest_idle_word() else 1)' \
	    > $(ECO_BUILD)/model_bad.log
	grep -q '^FAIL idle word 4c594431 equals the header' $(ECO_BUILD)/model_bad.log
	@echo "the receiver's check fails on an idle word equal to the header, as it must"

# BENCH
eco_bench: eco_sources
	@mkdir -p $(ECO_SIM_DIR)
	@for run in $(ECO_RUNS); do \
	    $(SIM_CMD) $(ECO_RTL) $(ECO_BENCH) +test=$$run > $(ECO_SIM_DIR)/$$run.log 2>&1; \
	    grep -q '^BENCH PASS' $(ECO_SIM_DIR)/$$run.log || { tail -5 $(ECO_SIM_DIR)/$$run.log; exit 1; }; \
	    grep "^$$run: " $(ECO_SIM_DIR)/$$run.log; \
	done

# BAD INPUTS
# Every new check of the bench is seen to fail once. The base RTL fails every run. Each bug in
# eco/faults/ fails one run with the message given. The idle run with link_ready held high, and
# the reset run on the idle run's stimulus, fail their own case checks.
ECO_FAIL_DIR := $(ECO_BUILD)/fails

define eco_fault
mkdir -p $(ECO_FAIL_DIR)/$(1)
cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_FAIL_DIR)/$(1)/
$(ECO_APPLY) -d $(ECO_FAIL_DIR)/$(1) < eco/faults/$(1).patch
@$(SIM_CMD) $(subst $(ECO_SRC),$(ECO_FAIL_DIR)/$(1),$(ECO_RTL) $(ECO_BENCH)) +test=$(2) \
    > $(ECO_FAIL_DIR)/$(1)/$(2).log 2>&1 || true
grep '^BENCH FAIL $(2): $(3)' $(ECO_FAIL_DIR)/$(1)/$(2).log

endef

# runs a copy of the cases in a folder of its own, since the bench reads them from tests/cases
define eco_case_fault
mkdir -p $(ECO_FAIL_DIR)/$(1)/tests/cases
cp tests/cases/$(3).exp $(ECO_FAIL_DIR)/$(1)/tests/cases/$(2).exp
sed '$(4)' tests/cases/$(3).stim > $(ECO_FAIL_DIR)/$(1)/tests/cases/$(2).stim
@cd $(ECO_FAIL_DIR)/$(1) && $(SIM_CMD) $(abspath $(ECO_RTL) $(ECO_SRC)/tb/lyddite_enc_tb.sv) $(ECO_TOP) \
    +test=$(2) > $(2).log 2>&1 || true
grep '^BENCH FAIL $(2): $(5)' $(ECO_FAIL_DIR)/$(1)/$(2).log

endef

eco_bench_fails: eco_sources
	rm -rf $(ECO_FAIL_DIR)
	mkdir -p $(ECO_FAIL_DIR)/base
	cp -r rtl $(ECO_SRC)/tb $(ECO_FAIL_DIR)/base/
	@for run in $(ECO_RUNS); do \
	    $(SIM_CMD) $(subst $(ECO_SRC),$(ECO_FAIL_DIR)/base,$(ECO_RTL) $(ECO_BENCH)) +test=$$run \
	        > $(ECO_FAIL_DIR)/base/$$run.log 2>&1; \
	    grep "^BENCH FAIL $$run: link_valid low while the link side runs" $(ECO_FAIL_DIR)/base/$$run.log \
	        || { echo "$$run: no idle check failed on the base RTL"; exit 1; }; \
	done
	$(call eco_fault,idle_word_value,idle,link word 00000001 is neither)
	$(call eco_fault,idle_word_replaced,idle,link_data changed from 00000000)
	$(call eco_fault,idle_word_late,idle_reset,no idle word in the first cycle after the link reset)
	$(call eco_fault,stale_word_after_flush,core_reset,first word after the core reset is not the idle word)
	$(call eco_fault,link_reset_one_stage,idle_reset,link_valid high before the first cycle after the link reset)
	$(call eco_case_fault,ready_high,idle,idle,s/^ready .*/ready high/,the idle run missed a case)
	$(call eco_case_fault,no_resets,idle_reset,idle,,the reset run checked too few resets)
	@echo "every check of the idle word fails on its bad input, as it must"

# SIGN-OFF
# The function checks of the revision. Its layout checks follow the revision's layout.
ECO_SIGNOFF_OUT ?= build/signoff/eco-function

eco_function: eco_model eco_bench eco_bench_fails
	signoff run $(ECO_CONFIG) -j $(ECO_CORES) --out $(ECO_SIGNOFF_OUT) --only lock,design,bench,coverage,mutants
