DESIGN := iqc_engine
BUILD := build/$(DESIGN)
CONFIG := signoff/$(DESIGN).toml
PYTHON ?= python3
STAGE := $(PYTHON) scripts/stage.py
OPENROAD := openroad -exit -no_init
export TMPDIR := /tmp

RTL := rtl/iqc_pkg.sv $(filter-out rtl/iqc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/func.sdc constraints/shift.sdc
SETUP := flow/setup.tcl
SDC_FAULTS := --fail-on 'STA-[0-9]+.* not found' --fail-on 'unconstrained endpoints'

.PHONY: ci model-test cases bench mutants coverage lane-counts xcheck crossing crossing-fault synth floorplan global-place place clock-tree cts groute route optimize eco final gds handoff feed-points correlation groute-estimate early floorplan-check spares-check spares-fault scan-place clock-report final-clock-report signoff record cell-groups slew-report route-picture picture clean \
  respin-tree respin-cases respin-synth respin-trace respin respin-gds respin-timing respin-equivalence respin-xor respin-xor-fault \
  respin-scan respin-spares respin-checks respin-handoff

ci: model-test cases respin-cases bench mutants coverage lane-counts xcheck crossing crossing-fault place early floorplan-check spares-check spares-fault scan-place feed-points

# model and generated inputs
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tests/cases/generate.py
	git diff --exit-code -- tests/cases

# bench and mutants under sign-off
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/ci-bench

mutants:
	signoff run $(CONFIG) -j 8 --only mutants --out build/signoff/ci-mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/ci-coverage

# the schedule at three and five lanes, outside sign-off
lane-counts:
	scripts/lane_count_sim.sh 3 workload lanes
	scripts/lane_count_sim.sh 5 workload lanes

# no control output unknown after reset, four-state under Icarus
xcheck:
	$(PYTHON) scripts/xcheck.py

# a register reset swept across accesses through the register-port crossing, with
# skewed wire delays, outside sign-off
crossing:
	tests/crossing/run.sh build/crossing

# the same bench must fail with the held request fields under reset again
crossing-fault:
	rm -rf build/crossing_fault
	mkdir -p build/crossing_fault
	cp -r rtl build/crossing_fault/rtl
	patch -s -p1 -d build/crossing_fault < tests/crossing/reset_fields.patch
	if tests/crossing/run.sh --rtl build/crossing_fault/rtl build/crossing_fault/work > build/crossing_fault/run.log 2>&1; then \
	  echo "crossing-fault: the bench passed with the held fields under reset"; exit 1; fi
	grep -q '^CROSSING FAIL' build/crossing_fault/run.log || { echo "crossing-fault: the bench failed without a CROSSING FAIL line"; exit 1; }
	grep '^CROSSING FAIL' build/crossing_fault/run.log | head -3

# flow stages, each redone only when the content of its inputs changes
synth:
	$(STAGE) synth --build $(BUILD) --inputs $(RTL) flow/synth.tcl --outputs $(BUILD)/synth.v -- \
	  yosys -c flow/synth.tcl

floorplan: synth
	$(STAGE) floorplan --build $(BUILD) $(SDC_FAULTS) \
	  --inputs $(BUILD)/synth.v $(SETUP) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(SDC) \
	  --outputs $(BUILD)/floorplan.odb -- $(OPENROAD) flow/floorplan.tcl

global-place: floorplan
	$(STAGE) global_place --build $(BUILD) $(SDC_FAULTS) \
	  --inputs $(BUILD)/floorplan.odb $(SETUP) flow/global_place.tcl $(SDC) \
	  --outputs $(BUILD)/global_place.odb -- $(OPENROAD) flow/global_place.tcl

place: global-place
	$(STAGE) place --build $(BUILD) $(SDC_FAULTS) \
	  --inputs $(BUILD)/global_place.odb $(SETUP) flow/place.tcl flow/spares.tcl flow/scan.tcl flow/reports.tcl $(SDC) \
	  --outputs $(BUILD)/place.odb $(BUILD)/place.v $(BUILD)/scan_chains.txt -- $(OPENROAD) flow/place.tcl

clock-tree: place
	$(STAGE) clock_tree --build $(BUILD) \
	  --inputs $(BUILD)/place.odb $(SETUP) flow/cts.tcl $(SDC) \
	  --outputs $(BUILD)/clock_tree.odb -- $(OPENROAD) flow/cts.tcl

cts: clock-tree
	$(STAGE) cts --build $(BUILD) $(SDC_FAULTS) \
	  --inputs $(BUILD)/clock_tree.odb $(SETUP) flow/repair.tcl flow/hold.tcl flow/reports.tcl $(SDC) \
	  --outputs $(BUILD)/cts.odb -- $(OPENROAD) flow/repair.tcl

groute: cts
	$(STAGE) groute --build $(BUILD) $(SDC_FAULTS) \
	  --inputs $(BUILD)/cts.odb $(SETUP) flow/groute.tcl flow/hold.tcl flow/reports.tcl scripts/merge_spef.py $(SDC) \
	  --outputs $(BUILD)/groute.odb -- $(OPENROAD) flow/groute.tcl

route: groute
	$(STAGE) route --build $(BUILD) \
	  --inputs $(BUILD)/groute.odb $(SETUP) flow/route.tcl \
	  --outputs $(BUILD)/route.odb -- $(OPENROAD) flow/route.tcl

# repair on extracted parasitics with margins for the full route that ends it
optimize: route
	$(STAGE) optimize --build $(BUILD) $(SDC_FAULTS) \
	  --inputs $(BUILD)/route.odb $(SETUP) flow/optimize.tcl flow/post_route.tcl flow/reports.tcl $(SDC) \
	  --outputs $(BUILD)/optimize.odb $(BUILD)/optimize_1_slow.spef $(BUILD)/optimize_1_typ.spef $(BUILD)/optimize_1_fast.spef -- \
	  $(OPENROAD) flow/optimize.tcl

# hold, setup, slew and capacitance on the optimization's extraction, only the changed nets routed again
eco: optimize
	$(STAGE) eco --build $(BUILD) $(SDC_FAULTS) \
	  --inputs $(BUILD)/optimize.odb $(BUILD)/optimize_1_slow.spef $(BUILD)/optimize_1_typ.spef $(BUILD)/optimize_1_fast.spef \
	    $(SETUP) flow/eco.tcl flow/post_route.tcl flow/wires.tcl flow/reports.tcl $(SDC) \
	  --outputs $(BUILD)/eco.odb -- $(OPENROAD) flow/eco.tcl

final: eco
	$(STAGE) final --build $(BUILD) \
	  --inputs $(BUILD)/eco.odb $(SETUP) flow/final.tcl \
	  --outputs $(BUILD)/final.odb $(BUILD)/final.def -- $(OPENROAD) flow/final.tcl

# The platform's layer file gets the LEF paths at run time, and the kit's cell
# and macro streams are merged under the routed DEF.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist,$(KIT)/sg13g2_sram/lef/$(macro).lef)
GDS_IN := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist,$(KIT)/sg13g2_sram/gds/$(macro).gds)

