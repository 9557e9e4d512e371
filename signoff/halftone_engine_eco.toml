include = ["signoff/halftone_engine_eco.limits.toml", "signoff/feed.toml"]
design = "build/eco/design.json"
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/eco/synth/halftone_engine.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

# release 1.3's goals, held by the ECO
[[goal]]
figure = "power_mw"
max = 64.25

[[goal]]
figure = "hold_slack_ns"
min = 0.064

[[goal]]
figure = "clock_skew_ns"
max = 0.150

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
