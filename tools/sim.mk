SIMULATOR := poppy
SIM_THREADS ?= 3
DESIGN ?= design.json
SIM_FOLDER ?= build/tb
sim_build := $(SIM_FOLDER)

# sources and runs from the design description
design_list = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join($(1)))' 2>/dev/null)
SIM_RTL ?= $(call design_list,d["files"])
BENCH_TOP := $(call design_list,[d["bench"]["top"]])
BENCH_FILES := $(call design_list,d["bench"]["files"])
BENCH_INC := $(call design_list,d["bench"]["inc"] + d["inc"])
BENCH_PERIOD := $(call design_list,[str(d["clocks"][0]["period_ns"])])
BENCH_HEADERS := $(foreach folder,$(BENCH_INC),$(wildcard $(folder)/*.svh))

sram_models := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_,core_behavioral_bm_bist.v 512x64_c2_bm_bist.v 256x64_c2_bm_bist.v)
cell_models := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
kit_models := $(sram_models) $(cell_models)

sim_defines := -DFUNCTIONAL -DUNIT_DELAY=
poppy_run := $(SIMULATOR) sim --timescale 1ns/1ps --threads $(SIM_THREADS)

# one run a line, as the bench's plusargs
$(sim_build)/runs.txt: $(DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))' > $@

$(sim_build)/poppy/bench.f: $(DESIGN) $(MAKEFILE_LIST)
	@mkdir -p $(@D)
	printf '%s\n' $(sim_defines) $(addprefix +incdir+,$(BENCH_INC)) $(kit_models) $(SIM_RTL) $(BENCH_FILES) > $@

# a run passes when the simulator exits cleanly and its last line is BENCH PASS
define check_runs
failed=0; \
while read -r run; do \
  name=$$(echo "$$run" | tr -d '+' | tr ' =' ',='); \
  log=$(1)/run.$$name.log; \
  $(2) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
  last=$$(sed -n '/^- /d; /^\s*$$/d; p' $$log | tail -1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "pass  $$run"; \
  else echo "FAIL  $$run: $$(grep -m1 -E '^ERROR|BENCH FAIL' $$log)"; failed=1; fi; \
done < $(sim_build)/runs.txt; \
exit $$failed
endef

.PHONY: bench bench-run bench-random-start bench-verilator xcheck

bench: $(sim_build)/poppy/bench.f $(sim_build)/runs.txt
	@$(call check_runs,$(sim_build)/poppy,$(poppy_run) -f $(sim_build)/poppy/bench.f --top $(BENCH_TOP) --seed 1)

# one run of the bench by its plusargs (RUN), also one that the design description does not list
bench-run: $(sim_build)/poppy/bench.f
	@test -n "$(RUN)" || { echo "bench-run needs RUN, the run's plusargs"; exit 1; }
	@mkdir -p $(sim_build)/single
	@start=$$(date +%s); $(poppy_run) -f $(sim_build)/poppy/bench.f --top $(BENCH_TOP) --seed 1 $(RUN) +period_ns=$(BENCH_PERIOD) \
	  > $(sim_build)/single/run.log 2>&1; status=$$?; tail -6 $(sim_build)/single/run.log; echo "wall $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] && [ "$$(sed -n '/^\s*$$/d; p' $(sim_build)/single/run.log | tail -1)" = "BENCH PASS" ]

# the reset runs again from a random start of every register and memory of the design
bench-random-start: $(sim_build)/poppy/bench.f $(sim_build)/runs.txt
	@mkdir -p $(sim_build)/random_start
	@grep -E 'test=reset' $(sim_build)/runs.txt > $(sim_build)/random_start/runs.txt
	@failed=0; for start in 1 2 3; do \
	  while read -r run; do \
	    log=$(sim_build)/random_start/run.$$start.$$(echo "$$run" | tr -d '+' | tr ' =' ',=').log; \
	    $(poppy_run) -f $(sim_build)/poppy/bench.f --top $(BENCH_TOP) --seed $$start \
	      --two-state=random:$$start --two-state-module $(call design_list,[d["top"]]) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    if [ $$? -eq 0 ] && [ "$$(sed -n '/^\s*$$/d; p' $$log | tail -1)" = "BENCH PASS" ]; then echo "pass  start $$start $$run"; \
	    else echo "FAIL  start $$start $$run"; failed=1; fi; \
	  done < $(sim_build)/random_start/runs.txt; \
	done; exit $$failed

# built as sign-off builds it, with registers starting at zero
verilator_flags := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY $(sim_defines) --x-initial unique --x-assign unique -j $(SIM_THREADS) -CFLAGS -O1

$(sim_build)/verilator/obj/bench: $(SIM_RTL) $(BENCH_FILES) $(BENCH_HEADERS) $(DESIGN)
	@mkdir -p $(sim_build)/verilator
	verilator $(verilator_flags) $(addprefix -I,$(BENCH_INC)) --top-module $(BENCH_TOP) --Mdir $(sim_build)/verilator/obj -o bench \
	  $(kit_models) $(SIM_RTL) $(BENCH_FILES) > $(sim_build)/verilator/build.log 2>&1 || { grep -m5 '%Error' $(sim_build)/verilator/build.log; exit 1; }

bench-verilator: $(sim_build)/verilator/obj/bench $(sim_build)/runs.txt
	@$(call check_runs,$(sim_build)/verilator,$(sim_build)/verilator/obj/bench +verilator+seed+1)

# no control output unknown after reset, from an all-unknown start; the broken case must fail
xcheck:
	@mkdir -p $(sim_build)/xcheck
	@$(poppy_run) $(sim_defines) $(kit_models) $(SIM_RTL) tb/reset_x_tb.sv --top reset_x_tb --seed 1 > $(sim_build)/xcheck/design.log 2>&1; \
	  status=$$?; tail -1 $(sim_build)/xcheck/design.log; \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(sim_build)/xcheck/design.log
	@if $(poppy_run) tests/cases/reset_x_broken.v tb/reset_x_tb.sv --top reset_x_tb --seed 1 > $(sim_build)/xcheck/broken.log 2>&1 \
	  || ! grep -q '^XCHECK FAIL' $(sim_build)/xcheck/broken.log; \
	  then echo "the four-state check passed a design with an unreset output"; exit 1; \
	  else echo "broken case fails as it should: $$(grep -m1 '^XCHECK FAIL' $(sim_build)/xcheck/broken.log)"; fi

# the load condition of every register bank, counted over the workload run
.PHONY: bank-loads
bank-loads: $(sim_build)/poppy/bench.f
	@mkdir -p $(sim_build)/bank_loads
	@$(poppy_run) -f $(sim_build)/poppy/bench.f tests/bank_loads.sv --top $(BENCH_TOP) --top bank_loads --seed 1 \
	  +test=workload +period_ns=$(BENCH_PERIOD) > $(sim_build)/bank_loads/run.log 2>&1; status=$$?; \
	  grep -q '^BENCH PASS' $(sim_build)/bank_loads/run.log && [ $$status -eq 0 ] || { tail -5 $(sim_build)/bank_loads/run.log; exit 1; }; \
	  grep -c '^BANK ' $(sim_build)/bank_loads/run.log
