# PACKER CLOCK GATES
# Proves the packer equal to release 1.1's, whose stage data registers loaded in every cycle, at
# what the rate buffer reads: the write strobe, the overflow flag and the data while the strobe is
# high. Registers need not pair, and both sides start from two clocks of reset. The first job
# takes release 1.1's RTL against the netlist of today's, the second ties that netlist to today's
# RTL. The checker refuses linked paths and inputs in its own folder.
PROOF_BASE := 41d780b
PROOF_LIB := $(firstword $(SYNTH_LIBS))
PROOF_DIR = build/packer_proof
PROOF_PACKER ?= rtl/packer.sv

define packer_proof
	rm -rf $(1)
	mkdir -p $(1)/inputs
	git show $(PROOF_BASE):rtl/packer.sv | sed 's/^module packer (/module packer_old (/' > $(1)/inputs/packer_old.sv
	sed -e 's/^  packer u_packer (/  packer_old u_packer (/' -e '/\.scan_en (1.b0),/d' formal/packer_view.sv > $(1)/inputs/view_old.sv
	cp rtl/clock_gate.sv formal/packer_view.sv $(1)/inputs/
	cp $(2) $(1)/inputs/packer.sv
	cd $(1)/inputs && $(SYNTH_TOOL) ref --top packer_view --lib $(PROOF_LIB) -o old.v packer_old.sv view_old.sv
	cd $(1)/inputs && $(SYNTH_TOOL) ref --top packer_view --lib $(PROOF_LIB) -o new.v clock_gate.sv packer.sv packer_view.sv
	cd $(1) && $(SYNTH_TOOL) --top packer_view --lib $(PROOF_LIB) --same-polarity --threads $(FLOW_THREADS) --period 7142 \
	    --stages inputs/stages -o inputs/net.v inputs/clock_gate.sv inputs/packer.sv inputs/packer_view.sv
	sed -e 's|@LIB@|$(PROOF_LIB)|' -e 's|@THREADS@|$(FLOW_THREADS)|' tools/packer_cross.yaml > $(1)/cross.yaml
	sed -e 's|@LIB@|$(PROOF_LIB)|' -e 's|@THREADS@|$(FLOW_THREADS)|' tools/packer_netlist.yaml > $(1)/netlist.yaml
endef

.PHONY: packer_equivalence packer_equivalence_fails
packer_equivalence:
	$(call packer_proof,$(PROOF_DIR),$(PROOF_PACKER))
	cd $$(realpath $(PROOF_DIR)) && $(EQUIV_TOOL) --config cross.yaml && $(EQUIV_TOOL) --config netlist.yaml

# A copy whose stage-3 gate opens on the stage-1 flag must be found unequal (exit 1).
packer_equivalence_fails:
	mkdir -p build/packer_bad
	sed 's/\.enable      (s2_valid),/.enable      (s1_valid),/' rtl/packer.sv > build/packer_bad/packer.sv
	! cmp -s rtl/packer.sv build/packer_bad/packer.sv
	$(call packer_proof,build/packer_bad/proof,build/packer_bad/packer.sv)
	cd $$(realpath build/packer_bad/proof) && $(EQUIV_TOOL) --config cross.yaml; test $$? -eq 1
