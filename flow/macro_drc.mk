# MACRO SURROUNDINGS DRC
# Sign-off sees the SRAM macros as black boxes, so the kit's KLayout deck is run here on flat clips
# of the merged GDS around every macro edge and between facing macros.
MACRO_DRC_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
MACRO_DRC_THREADS ?= 3
MACRO_DRC = python3 flow/macro_drc.py --top $(DESIGN_TOP) $(foreach m,$(MACROS),--macro $(m)) \
    --deck $(MACRO_DRC_DECK) --threads $(MACRO_DRC_THREADS)

# The bad copy moves line-buffer macro g_macro[1] west until it abuts g_macro[0].
MACRO_DRC_MOVE := u_front.u_line_buffer.g_macro[1].u_macro.u_macro
MACRO_DRC_NEIGHBOUR := u_front.u_line_buffer.g_macro[0].u_macro.u_macro

.PHONY: macro_drc macro_drc_fails

macro_drc: gds
	$(MACRO_DRC) --work $(BUILD)/macro_drc $(BUILD)/final.gds

# Passes only if the check runs and reports markers between the abutting pair. Exit code 2 means
# the check could not run.
macro_drc_fails: gds
	python3 flow/macro_abut.py --top $(DESIGN_TOP) --move '$(MACRO_DRC_MOVE)' --to '$(MACRO_DRC_NEIGHBOUR)' \
	    $(BUILD)/final.gds $(BUILD)/macro_drc_bad.gds
	$(MACRO_DRC) --work $(BUILD)/macro_drc_bad $(BUILD)/macro_drc_bad.gds; test $$? -eq 1
	grep -q '^g_macro\[0\]|g_macro\[1\]  *M1\.b  *[1-9]' $(BUILD)/macro_drc_bad/report.txt
	@echo "macro DRC fails on the abutting copy, as it must"