# the kit's SRAM streams hold these bit-cell frame cells empty
SRAM_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

gds: final
	sed 's|<lef-files></lef-files>|$(foreach lef,$(LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt > $(BUILD)/klayout.lyt
	$(STAGE) gds --build $(BUILD) --inputs $(BUILD)/final.def $(BUILD)/klayout.lyt --outputs $(BUILD)/final.gds -- \
	  env GDS_ALLOW_EMPTY='$(SRAM_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def -rd in_files="$(GDS_IN)" \
	  -rd seal_file="" -rd out_file=$(BUILD)/final.gds -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py

# Hand-off views, one session a corner. The slow session also writes the
# abstract, the netlist and the constraints.
HANDOFF := $(BUILD)/handoff

handoff: final gds
	$(STAGE) handoff_slow --build $(BUILD) $(SDC_FAULTS) \
	  --inputs $(BUILD)/final.odb $(SETUP) flow/handoff.tcl $(SDC) \
	  --outputs $(HANDOFF)/iqc_engine.lef $(HANDOFF)/iqc_engine.v $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc \
	    $(HANDOFF)/iqc_engine_slow.lib $(HANDOFF)/iqc_engine_slow.spef -- \
	  env HANDOFF_CORNER=slow $(OPENROAD) flow/handoff.tcl
	for corner in typ fast; do \
	  $(STAGE) handoff_$$corner --build $(BUILD) $(SDC_FAULTS) \
	    --inputs $(BUILD)/final.odb $(SETUP) flow/handoff.tcl $(SDC) \
	    --outputs $(HANDOFF)/iqc_engine_$$corner.lib $(HANDOFF)/iqc_engine_$$corner.spef -- \
	    env HANDOFF_CORNER=$$corner $(OPENROAD) flow/handoff.tcl || exit 1; \
	done
	cp $(BUILD)/final.gds $(HANDOFF)/iqc_engine.gds

