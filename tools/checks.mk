CHECK_THREADS ?= 3
checks := build/checks
check_poppy := poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps
check_simulator := $(check_poppy) -DFUNCTIONAL -nospecify --top scan_shift_tb --seed 1 -f
check_rtl_simulator := $(check_poppy) -DFUNCTIONAL -DUNIT_DELAY= --x-initial 0 --seed 1 -f
check_layout := laypnr -exit -no_splash -threads $(CHECK_THREADS)
check_python := $(or $(PYTHON_EXE),python3)

clock_modes := func shift
clock_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: scan-shift scan-shift-case scan-capture-case clock-check clock-check-case quick-clock-tree topmetal2-check topmetal2-check-case \
  clock-gating clock-gating-case clock-gating-case-closed check-cases-own

# the latest layout netlist unless SCAN_NETLIST names one
scan-shift:
	SIMULATE="$(check_simulator)" RTL_SIMULATE="$(check_rtl_simulator)" tests/scan_shift.sh $(SCAN_NETLIST)

# one chain broken in a copy of the placed netlist: the trace and the flush must both fail on chain 3
scan-shift-case:
	@test -s build/flow/3_3_place.v || { echo "FAIL no placed netlist"; exit 1; }
	mkdir -p $(checks)/scan_case
	python3 tests/cases/swap_scan_inputs.py build/flow/3_3_place.v $(checks)/scan_case/swapped.v 3 600
	SIMULATE="$(check_simulator)" SCAN_FOLDER=$(checks)/scan_case/run tests/scan_shift.sh $(checks)/scan_case/swapped.v \
	  > $(checks)/scan_case/scan_shift.log 2>&1 || true
	cat $(checks)/scan_case/scan_shift.log
	grep -q '^scan shift check fails' $(checks)/scan_case/scan_shift.log
	grep -q '^FAIL chain 3: 1273 cells, 1274 stitched' $(checks)/scan_case/scan_shift.log
	grep -q '^FAIL chain 3: 1274 cells, [0-9]* bits checked, [1-9]' $(checks)/scan_case/scan_shift.log
	@echo "the scan shift check failed on its broken chain"

# one bank gate's GATE pin tied high, then low, in copies of the placed netlist: the captures must
# fail on that gate alone, its bank loading where the workload holds it and holding where it loads,
# while the flush passes
held_gate := g_lane[0].u_lane.u_pixel_fifo.g_entry[0].u_entry_gate.u_cell
held_pattern := $(subst [,\[,$(subst ],\],$(subst .,\.,$(held_gate))))
scan-capture-case:
	@test -s build/flow/3_3_place.v || { echo "FAIL no placed netlist"; exit 1; }
	mkdir -p $(checks)/scan_capture
	python3 tests/cases/tie_gate_enable.py build/flow/3_3_place.v $(checks)/scan_capture/tied_high.v '$(held_gate)' 1
	SIMULATE="$(check_simulator)" RTL_SIMULATE="$(check_rtl_simulator)" SCAN_FOLDER=$(checks)/scan_capture/high \
	  tests/scan_shift.sh $(checks)/scan_capture/tied_high.v > $(checks)/scan_capture/high.log 2>&1 || true
	grep -E '^(FAIL|NOTE bank|scan shift)' $(checks)/scan_capture/high.log
	grep -q '^scan shift check fails' $(checks)/scan_capture/high.log
	grep -q '^scan shift passes' $(checks)/scan_capture/high.log
	grep -q '^FAIL gate $(held_pattern): bank differs from the RTL in [1-9][0-9]* captures, first capture [0-9]*, enable 0 in the RTL' \
	  $(checks)/scan_capture/high.log
	! grep '^FAIL' $(checks)/scan_capture/high.log | grep -v -e '^FAIL gate $(held_pattern): ' \
	  -e '^FAIL capture [0-9]*, .* behind $(held_pattern) ([1-8]), first ' -e '^FAIL capture: '
	python3 tests/cases/tie_gate_enable.py build/flow/3_3_place.v $(checks)/scan_capture/tied_low.v '$(held_gate)' 0
	SIMULATE="$(check_simulator)" RTL_SIMULATE="$(check_rtl_simulator)" SCAN_FOLDER=$(checks)/scan_capture/low \
	  tests/scan_shift.sh $(checks)/scan_capture/tied_low.v > $(checks)/scan_capture/low.log 2>&1 || true
	grep -E '^(FAIL|NOTE bank|scan shift)' $(checks)/scan_capture/low.log
	grep -q '^scan shift check fails' $(checks)/scan_capture/low.log
	grep -q '^scan shift passes' $(checks)/scan_capture/low.log
	grep -q '^FAIL gate $(held_pattern) held closed, never loads' $(checks)/scan_capture/low.log
	! grep '^FAIL' $(checks)/scan_capture/low.log | grep -v -e '^FAIL gate $(held_pattern)[: ]' \
	  -e '^FAIL capture [0-9]*, .* behind $(held_pattern) ([1-8]), first ' -e '^FAIL capture: '
	@echo "the scan capture check failed on one bank gate tied open and on the same gate tied closed"

