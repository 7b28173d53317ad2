# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# SYNTHESIS
# The script reads its settings from the environment (DESIGN_TOP, RTL_FILES, SYNTH_SDC, SYNTH_LIBS,
# TECH_LEF, CELL_LEF, MACRO_LEFS, DONT_USE_CELLS, SYNTH_OUT, SYNTH_NETLIST, FLOW_THREADS).
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# LAYOUT
# The layout tool takes OpenROAD's command line and runs the flow/ scripts unchanged.
PNR_CMD = $(PNR_TOOL) -exit -no_splash -no_init -threads $(FLOW_THREADS)
# Steps that the layout scripts call by name, written in the tool's own commands (setup.tcl
# sources them).
PNR_HOOKS := tools/layout_hooks.tcl
export PNR_HOOKS

# EQUIVALENCE
# Proves the flow's last netlist equal to the RTL. The reference is the RTL without the scan
# outputs, which only the stitched netlist drives, and the netlist loses them too. scan_en is
# held low, both clocks count, and the glitch rule is off because two clocks meet in the rate
# buffer. The checker refuses linked paths and inputs in its own folder, so it runs in the real
# folder with the inputs one level below.
EQUIV_DIR = $(BUILD)/eqcheck
EQUIV_TEMPLATE := tools/eqcheck_job.yaml
EQUIV_NETLIST = $(BUILD)/$(LAST_NETLIST)

.PHONY: eqcheck
eqcheck: place
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES)
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;$$/ wire [7:0] scan_out;/' \
	    $(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/netlist.v
	! grep -q 'output.*scan_out' $(EQUIV_DIR)/inputs/netlist.v
	cp -r $(BUILD)/stages $(EQUIV_DIR)/inputs/stages
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@THREADS@|$(FLOW_THREADS)|' \
	    -e "s|@LIBS@|$$(for lib in $(SYNTH_LIBS); do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//')|" \
	    $(EQUIV_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml

# CHECKS OF THE MACHINE
# The continuous integration stops at once when a tool of the flow is missing.
.PHONY: tools_present equivalence
tools_present:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	    command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done

# The flow-neutral name of the equivalence proof.
equivalence: eqcheck
