include tools/flow.mk

build := build/flow
handoff := build/handoff

# sources from the design description; RTL=... overrides
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: spare-leaves split-equivalence split-equivalence-case split-equivalence-case-proof power-census worst-slew synth floorplan global-place place cts global-route route clock-balance hold-repair final gds views layout picture signoff signoff-timing density-report \
  flow-ci flow-checks equivalence early floorplan-check place-check final-check check-cases clean-flow FORCE
.DELETE_ON_ERROR:

synth: $(build)/synth/halftone_engine.v
floorplan: $(build)/2_3_pdn.odb
global-place: $(build)/3_2_scan_stitch.odb
place: $(build)/3_3_place.odb
cts: $(build)/4_1_cts.odb
global-route: $(build)/5_1_global_route.odb
route: $(build)/5_2_route.odb
clock-balance: $(build)/5_3_clock_balance.odb
hold-repair: $(build)/5_4_hold_repair.odb
final: $(build)/6_final.odb
gds: $(build)/6_final.gds
views: $(build)/halftone_engine_slow_1p08V_125C.lib
layout: gds views
picture: runs/halftone_engine.png

# A stage reruns when the content of its inputs changes, whatever their dates:
# each stage's .sha file is rewritten only when the sums of its inputs, and of
# the stage before, differ from those it holds.
define content
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(build)/synth.sha: $(RTL) tools/synth.tcl constraints/func.sdc FORCE
	@test -n "$(RTL)" || { echo "no RTL: design.json lists no files"; exit 1; }
	$(content)
$(build)/synth/halftone_engine.v: $(build)/synth.sha
	$(call synthesize,$(build)/synth,$(RTL))

# The 140 MHz grade's design description is design.json with that grade's clocks and
# constraints, generated here and committed, since sign-off's bench takes its period
# from the first clock of the file.
design_140.json: design.json
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["clocks"] = [{"port": "clk_core", "period_ns": 7.143, "target_ns": 7.143}, {"port": "clk_axi", "period_ns": 14.286, "target_ns": 14.286}]; \
	  d["flow"]["sdc"] = ["constraints/func_140.sdc"]; sys.stdout.write(json.dumps(d, indent=2) + "\n")' > $@.new
	mv $@.new $@

# the layout is built and repaired with the 140 MHz grade's constraints
flow_constraints := constraints/func_140.sdc constraints/shift_140.sdc
layout_setup := flow/setup.tcl flow/settings.tcl $(LAYOUT_HOOKS) $(flow_constraints)

$(build)/2_1_floorplan.sha: $(build)/synth.sha $(layout_setup) flow/floorplan.tcl flow/pins.tcl FORCE
	$(content)
$(build)/2_1_floorplan.odb: $(build)/2_1_floorplan.sha | $(build)/synth/halftone_engine.v
	$(call lay_out,flow/floorplan.tcl,$(build)/2_1_floorplan.log)

$(build)/2_2_scan_swap.sha: $(build)/2_1_floorplan.sha flow/scan_swap.tcl FORCE
	$(content)
$(build)/2_2_scan_swap.odb: $(build)/2_2_scan_swap.sha | $(build)/2_1_floorplan.odb
	$(call lay_out,flow/scan_swap.tcl,$(build)/2_2_scan_swap.log)

$(build)/2_3_pdn.sha: $(build)/2_2_scan_swap.sha flow/pdn.tcl FORCE
	$(content)
$(build)/2_3_pdn.odb: $(build)/2_3_pdn.sha | $(build)/2_2_scan_swap.odb
	$(call lay_out,flow/pdn.tcl,$(build)/2_3_pdn.log)

$(build)/3_1_global_place.sha: $(build)/2_3_pdn.sha flow/global_place.tcl flow/spare_cells.tcl FORCE
	$(content)
$(build)/3_1_global_place.odb: $(build)/3_1_global_place.sha | $(build)/2_3_pdn.odb
	$(call lay_out,flow/global_place.tcl,$(build)/3_1_global_place.log)

$(build)/3_2_scan_stitch.sha: $(build)/3_1_global_place.sha flow/scan_stitch.tcl FORCE
	$(content)
$(build)/3_2_scan_stitch.odb: $(build)/3_2_scan_stitch.sha | $(build)/3_1_global_place.odb
	$(call lay_out,flow/scan_stitch.tcl,$(build)/3_2_scan_stitch.log)
	grep '^scan chain' $(build)/3_2_scan_stitch.log

$(build)/3_3_place.sha: $(build)/3_2_scan_stitch.sha flow/place.tcl FORCE
	$(content)
$(build)/3_3_place.odb: $(build)/3_3_place.sha | $(build)/3_2_scan_stitch.odb
	$(call lay_out,flow/place.tcl,$(build)/3_3_place.log)
	grep -E '^(worst slack|tns)' $(build)/3_3_place.log

$(build)/4_1_cts.sha: $(build)/3_3_place.sha flow/cts.tcl flow/gate_placement.tcl flow/cut_resistance.tcl FORCE
	$(content)
$(build)/4_1_cts.odb: $(build)/4_1_cts.sha | $(build)/3_3_place.odb
	$(call lay_out,flow/cts.tcl,$(build)/4_1_cts.log)
	grep -E '^clk_axi root' $(build)/4_1_cts.log
	cat $(build)/4_1_cts.memories.rpt
	$(call report_stage,4_1_cts)

$(build)/5_1_global_route.sha: $(build)/4_1_cts.sha flow/global_route.tcl flow/clock_rule.tcl FORCE
	$(content)
$(build)/5_1_global_route.odb: $(build)/5_1_global_route.sha | $(build)/4_1_cts.odb
	$(call lay_out,flow/global_route.tcl,$(build)/5_1_global_route.log)
	grep -E '^(worst slack|tns)|GRT-9010|GRT-9011|GRT-0012' $(build)/5_1_global_route.log

$(build)/5_2_route.sha: $(build)/5_1_global_route.sha flow/route.tcl flow/decap.tcl FORCE
	$(content)
$(build)/5_2_route.odb: $(build)/5_2_route.sha | $(build)/5_1_global_route.odb
	$(call lay_out,flow/route.tcl,$(build)/5_2_route.log)
	grep -E 'DRT-0199' $(build)/5_2_route.log | tail -1