# $(call clock_runs,database,folder[,constraints[,parasitics[,grade suffix]]]): every mode and corner, each in a session
# of its own, with the grade's constraints of each mode unless one file is given for func alone, then the worst slew
# of each kind at the typical corner, where it is judged, beside the other corners
define clock_runs
rm -rf $(2) && mkdir -p $(2); \
status=0; for mode in $(if $(3),func,$(clock_modes)); do for corner in $(clock_corners); do \
  log=$(2)/$${mode}_$${corner}.log; spef=$(4); \
  case "$$spef:$$corner" in handoff:slow*) spef=$(handoff)/halftone_engine_rc_max.spef;; handoff:typ*) spef=$(handoff)/halftone_engine_rc_typ.spef;; \
    handoff:fast*) spef=$(handoff)/halftone_engine_rc_min.spef;; esac; \
  CLOCK_DB=$(1) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_WORK=$(2) CLOCK_REPORT=$(2)/figures.tsv \
    CLOCK_SDC=$(or $(3),constraints/$${mode}$(5).sdc) $(if $(4),CLOCK_SPEF=$$spef) \
    $(check_layout) tests/check_clocks.tcl > $$log 2>&1; \
  grep -E '^(FAIL|database)' $$log | grep -v ' um long, over ' | head -24; \
  grep -m 5 ' um long, over ' $$log; grep -E '^(clk_[a-z]*_gated_nets_over|clock check)' $$log; \
  grep -qE '^clock check passes' $$log || { status=1; grep -qE '^clock check' $$log || { grep -E '^Error|ERROR' $$log; echo "clock check did not finish, see $$log"; }; }; \
done; done; \
awk -F '\t' '$$3 ~ /_(port|buffer_input|logic_input|gate_clock|gate_output|register_clock|memory_clock)_slew_ns$$/ { \
  key = $$1 " " $$3; if (!(key in value)) order[++count] = key; split($$4, word, " "); value[key] = 1; \
  worst[key, $$2] = word[1]; if ($$2 ~ /^typ/) where[key] = word[3] } \
  END { for (i = 1; i <= count; i++) printf "slew %s: typical %s at %s, slow %s, fast %s\n", order[i], \
  worst[order[i], "typ_1p20V_25C"], where[order[i]], worst[order[i], "slow_1p08V_125C"], worst[order[i], "fast_1p32V_m40C"] }' $(2)/figures.tsv; \
