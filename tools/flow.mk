FLOW_THREADS ?= 8
export FLOW_THREADS

SYNTHESIS := gatesyn
LAYOUT := laypnr -exit -no_splash -threads $(FLOW_THREADS)
# a name in the constraints that matches nothing, or a finding of check_setup,
# stops a session under --no-guess
LAYOUT_STRICT := $(LAYOUT) --no-guess
EQUIVALENCE := eqcheck
# commands of the layout tool's own, sourced by flow/settings.tcl
export LAYOUT_HOOKS := tools/layout_hooks.tcl

stdcell_lib := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
memory_libs := $(foreach memory,512x64 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(memory)_c2_bm_bist_slow_1p08V_125C.lib)

# $(call synthesize,folder,sources)
define synthesize
rm -rf $(1) && mkdir -p $(1)
$(SYNTHESIS) tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
grep -E '^Note: \[FLOW-04[0-6]\]' $(1)/synth.log || true
endef

# $(call lay_out,script,log)
define lay_out
$(LAYOUT) $(1) > $(2) 2>&1 || { grep -E 'ERROR|Error' $(2) | head -20; exit 1; }
endef

# $(call flow_check,database,constraints,log): passes only on the script's own last line
define flow_check
CHECK_DB=$(1) CHECK_SDC=$(2) $(LAYOUT_STRICT) flow/check.tcl > $(3) 2>&1 || true
grep -q '^flow checks pass' $(3) || { grep -E 'FAIL|ERROR|failures' $(3) | head -40; exit 1; }
endef

# $(call own_check,database,log[,after repair]): the floorplan and scan targets
define own_check
CHECK_DB=$(1) $(if $(3),CHECK_PLACED=1) $(LAYOUT) tests/check_floorplan.tcl > $(2) 2>&1 || true
grep -E '^(PASS|FAIL|NOTE)' $(2) || { tail -20 $(2); exit 1; }
grep -q '^floorplan check passes' $(2)
endef

# $(call prove,folder,netlist,sources,stages[,job]): the netlist against the RTL,
# scan held off and the scan outputs taken from both. The checker refuses
# paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
define prove
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTHESIS) ref --top halftone_engine $(addprefix --lib ,$(stdcell_lib) $(memory_libs)) --remove-port scan_out \
  -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
python3 tools/drop_ports.py $(2) $(1)/in/net.v scan_out
cp -r $(4) $(1)/in/stages
sed -e 's|@STDCELL@|$(stdcell_lib)|' -e "s|@MEMORIES@|$(subst $(space),'$(comma) ',$(strip $(memory_libs)))|" \
  -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt && echo dont_care || echo free)|" \
  -e 's|@THREADS@|$(FLOW_THREADS)|' $(or $(5),tools/eqcheck.yaml) > $(1)/job.yaml
grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt || true
cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -E 'Verdict|differ' run.log | tail -5; exit $$status
endef
# $(call prove_netlists,folder,golden netlist,netlist,stages,job): one synthesized
# netlist against another, register by register, with the scan outputs taken off both
define prove_netlists
rm -rf $(1) && mkdir -p $(1)/in
python3 tools/drop_ports.py $(2) $(1)/in/golden.v scan_out
python3 tools/drop_ports.py $(3) $(1)/in/net.v scan_out
cp -r $(4) $(1)/in/stages
sed -e 's|@STDCELL@|$(stdcell_lib)|' -e "s|@MEMORIES@|$(subst $(space),'$(comma) ',$(strip $(memory_libs)))|" \
  -e 's|@THREADS@|$(FLOW_THREADS)|' $(5) > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -E 'Verdict|differ' run.log | tail -5; exit $$status
endef
comma := ,
space := $(subst ,, )

# $(call report_stage,stage): timing at each corner and mode, one session each
report_runs := func:slow_1p08V_125C func:fast_1p32V_m40C func:typ_1p20V_25C shift:slow_1p08V_125C shift:fast_1p32V_m40C
define report_stage
for run in $(report_runs); do \
  mode=$${run%%:*}; corner=$${run#*:}; \
  REPORT_DB=$(build)/$(1).odb REPORT_SDC=constraints/$${mode}_140.sdc REPORT_CORNER=$$corner \
    laypnr -exit -no_splash -threads 1 flow/report.tcl > $(build)/$(1).$$corner.$$mode.rpt 2>&1 & \
done; wait
for run in $(report_runs); do \
  mode=$${run%%:*}; corner=$${run#*:}; report=$(build)/$(1).$$corner.$$mode.rpt; \
  grep -q '^Design area' $$report || { grep -E 'Error|ERROR' $$report | head -5; exit 1; }; \
  echo "$$mode $$corner: $$(grep -E '^(worst slack|tns)' $$report | tr '\n' ' ')"; \
done
grep -h -E '^(clock pin slew|cells)' $(build)/$(1).typ_1p20V_25C.func.rpt
endef

# $(call write_views,folder,hand-off folder[,grade suffix]): one session for each mode and corner, since a
# session that loads several corners gives every view the slow delays, from the grade's hand-off
# constraints without the driving cells, which the timing model would otherwise count into every arc.
# The views are written beside the folder.
define write_views
mkdir -p $(1)
for mode in $(handoff_modes); do \
  grep -v '^set_driving_cell' $(2)/halftone_engine$(3)_$$mode.sdc > $(1)/$$mode.sdc; \
  for corner in $(handoff_corners); do \
    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_FOLDER=$(1) VIEW_NAME=halftone_engine$(3) \
      $(LAYOUT) flow/views.tcl > $(1)/$$mode.$$corner.log 2>&1 || { grep -E 'Error|ERROR' $(1)/$$mode.$$corner.log; exit 1; }; \
  done; \
done
endef

# $(call port_paths,folder,hand-off folder[,grade suffix]): the timer's paths at every port, one session
# for each mode and corner, with the constraints that the grade's views are written from
define port_paths
rm -rf $(1) && mkdir -p $(1)
for mode in $(handoff_modes); do \
  grep -v '^set_driving_cell' $(2)/halftone_engine$(3)_$$mode.sdc > $(1)/$$mode.sdc; \
  for corner in $(handoff_corners); do \
    PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SDC=$(1)/$$mode.sdc PATHS_OUT=$(1)/$$mode.$$corner.tsv \
      $(LAYOUT) tests/port_paths.tcl > $(1)/$$mode.$$corner.log 2>&1 || { grep -E 'Error|ERROR' $(1)/$$mode.$$corner.log; exit 1; }; \
    tail -1 $(1)/$$mode.$$corner.log; \
  done; \
done
endef