# the routed tree balanced on extracted wires, then hold repaired on them
$(build)/5_3_clock_balance.sha: $(build)/5_2_route.sha flow/clock_balance.tcl flow/routed_rc.tcl flow/corners.tcl FORCE
	$(content)
$(build)/5_3_clock_balance.odb: $(build)/5_3_clock_balance.sha | $(build)/5_2_route.odb
	$(call lay_out,flow/clock_balance.tcl,$(build)/5_3_clock_balance.log)
	grep -E '^(leaves|clock balance|after balance|clk_axi root|pairs:)' $(build)/5_3_clock_balance.log

$(build)/5_4_hold_repair.sha: $(build)/5_3_clock_balance.sha flow/hold_repair.tcl FORCE
	$(content)
$(build)/5_4_hold_repair.odb: $(build)/5_4_hold_repair.sha | $(build)/5_3_clock_balance.odb
	$(call lay_out,flow/hold_repair.tcl,$(build)/5_4_hold_repair.log)
	grep -E '^(hold touch|worst slack)' $(build)/5_4_hold_repair.log

$(build)/6_final.sha: $(build)/5_4_hold_repair.sha flow/final.tcl FORCE
	$(content)
$(build)/6_final.odb: $(build)/6_final.sha | $(build)/5_4_hold_repair.odb
	$(call lay_out,flow/final.tcl,$(build)/6_final.log)
	$(call report_stage,6_final)

$(build)/6_gds.sha: $(build)/6_final.sha flow/gds.py FORCE
	$(content)
$(build)/6_final.gds: $(build)/6_gds.sha | $(build)/6_final.odb
	klayout -zz -rd source=$(build)/6_final.def -rd target=$@ -r flow/gds.py > $(build)/6_final.gds.log 2>&1 || { tail -20 $(build)/6_final.gds.log; exit 1; }
	tail -1 $(build)/6_final.gds.log

# each corner's view of each mode is timed with that corner's parasitics and the mode's hand-off constraints
$(build)/views.sha: $(handoff)/constraints.sha flow/views.tcl FORCE
	$(content)
$(build)/halftone_engine_slow_1p08V_125C.lib: $(build)/views.sha | $(build)/6_final.odb $(handoff)/halftone_engine_func.sdc $(handoff)/halftone_engine_shift.sdc
	$(call write_views,$(build)/views,$(handoff))

# hand-off views
handoff_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
handoff_modes := func shift

# speed grades, signed off on one layout; each grade's constraints, views and sign-off folder
# carry its suffix, and the 120 MHz grade keeps the names of release 1.6
grades := 120 140
suffix_120 :=
suffix_140 := _140

# each grade's Liberty views and constraints, with corner or mode, stage and grade
grade_libraries = $(foreach corner,$(handoff_corners),halftone_engine$(suffix_$(1))_$(corner).lib:$(corner):views:$(1)) \
  $(foreach corner,$(handoff_corners),halftone_engine$(suffix_$(1))_shift_$(corner).lib:shift_$(corner):views:$(1))
grade_constraints = $(foreach mode,$(handoff_modes),halftone_engine$(suffix_$(1))_$(mode).sdc:$(mode):constraints:$(1))
handoff_libraries = $(addprefix $(handoff)/,$(filter %.lib,$(subst :, ,$(call grade_libraries,$(1)))))
# each view with its corner or mode, the stage that writes it and its grade
handoff_views := halftone_engine.gds:all:gds:both halftone_engine.lef:all:abstract:both halftone_engine.v:all:final:both \
  $(call grade_libraries,120) \
  $(foreach rc,max typ min,halftone_engine_rc_$(rc).spef:rc_$(rc):extraction:both) \
  $(call grade_constraints,120) $(call grade_libraries,140) $(call grade_constraints,140)
SIGNOFF_OUT ?= build/signoff
SIGNOFF_OUT_140 ?= build/signoff_140

.PHONY: handoff handoff-timing handoff-check handoff-check-case handoff-timing-case views-arc-limit

handoff: $(handoff)/manifest.csv