grep -h '^summary' $(2)/*.log; exit $$status
endef

# $(call clock_news,case log,log of the untouched database): the case's findings that the untouched database
# does not give, with figures and counts blanked so that the same finding on a changed figure is not new
clock_findings = grep '^FAIL' $(1) | sed -E 's/(^|[ (])-?[0-9]+\.[0-9]+/\1N/g; s/ [0-9]+ more/ N more/' | sort -u
clock_news = $(call clock_findings,$(2)) > $(1).known; $(call clock_findings,$(1)) | comm -23 - $(1).known

# the latest database with a clock tree unless CLOCK_DB names one
CLOCK_DB ?= $(lastword $(sort $(wildcard build/flow/4_*cts*.odb build/flow/5_*.odb build/flow/6_*.odb)))
# the final layout is judged on the hand-off parasitics of each corner, which
# scale the wire capacitance as sign-off does (1.12 at slow, 0.88 at fast)
CLOCK_PARASITICS ?= $(if $(filter build/flow/6_final.odb,$(CLOCK_DB)),handoff)
# both speed grades, each with its own constraints; the 140 MHz grade's findings go to clocks_140
clock-check:
	@test -n "$(CLOCK_DB)" || { echo "FAIL no database with a clock tree in build/flow; CLOCK_DB names one"; exit 1; }
	$(if $(CLOCK_PARASITICS),@for rc in max typ min; do test -s $(handoff)/halftone_engine_rc_$$rc.spef || { echo "FAIL no hand-off parasitics $(handoff)/halftone_engine_rc_$$rc.spef"; exit 1; }; done)
	status=0; \
	echo "120 MHz grade"; ( $(call clock_runs,$(CLOCK_DB),$(checks)/clocks,,$(CLOCK_PARASITICS)) ) || status=1; \
	echo "140 MHz grade"; ( $(call clock_runs,$(CLOCK_DB),$(checks)/clocks_140,,$(CLOCK_PARASITICS),_140) ) || status=1; \
	exit $$status

# a stand-in tree on the placed database, the base of the bad cases; the
# placed database is no prerequisite, so that no flow stage is remade here
quick-clock-tree: $(checks)/cts/4_quick_cts.odb
$(checks)/cts/4_quick_cts.odb: tests/cases/quick_clock_tree.tcl
	@test -s build/flow/3_3_place.odb || { echo "FAIL no placed database"; exit 1; }
	mkdir -p $(@D)
	$(check_layout) tests/cases/quick_clock_tree.tcl > $(@D)/quick_cts.log 2>&1 || { tail -20 $(@D)/quick_cts.log; exit 1; }
	grep -E 'CTS-0901' $(@D)/quick_cts.log

# lane 0 without its tree and a slew limit far below the tree's, on the stand-in
# tree. Every case on the flow's trees is held against its untouched database in
# the same mode and corner, and may add only the findings of its own damage: a
# bank gate without its buffers (its fanout, its long output net and the memory
# lead beside the moved registers), a branch buffer placed 400 um away (the
# nets on both sides of it), the final wires with a leaf net twenty times as heavy
# (its register clock pins) and with a memory branch net 30 times as heavy (the
# next repeater's input), and a leaf buffer made a delay cell (the skew of paths
# to and from its registers at the slow corner), the last also at the 140 MHz grade
clock-check-case: $(checks)/cts/4_quick_cts.odb
	mkdir -p $(checks)/clock_case
	$(check_layout) tests/cases/unbuffered_clock.tcl > $(checks)/clock_case/unbuffered.log 2>&1 || { tail -20 $(checks)/clock_case/unbuffered.log; exit 1; }
	grep "clock pins on" $(checks)/clock_case/unbuffered.log
	( $(call clock_runs,$(checks)/clock_case/unbuffered.odb,$(checks)/clock_case/unbuffered) ) > $(checks)/clock_case/unbuffered_check.log 2>&1; test $$? -ne 0
	grep -m 3 '^FAIL clk_core net .* drives [0-9]* pins, over 8' $(checks)/clock_case/unbuffered_check.log
	( $(call clock_runs,$(checks)/cts/4_quick_cts.odb,$(checks)/clock_case/tight,tests/cases/tight_clock_slew.sdc) ) > $(checks)/clock_case/tight_check.log 2>&1; test $$? -ne 0
	grep -m 3 '^FAIL clk_core slew .* over 0.060' $(checks)/clock_case/tight_check.log

	@test -s build/flow/4_1_cts.odb || { echo "FAIL no clock-tree database build/flow/4_1_cts.odb"; exit 1; }
	( $(call clock_runs,build/flow/4_1_cts.odb,$(checks)/clock_case/cts,constraints/func.sdc) ) > $(checks)/clock_case/cts_check.log 2>&1 || true
	! grep -L '^clock check' $(checks)/clock_case/cts/*.log | grep .
	$(check_layout) tests/cases/unbuffered_bank_gate.tcl > $(checks)/clock_case/bank_gate.log 2>&1 || { tail -20 $(checks)/clock_case/bank_gate.log; exit 1; }
	grep "clock pins on" $(checks)/clock_case/bank_gate.log
	( $(call clock_runs,$(checks)/clock_case/unbuffered_bank_gate.odb,$(checks)/clock_case/bank_gate,constraints/func.sdc) ) \
	  > $(checks)/clock_case/bank_gate_check.log 2>&1; test $$? -ne 0
	for log in $(checks)/clock_case/bank_gate/*.log; do $(call clock_news,$$log,$(checks)/clock_case/cts/$$(basename $$log)); done > $(checks)/clock_case/bank_gate.news; cat $(checks)/clock_case/bank_gate.news
	set -- $$(sed -n 's/^\([0-9]*\) clock pins on \([^ ,]*\),.*/\1 \2/p' $(checks)/clock_case/bank_gate.log); test $$# -eq 2 && \
	  test "$$(grep -cF "FAIL clk_core net $$2 drives $$1 pins, over 8" $(checks)/clock_case/bank_gate_check.log)" -eq 3 && \
	  ! grep -vF -e "FAIL clk_core net $$2 drives" -e "FAIL clk_core net $$2 below" $(checks)/clock_case/bank_gate.news | grep -v 'is clocked N ns ahead of its registers'
	grep -h '^clk_core_gate_fanout_max' $(checks)/clock_case/bank_gate/*.log
	set -- $$(sed -n 's/^\([0-9]*\) clock pins on .* below \(.*\)$$/\1 \2/p' $(checks)/clock_case/bank_gate.log); test $$# -eq 2 && \
	  test "$$(cat $(checks)/clock_case/bank_gate/*.log | awk -v pins=$$1 -v gate="$$2" '$$1 == "clk_core_gate_fanout_max" && $$2 == pins && $$4 == gate' | wc -l)" -eq 3
	$(check_layout) tests/cases/moved_branch_buffer.tcl > $(checks)/clock_case/moved.log 2>&1 || { tail -20 $(checks)/clock_case/moved.log; exit 1; }
	grep "moved 400 um" $(checks)/clock_case/moved.log
	CLOCK_DB=$(checks)/clock_case/moved_buffer.odb CLOCK_MODE=func CLOCK_CORNER=typ_1p20V_25C CLOCK_WORK=$(checks)/clock_case/moved \
	  $(check_layout) tests/check_clocks.tcl > $(checks)/clock_case/moved_check.log 2>&1
	grep -q '^clock check fails' $(checks)/clock_case/moved_check.log
	$(call clock_news,$(checks)/clock_case/moved_check.log,$(checks)/clock_case/cts/func_typ_1p20V_25C.log) > $(checks)/clock_case/moved.news; cat $(checks)/clock_case/moved.news
	set -- $$(sed -n 's/.* with \([^ ]*\) into it and \([^ ]*\) out of it$$/\1 \2/p' $(checks)/clock_case/moved.log); test $$# -eq 2 && \
	  grep -qF "FAIL clk_core net $$2 below " $(checks)/clock_case/moved.news && \
	  ! grep -vF -e "FAIL clk_core net $$1 below " -e "FAIL clk_core net $$2 below " $(checks)/clock_case/moved.news

	@test -s build/flow/6_final.odb || { echo "FAIL no final database build/flow/6_final.odb"; exit 1; }
	$(check_layout) tests/cases/heavy_clock_net.tcl > $(checks)/clock_case/heavy.log 2>&1 || { tail -20 $(checks)/clock_case/heavy.log; exit 1; }
	grep "twenty times as heavy" $(checks)/clock_case/heavy.log
	( $(call clock_runs,build/flow/6_final.odb,$(checks)/clock_case/final,constraints/func.sdc,$(checks)/clock_case/extracted.spef) ) > $(checks)/clock_case/final_check.log 2>&1 || true
	! grep -L '^clock check' $(checks)/clock_case/final/*.log | grep .
	CLOCK_DB=build/flow/6_final.odb CLOCK_MODE=func CLOCK_CORNER=typ_1p20V_25C CLOCK_WORK=$(checks)/clock_case/heavy \
	  CLOCK_SPEF=$(checks)/clock_case/heavy.spef $(check_layout) tests/check_clocks.tcl > $(checks)/clock_case/heavy_check.log 2>&1
	grep -q '^clock check fails' $(checks)/clock_case/heavy_check.log
	$(call clock_news,$(checks)/clock_case/heavy_check.log,$(checks)/clock_case/final/func_typ_1p20V_25C.log) > $(checks)/clock_case/heavy.news; cat $(checks)/clock_case/heavy.news
	grep -q '^FAIL clk_core input slew N ns at .* (register clock), over N$$' $(checks)/clock_case/heavy.news
	! grep -v -e ' (register clock), over N$$' -e '^FAIL clk_core has N more tree pins over N$$' $(checks)/clock_case/heavy.news
	$(check_layout) tests/cases/heavy_branch_net.tcl > $(checks)/clock_case/branch.log 2>&1 || { tail -20 $(checks)/clock_case/branch.log; exit 1; }
	grep "times as heavy at" $(checks)/clock_case/branch.log
	CLOCK_DB=build/flow/6_final.odb CLOCK_MODE=func CLOCK_CORNER=typ_1p20V_25C CLOCK_WORK=$(checks)/clock_case/branch \
	  CLOCK_SPEF=$(checks)/clock_case/heavy_branch.spef $(check_layout) tests/check_clocks.tcl > $(checks)/clock_case/branch_check.log 2>&1
	grep -q '^clock check fails' $(checks)/clock_case/branch_check.log
	$(call clock_news,$(checks)/clock_case/branch_check.log,$(checks)/clock_case/final/func_typ_1p20V_25C.log) > $(checks)/clock_case/branch.news; cat $(checks)/clock_case/branch.news
	load=$$(sed -n 's/.* times as heavy at \([^:]*\):.*/\1/p' $(checks)/clock_case/branch.log); test -n "$$load" && \
	  test "$$(cat $(checks)/clock_case/branch.news)" = "FAIL clk_core input slew N ns at $$load (buffer input), over N"
	$(check_layout) tests/cases/delayed_clock_leaf.tcl > $(checks)/clock_case/delayed.log 2>&1 || { tail -20 $(checks)/clock_case/delayed.log; exit 1; }
	grep "registers late" $(checks)/clock_case/delayed.log
	CLOCK_DB=$(checks)/clock_case/delayed_leaf.odb CLOCK_MODE=func CLOCK_CORNER=slow_1p08V_125C CLOCK_WORK=$(checks)/clock_case/delayed \
	  CLOCK_SPEF=$(checks)/clock_case/extracted.spef $(check_layout) tests/check_clocks.tcl > $(checks)/clock_case/delayed_check.log 2>&1
	grep -q '^clock check fails' $(checks)/clock_case/delayed_check.log
	$(call clock_news,$(checks)/clock_case/delayed_check.log,$(checks)/clock_case/final/func_slow_1p08V_125C.log) > $(checks)/clock_case/delayed.news; cat $(checks)/clock_case/delayed.news
	sed -n 's/.* registers late: //p' $(checks)/clock_case/delayed.log | tr ' ' '\n' | sed 's|.*| &/CLK |' > $(checks)/clock_case/late_pins.txt
	grep -qF -f $(checks)/clock_case/late_pins.txt $(checks)/clock_case/delayed.news
	! grep -vF -f $(checks)/clock_case/late_pins.txt $(checks)/clock_case/delayed.news | grep -vx 'FAIL N more register pairs joined by a path are over N ns apart'

	CLOCK_DB=build/flow/6_final.odb CLOCK_MODE=func CLOCK_CORNER=slow_1p08V_125C CLOCK_WORK=$(checks)/clock_case/final_140 CLOCK_SDC=constraints/func_140.sdc \
	  CLOCK_SPEF=$(checks)/clock_case/extracted.spef $(check_layout) tests/check_clocks.tcl > $(checks)/clock_case/final_140.log 2>&1 || true
	grep -q '^clock check' $(checks)/clock_case/final_140.log
	CLOCK_DB=$(checks)/clock_case/delayed_leaf.odb CLOCK_MODE=func CLOCK_CORNER=slow_1p08V_125C CLOCK_WORK=$(checks)/clock_case/delayed_140 CLOCK_SDC=constraints/func_140.sdc \
	  CLOCK_SPEF=$(checks)/clock_case/extracted.spef $(check_layout) tests/check_clocks.tcl > $(checks)/clock_case/delayed_140_check.log 2>&1
	grep -q '^clock check fails' $(checks)/clock_case/delayed_140_check.log
	$(call clock_news,$(checks)/clock_case/delayed_140_check.log,$(checks)/clock_case/final_140.log) > $(checks)/clock_case/delayed_140.news; cat $(checks)/clock_case/delayed_140.news
	grep -qF -f $(checks)/clock_case/late_pins.txt $(checks)/clock_case/delayed_140.news
	! grep -vF -f $(checks)/clock_case/late_pins.txt $(checks)/clock_case/delayed_140.news | grep -vx 'FAIL N more register pairs joined by a path are over N ns apart'
	@echo "the clock check failed on its bad inputs, the late leaf at both grades"