# Metal respin of both late changes on the base's final routed database. The
# patches apply to a copy of the RTL, the bench, the model and its cases and the
# synthesis script, and that copy is synthesized for the equivalence checks.
RESPIN := build/$(DESIGN)_respin
RESPIN_TREE := $(RESPIN)/tree
RESPIN_CONFIG := signoff/$(DESIGN)_respin.toml
RESPIN_PATCHES := eco/round_half_up.patch eco/round_half_up_bench.patch eco/iteration_flags.patch eco/iteration_flags_bench.patch
RESPIN_SYNTH := $(RESPIN_TREE)/build/$(DESIGN)/synth.v
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

respin-tree:
	rm -rf $(RESPIN_TREE)/rtl $(RESPIN_TREE)/tb $(RESPIN_TREE)/flow $(RESPIN_TREE)/model $(RESPIN_TREE)/tests
	mkdir -p $(RESPIN_TREE)/flow
	cp -r rtl tb model tests $(RESPIN_TREE)/
	cp flow/synth.tcl $(RESPIN_TREE)/flow/
	for patch in $(RESPIN_PATCHES); do patch -s -p1 -d $(RESPIN_TREE) < $$patch || exit 1; done

# the patched cases against the patched model
respin-cases: respin-tree
	rm -rf $(RESPIN)/cases
	cp -r $(RESPIN_TREE)/tests/cases $(RESPIN)/cases
	$(PYTHON) $(RESPIN_TREE)/tests/cases/generate.py
	diff -r -x __pycache__ $(RESPIN)/cases $(RESPIN_TREE)/tests/cases

respin-synth: respin-tree
	$(STAGE) respin_synth --build $(RESPIN) --inputs $(addprefix $(RESPIN_TREE)/,$(RTL)) $(RESPIN_TREE)/flow/synth.tcl \
	  --outputs $(RESPIN_SYNTH) -- yosys -c $(RESPIN_TREE)/flow/synth.tcl

respin-trace: final
	$(STAGE) respin_trace --build $(RESPIN) --inputs $(BUILD)/final.odb eco/trace_nets.py eco/pair_registers.py \
	  --outputs $(RESPIN)/traced_nets.txt -- $(PYTHON) eco/trace_nets.py $(BUILD)/final.odb $(CELL_LIB) --out $(RESPIN)/traced_nets.txt

respin: respin-trace
	$(STAGE) respin --build $(RESPIN) \
	  --inputs $(BUILD)/final.odb $(RESPIN)/traced_nets.txt $(SETUP) eco/respin.tcl flow/wires.tcl eco/round_half_up.tcl eco/iteration_flags.tcl $(SDC) \
	  --outputs $(RESPIN)/final.odb $(RESPIN)/final.def $(RESPIN)/final.v $(RESPIN)/iteration_flags_flops.txt $(RESPIN)/respin_nets.txt -- \
	  env FLOW_BUILD=$(RESPIN) RESPIN_BASE=$(BUILD)/final.odb $(OPENROAD) eco/respin.tcl

# the respin's views, one session a corner as for the base
respin-handoff: respin-gds
	for corner in slow typ fast; do \
	  $(STAGE) respin_handoff_$$corner --build $(RESPIN) $(SDC_FAULTS) \
	    --inputs $(RESPIN)/final.odb $(SETUP) flow/handoff.tcl $(SDC) \
	    --outputs $(RESPIN)/handoff/iqc_engine_$$corner.lib $(RESPIN)/handoff/iqc_engine_$$corner.spef -- \
	    env FLOW_BUILD=$(RESPIN) HANDOFF_CORNER=$$corner $(OPENROAD) flow/handoff.tcl || exit 1; \
	done
	cp $(RESPIN)/final.gds $(RESPIN)/handoff/iqc_engine.gds

respin-gds: respin
	sed 's|<lef-files></lef-files>|$(foreach lef,$(LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt > $(RESPIN)/klayout.lyt
	$(STAGE) respin_gds --build $(RESPIN) --inputs $(RESPIN)/final.def $(RESPIN)/klayout.lyt --outputs $(RESPIN)/final.gds -- \
	  env GDS_ALLOW_EMPTY='$(SRAM_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(RESPIN)/final.def -rd in_files="$(GDS_IN)" \
	  -rd seal_file="" -rd out_file=$(RESPIN)/final.gds -rd tech_file=$(RESPIN)/klayout.lyt \
	  -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py

