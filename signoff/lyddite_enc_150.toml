include = ["signoff/lyddite_enc_150.limits.toml", "signoff/lyddite_enc.sources.toml"]
design = "signoff/lyddite_enc_150.json"

[files]
synth = "build/lyddite_enc_150/1_synth.v"
def = "build/lyddite_enc_150/final.def"
gds = "build/lyddite_enc_150/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lyddite_enc_func.sdc"]
vars = { CORE_PERIOD = "6.666" }               # 150 MHz grade (specification, Speed grades)

[[mode]]
name = "shift"
sdc = ["constraints/lyddite_enc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so only the layout has them"

# POWER
# The chip feeds each rail where its TopMetal2 straps, 150 um apart for each rail, cross the
# block's TopMetal1 straps. flow/power_sources.py writes those points from the power grid.
[[rebuilt]]
committed = "signoff/lyddite_enc.sources.toml"
built = "build/lyddite_enc_150/sources.toml"

# SETUP MARGIN
# The 150 MHz grade keeps the base's margin of at least 0.10 ns of setup at the slow corner in the
# functional mode, for each clock, on sign-off's extraction.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.10

# AREA AND POWER
# The grade keeps the base's area goal, and its power goal scaled with the core clock, from
# 61.3 mW at 140 MHz to 65.7 mW at 150 MHz.
[[goal]]
figure = "cell_area_um2"
max = 801000

[[goal]]
figure = "power_mw"
max = 65.7

[timing]
max_slew_ns = 1.0              # the SDC's data limit (specification, Transition limits)

[decks]
extra_rules = false

[[allow]]
what = "unread_input"
names = ["vid_hs"]
reason = "lines are delimited by vid_de alone, so horizontal sync carries nothing the encoder needs"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset pin, asserted at once and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset.stage1", "u_link_reset.stage2"]
modes = ["func"]
reason = "the link reset pin, asserted at once and released through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.write_gray", "u_buffer.u_reader.read_gray"]
reason = "Gray pointers of the rate buffer, which move one bit at a time outside a flush"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.core_live", "u_buffer.core_stop", "u_buffer.link_live", "u_buffer.link_stop"]
reason = "levels of the flush handshake, each held for at least 16 cycles of both clocks"