# the latest GDS unless CHECK_GDS names one
CHECK_GDS ?= $(lastword $(sort $(wildcard build/flow/6_*.gds)))
topmetal2-check:
	@test -n "$(CHECK_GDS)" || { echo "FAIL no GDS in build/flow; CHECK_GDS names one"; exit 1; }
	$(check_python) tests/check_topmetal2.py $(CHECK_GDS)

# a drawn case with TopMetal2 outside a memory must fail, and the kit's memories must pass
memory_gds := $(foreach memory,512x64 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(memory)_c2_bm_bist.gds)
topmetal2-check-case:
	mkdir -p $(checks)/topmetal2_case
	$(check_python) tests/cases/make_topmetal2_gds.py $(checks)/topmetal2_case/topmetal2_case.gds
	$(check_python) tests/check_topmetal2.py $(checks)/topmetal2_case/topmetal2_case.gds > $(checks)/topmetal2_case/check.log 2>&1; test $$? -ne 0
	cat $(checks)/topmetal2_case/check.log
	grep -q '^FAIL TopMetal2 drawing in strap_cell' $(checks)/topmetal2_case/check.log
	grep -q '^FAIL TopMetal2 text "VDD" in strap_cell' $(checks)/topmetal2_case/check.log
	grep -q '^FAIL TM2.bR 3.000 um' $(checks)/topmetal2_case/check.log
	! grep -q '^FAIL.* in RM_IHPSG13' $(checks)/topmetal2_case/check.log
	for gds in $(memory_gds); do $(check_python) tests/check_topmetal2.py $$gds || exit 1; done
	@echo "the topmetal2 check failed on its drawn case and passed on the kit's memories"