# the respin's own checks: carry-in slack without case analysis, equivalence
# with the patched RTL, base layers against the base's GDS, scan shift, spares left
respin-timing: respin
	$(LISTED) respin-timing -- $(STAGE) respin_timing --build $(RESPIN) $(SDC_FAULTS) \
	  --inputs $(RESPIN)/final.odb $(RESPIN)/iteration_flags_flops.txt $(SETUP) eco/respin_timing.tcl $(SDC) \
	  --outputs $(RESPIN)/carry_in.rpt $(RESPIN)/final_slow.spef $(RESPIN)/final_fast.spef -- \
	  env FLOW_BUILD=$(RESPIN) $(OPENROAD) eco/respin_timing.tcl

respin-equivalence: respin respin-synth
	env ECO_GOLD=$(RESPIN_SYNTH) ECO_GATE=$(RESPIN)/final.v ECO_FLOPS=$(RESPIN)/iteration_flags_flops.txt \
	  ECO_WORK=$(RESPIN)/equivalence yosys -q -c eco/equivalence.tcl

respin-xor: gds respin-gds
	$(PYTHON) scripts/base_layer_xor.py $(BUILD)/final.gds $(RESPIN)/final.gds

# the XOR must fail on the respin's GDS with one cell moved by a site
respin-xor-fault: respin-gds
	$(PYTHON) scripts/move_one_cell.py $(RESPIN)/final.gds $(RESPIN)/moved_cell.gds
	if $(PYTHON) scripts/base_layer_xor.py $(BUILD)/final.gds $(RESPIN)/moved_cell.gds; then \
	  echo "respin-xor-fault: the XOR passed a GDS with a moved cell"; exit 1; fi

respin-scan: respin
	$(PYTHON) scripts/scan_shift_sim.py $(RESPIN)/final.v $(BUILD)/scan_chains.txt --work $(RESPIN)/scan_shift

respin-spares: respin
	$(LISTED) respin-spares-check -- $(PYTHON) scripts/check_spares.py $(RESPIN)/final.odb --tree --respin

respin-checks: respin-cases respin-timing respin-equivalence respin-xor respin-xor-fault respin-scan respin-spares respin-handoff

# feed points for static IR drop, generated from the grid and committed
feed-points: floorplan
	$(PYTHON) scripts/feed_points.py $(BUILD)/floorplan.odb signoff/$(DESIGN).power.toml
	git diff --exit-code -- signoff/$(DESIGN).power.toml

# checks on the placed design
early: place
	signoff run $(CONFIG) --early $(BUILD)/place.odb --out build/signoff/ci-early

# own checks, failures held to their rows in signoff/pending
LISTED := $(PYTHON) scripts/listed.py

floorplan-check: place
	$(LISTED) floorplan-check -- $(PYTHON) scripts/check_floorplan.py $(BUILD)/place.odb $(BUILD)/floorplan.odb

spares-check: place
	$(LISTED) spares-check -- $(PYTHON) scripts/check_spares.py $(BUILD)/place.odb

# the spare check, run through listed.py with signoff/pending as in CI, must fail on coverage once the
# clusters at the pin edge of a two-port macro, or those farthest from every macro, are gone
spares-fault: place
	$(PYTHON) scripts/spares_fault.py $(BUILD)/place.odb $(BUILD)/spares_fault

scan-place: place
	$(PYTHON) scripts/scan_shift_sim.py $(BUILD)/place.v $(BUILD)/scan_chains.txt --work $(BUILD)/scan_shift_place

# clock tree at each corner against the specification's targets, on the
# database of CLOCK_STAGE (cts by default)
CLOCK_STAGE ?= cts
clock-report:
	scripts/clock_reports.sh $(CLOCK_STAGE)

# the same on the final database with sign-off's extraction at each corner, after
# the base's sign-off has written it; misses held to signoff/pending
final-clock-report: final
	$(LISTED) final-clock-report -- scripts/clock_reports.sh final build/signoff/$(DESIGN)/parasitics

# sign-off of the routed design: the project's own checks, then the command
signoff: gds handoff xcheck
	$(LISTED) final-floorplan-check -- $(PYTHON) scripts/check_floorplan.py $(BUILD)/final.odb $(BUILD)/floorplan.odb
	$(LISTED) final-spares-check -- $(PYTHON) scripts/check_spares.py $(BUILD)/final.odb --tree
	$(PYTHON) scripts/scan_shift_sim.py $(BUILD)/final.v $(BUILD)/scan_chains.txt --work $(BUILD)/scan_shift_final
	status=0; \
	signoff run $(CONFIG) -j 8 --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) correlation || status=1; \
	$(MAKE) final-clock-report || status=1; \
	$(MAKE) respin-checks || status=1; \
	signoff run signoff/$(DESIGN)_respin.toml -j 8 --out build/signoff/$(DESIGN)_respin || status=1; \
	exit $$status

