# The project's own netlist simulations (scan shift and reset from unknown values), run by the
# four-state simulator. The Makefile includes this file after flow/flow.mk.

SIM_NETLIST ?= $(BUILD)/5_place.v
SIM_DIR = $(BUILD)/own_sim
SIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_CMD = $(SIM_TOOL) sim -DFUNCTIONAL -nospecify $(SIM_MODELS)
# The simulator's option that names the top module, for benches run from other make files.
SIM_TOP = --top
CHAIN_LENGTHS = $$(awk '/^chain/ {printf "+length%d=%d ", $$2, $$6}' $(BUILD)/scan_chains.txt)

.PHONY: scan_shift scan_shift_fails reset_x reset_x_fails own_sims

# SCAN SHIFT
scan_shift: place
	@mkdir -p $(SIM_DIR)
	$(SIM_CMD) $(SIM_NETLIST) tb/scan_shift_tb.sv --top scan_shift_tb $(CHAIN_LENGTHS) > $(SIM_DIR)/scan_shift.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/scan_shift.log; exit 1; }
	grep -q '^SCAN PASS' $(SIM_DIR)/scan_shift.log
	tail -2 $(SIM_DIR)/scan_shift.log

# Chain 3 is given one flop too few, so every bit it compares is a cycle early.
scan_shift_fails: place
	@mkdir -p $(SIM_DIR)
	! $(SIM_CMD) $(SIM_NETLIST) tb/scan_shift_tb.sv --top scan_shift_tb \
	    $$(awk '/^chain/ {printf "+length%d=%d ", $$2, ($$2 == 3 ? $$6 - 1 : $$6)}' $(BUILD)/scan_chains.txt) \
	    > $(SIM_DIR)/scan_shift_bad.log 2>&1
	grep -q 'SCAN FAIL chain 3' $(SIM_DIR)/scan_shift_bad.log
	@echo "scan shift check fails on a wrong chain length, as it must"

# RESET FROM UNKNOWN VALUES
reset_x: place
	@mkdir -p $(SIM_DIR)
	$(SIM_CMD) $(SIM_NETLIST) tb/reset_x_tb.sv --top reset_x_tb > $(SIM_DIR)/reset_x.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/reset_x.log; exit 1; }
	grep -q '^RESET PASS' $(SIM_DIR)/reset_x.log
	tail -2 $(SIM_DIR)/reset_x.log

# A copy of the netlist whose flops never see their reset.
reset_x_fails: place
	@mkdir -p $(SIM_DIR)
	sed "s/\.RESET_B([^)]*)/.RESET_B(1'b1)/g" $(SIM_NETLIST) > $(SIM_DIR)/no_reset.v
	! $(SIM_CMD) $(SIM_DIR)/no_reset.v tb/reset_x_tb.sv --top reset_x_tb > $(SIM_DIR)/reset_x_bad.log 2>&1
	grep -q 'RESET FAIL' $(SIM_DIR)/reset_x_bad.log
	@echo "reset check fails on a netlist without resets, as it must"

own_sims: scan_shift scan_shift_fails reset_x reset_x_fails