# $(call gating_run,folder,sources): every clock gate through five pages, with the kit's cell models
define gating_run
mkdir -p $(1) && printf '%s\n' $(sim_defines) $(kit_models) $(2) tests/clock_gating_tb.sv > $(1)/files.f; \
start=$$(date +%s); \
$(check_poppy) --top clock_gating_tb --seed 1 -f $(1)/files.f > $(1)/simulation.log 2>&1; status=$$?; \
grep -E '^(lane|unpacker|packer|bank|page|FAIL|clock gating)' $(1)/simulation.log || tail -20 $(1)/simulation.log; \
echo "simulation $$(( $$(date +%s) - start )) s, exit $$status"; \
[ $$status -eq 0 ] && grep -q '^clock gating check passes' $(1)/simulation.log
endef

# $(call gating_case,folder,source,edit,gate,expected): one gate's enable changed on one line of a copy
# of its source; the check must fail with the expected line and on no other gate
define gating_case
mkdir -p $(1); \
sed "$(3)" $(2) > $(1)/$(notdir $(2)); \
diff $(2) $(1)/$(notdir $(2)) | grep '^>'; \
test "$$(diff $(2) $(1)/$(notdir $(2)) | grep -c '^>')" -eq 1 || { echo "FAIL the edit changes other than one line of $(2)"; exit 1; }; \
( $(call gating_run,$(1),$(subst $(2),$(1)/$(notdir $(2)),$(SIM_RTL))) ) > $(1)/check.log 2>&1; status=$$?; \
grep -E '^(FAIL|clock gating)' $(1)/check.log; \
[ $$status -ne 0 ] && grep -q '^clock gating check fails' $(1)/check.log && grep -q '^FAIL $(5)' $(1)/check.log \
  && ! grep '^FAIL' $(1)/check.log | grep -qvF 'FAIL $(4) '
