CHECK_THREADS ?= 3
checks := build/checks
check_poppy := poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps
check_simulator := $(check_poppy) -DFUNCTIONAL -nospecify --top scan_shift_tb --seed 1 -f
check_layout := laypnr -exit -no_splash -threads $(CHECK_THREADS)
check_python := $(or $(PYTHON_EXE),python3)

clock_modes := func shift
clock_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: scan-shift scan-shift-case clock-check clock-check-case quick-clock-tree topmetal2-check topmetal2-check-case \
  clock-gating clock-gating-case check-cases-own

# the latest layout netlist unless SCAN_NETLIST names one
scan-shift:
	SIMULATE="$(check_simulator)" tests/scan_shift.sh $(SCAN_NETLIST)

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

# $(call clock_runs,database,folder[,constraints]): every mode and corner, each in a session of its own
define clock_runs
rm -rf $(2) && mkdir -p $(2); \
status=0; for mode in $(if $(3),func,$(clock_modes)); do for corner in $(clock_corners); do \
  log=$(2)/$${mode}_$${corner}.log; \
  CLOCK_DB=$(1) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_WORK=$(2) CLOCK_REPORT=$(2)/figures.tsv $(if $(3),CLOCK_SDC=$(3)) \
    $(check_layout) tests/check_clocks.tcl > $$log 2>&1; \
  grep -E '^(FAIL|database|clock check)' $$log | head -24; \
  grep -qE '^clock check passes' $$log || { status=1; grep -qE '^clock check' $$log || { grep -E '^Error|ERROR' $$log; echo "clock check did not finish, see $$log"; }; }; \
done; done; \
grep -h '^summary' $(2)/*.log; exit $$status
endef

# the latest database with a clock tree unless CLOCK_DB names one
CLOCK_DB ?= $(lastword $(sort $(wildcard build/flow/4_*cts*.odb build/flow/5_*.odb build/flow/6_*.odb)))
clock-check:
	@test -n "$(CLOCK_DB)" || { echo "FAIL no database with a clock tree in build/flow; CLOCK_DB names one"; exit 1; }
	$(call clock_runs,$(CLOCK_DB),$(checks)/clocks)

# a stand-in tree on the placed database, the base of the bad cases; the
# placed database is no prerequisite, so that no flow stage is remade here
quick-clock-tree: $(checks)/cts/4_quick_cts.odb
$(checks)/cts/4_quick_cts.odb: tests/cases/quick_clock_tree.tcl
	@test -s build/flow/3_3_place.odb || { echo "FAIL no placed database"; exit 1; }
	mkdir -p $(@D)
	$(check_layout) tests/cases/quick_clock_tree.tcl > $(@D)/quick_cts.log 2>&1 || { tail -20 $(@D)/quick_cts.log; exit 1; }
	grep -E 'CTS-0901' $(@D)/quick_cts.log

# lane 0 without its tree, and a slew limit far below the tree's
clock-check-case: $(checks)/cts/4_quick_cts.odb
	mkdir -p $(checks)/clock_case
	$(check_layout) tests/cases/unbuffered_clock.tcl > $(checks)/clock_case/unbuffered.log 2>&1 || { tail -20 $(checks)/clock_case/unbuffered.log; exit 1; }
	grep "clock pins on" $(checks)/clock_case/unbuffered.log
	( $(call clock_runs,$(checks)/clock_case/unbuffered.odb,$(checks)/clock_case/unbuffered) ) > $(checks)/clock_case/unbuffered_check.log 2>&1; test $$? -ne 0
	grep -m 3 '^FAIL clk_core net .* drives [0-9]* pins, over 8' $(checks)/clock_case/unbuffered_check.log
	( $(call clock_runs,$(checks)/cts/4_quick_cts.odb,$(checks)/clock_case/tight,tests/cases/tight_clock_slew.sdc) ) > $(checks)/clock_case/tight_check.log 2>&1; test $$? -ne 0
	grep -m 3 '^FAIL clk_core slew .* over 0.060' $(checks)/clock_case/tight_check.log
	@echo "the clock check failed on its bad inputs"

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

# $(call gating_run,folder,sources): the gate enables through two pages, with the kit's cell models
define gating_run
mkdir -p $(1) && printf '%s\n' $(sim_defines) $(kit_models) $(2) tests/clock_gating_tb.sv > $(1)/files.f; \
start=$$(date +%s); \
$(check_poppy) --top clock_gating_tb --seed 1 -f $(1)/files.f > $(1)/simulation.log 2>&1; status=$$?; \
grep -E '^(lane|unpacker|packer|page|FAIL|clock gating)' $(1)/simulation.log || tail -20 $(1)/simulation.log; \
echo "simulation $$(( $$(date +%s) - start )) s, exit $$status"; \
[ $$status -eq 0 ] && grep -q '^clock gating check passes' $(1)/simulation.log
endef

gating := $(checks)/clock_gating
clock-gating:
	@$(call gating_run,$(gating)/design,$(SIM_RTL))

# the unpacker's gate held open in a copy of its source: only that gate may fail, and in idle cycles
clock-gating-case:
	@mkdir -p $(gating)/case
	sed "s/\.enable([^)]*)/.enable(1'b1)/" rtl/stream_unpacker.v > $(gating)/case/stream_unpacker.v
	test "$$(diff rtl/stream_unpacker.v $(gating)/case/stream_unpacker.v | grep -c "^> .*\.enable(1'b1)")" -eq 1
	@( $(call gating_run,$(gating)/case,$(subst rtl/stream_unpacker.v,$(gating)/case/stream_unpacker.v,$(SIM_RTL))) ) \
	  > $(gating)/case/check.log 2>&1; test $$? -ne 0
	@grep -E '^(FAIL|clock gating)' $(gating)/case/check.log
	@grep -q '^clock gating check fails' $(gating)/case/check.log
	@grep -q '^FAIL unpacker gate open in [0-9]* of [0-9]* idle cycles after reset' $(gating)/case/check.log
	@! grep -E '^FAIL' $(gating)/case/check.log | grep -qv '^FAIL unpacker gate'
	@echo "the clock gating check failed on the unpacker's gate held open"

check-cases-own: scan-shift-case clock-check-case topmetal2-check-case clock-gating-case
	@echo "every own check failed on its bad input"
