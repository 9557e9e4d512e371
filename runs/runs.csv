run,stage reached,timed on,setup WNS (ns),setup TNS (ns),hold WNS (ns),overflow (gcell edges),DRC count,area (um2),utilization (%),commit,date,record
outline at planned width,placement,placement estimate,0.638,0.000,,,,2655820,57,59df126,2026-12-25,layout_outline.rst
outline at 1.5:1,placement,placement estimate,0.309,0.000,,,,,56.9,59df126+,2026-12-25,layout_outline.rst
first route on layer-value estimates,GDS,global routes,0.870,0.000,0.100,9,0,,58,59df126+,2026-12-25,routed_layout.rst
route on extraction-rule estimates,sign-off,sign-off extraction,0.657,0.000,0.077,2,826,2687619,57.6,db045fd+,2026-12-25,routed_layout.rst signoff_full.rst
rows 4.32 um from the memories,GDS,flow extraction,0.870,0.000,0.094,3,wells 0,2692219,57.6,db045fd+,2026-12-25,well_spacing.rst
15% load margin at global routing,sign-off (stopped after timing),sign-off extraction,,0.000,,2,,,,57fba2d+,2026-12-25,load_margin.rst
wires over 500 um buffered at placement,GDS,flow extraction,0.566,0.000,0.082,4,,,,57fba2d+,2026-12-25,load_margin.rst
35% load margin at global routing,sign-off,sign-off extraction,0.803,0.000,0.064,2,0,2685086,57.6,57fba2d+,2026-12-25,load_margin.rst signoff_full.rst
make signoff on b72e735,sign-off,sign-off extraction,0.803,0.000,0.064,2,0,2685086,57.6,b72e735,2026-12-25,signoff_full.rst
make signoff from a clean checkout on c4eb0d6,sign-off,sign-off extraction,0.803,0.000,0.064,2,0,2685086,57.6,c4eb0d6,2026-12-25,signoff_clean.rst
hand-off views timed alone on 8284780,hand-off views,sign-off extraction rules,0.803,0.000,0.064,,,,,8284780+,2026-12-25,handoff_views.rst
first release run: make signoff --release from a clean checkout on 4409030,sign-off (release bars),sign-off extraction,0.803,0.000,0.064,2,0,2685086,57.6,4409030,2026-12-25,release_1_0.rst
release 1.0: make signoff --release from a clean checkout on 9bf6f23,sign-off (release bars),sign-off extraction,0.803,0.000,0.064,2,0,2685086,57.6,9bf6f23,2026-12-26,release_1_0.rst
release 1.1: make signoff --release from a clean checkout on aa0db6a,sign-off (release bars),sign-off extraction,0.803,0.000,0.064,2,0,2685086,57.6,aa0db6a,2026-12-26,release_1_1.rst
make signoff without release bars on aa0db6a (extended views check of b210b6e),sign-off,sign-off extraction,0.803,0.000,0.064,2,0,2685086,57.6,aa0db6a+,2026-12-26,release_1_1.rst
repeat of the release run from a clean checkout on de7cdd6,sign-off (release bars),sign-off extraction,0.803,0.000,0.064,2,0,2685086,57.6,de7cdd6,2026-12-26,release_1_1.rst
census of release 1.1's power (--only power on its layout),sign-off (power only),sign-off extraction,0.803,0.000,0.064,2,0,2685086,57.6,908f685,2026-12-26,power_census.rst
first gated layout (core sized from the smaller cell area),GDS,flow extraction,1.134,0.000,0.081,2,0,,,1327bc6+,2026-12-26,power_recovery.rst
gated layout in the freeze's outline (pins moved by the placer),GDS,flow extraction,1.148,0.000,0.090,1,0,,,ad405cf,2026-12-26,power_recovery.rst
gated layout with release 1.1's pins,GDS,flow extraction,1.193,0.000,0.085,,0,,,cf7cbdb,2026-12-26,power_recovery.rst
bank gates open in reset,GDS,flow extraction,1.028,0.000,0.071,2,0,2622722,56.2,0f2cbe7+,2026-12-26,power_recovery.rst
clock nets repaired at 300 um (withdrawn),GDS,flow extraction,0.401,0.000,0.076,1,0,,,0f2cbe7+,2026-12-26,power_recovery.rst
make signoff on the working build of 45311f1,sign-off,sign-off extraction,0.922,0.000,0.037,2,0,2622722,56.2,45311f1,2026-12-26,power_recovery.rst
make signoff --record from a clean checkout on 45311f1,sign-off,sign-off extraction,0.922,0.000,0.037,2,0,2622722,56.2,45311f1,2026-12-26,release_1_2.rst
release 1.2: make signoff --release from a clean checkout on 513a41b,sign-off (release bars),sign-off extraction,0.922,0.000,0.037,2,0,2622722,56.2,513a41b,2026-12-26,release_1_2.rst
gated tree a1: gates at their banks and clusters of 100 um,GDS,hand-off extraction,,,0.087,,0,,,3aa1d85+,2026-12-26,gated_clock_tree.rst
gated tree a2: macro lead 0.9 ns and no hold margin before routing,GDS,hand-off extraction,,,0.074,,0,,,3aa1d85+,2026-12-26,gated_clock_tree.rst
gated tree a3: routed balance of 697 delay cells and hold repaired on routed wires,sign-off (power slack clocks electrical),sign-off extraction,0.544,0.000,0.049,,0,,,3aa1d85+,2026-12-26,gated_clock_tree.rst
gated tree a4: delay cells kept off launch paths under 0.9 ns,sign-off (power slack clocks electrical),sign-off extraction,0.644,0.000,0.078,,0,,,3aa1d85+,2026-12-26,gated_clock_tree.rst
gated tree a5b: no routed balance,sign-off (power slack clocks),sign-off extraction,0.646,0.000,0.068,,0,,,3aa1d85+,2026-12-26,gated_clock_tree.rst
gated tree a5: platform cut resistance everywhere,sign-off (power slack clocks),sign-off extraction,1.018,0.000,0.038,,0,,,3aa1d85+,2026-12-26,gated_clock_tree.rst
gated tree a6: release 1.2 placement and per-clock balance on slow capacitance,sign-off (power slack clocks electrical; electrical failed),sign-off extraction,0.924,0.000,0.067,,0,,,3aa1d85+,2026-12-26,gated_clock_tree.rst
gated tree a7: transitions held in routed repairs and clk_axi root matched on routed wires,sign-off (power slack clocks electrical),sign-off extraction,0.924,0.000,0.065,,0,,,3aa1d85+,2026-12-26,gated_clock_tree.rst
gated tree a9: clk_axi tree moved by a root size change,sign-off (power slack clocks electrical),sign-off extraction,0.924,0.000,0.069,,0,,,87adda3+,2026-12-26,gated_clock_tree.rst
gated tree a10: pairs over 0.135 ns trimmed at the early register's leaf,sign-off (power slack clocks electrical),sign-off extraction,0.924,0.000,0.062,,0,,,a009dad+,2026-12-26,gated_clock_tree.rst
gated tree a11: hold touch beside the memory's pin on sign-off's extraction corners,sign-off (power slack clocks electrical),sign-off extraction,0.924,0.000,0.070,,0,,,11f9713,2026-12-26,gated_clock_tree.rst
make signoff --record from a clean checkout on 1f3e707,sign-off,sign-off extraction,0.924,0.000,0.070,1,0,2614780,56.0,1f3e707,2026-12-26,release_1_3.rst
release 1.3: make signoff --release from a clean checkout on f455e10,sign-off (release bars),sign-off extraction,0.924,0.000,0.070,1,0,2614780,56.0,f455e10,2026-12-26,release_1_3.rst
ECO first run: nearest leaves and one chain (path skew 0.190 ns; chain 3 at 1294; slew 1.894 ns),routed; clock check and sign-off electrical,sign-off extraction,,,,,,,,10e6e3a+,2026-12-26,functional_eco.rst
ECO final: ungated new flip-flops; chains spread; patch nets repaired (working build),sign-off (logic timing layout decks project),sign-off extraction,0.897,0.000,0.069,,0,2617535,56.1,4b817d4,2026-12-26,functional_eco.rst
make signoff --record from a clean checkout on 4b817d4 (both levels; ECO level),sign-off,sign-off extraction,0.897,0.000,0.069,,0,2617535,56.1,4b817d4,2026-12-26,release_1_4.rst
release 1.4: make signoff --release from a clean checkout on fecb01e (ECO level),sign-off (release bars),sign-off extraction,0.897,0.000,0.069,,0,2617535,56.1,fecb01e,2026-12-26,release_1_4.rst
trial 5: gates split by region (652); placement weight 16 (working build),sign-off (slack clocks electrical power),sign-off extraction,0.844,0.000,0.067,,,,,df5d8a9,2026-12-26,full_build_1_5.rst
trial 6: 658 gates; balance delay cells at gate clock pins (working build),sign-off (slack clocks electrical power),sign-off extraction,0.630,0.000,0.068,,,,,4d33ec2,2026-12-26,full_build_1_5.rst
trial 7: spare cells; balance aimed at the latest leaf with spares (working build),sign-off (slack clocks electrical power),sign-off extraction,0.999,0.000,0.063,,,,,4d33ec2,2026-12-26,full_build_1_5.rst
trial 8: balance aimed below the last 2% of leaves; spares left out (working build),sign-off (slack clocks electrical power),sign-off extraction,1.013,0.000,0.070,,,,,4d33ec2,2026-12-26,full_build_1_5.rst
trial 14: decap before routing; aim below the last 0.5%; padding taken out (working build),sign-off (slack clocks electrical power),sign-off extraction,0.997,0.000,0.071,1,,,,bd828c7,2026-12-26,full_build_1_5.rst
make signoff --record from a clean checkout on bd828c7,sign-off,sign-off extraction,0.997,0.000,0.071,1,0,2652538,56.9,bd828c7,2026-12-27,release_1_5.rst
release 1.5: make signoff --release from a clean checkout on ba9bfc0,sign-off (release bars),sign-off extraction,0.997,0.000,0.071,1,0,2652538,56.9,ba9bfc0,2026-12-27,release_1_5.rst
per-unit split of the lane gate (copy choice trial),placement,placement estimate,0.742,0.000,,,,,,1066118+,2026-12-27,closure_1_6.rst
chosen copies: one placement pass,placement,placement estimate,0.870,0.000,,,,,,1066118+,2026-12-27,closure_1_6.rst
chosen copies: second pass at weight 64 for gates over 180 um,placement,placement estimate,0.532,0.000,,,,,,1066118+,2026-12-27,closure_1_6.rst
chosen copies: second pass at weight 32,placement,placement estimate,0.429,0.000,,,,,,1066118+,2026-12-27,closure_1_6.rst
trial A: chosen copies; two placement passes; release 1.5's balance,final,flow extraction,0.635,0.000,0.049,,0,,,1066118+,2026-12-27,closure_1_6.rst
trial B: A with one placement pass,final,flow extraction,0.998,0.000,0.037,,0,,,1066118+,2026-12-27,closure_1_6.rst
trial C: A with setup repair toward 0.9 ns at global route,final,flow extraction,1.115,0.000,0.052,,0,,,1066118+,2026-12-27,closure_1_6.rst
trial D: C with the long tree net split between two drivers; balance on sign-off's extraction,final,flow extraction,1.146,0.000,0.059,,0,,,1066118+,2026-12-27,closure_1_6.rst
trial F: C with tree cells within 800 um; balance on sign-off's extraction without padding (working build),sign-off (slack power clocks goals),sign-off extraction,1.070,0.000,0.070,,0,,,a6529b9,2026-12-27,closure_1_6.rst
trial H: F with the constant nets repaired for slew at global route (working build),sign-off (slack power clocks electrical goals),sign-off extraction,1.058,0.000,0.071,,0,,,0443bfd,2026-12-27,closure_1_6.rst
make signoff --record from a clean checkout on 0443bfd,sign-off,sign-off extraction,1.058,0.000,0.071,0,0,2653226,56.9,0443bfd,2026-12-27,release_1_6.rst
release 1.6: make signoff --release from a fresh clone on a29f32f,sign-off (release bars),sign-off extraction,1.058,0.000,0.071,0,0,2653226,56.9,a29f32f,2026-12-27,release_1_6.rst
release 1.6's layout timed at 140 MHz (diagnosis before any change),sign-off (slack electrical clocks),sign-off extraction,-0.132,-2.752,0.071,,0,,,dda06aa,2026-12-27,speed_grade_1_7.rst
trial A (slacks at 140 MHz): stages at the 140 MHz constraints; repair toward 0.3 ns; memory repeaters every 400 um (working build),sign-off (slack electrical clocks power),sign-off extraction,0.333,0.000,0.050,,0,,,774efd3,2026-12-27,speed_grade_1_7.rst
trial A2 (slacks at 140 MHz): A with the last hold cells on sign-off's extraction (working build),sign-off (slack electrical clocks),sign-off extraction,0.333,0.000,0.080,,0,,,774efd3,2026-12-27,speed_grade_1_7.rst
trial B (slacks at 140 MHz): release 1.6's placement; tree and routing at 140 MHz; lead aim 0.7 ns (second checkout),sign-off (slack power),sign-off extraction,0.319,0.000,0.078,,0,,,774efd3,2026-12-27,speed_grade_1_7.rst
trial A6 (slacks at 140 MHz): A2 with the balance's net split; smaller leaf step; a gate's lone buffer above the latest registers taken out (working build),sign-off (slack electrical clocks power bench),sign-off extraction,0.334,0.000,0.080,,0,,,20887c9,2026-12-27,speed_grade_1_7.rst
make signoff --record from a clean checkout on 20887c9 (slacks at 120 MHz; 140 MHz +0.334),sign-off,sign-off extraction,1.524,0.000,0.080,0,0,2656118,57.1,20887c9,2026-12-27,release_1_7.rst
trial C: A6's placement with the tree built without regard to the data paths (second checkout; stopped after the balance),clock tree,placement estimate,,,,,,,,542c520,2026-12-27,speed_grade_1_7.rst
release 1.7: make signoff --release from a fresh clone on 966f567 (slacks at 120 MHz; 140 MHz +0.334),sign-off (release bars),sign-off extraction,1.524,0.000,0.080,0,0,2656118,57.1,966f567,2026-12-27,release_1_7.rst
scan enable check on release 1.7's layout rebuilt from 966f567 with 1.8's shift constraints (slacks of the scan_en paths; hold misses at 4 test enables),scan enable check,hand-off extraction,21.877,,-0.088,,,,,b8b59a7,2026-12-27,scan_enable_1_8.rst
working build: layout rebuilt from 583ec39's shift constraints (slacks at 120 MHz; 140 MHz +0.334; scan_en setup +20.849 and hold +0.174),sign-off (timing power goals),sign-off extraction,1.524,0.000,0.080,,,,,583ec39,2026-12-27,scan_enable_1_8.rst
make signoff --record from a clean checkout on 583ec39 (slacks at 120 MHz; 140 MHz +0.334; the final floorplan check failed on its scan_en trace and passed after cfa7e42),sign-off,sign-off extraction,1.524,0.000,0.080,0,0,2664411,57.1,583ec39,2026-12-28,release_1_8.rst
release 1.8: make signoff --release from a fresh clone on 11cfbf0 (slacks at 120 MHz; 140 MHz +0.334),sign-off (release bars),sign-off extraction,1.524,0.000,0.080,0,0,2664411,57.1,11cfbf0,2026-12-28,release_1_8.rst
