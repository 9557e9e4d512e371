REFERENCE_THREADS ?= 4
export REFERENCE_THREADS

reference := build/reference
reference_synthesis := gatesyn
reference_equivalence := eqcheck
simulator := poppy

# the RTL of the design description with the sky130 wrappers in place of the IHP ones
reference_rtl = $(subst rtl/ihp/,rtl/sky130/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

sky130_cells := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
sky130_memories := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
sky130_libs := $(sky130_cells)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach memory,2kbyte_1rw1r_32x512_8 1kbyte_1rw1r_32x256_8,$(sky130_memories)/lib/sky130_sram_$(memory)_TT_1p8V_25C.lib)

.PHONY: reference reference-equivalence reference-bench netlist-run compare-streams compare-streams-case

reference: $(reference)/synth.v

$(reference)/synth.v: $(reference_rtl) tools/synth_sky130.tcl constraints/reference_sky130.sdc
	mkdir -p $(@D) && rm -rf $(@D)/stages
	$(reference_synthesis) tools/synth_sky130.tcl $(@D) $(reference_rtl) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; rm -f $@; exit 1; }
	grep -E '^Note: \[FLOW-04[0-6]\]' $(@D)/synth.log || true
	cat $(@D)/results.rpt

# the checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below
reference_proof := $(reference)/eqcheck
reference-equivalence: $(reference)/synth.v
	rm -rf $(reference_proof) && mkdir -p $(reference_proof)/in
	$(reference_synthesis) ref --top halftone_engine $(addprefix --lib ,$(sky130_libs)) \
	  -o $(reference_proof)/in/ref.v --findings $(reference_proof)/in/findings.txt $(reference_rtl) \
	  > $(reference_proof)/ref.log 2>&1 || { tail -20 $(reference_proof)/ref.log; exit 1; }
	cp $(reference)/synth.v $(reference_proof)/in/net.v
	cp -r $(reference)/stages $(reference_proof)/in/stages
	grep -E '^(x|undriven|full_case|parallel_case) ' $(reference_proof)/in/findings.txt || true
	sed -e "s|@LIBRARIES@|$$(printf "'%s', " $(sky130_libs) | sed 's/, $$//')|" \
	  -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(reference_proof)/in/findings.txt && echo dont_care || echo free)|" \
	  -e 's|@THREADS@|$(REFERENCE_THREADS)|' tools/eqcheck_sky130.yaml > $(reference_proof)/job.yaml
	cd $$(realpath $(reference_proof)) && start=$$(date +%s) && $(reference_equivalence) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E 'Verdict|differ' run.log | tail -5; echo "wall $$(( $$(date +%s) - start )) s"; exit $$status

# one testbench run on a netlist: KIT (sky130 or ihp), NETLIST, RUN (its
# plusargs) and LOG; the netlist starts from x, with the kit's functional
# cell models and no specify blocks
sky130_models := $(sky130_cells)/verilog/primitives.v $(sky130_cells)/verilog/sky130_fd_sc_hd.v
ihp_models := $(foreach part,udp stdcell,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_$(part).v) \
  $(foreach memory,512x64_c2_bm_bist 256x64_c2_bm_bist core_behavioral_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(memory).v)
bench_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
bench_includes = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["inc"]))')

# the sky130 memory models print every access, so the runs take a quiet copy
$(reference)/models/%.v: $(sky130_memories)/verilog/%.v
	mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q 'parameter VERBOSE = 0' $@

sky130_quiet_memories := $(foreach memory,2kbyte_1rw1r_32x512_8 1kbyte_1rw1r_32x256_8,$(reference)/models/sky130_sram_$(memory).v)

netlist-run: $(sky130_quiet_memories)
	@test -n "$(KIT)" -a -n "$(NETLIST)" -a -n "$(LOG)" || { echo "netlist-run needs KIT, NETLIST, RUN and LOG"; exit 1; }
	@mkdir -p $(dir $(LOG))
	@{ echo '--timescale 1ns/1ps'; echo '-DFUNCTIONAL'; echo '-nospecify'; \
	  $(if $(filter sky130,$(KIT)),echo '-DUNIT_DELAY='; printf '%s\n' $(sky130_models) $(sky130_quiet_memories);) \
	  $(if $(filter ihp,$(KIT)),printf '%s\n' $(ihp_models);) \
	  printf '%s\n' $(NETLIST) $(bench_files) $(addprefix -I,$(bench_includes)); } > $(LOG:.log=.f)
	@seed=$$(echo '$(RUN)' | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  timeout $(or $(BENCH_TIMEOUT),1800) $(simulator) sim --threads 1 --build-threads 1 -f $(LOG:.log=.f) --top halftone_tb --seed $${seed:-1} $(RUN) \
	  > $(LOG) 2>&1; status=$$?; \
	  grep -E '^(BENCH|FIGURE|run )' $(LOG) | tail -3; \
	  grep -q '^BENCH PASS' $(LOG) && exit $$status; exit 1

reference-bench: $(reference)/synth.v
	tests/netlist_bench.sh sky130 $(reference)/synth.v

IHP_NETLIST ?= build/flow/synth/halftone_engine.v
compare-streams: $(reference)/synth.v $(IHP_NETLIST)
	tests/compare_streams.sh $(IHP_NETLIST)

compare-streams-case:
	tests/compare_streams.sh --logs tests/cases/streams_sky130.log tests/cases/streams_ihp.log
	! tests/compare_streams.sh --logs tests/cases/streams_sky130.log tests/cases/streams_ihp_differs.log
	@echo "the stream comparison failed on its bad input"