$(handoff)/manifest.csv: $(foreach view,$(handoff_views),$(handoff)/$(firstword $(subst :, ,$(view))))
	echo "file,size,sha256,corner_or_mode,stage,grade" > $@.new
	for view in $(handoff_views); do \
	  file=$${view%%:*}; rest=$${view#*:}; condition=$${rest%%:*}; rest=$${rest#*:}; \
	  echo "$$file,$$(stat -c %s $(handoff)/$$file),$$(sha256sum < $(handoff)/$$file | cut -d' ' -f1),$$condition,$${rest%%:*},$${rest#*:}" >> $@.new; \
	done
	mv $@.new $@
	cat $@

$(handoff)/halftone_engine.gds: $(build)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
$(handoff)/halftone_engine.v: $(build)/6_final.odb
	mkdir -p $(@D)
	cp $(build)/6_final.v $@
$(call handoff_libraries,120): $(handoff)/%: $(build)/halftone_engine_slow_1p08V_125C.lib
	cp $(build)/$* $@

$(handoff)/abstract.sha: $(build)/6_final.sha flow/abstract.tcl FORCE
	$(content)
$(handoff)/halftone_engine.lef: $(handoff)/abstract.sha | $(build)/6_final.odb
	$(call lay_out,flow/abstract.tcl,$(handoff)/abstract.log)

# parasitics of each RC corner, extracted from the routed DEF with sign-off's rules
# and scaling, because the layout tool's own extraction differs from sign-off's
$(handoff)/extract.sha: $(build)/6_final.sha flow/extract.tcl flow/corners.tcl FORCE
	$(content)
$(handoff)/halftone_engine_rc_max.spef: $(handoff)/extract.sha | $(build)/6_final.odb
	openroad -exit -no_splash -threads 1 flow/extract.tcl > $(handoff)/extract.log 2>&1 || { tail -20 $(handoff)/extract.log; exit 1; }
	grep -E 'RCX-0045' $(handoff)/extract.log
$(handoff)/halftone_engine_rc_typ.spef $(handoff)/halftone_engine_rc_min.spef: $(handoff)/halftone_engine_rc_max.spef

# $(call handoff_constraints,grade): each mode's constraints of the grade with the reference
# registers of its port delays written out
define handoff_constraints
for mode in $(handoff_modes); do \
  HANDOFF_SOURCE=constraints/$${mode}$(suffix_$(1)).sdc HANDOFF_SDC=$(handoff)/halftone_engine$(suffix_$(1))_$$mode.sdc \
    sta -no_splash -exit flow/constraints.tcl > $(handoff)/constraints$(suffix_$(1))_$$mode.log 2>&1 & \
done; wait
for mode in $(handoff_modes); do \
  log=$(handoff)/constraints$(suffix_$(1))_$$mode.log; \
  grep -q 'clk_axi reference pin' $$log || { grep -E 'Error|Warning' $$log | head; exit 1; }; \
  grep -h 'reference pin' $$log; \
done
endef

$(handoff)/constraints.sha: $(handoff)/extract.sha flow/constraints.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(content)
$(handoff)/halftone_engine_func.sdc: $(handoff)/constraints.sha | $(handoff)/halftone_engine.v $(handoff)/halftone_engine_rc_max.spef
	$(call handoff_constraints,120)
$(handoff)/halftone_engine_shift.sdc: $(handoff)/halftone_engine_func.sdc

$(handoff)/constraints_140.sha: $(handoff)/extract.sha flow/constraints.tcl constraints/func_140.sdc constraints/shift_140.sdc FORCE
	$(content)
$(handoff)/halftone_engine_140_func.sdc: $(handoff)/constraints_140.sha | $(handoff)/halftone_engine.v $(handoff)/halftone_engine_rc_max.spef
	$(call handoff_constraints,140)
$(handoff)/halftone_engine_140_shift.sdc: $(handoff)/halftone_engine_140_func.sdc

# the 120 MHz grade's views are written with the layout, the 140 MHz grade's here, the same way
$(handoff)/views_140.sha: $(handoff)/constraints_140.sha flow/views.tcl FORCE
	$(content)
$(handoff)/halftone_engine_140_slow_1p08V_125C.lib: $(handoff)/views_140.sha | $(build)/6_final.odb $(handoff)/halftone_engine_140_func.sdc $(handoff)/halftone_engine_140_shift.sdc
	$(call write_views,$(handoff)/views_140,$(handoff),$(suffix_140))
$(filter-out $(handoff)/halftone_engine_140_slow_1p08V_125C.lib,$(call handoff_libraries,140)): $(handoff)/halftone_engine_140_slow_1p08V_125C.lib

# $(call handoff_timing,grade): the grade's hand-off views alone in a fresh timer session for each
# corner and mode, set beside that grade's sign-off within 2% of its own period
define handoff_timing
folder=$(handoff)/timing$(suffix_$(1)); rm -rf $$folder && mkdir -p $$folder; \
for mode in $(handoff_modes); do \
  for corner in $(handoff_corners); do \
    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$(handoff)/halftone_engine$(suffix_$(1))_$$mode.sdc HANDOFF_TIMING=$$folder \
      sta -no_splash -exit tests/handoff_timing.tcl > $$folder/$$mode.$$corner.log 2>&1 & \
  done; wait; \
done; \
grep -h 'Error' $$folder/*.log; \
echo "$(1) MHz grade against $(SIGNOFF_OUT$(suffix_$(1)))"; \
tclsh tests/handoff_table.tcl $(SIGNOFF_OUT$(suffix_$(1))) $$folder > $$folder/table.txt; result=$$?; cat $$folder/table.txt; test $$result -eq 0
endef

handoff-timing: handoff
	status=0; \
	$(foreach grade,$(grades),( $(call handoff_timing,$(grade)) ) || status=1; ) \
	exit $$status

# the timer's own paths at the ports, in each mode at each corner, on the final layout
$(handoff)/ports.sha: $(build)/views.sha tests/port_paths.tcl FORCE
	$(content)
$(handoff)/ports/func.slow_1p08V_125C.tsv: $(handoff)/ports.sha | $(build)/halftone_engine_slow_1p08V_125C.lib
	$(call port_paths,$(handoff)/ports,$(handoff))
$(handoff)/ports_140.sha: $(handoff)/views_140.sha tests/port_paths.tcl FORCE
	$(content)
$(handoff)/ports_140/func.slow_1p08V_125C.tsv: $(handoff)/ports_140.sha | $(handoff)/halftone_engine_140_slow_1p08V_125C.lib
	$(call port_paths,$(handoff)/ports_140,$(handoff),$(suffix_140))

# pins, labels and ports of the views against each other, and each grade's Liberty of each mode
# and corner against the timer's port paths under that grade's constraints
handoff-check: handoff $(foreach grade,$(grades),$(handoff)/ports$(suffix_$(grade))/func.slow_1p08V_125C.tsv)
	status=0; \
	$(foreach grade,$(grades),echo "$(grade) MHz grade"; \
	  $(check_python) tests/check_views.py $(handoff) $(handoff)/ports$(suffix_$(grade)) halftone_engine$(suffix_$(grade)) || status=1; ) \
	exit $$status

# damaged copies of the views: each damage must show, in either mode, a missing view must stop
# the check, and slow arcs in the fast view must fail the fast comparison and nothing else, the
# last also at the 140 MHz grade
handoff-check-case: handoff $(handoff)/ports/func.slow_1p08V_125C.tsv $(handoff)/ports_140/func.slow_1p08V_125C.tsv
	rm -rf $(handoff)/cases && mkdir -p $(handoff)/cases
	$(check_python) tests/cases/damage_views.py $(handoff) $(handoff)/cases
	$(check_python) tests/check_views.py $(handoff)/cases/damaged $(handoff)/ports \
	  > $(handoff)/cases/damaged.log 2>&1 || true
	grep '^FAIL' $(handoff)/cases/damaged.log
	grep -q '^views check fails' $(handoff)/cases/damaged.log
	for finding in 'port m_axis_tlast of the netlist has no LEF pin' 'label s_axi_bvalid on Metal3 .*, east edge, lies on no shape' \
	  'func slow_1p08V_125C: the Liberty setup arc of s_axis_tdata\[0\] (rise' \
	  'shift typ_1p20V_25C: the Liberty late arc of scan_out\[7\] (rise'; do \
	  grep -q "^FAIL.*$$finding" $(handoff)/cases/damaged.log || { echo "missed: $$finding"; exit 1; }; done
	$(check_python) tests/check_views.py $(handoff)/cases/missing $(handoff)/ports \
	  > $(handoff)/cases/missing.log 2>&1 || true
	grep '^FAIL' $(handoff)/cases/missing.log
	grep -q '^FAIL cannot run: no file .*halftone_engine_slow_1p08V_125C.lib' $(handoff)/cases/missing.log
	$(check_python) tests/check_views.py $(handoff)/cases/slow_as_fast $(handoff)/ports \
	  > $(handoff)/cases/slow_as_fast.log 2>&1 || true
	grep '^FAIL' $(handoff)/cases/slow_as_fast.log | head -3
	grep -q '^views check fails: [0-9]* findings' $(handoff)/cases/slow_as_fast.log
	grep -q '^FAIL func fast_1p32V_m40C: the Liberty early arc of m_axis_tdata\[0\]' $(handoff)/cases/slow_as_fast.log
	! grep '^FAIL' $(handoff)/cases/slow_as_fast.log | grep -v '^FAIL func fast_1p32V_m40C: '
	rm -rf $(handoff)/cases_140 && mkdir -p $(handoff)/cases_140
	$(check_python) tests/cases/damage_views.py $(handoff) $(handoff)/cases_140 halftone_engine_140
	$(check_python) tests/check_views.py $(handoff)/cases_140/slow_as_fast $(handoff)/ports_140 halftone_engine_140 \
	  > $(handoff)/cases_140/slow_as_fast.log 2>&1 || true
	grep '^FAIL' $(handoff)/cases_140/slow_as_fast.log | head -3
	grep -q '^views check fails: [0-9]* findings' $(handoff)/cases_140/slow_as_fast.log
	grep -q '^FAIL func fast_1p32V_m40C: the Liberty early arc of m_axis_tdata\[0\]' $(handoff)/cases_140/slow_as_fast.log
	! grep '^FAIL' $(handoff)/cases_140/slow_as_fast.log | grep -v '^FAIL func fast_1p32V_m40C: '
	@echo "the views check failed on each damaged view and on the missing one, and on the slow arcs at both grades"

# a hand-off slack moved beyond the tolerance must fail the comparison at either grade
handoff-timing-case: handoff-timing
	for grade in $(foreach grade,$(grades),$(suffix_$(grade)):$(SIGNOFF_OUT$(suffix_$(grade)))); do \
	  suffix=$${grade%%:*}; signoff=$${grade#*:}; cases=$(handoff)/cases/timing$$suffix; \
	  rm -rf $$cases && mkdir -p $$cases && cp $(handoff)/timing$$suffix/*.log $$cases/ || exit 1; \
	  awk '/^setup wns/ { $$3 = sprintf("%.4f", $$3 + 0.5) } 1' $(handoff)/timing$$suffix/func.slow_1p08V_125C.log > $$cases/func.slow_1p08V_125C.log; \
	  ! tclsh tests/handoff_table.tcl $$signoff $$cases > $$cases/table.txt || exit 1; \
	  grep -E '^func +slow_1p08V_125C +setup .*FAIL$$' $$cases/table.txt || exit 1; \
	done
	@echo "the timing comparison failed on the moved slack at both grades"

# one run on the cause found for the views check's s_axi_rready arc in the shift views:
# each corner's shift view written under the library's slew limit, as release 1.4's
# constraints left it, and under the functional 1.0 ns, each beside the port's own figure
views-arc-limit: $(handoff)/ports/func.slow_1p08V_125C.tsv
	for corner in $(handoff_corners); do \
	  ARC_CORNER=$$corner $(LAYOUT) tests/arc_cause.tcl > $(handoff)/ports/arc_cause.$$corner.log 2>&1 || { tail -5 $(handoff)/ports/arc_cause.$$corner.log; exit 1; }; \
	  grep -E '^arc cause [^ ]+ (unlimited|limited) (rise|fall):' $(handoff)/ports/arc_cause.$$corner.log; \
	done

# the clock tree's routed wire by routing rule and layer
.PHONY: clock-wires
clock-wires: $(build)/6_final.odb
	python3 flow/clock_wires.py $(build)/6_final.def | tee $(build)/clock_wires.tsv

# the gating check of every clock gate's enable at the slow corner on the final layout, at each
# grade's period, the gates farthest from the register that launches their enable first; a gate
# whose enable misses the setup of its gate cell fails
define enable_budget
ENABLE_SDC=constraints/func$(suffix_$(1)).sdc ENABLE_REPORT=$(checks)/enable_budget$(suffix_$(1)).rpt \
  $(LAYOUT) flow/enable_budget.tcl > $(checks)/enable_budget$(suffix_$(1)).log 2>&1 || tail -5 $(checks)/enable_budget$(suffix_$(1)).log; \
grep '^FAIL' $(checks)/enable_budget$(suffix_$(1)).log | head -10; grep '^enable budget' $(checks)/enable_budget$(suffix_$(1)).log; \
head -6 $(checks)/enable_budget$(suffix_$(1)).rpt; \
grep -q '^enable budget passes' $(checks)/enable_budget$(suffix_$(1)).log
endef

.PHONY: enable-budget enable-budget-case
enable-budget: $(handoff)/halftone_engine_rc_max.spef
	mkdir -p $(checks)
	status=0; \
	$(foreach grade,$(grades),echo "$(grade) MHz grade"; { $(call enable_budget,$(grade)); } || status=1; ) \
	exit $$status

# clk_core 3 ns faster than at the 140 MHz grade, and clk_axi at twice its period: the gate with
# that grade's least slack must fail
enable-budget-case: enable-budget
	mkdir -p $(checks)/enable_case
	sed -e 's/-period 7.143 /-period 4.143 /' -e 's/-period 14.286 /-period 8.286 /' constraints/func_140.sdc > $(checks)/enable_case/faster.sdc
	test "$$(diff constraints/func_140.sdc $(checks)/enable_case/faster.sdc | grep -c '^>')" -eq 2
	ENABLE_SDC=$(checks)/enable_case/faster.sdc ENABLE_REPORT=$(checks)/enable_case/faster.rpt \
	  $(LAYOUT) flow/enable_budget.tcl > $(checks)/enable_case/faster.log 2>&1 || true
	grep '^FAIL' $(checks)/enable_case/faster.log | head -3
	grep '^enable budget' $(checks)/enable_case/faster.log
	grep -q '^enable budget fails: [1-9][0-9]* gates' $(checks)/enable_case/faster.log
	gate=$$(sed -n 's/^enable budget with .* the least slack -*[0-9.]* ns at \(.*\)$$/\1/p' $(checks)/enable_budget_140.log); \
	  test -n "$$gate" && grep -qF "FAIL $$gate: enable slack -" $(checks)/enable_case/faster.log
	@echo "the enable budget failed with clk_core 3 ns faster"

# the picture for the README, drawn from the DEF and cut to 32 colours to stay small
runs/halftone_engine.png: $(build)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(build)/6_final.def PICTURE_PNG=$(build)/picture.png \
	  openroad -exit -no_splash -threads 1 flow/picture.tcl > $(build)/picture.log 2>&1 || { tail -5 $(build)/picture.log; exit 1; }
	convert $(build)/picture.png -colors 32 png8:$@

# sign-off of both grades' levels on the same build, side by side on half of the machine's cores
# each, then the project's own checks, those that read the constraints at both grades. Every part
# runs, and any failure fails. SIGNOFF_ARGS=--release applies the release bars, and
# SIGNOFF_ARGS=--record renews runs/signoff.csv, where each run writes its own level's rows under
# a file lock.
SIGNOFF_ARGS ?=
SIGNOFF_THREADS ?= $(shell echo $$(( $$(nproc) / 2 )))
signoff_level = signoff run signoff/halftone_engine$(suffix_$(1)).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) \
  --out $(SIGNOFF_OUT$(suffix_$(1))) > $(SIGNOFF_OUT$(suffix_$(1))).log 2>&1
signoff: layout handoff signoff/feed.toml
	status=0; \
	{ $(call signoff_level,120); } & level=$$!; { $(call signoff_level,140); } & level_140=$$!; \
	wait $$level || status=1; wait $$level_140 || status=1; \
	tail -40 $(SIGNOFF_OUT).log; tail -40 $(SIGNOFF_OUT_140).log; \
	tests/check_kit_cells.sh || status=1; \
	for check in final-check scan-shift clock-check enable-budget scan-enable-check topmetal2-check xcheck clock-gating handoff-check handoff-timing; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory compare-streams IHP_NETLIST=$(build)/6_final.v || status=1; \
	$(MAKE) --no-print-directory split-equivalence || status=1; \
	exit $$status

# supply feed points where the chip's TopMetal2 straps are assumed to cross the block
signoff/feed.toml: $(build)/6_final.def flow/feed_points.py
	python3 flow/feed_points.py $(build)/6_final.def $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the kit's density rules on the unfilled block, as figures for the chip's fill; the deck
# exits 1 on the minimum densities that the fill must meet, so only a missing table fails
density_deck := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
density-report: $(build)/6_final.gds
	rm -rf build/density && mkdir -p build/density
	$(check_python) $(density_deck) --path=$(build)/6_final.gds --topcell=halftone_engine --density_only \
	  --density_thr=$(FLOW_THREADS) --run_dir=$(abspath build/density) > build/density/run.log 2>&1 || true
	grep -h 'Density % =' build/density/*density.log | sed 's/.*: //' | tee build/density/table.txt
	test $$(wc -l < build/density/table.txt) -ge 9

# the worst data transitions of a sign-off run's layout at the slow corner, GRADE=140 for that grade's run
GRADE ?= 120
worst-slew:
	SLEW_OUT=$(SIGNOFF_OUT$(suffix_$(GRADE))) SLEW_SDC=constraints/func$(suffix_$(GRADE)).sdc openroad -exit -no_splash -threads 4 flow/worst_slew.tcl

# setup paths by class at one grade's constraints, on a layout and sign-off's slow parasitics
# of it, with the worst paths of each class and each memory's clock lead, read and input slack
# (GRADE=140 for the faster; DIAGNOSIS_DB and DIAGNOSIS_SPEF name another layout)
DIAGNOSIS_DB ?= $(build)/6_final.odb
DIAGNOSIS_SPEF ?= $(SIGNOFF_OUT$(suffix_$(GRADE)))/parasitics/slow_1p08V_125C.spef
.PHONY: grade-diagnosis
grade-diagnosis:
	test -f $(DIAGNOSIS_SPEF) || { echo "grade diagnosis cannot run: no $(DIAGNOSIS_SPEF)"; exit 1; }
	mkdir -p build/diagnosis
	GRADE_DB=$(DIAGNOSIS_DB) GRADE_SPEF=$(DIAGNOSIS_SPEF) GRADE_SDC=constraints/func$(suffix_$(GRADE)).sdc \
	  GRADE_OUT=build/diagnosis/grade_$(GRADE) $(LAYOUT) flow/grade_diagnosis.tcl > build/diagnosis/grade_$(GRADE).log 2>&1 \
	  || { grep -E 'Error|ERROR' build/diagnosis/grade_$(GRADE).log; exit 1; }
	grep -q '^grade diagnosis written' build/diagnosis/grade_$(GRADE).log
	column -t -s "$$(printf '\t')" build/diagnosis/grade_$(GRADE).classes.tsv

# timing groups only, while the layout changes, at one grade (GRADE=140 for the faster)
signoff-timing: layout
	signoff run signoff/halftone_engine$(suffix_$(GRADE)).toml -j $(FLOW_THREADS) --only slack,electrical,clocks --out build/signoff_timing$(suffix_$(GRADE)) \
	  > build/signoff_timing$(suffix_$(GRADE)).log 2>&1; status=$$?; tail -30 build/signoff_timing$(suffix_$(GRADE)).log; exit $$status

final-check: $(build)/6_final.odb
	$(call own_check,$(build)/6_final.odb,$(build)/final_check.log,placed)

# checks of the flow through global placement, as CI runs them
flow-ci: flow-checks floorplan-check check-cases equivalence early

flow-checks: $(build)/3_2_scan_stitch.odb
	$(call flow_check,$(build)/3_2_scan_stitch.odb,constraints/func.sdc,$(build)/check_func.log)
	$(call flow_check,$(build)/3_2_scan_stitch.odb,constraints/shift.sdc,$(build)/check_shift.log)

floorplan-check: $(build)/3_2_scan_stitch.odb
	$(call own_check,$(build)/3_2_scan_stitch.odb,$(build)/floorplan_check.log)

place-check: $(build)/3_3_place.odb
	$(call own_check,$(build)/3_3_place.odb,$(build)/place_check.log,placed)

equivalence: $(build)/3_2_scan_stitch.odb
	$(call prove,$(build)/equivalence,$(build)/3_2_scan_stitch.v,$(RTL),$(build)/synth/stages)

# each check fails on a deliberately bad input
cases := $(build)/cases
check-cases: $(build)/3_2_scan_stitch.odb
	mkdir -p $(cases)
	CHECK_DB=$(build)/3_2_scan_stitch.odb CHECK_SDC=tests/cases/unconstrained.sdc $(LAYOUT_STRICT) flow/check.tcl > $(cases)/unconstrained.log 2>&1 || true
	! grep -q '^flow checks pass' $(cases)/unconstrained.log && grep -q 'm_axis_tvalid' $(cases)/unconstrained.log
	CHECK_DB=$(build)/3_2_scan_stitch.odb CHECK_SDC=tests/cases/unmatched.sdc $(LAYOUT_STRICT) flow/check.tcl > $(cases)/unmatched.log 2>&1 || true
	! grep -q '^flow checks pass' $(cases)/unmatched.log && grep -q 's_axis_tkeep' $(cases)/unmatched.log
	$(LAYOUT) tests/cases/damaged_floorplan.tcl > $(cases)/damage.log 2>&1
	CHECK_DB=$(cases)/damaged.odb CHECK_SDC=constraints/func.sdc $(LAYOUT_STRICT) flow/check.tcl > $(cases)/damaged_flow.log 2>&1 || true
	! grep -q '^flow checks pass' $(cases)/damaged_flow.log
	for finding in 'off the row grid' 'overlaps' 'outside the core' 'not on a POWER net'; do \
	  grep -q "^FAIL.*$$finding" $(cases)/damaged_flow.log || { echo "missed: $$finding"; exit 1; }; done
	CHECK_DB=$(cases)/damaged.odb $(LAYOUT) tests/check_floorplan.tcl > $(cases)/damaged_floorplan.log 2>&1 || true
	! grep -q '^floorplan check passes' $(cases)/damaged_floorplan.log
	for finding in 'keeps 10 um clear' 'faces south' 'rows closer to a memory' 'spine gap' 'pins by side' 'scan chain'; do \
	  grep -q "^FAIL.*$$finding" $(cases)/damaged_floorplan.log || { echo "missed: $$finding"; exit 1; }; done
	$(LAYOUT) tests/cases/tied_register_clock.tcl > $(cases)/tied_clock.log 2>&1
	CHECK_DB=$(cases)/tied_clock.odb CHECK_SDC=constraints/func.sdc $(LAYOUT_STRICT) flow/check.tcl > $(cases)/tied_clock_flow.log 2>&1 || true
	! grep -q '^flow checks pass' $(cases)/tied_clock_flow.log
	grep -A2 '^FAIL unclocked registers: ' $(cases)/tied_clock_flow.log | grep -q '^  u_register_file\..*/CLK$$'
	grep -A2 '^FAIL unclocked registers: ' $(cases)/tied_clock_flow.log | grep -q '^  spare_.*/CLK$$'
	grep -q '^unclocked registers: [1-9][0-9]* spare flip-flops left out' $(cases)/tied_clock_flow.log
	@echo "every check failed on its bad input"

# the final floorplan check on a copy of the final database in which one scan flip-flop's and one
# bank gate's test enable are cut from the scan_en tree; it must fail on both
.PHONY: final-check-case
final-check-case: $(build)/6_final.odb
	mkdir -p $(cases)
	$(LAYOUT) tests/cases/cut_scan_enable.tcl > $(cases)/cut_scan_enable.log 2>&1
	CHECK_DB=$(cases)/cut_scan_enable.odb CHECK_PLACED=1 $(LAYOUT) tests/check_floorplan.tcl > $(cases)/cut_scan_enable_check.log 2>&1 || true
	grep -E '^FAIL' $(cases)/cut_scan_enable_check.log
	! grep -q '^floorplan check passes' $(cases)/cut_scan_enable_check.log
	grep -q '^FAIL scan_en reaches 10213 of 10214 SCE pins and 419 of 420 bank gates' $(cases)/cut_scan_enable_check.log
	@echo "the final floorplan check failed on a scan flip-flop and a bank gate cut from scan_en"

# scan_en into the test enables of the scan flip-flops and bank gates of both clocks in shift
# mode, at each grade and corner, on the hand-off netlist and parasitics
.PHONY: scan-enable-check scan-enable-check-case
scan_enable = $(checks)/scan_enable
scan_enable_run = SCAN_ENABLE_SDC=$(1) SCAN_ENABLE_CORNER=$(2) sta -no_splash -exit tests/check_scan_enable.tcl > $(3) 2>&1
scan-enable-check: $(handoff)/halftone_engine.v $(handoff)/halftone_engine_rc_max.spef
	rm -rf $(scan_enable) && mkdir -p $(scan_enable)
	$(foreach grade,$(grades),$(foreach corner,$(clock_corners),$(call scan_enable_run,constraints/shift$(suffix_$(grade)).sdc,$(corner),$(scan_enable)/$(grade).$(corner).log) & )) wait
	status=0; \
	for grade in $(grades); do for corner in $(clock_corners); do \
	  log=$(scan_enable)/$$grade.$$corner.log; echo "$$grade MHz grade, $$corner"; \
	  grep -E '^(FAIL|scan_en |setup worst|hold worst|scan enable check)' $$log || echo "FAIL no result in $$log"; \
	  grep -q '^scan enable check passes' $$log || status=1; \
	done; done; exit $$status

# release 1.7's shift constraints, which held scan_en at 1: no test enable may be timed
scan-enable-check-case: $(handoff)/halftone_engine.v $(handoff)/halftone_engine_rc_max.spef
	mkdir -p $(scan_enable)/case
	sed -e '/^set_case_analysis 1 \[get_ports test_mode\]/a set_case_analysis 1 [get_ports scan_en]' \
	  -e '/^set_input_delay .*\[get_ports scan_en\]$$/d' constraints/shift.sdc > $(scan_enable)/case/held.sdc
	test "$$(diff constraints/shift.sdc $(scan_enable)/case/held.sdc | grep -c '^[<>]')" -eq 5
	$(call scan_enable_run,$(scan_enable)/case/held.sdc,slow_1p08V_125C,$(scan_enable)/case/held.log) || true
	grep -E '^(FAIL|scan_en tree|scan enable check)' $(scan_enable)/case/held.log
	grep -q '^scan enable check fails' $(scan_enable)/case/held.log
	grep -q '^FAIL [1-9][0-9]* setup or hold checks of test enables are not timed from scan_en' $(scan_enable)/case/held.log
	@echo "the scan enable check failed on constraints that hold scan_en"

# the nearest leaf of each clock with room, and below a gate, for each spare group
spare-leaves: $(build)/6_final.odb
	LEAVES_DB=$(build)/6_final.odb LEAVES_TABLE=$(build)/spare_leaves.tsv $(LAYOUT) flow/spare_leaves.tcl > $(build)/spare_leaves.log 2>&1 || { tail -5 $(build)/spare_leaves.log; exit 1; }
	grep '^spare leaves' $(build)/spare_leaves.log

# Release 1.4's RTL is that of the fold's commit. Its synthesis by the same script is
# proved equal to it, and the synthesized netlist of this tree is proved equal to that
# netlist register by register, with every clock gate read as the enable of its
# flip-flops and copies of a gate allowed: the split changed no function.
release_1_4 := beab12b
golden := build/release_1_4
golden_rtl = $(addprefix $(golden)/,$(RTL))
$(golden)/rtl.sha: FORCE
	mkdir -p $(golden)
	git archive $(release_1_4) rtl | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -rf $(golden)/rtl; git archive $(release_1_4) rtl | tar -x -C $(golden); fi
$(golden)/synth.sha: $(golden)/rtl.sha tools/synth.tcl constraints/func.sdc FORCE
	$(content)
$(golden)/synth/halftone_engine.v: $(golden)/synth.sha
	$(call synthesize,$(golden)/synth,$(golden_rtl))

split-equivalence: $(build)/synth/halftone_engine.v $(golden)/synth/halftone_engine.v
	$(call prove,$(golden)/equivalence,$(golden)/synth/halftone_engine.v,$(golden_rtl),$(golden)/synth/stages)
	$(call prove_netlists,$(build)/split_equivalence,$(golden)/synth/halftone_engine.v,$(build)/synth/halftone_engine.v,$(build)/synth/stages,tools/eqcheck_split.yaml)

# one capture slice of the coverage ports given the delayed answer's enable: the proof must fail
split_case := build/split_case
$(split_case)/synth/halftone_engine.v: $(RTL)
	rm -rf $(split_case) && mkdir -p $(split_case)
	tar -c $(RTL) | tar -x -C $(split_case)
	sed -i 's/\.enable(|reading | !rst_n),/.enable((slice == 1 ? |(captured \& ~captured_waited) : |reading) | !rst_n),/' $(split_case)/rtl/coverage_port.v
	grep -q 'slice == 1 ?' $(split_case)/rtl/coverage_port.v
	$(call synthesize,$(split_case)/synth,$(addprefix $(split_case)/,$(RTL)))
split-equivalence-case-proof: $(split_case)/synth/halftone_engine.v $(golden)/synth/halftone_engine.v
	$(call prove_netlists,$(split_case)/proof,$(golden)/synth/halftone_engine.v,$(split_case)/synth/halftone_engine.v,$(split_case)/synth/stages,tools/eqcheck_split.yaml)
split-equivalence-case: $(split_case)/synth/halftone_engine.v $(golden)/synth/halftone_engine.v
	! $(MAKE) --no-print-directory split-equivalence-case-proof > $(split_case)/proof.log 2>&1
	grep -E 'Verdict: NOT-EQUIVALENT' $(split_case)/proof/run.log | cut -c1-200
	@echo "the split's proof failed on a capture slice given the delayed answer's enable"

# both levels' constraints and taps on the placed layout, side by side on half of the threads each
early_level = signoff run signoff/halftone_engine$(suffix_$(1)).toml -j $(shell echo $$(( ($(FLOW_THREADS) + 1) / 2 ))) \
  --early $(build)/3_2_scan_stitch.def --out build/signoff_early$(suffix_$(1)) > build/signoff_early$(suffix_$(1)).log 2>&1
# The lane gate's copies were chosen on a global placement of the per-unit split, with one
# copy of the quantizer's and the coverage tracker's gate and three of the lane's (FIFO,
# grouper and page configuration), in one pass at gate net weight 16. It is rebuilt in a tree
# of its own from the commit that made the choice, with release 1.5's packer, because the
# output beat's gate was split after the choice. Release 1.5's netlist, with a copy for every
# group, names the groups.
copy_choice := build/copy_choice
copy_choice_tree := $(copy_choice)/tree
copy_choice_commit := 3f0601a
release_1_5 := ba9bfc0
unit_split_edit := -e 's/localparam COPIES = [0-9]*;/localparam COPIES = 1;/' -e "s/COPY_OF = {[^}]*};/COPY_OF = {GROUPS{5'd0}};/"
lane_split_edit := -e 's/localparam COPIES = [0-9]*;/localparam COPIES = 3;/' -e "s/COPY_OF = {[^}]*};/COPY_OF = {{PARTS{5'd2}}, 5'd1, 5'd0};/"

.PHONY: copy-choice
copy-choice: $(copy_choice)/copy_choice.txt

$(copy_choice_tree)/build/flow/synth/halftone_engine.v:
	rm -rf $(copy_choice_tree) && mkdir -p $(copy_choice_tree)/release_1_5
	git archive $(copy_choice_commit) rtl flow tools constraints | tar -x -C $(copy_choice_tree)
	git archive $(release_1_5) rtl | tar -x -C $(copy_choice_tree)/release_1_5
	git show $(release_1_5):rtl/plane_packer.v > $(copy_choice_tree)/rtl/plane_packer.v
	sed -i $(unit_split_edit) $(copy_choice_tree)/rtl/error_quantizer.v $(copy_choice_tree)/rtl/coverage_tracker.v
	sed -i $(lane_split_edit) $(copy_choice_tree)/rtl/halftone_lane.v
	grep -H -E 'localparam (COPIES|\[5\*GROUPS-1:0\] COPY_OF) = ' $(addprefix $(copy_choice_tree)/rtl/,error_quantizer.v coverage_tracker.v halftone_lane.v)
	test "$$(grep -c -E "COPIES = 1;|COPY_OF = \{GROUPS\{5'd0\}\};" $(addprefix $(copy_choice_tree)/rtl/,error_quantizer.v coverage_tracker.v) | grep -c ':2$$')" -eq 2
	test "$$(grep -c -E "COPIES = 3;|COPY_OF = \{\{PARTS\{5'd2\}\}, 5'd1, 5'd0\}" $(copy_choice_tree)/rtl/halftone_lane.v)" -eq 2
	mkdir -p $(copy_choice_tree)/release_1_5/synth $(copy_choice_tree)/build/flow/synth
	cd $(copy_choice_tree) && $(SYNTHESIS) tools/synth.tcl release_1_5/synth $(addprefix release_1_5/,$(RTL)) \
	  > release_1_5/synth/synth.log 2>&1 || { tail -30 release_1_5/synth/synth.log; exit 1; }
	cd $(copy_choice_tree) && $(SYNTHESIS) tools/synth.tcl build/flow/synth $(RTL) \
	  > build/flow/synth/synth.log 2>&1 || { tail -30 build/flow/synth/synth.log; exit 1; }
	grep -h '^Note: \[FLOW-040\]' $(copy_choice_tree)/release_1_5/synth/synth.log $(copy_choice_tree)/build/flow/synth/synth.log

$(copy_choice_tree)/build/flow/3_1_global_place.def: $(copy_choice_tree)/build/flow/synth/halftone_engine.v
	cd $(copy_choice_tree) && $(call lay_out,flow/floorplan.tcl,build/flow/2_1_floorplan.log)
	cd $(copy_choice_tree) && $(call lay_out,flow/scan_swap.tcl,build/flow/2_2_scan_swap.log)
	cd $(copy_choice_tree) && $(call lay_out,flow/pdn.tcl,build/flow/2_3_pdn.log)
	cd $(copy_choice_tree) && $(call lay_out,flow/global_place.tcl,build/flow/3_1_global_place.log)
	grep '^gate nets weighted' $(copy_choice_tree)/build/flow/3_1_global_place.log

# the copy table, and the spread of every gate's loads in the per-unit placement
$(copy_choice)/copy_choice.txt: $(copy_choice_tree)/build/flow/3_1_global_place.def
	cd $(copy_choice_tree) && python3 flow/choose_copies.py --groups release_1_5/synth/halftone_engine.v \
	  --placed build/flow/3_1_global_place.def --limit 180 --report $(abspath $@).new
	mv $@.new $@
	cd $(copy_choice_tree) && python3 flow/gate_spread.py --netlist build/flow/synth/halftone_engine.v \
	  --placed build/flow/3_1_global_place.def > $(abspath $(copy_choice))/gate_spread.txt
	head -5 $(copy_choice)/gate_spread.txt
	grep -E '^([a-z]+: [0-9]+ groups|    localparam)' runs/copy_choice_1_6.txt > $(copy_choice)/recorded.txt
	grep -E '^([a-z]+: [0-9]+ groups|    localparam)' $@ | diff $(copy_choice)/recorded.txt -
	@echo "copy tables as recorded for release 1.6"

early: $(build)/3_2_scan_stitch.odb
	status=0; \
	{ $(call early_level,120); } & level=$$!; { $(call early_level,140); } & level_140=$$!; \
	wait $$level || status=1; wait $$level_140 || status=1; \
	tail -15 build/signoff_early.log; tail -15 build/signoff_early_140.log; exit $$status

clean-flow:
	rm -rf $(build) build/signoff_early build/signoff_early.log build/signoff_early_140 build/signoff_early_140.log

# The wrap of PAGE_COUNT: from a count of 65,534 written into the register by a bench around
# the main one, and the full wrap of 65,536 pages from the ports. Neither runs in sign-off,
# whose bench may not reach inside the design and whose mutant check flattens it.
.PHONY: count-wrap
count-wrap: build/tb/deposit.json
	$(MAKE) --no-print-directory bench-run DESIGN=build/tb/deposit.json SIM_FOLDER=build/tb/deposit_runs RUN="+test=count_wrap +count_deposit"
	$(MAKE) --no-print-directory bench-run DESIGN=design.json SIM_FOLDER=build/tb/wrap_runs RUN=+test=count_wrap

build/tb/deposit.json: design.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open("design.json")); d["bench"]["top"] = "halftone_count_tb"; \
	  d["bench"]["files"].append("tb/halftone_count_tb.sv"); json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

# sky130 reference netlist, its proof and the netlist testbench runs
include tools/reference.mk
include tools/checks.mk
include tools/sim.mk

# the test command of continuous integration
.PHONY: ci
ci:
	tests/ci.sh

# the registers in the latest 1% of each clock's arrival at the slow corner on
# sign-off's parasitics, each with its path from the root and its cause
LATE_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
.PHONY: late-registers power-classes
late-registers: $(build)/6_final.odb
	test -f $(LATE_SPEF) || { echo "late registers cannot run: no $(LATE_SPEF)"; exit 1; }
	LATE_DB=$(build)/6_final.odb LATE_SPEF=$(LATE_SPEF) LATE_OUT=$(build)/late_registers \
	  $(LAYOUT) flow/late_registers.tcl > $(build)/late_registers.log 2>&1 || { grep -E 'Error|ERROR' $(build)/late_registers.log; exit 1; }
	grep -E '^(spread|cause|clk_)' $(build)/late_registers.log

# power by class from sign-off's power run on the final layout
power-classes: $(build)/6_final.odb
	python3 flow/power_classes.py $(SIGNOFF_OUT)/power/instances.tsv $(build)/6_final.def \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib > $(build)/power_classes.txt
	cat $(build)/power_classes.txt

# power by unit and class, and each register bank's load duty and gating saving, from a
# sign-off output folder with a power run (CENSUS_OUT) and the final netlist it timed
CENSUS_OUT ?= build/signoff
power-census: bank-loads
	python3 flow/power_census.py $(CENSUS_OUT) build/tb/bank_loads/run.log $(build)/6_final.v > build/power_census.txt
	cat build/power_census.txt
