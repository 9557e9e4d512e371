include = ["signoff/halftone_engine_140.limits.toml", "signoff/feed.toml"]
design = "design_140.json"
related_clocks = [["clk_core", "clk_axi"]]

# the 120 MHz grade's netlist and layout, judged at 140 MHz
[files]
synth = "build/flow/synth/halftone_engine.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# the 120 MHz grade's 66.0 mW scaled by the clock, since leakage is 0.03 mW
[[goal]]
figure = "power_mw"
max = 77.0

# the record's tolerance of 2% of the period, rounded up, so that a rebuild
# within it cannot fail
[[goal]]
figure = "setup_slack_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.064

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func_140.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_140.sdc"]

# budgets for ports in the mode where they are idle, so that every port is timed in both modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.79]
output_ns = [0.0, 1.79]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the last scan chain passes from clk_core to clk_axi"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[96]", "s_axis_tdata[97]", "s_axis_tdata[98]", "s_axis_tdata[99]", "s_axis_tdata[100]", "s_axis_tdata[101]", "s_axis_tdata[102]", "s_axis_tdata[103]", "s_axis_tdata[104]", "s_axis_tdata[105]", "s_axis_tdata[106]", "s_axis_tdata[107]", "s_axis_tdata[108]", "s_axis_tdata[109]", "s_axis_tdata[110]", "s_axis_tdata[111]", "s_axis_tdata[112]", "s_axis_tdata[113]", "s_axis_tdata[114]", "s_axis_tdata[115]", "s_axis_tdata[116]", "s_axis_tdata[117]", "s_axis_tdata[118]", "s_axis_tdata[119]", "s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]"]
reason = "a contone beat carries two pixels of six inks in bits 95:0; the top word is unused"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are whole 32-bit words, so the byte offset within a word is not decoded"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
stages = 2
reason = "asynchronous reset of the core domain, synchronized on assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["rst_axi_n"]
modes = ["func"]
stages = 2
reason = "asynchronous reset of the register file, synchronized on assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n"]
modes = ["shift"]
reason = "test mode hands each raw reset to its reset tree, and the tester holds both inactive while shifting"