endef

gating := $(checks)/clock_gating
clock-gating:
	@$(call gating_run,$(gating)/design,$(SIM_RTL))

unpacker_copy := u_stream_unpacker.g_region[1].u_clock_gate
unpacker_copy_pattern := $(subst [,\[,$(subst ],\],$(subst .,\.,$(unpacker_copy))))
unpacker_copy_open := /u_clock_gate (/,/);/s/\.enable(/.enable((region == 1) | /
unpacker_configuration_open := /u_configuration_gate (/,/);/s/\.enable([^)]*)/.enable(1'b1)/
passes_register_closed := s/\.enable(\((write_allowed & (word == slot + 2)) | !rst_n\))/.enable(slot == 2 ? 1'b0 : \1)/

# held open: one copy of the unpacker's gate, which must fail in idle cycles while its other
# copies pass, and the bank gate of the unpacker's page configuration, which sits behind a copy
clock-gating-case:
	@$(call gating_case,$(gating)/case,rtl/stream_unpacker.v,$(unpacker_copy_open),unpacker gate $(unpacker_copy),unpacker gate $(unpacker_copy_pattern) open in [0-9]* of [0-9]* idle cycles after reset)
	@$(call gating_case,$(gating)/case_open,rtl/stream_unpacker.v,$(unpacker_configuration_open),bank gate u_stream_unpacker.u_configuration_gate,bank gate u_stream_unpacker\.u_configuration_gate open in [1-9][0-9]* cycles without a load)
	@echo "the clock gating check failed on one copy of the unpacker's gate and on a bank gate behind another, each held open"

# held closed: the bank gate of the PASSES register, whose one write must find it open
clock-gating-case-closed:
	@$(call gating_case,$(gating)/case_closed,rtl/register_file.v,$(passes_register_closed),bank gate u_register_file.g_global[2].u_register_gate,bank gate u_register_file\.g_global\[2\]\.u_register_gate closed in [1-9][0-9]* of [1-9][0-9]* cycles with a load)
	@grep -q '^FAIL bank gate u_register_file\.g_global\[2\]\.u_register_gate never opens' $(gating)/case_closed/check.log
	@echo "the clock gating check failed on the PASSES register's bank gate held closed"

check-cases-own: scan-shift-case scan-capture-case clock-check-case topmetal2-check-case clock-gating-case clock-gating-case-closed enable-budget-case test-enable-case
	@echo "every own check failed on its bad input"

# The unpacker's control copy of its gate with scan_en on its test enable in place of test_mode,
# in a copy of the RTL and in a copy of the placed netlist. The split's proof, the scan shift check
# with its captures and the clock gating check each give a verdict, and the case fails when none
# of them catches the copy or one of them gives none.
test_enable_gate := u_stream_unpacker.g_region[1].u_clock_gate
test_enable_edit := /u_clock_gate (/,/);/s/\.test_enable(test_mode)/.test_enable(region == 1 ? scan_enable : test_mode)/
TEST_ENABLE_NETLIST ?= build/flow/3_3_place.v
TEST_ENABLE_STITCH_LOG ?= build/flow/3_2_scan_stitch.log
test_enable := $(checks)/test_enable_case

.PHONY: test-enable-case test-enable-case-proof

$(test_enable)/synth/halftone_engine.v: $(RTL)
	rm -rf $(test_enable) && mkdir -p $(test_enable)
	tar -c $(RTL) | tar -x -C $(test_enable)
	sed -i '$(test_enable_edit)' $(test_enable)/rtl/stream_unpacker.v
	diff rtl/stream_unpacker.v $(test_enable)/rtl/stream_unpacker.v | grep '^>'
	test "$$(diff rtl/stream_unpacker.v $(test_enable)/rtl/stream_unpacker.v | grep -c '^>')" -eq 1
	$(call synthesize,$(test_enable)/synth,$(addprefix $(test_enable)/,$(RTL)))

test-enable-case-proof: $(test_enable)/synth/halftone_engine.v $(golden)/synth/halftone_engine.v
	$(call prove_netlists,$(test_enable)/proof,$(golden)/synth/halftone_engine.v,$(test_enable)/synth/halftone_engine.v,$(test_enable)/synth/stages,tools/eqcheck_split.yaml)

test-enable-case: $(test_enable)/synth/halftone_engine.v $(golden)/synth/halftone_engine.v
	@test -s $(TEST_ENABLE_NETLIST) || { echo "FAIL no placed netlist $(TEST_ENABLE_NETLIST)"; exit 1; }
	$(MAKE) --no-print-directory test-enable-case-proof > $(test_enable)/proof.log 2>&1 || true
	python3 tests/cases/rewire_test_enable.py $(TEST_ENABLE_NETLIST) $(test_enable)/rewired.v '$(test_enable_gate).u_cell' scan_en
	SIMULATE="$(check_simulator)" RTL_SIMULATE="$(check_rtl_simulator)" SCAN_FOLDER=$(test_enable)/scan STITCH_LOG=$(TEST_ENABLE_STITCH_LOG) \
	  tests/scan_shift.sh $(test_enable)/rewired.v > $(test_enable)/scan.log 2>&1 || true
	( $(call gating_run,$(test_enable)/gating,$(subst rtl/stream_unpacker.v,$(test_enable)/rtl/stream_unpacker.v,$(SIM_RTL))) ) \
	  > $(test_enable)/gating.log 2>&1 || true
	@grep -E 'Verdict' $(test_enable)/proof/run.log | cut -c1-160 || true
	@grep -E '^(FAIL|PASS capture|scan shift)' $(test_enable)/scan.log | head -20 || true
	@grep -E '^(FAIL|clock gating)' $(test_enable)/gating.log | head -20 || true
	@status=0; caught=0; \
	if grep -q 'Verdict: NOT-EQUIVALENT' $(test_enable)/proof/run.log; then echo "split proof: caught"; caught=1; \
	elif grep -q 'Verdict: EQUIVALENT' $(test_enable)/proof/run.log; then echo "split proof: missed"; \
	else echo "FAIL the split's proof gave no verdict, see $(test_enable)/proof/run.log"; status=1; fi; \
	if ! grep -qE '^scan shift (passes|fails)' $(test_enable)/scan/simulation.log 2>/dev/null; then echo "FAIL the scan flush did not finish, see $(test_enable)/scan.log"; status=1; \
	elif grep -q '^scan shift fails' $(test_enable)/scan/simulation.log; then echo "scan flush: caught"; caught=1; \
	else echo "scan flush: missed"; fi; \
	if grep -qE '^FAIL (capture|gate)' $(test_enable)/scan.log; then echo "scan capture: caught"; caught=1; \
	elif grep -q '^PASS capture:' $(test_enable)/scan.log; then echo "scan capture: missed"; \
	elif grep -q '^scan shift fails' $(test_enable)/scan/simulation.log 2>/dev/null; then echo "scan capture: not compared after the failed flush"; \
	else echo "FAIL the scan captures did not finish, see $(test_enable)/scan.log"; status=1; fi; \
	if grep -q '^clock gating check fails' $(test_enable)/gating.log; then echo "clock gating: caught"; caught=1; \
	elif grep -q '^clock gating check passes' $(test_enable)/gating.log; then echo "clock gating: missed"; \
	else echo "FAIL the clock gating check did not finish, see $(test_enable)/gating.log"; status=1; fi; \
	[ $$caught -eq 1 ] || { echo "FAIL no check catches $(test_enable_gate) with scan_en on its test enable"; status=1; }; \
	exit $$status