# closure item C1: the flow's estimates against sign-off's extraction on the final
# database (flow/correlate.tcl), after the base's sign-off has written its SPEF;
# short nets take the placement estimate in the merged one under 5 fF
CORRELATION := $(BUILD)/correlation
SIGNOFF_SPEF := build/signoff/$(DESIGN)/parasitics/slow_1p08V_125C.spef
CORRELATE_RUN = scripts/correlate.sh $(CORRELATION)
correlation: final
	test -f $(SIGNOFF_SPEF) || { echo "correlation: $(SIGNOFF_SPEF) is missing: run the base's sign-off first"; exit 1; }
	rm -rf $(CORRELATION)
	mkdir -p $(CORRELATION)
	$(CORRELATE_RUN) extracted $(SIGNOFF_SPEF)
	$(CORRELATE_RUN) estimated
	$(CORRELATE_RUN) placement
	$(CORRELATE_RUN) spefs
	$(PYTHON) scripts/merge_spef.py $(CORRELATION)/spefs_groute_slow.spef $(CORRELATION)/spefs_placement_slow.spef 5 $(CORRELATION)/merged_slow.spef
	$(CORRELATE_RUN) merged $(CORRELATION)/merged_slow.spef
	$(LISTED) correlation -- $(PYTHON) scripts/correlation.py $(CORRELATION)/extracted.txt.endpoints \
	  global-route-estimate=$(CORRELATION)/merged.txt.endpoints \
	  --shown plain-global-route-estimate=$(CORRELATION)/estimated.txt.endpoints --shown placement-estimate=$(CORRELATION)/placement.txt.endpoints

# the global-route stage's result on its plain estimate and on the merged one it
# repairs on, timed with sign-off's cell library (runs/correlation-2.rst)
GROUTE_ESTIMATE := $(BUILD)/groute_estimate
groute-estimate: groute
	rm -rf $(GROUTE_ESTIMATE)
	mkdir -p $(GROUTE_ESTIMATE)
	CORRELATE_STAGE=groute scripts/correlate.sh $(GROUTE_ESTIMATE) estimated
	CORRELATE_STAGE=groute scripts/correlate.sh $(GROUTE_ESTIMATE) spefs
	$(PYTHON) scripts/merge_spef.py $(GROUTE_ESTIMATE)/spefs_groute_slow.spef $(GROUTE_ESTIMATE)/spefs_placement_slow.spef 5 $(GROUTE_ESTIMATE)/merged_slow.spef
	CORRELATE_STAGE=groute scripts/correlate.sh $(GROUTE_ESTIMATE) merged $(GROUTE_ESTIMATE)/merged_slow.spef

# figures of the last whole sign-off of both revisions, which its record check holds later runs to
record:
	$(PYTHON) scripts/record_figures.py build/signoff/$(DESIGN)/report.json build/signoff/$(DESIGN)_respin/report.json

# the ten worst data-pin transitions of the final database on sign-off's extraction, each corner in a session of
# its own (flow/slew_report.tcl), a figure for the run records
slew-report: final
	for entry in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  corner=$${entry%%:*}; spef=build/signoff/$(DESIGN)/parasitics/$${entry#*:}.spef; \
	  test -f $$spef || { echo "slew-report: $$spef is missing: run the base's sign-off first"; exit 1; }; \
	  CLOCK_STAGE=final CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef $(OPENROAD) flow/slew_report.tcl > $(BUILD)/slew_final_$$corner.log 2>&1 \
	    || { tail -3 $(BUILD)/slew_final_$$corner.log; exit 1; }; \
	  cat $(BUILD)/slew_final_$$corner.rpt; \
	done

# cells, area and power by group (registers, logic, clock tree, repair, spares, hold, antenna) from the base's
# sign-off instance powers; prints a list-table for the run records
cell-groups:
	$(PYTHON) scripts/cell_groups.py build/signoff/$(DESIGN)/power/instances.tsv $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --rst

route-picture: gds
	klayout -zz -r scripts/gds_picture.py -rd gds=$(BUILD)/final.gds -rd picture=runs/route.png

picture: place
	PICTURE_DB=$(BUILD)/place.odb PICTURE_BOXES=$(BUILD)/place_boxes.txt $(OPENROAD) flow/picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/place_boxes.txt -rd picture=runs/place.png

clean:
	rm -rf $(BUILD)
