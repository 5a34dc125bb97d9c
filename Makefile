# Physical design through OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 12
OPENROAD  ?= openroad

design_config := $(CURDIR)/flow/config.mk
flow_work     := $(CURDIR)/build/fft_engine_1g2/flow
flow_results  := $(flow_work)/results/asap7/fft_engine/base
stamps        := $(flow_work)/stamps
flow_handoff  := build/fft_engine_1g2

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin.
dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

rtl_files ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))

orfs_settings := DESIGN_CONFIG=$(design_config) WORK_HOME=$(flow_work) \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES='$(rtl_files)' DONT_USE_CELLS='$(dont_use)'
# Plain make, not $(MAKE): make -n would otherwise run the stage lines and
# write stamps for stages that never ran. -j1: the flow's steps depend on one another through files its
# Makefile does not name, so a -j of the calling make must not reach it.
orfs := make -j1 --no-print-directory -f $(FLOW_HOME)/Makefile $(orfs_settings)

# Every file that the flow's SDC reads: the periods come from the design description, and the port budgets use
# the sign-off command's own SDC procedures.
flow_configs     := flow/config.mk designs/fft_engine_1g2.json
flow_sdc         := constraints/flow.sdc constraints/block.sdc constraints/periods.tcl constraints/derate.sdc \
  /opt/signoff/sdc.tcl
flow_constraints := $(sort $(wildcard constraints/*.sdc constraints/*.tcl)) /opt/signoff/sdc.tcl
synth_inputs     := $(rtl_files) $(flow_configs) $(flow_sdc) flow/scripts/synth_names.tcl
layout_inputs    := $(flow_configs) $(flow_constraints)

# each stage's own hook scripts
scripts := flow/scripts
floorplan_inputs := $(layout_inputs) $(addprefix $(scripts)/,outline.tcl pins.tcl floorplan.tcl scan_replace.tcl macros.tcl pdn.tcl)
place_inputs     := $(layout_inputs) $(addprefix $(scripts)/,scan_stitch.tcl spares.tcl)
cts_inputs       := $(layout_inputs) $(addprefix $(scripts)/,cts_pre.tcl cts_post.tcl port_clocks.tcl clock_slew.tcl scan_order.tcl)
route_inputs     := $(layout_inputs) $(addprefix $(scripts)/,grt_pre.tcl grt_layers.tcl)
final_inputs     := $(layout_inputs) $(scripts)/upper_layer_rc.tcl

# A stage runs again when the content of its inputs, its settings or the stage
# before it has changed. Its stamp holds the hash that it was built from.
# Comment lines are left out of the hash, so that editing them costs no run.
# $(1) stage, $(2) input files, $(3) stamp of the stage before, $(4) ORFS steps
define run_stage
	@mkdir -p $(stamps) $(flow_handoff)
	@hash=$$( { for file in $(2); do echo $$file; sed '/^[[:space:]]*#/d' $$file; done; \
	  echo "$(orfs_settings) $(MAKEOVERRIDES)"; cat $(3) /dev/null; } | sha256sum | cut -c1-64 ); \
	if [ -f $(stamps)/$(1) ] && [ "$$(cat $(stamps)/$(1))" = "$$hash" ]; then \
	  echo "$(1) is up to date"; \
	else \
	  rm -f $(stamps)/$(1) && \
	  $(orfs) $(4) && \
	  echo $$hash > $(stamps)/$(1); \
	fi
endef

.PHONY: synth floorplan place cts global-route route final check-floorplan test-check-floorplan check-floorplan-final test-check-floorplan-final clean-flow test ci model model-check own-checks early power views read-views test-read-views signoff

synth:
	@test -n "$(rtl_files)" || { echo "no RTL in rtl/"; exit 1; }
	$(call run_stage,synth,$(synth_inputs),,do-yosys-canonicalize do-yosys do-1_synth)
	cp $(flow_results)/1_2_yosys.v $(flow_handoff)/synth.v

floorplan: synth
	$(call run_stage,floorplan,$(floorplan_inputs),$(stamps)/synth,do-floorplan)
	cp $(flow_results)/2_floorplan.odb $(flow_handoff)/floorplan.odb

place: floorplan
	$(call run_stage,place,$(place_inputs),$(stamps)/floorplan,do-place)
	cp $(flow_results)/3_place.odb $(flow_handoff)/placed.odb
	cp $(flow_results)/3_place.sdc $(flow_handoff)/placed.sdc

cts: place
	$(call run_stage,cts,$(cts_inputs),$(stamps)/place,do-cts)
	cp $(flow_results)/4_cts.odb $(flow_handoff)/cts.odb

# global route, to judge a placement and its tree before the detailed route starts from it
global-route: cts
	$(call run_stage,global_route,$(route_inputs),$(stamps)/cts,do-grt)
	cp $(flow_results)/5_1_grt.odb $(flow_handoff)/grt.odb

route: global-route
	$(call run_stage,route,$(route_inputs),$(stamps)/global_route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(flow_results)/5_route.odb $(flow_handoff)/routed.odb

# The final stage ends with the ECO stage (flow/scripts/eco_stage.sh): the routed block is timed in both modes at
# SS and FF with its extracted parasitics and the sign-off SDC, and what misses is fixed by threshold-voltage
# swaps, then by buffers or sizing with the changed nets routed again. The GDS is written from the result.
final_inputs += $(addprefix $(scripts)/,eco_stage.sh eco_load.tcl eco_check.tcl eco_fix.tcl eco_route.tcl)
eco_steps := do-finish && $(scripts)/eco_stage.sh $(flow_results) $(orfs) && $(orfs) do-gds

final: route
	$(call run_stage,final,$(final_inputs),$(stamps)/route,$(eco_steps))
	NAMES_IN_ODB=$(flow_results)/6_final.odb NAMES_OUT_ODB=$(flow_handoff)/final.odb \
	  NAMES_OUT_VERILOG=$(flow_handoff)/final.v $(OPENROAD) -no_init -exit flow/scripts/verilog_names.tcl
	cp $(flow_results)/6_final.gds $(flow_handoff)/final.gds
	cp $(flow_results)/6_final.sdc $(flow_handoff)/final.sdc
	cp $(flow_results)/6_final.spef $(flow_handoff)/final.spef
	cp $(flow_results)/eco/changes.txt $(flow_handoff)/eco_changes.txt
	rm -f $(flow_handoff)/eco_misses.txt
	if [ -f $(flow_results)/eco/misses.txt ]; then cp $(flow_results)/eco/misses.txt $(flow_handoff)/eco_misses.txt; fi

check-floorplan: place
	CHECK_STAGE=placed CHECK_ODB=$(flow_handoff)/placed.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a copy of the placed design whose die is no longer
# the square and one of whose scan chains is cut at a lockup latch.
test-check-floorplan: place
	CHECK_ODB=$(flow_handoff)/placed.odb BAD_ODB=$(flow_handoff)/bad_outline.odb \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan_bad_outline.tcl
	CHECK_STAGE=placed CHECK_ODB=$(flow_handoff)/bad_outline.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(flow_handoff)/bad_outline.log 2>&1; test $$? -ne 0
	grep -q "^FAIL: die is the square" $(flow_handoff)/bad_outline.log
	grep -q "^FAIL: .* of 8 chains from scan_in to scan_out" $(flow_handoff)/bad_outline.log
	@echo "check_floorplan rejects the wrong outline and the broken chain"

# the same check on the final database: utilization is reported without a bound, the rest holds as placed
check-floorplan-final: final
	CHECK_STAGE=final CHECK_ODB=$(flow_handoff)/final.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# and it must fail on a copy of the final database with a cell in the notch and a chain cut at a lockup latch
test-check-floorplan-final: final
	BAD_KIND=notch CHECK_ODB=$(flow_handoff)/final.odb BAD_ODB=$(flow_handoff)/bad_final.odb \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan_bad_outline.tcl
	CHECK_STAGE=final CHECK_ODB=$(flow_handoff)/bad_final.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(flow_handoff)/bad_final.log 2>&1; test $$? -ne 0
	grep -q "^FAIL: no instance in the notch" $(flow_handoff)/bad_final.log
	grep -q "^FAIL: .* of 8 chains from scan_in to scan_out" $(flow_handoff)/bad_final.log
	rm -f $(flow_handoff)/bad_final.odb
	@echo "check_floorplan rejects a cell in the notch and the broken chain on the final database"

clean-flow:
	rm -rf $(flow_work) $(flow_handoff)

# Checks that CI runs on every landing (the README's test command)
SIGNOFF ?= signoff
config := signoff/fft_engine_1g2.toml

test: ci

# The checks run side by side in one make: the sign-off checks of the RTL and bench and the bench with assertions
# need no flow, the own checks need only synthesis, and the floorplan checks and the early sign-off share the placed
# database. The jobs' output interleaves. The flow through placement is the longest part. Eight jobs cover the flow
# and every check that can run beside it, so that no flow stage waits for a free job, and those checks run at a lower
# priority. The flow's own make is called with -j1, so it runs its steps one at a time as without -j (it would
# otherwise take -j8 from MAKEFLAGS and start the synthesis steps together).
# SKIP_REPORT_METRICS leaves out the flow's timing and area reports after each stage, six to eight of CI's minutes.
# The databases come out the same. The setting goes into the stages' stamps, so a later make signoff builds them
# again with their reports.
ci:
	$(MAKE) -j8 ci-parts SKIP_REPORT_METRICS=1

.PHONY: ci-parts ci-signoff
ci-parts: model-check own-checks ci-signoff bench-assertions test-bench-assertions check-floorplan \
  test-check-floorplan early make-vars-check
ci-parts: lower_priority := nice -n 10

ci-signoff:
	$(lower_priority) $(SIGNOFF) run $(config) --only lock,design,bench,coverage,mutants

early: place
	$(SIGNOFF) run $(config) --early $(flow_handoff)/placed.odb

# no variable of this Makefile is given a value twice (a recipe reads the last one, also above it), and a copy
# with a second assignment must fail
.PHONY: make-vars-check
make-vars-check:
	python3 scripts/make_vars_check.py
	! python3 scripts/make_vars_check.py --bad-input > /dev/null

# the model against a floating-point 3D DFT, and the committed vectors against the model
model-check:
	$(lower_priority) python3 model/check_model.py
	$(lower_priority) python3 model/test_cases.py

.PHONY: bench-assertions test-bench-assertions
bench_assertions_work := build/bench_assertions

# the bench with the RTL's own assertions compiled in (--assert), each failure named by its file and line
bench-assertions:
	$(lower_priority) python3 scripts/bench_assertions.py $(bench_assertions_work)

# and on a copy of the RTL without the sequencer's stage-turn wait, where the macro's assertion must fire
test-bench-assertions:
	mkdir -p $(bench_assertions_work)
	! $(lower_priority) python3 scripts/bench_assertions.py --bad-input $(bench_assertions_work) > $(bench_assertions_work)/bad_input.txt
	grep -q "^FAIL: bench_assertions: bad input: assertion rtl/sram_128x64.sv:[0-9]* fired .*read and write of the single port in one cycle" $(bench_assertions_work)/bad_input.txt
	@echo "bench_assertions catches a read and a write that meet on one macro"

# regenerates tests/cases/ from the model, then model-checks the exchange link (outside CI: several minutes)
model:
	python3 model/gen_cases.py
	command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model/murphi

# equivalence proofs of the surviving mutants, each also run on its opposite change, which must fail (outside CI:
# about two minutes)
.PHONY: mutant-proofs
mutant_proofs_work := build/mutant_proofs
mutant-proofs:
	formal/mutants/run.sh $(mutant_proofs_work)

# the project's own checks of what the sign-off command does not measure; each must also fail on its bad input
own-checks: synth
	$(lower_priority) python3 scripts/reset_x_check.py
	! $(lower_priority) python3 scripts/reset_x_check.py --skip-reset > /dev/null
	$(lower_priority) python3 scripts/gating_share.py $(flow_handoff)/synth.v
	! $(lower_priority) python3 scripts/gating_share.py --example > /dev/null
	$(lower_priority) python3 scripts/vt_share.py $(flow_handoff)/synth.v
	! $(lower_priority) python3 scripts/vt_share.py --example > /dev/null

# Hold cells by kind of endpoint after the tree and after global route, and the bound of release 1.2 on the
# final database: at most 1,700 hold cells and 48,600 placed cells, spares aside (doc/plan.rst, Release 1.2).
# The same count must fail on a copy with 2,000 more hold cells.
.PHONY: hold-cells test-hold-cells
hold_count := $(OPENROAD) -no_init -exit scripts/hold_cells.tcl
hold-cells: final
	HOLD_ODB=$(flow_handoff)/cts.odb HOLD_STAGE=tree $(hold_count)
	HOLD_ODB=$(flow_results)/5_1_grt.odb HOLD_STAGE="global route" $(hold_count)
	HOLD_ODB=$(flow_handoff)/final.odb HOLD_STAGE=final HOLD_MAX=1700 PLACED_MAX=48600 $(hold_count)

test-hold-cells: final
	! HOLD_ODB=$(flow_handoff)/final.odb HOLD_STAGE=final HOLD_MAX=1700 PLACED_MAX=48600 HOLD_BAD_INPUT=2000 \
	  $(hold_count) > $(flow_handoff)/hold_cells_bad.log 2>&1
	grep -q "^FAIL: hold_cells: [0-9]* hold cells, above 1700" $(flow_handoff)/hold_cells_bad.log
	@echo "hold_cells rejects 2,000 more hold cells"

# The die, core and every pin's shapes of the final database against release 1.2's, whose outline, pins and pin
# order this release keeps and whose ECO (release 1.3) kept them too: release 1.2's floorplan is built from its
# commit in a clone of its own. The comparison must fail on a copy with one pin moved by a track.
.PHONY: compare-pins test-compare-pins
release_1_2 := build/release_1_2
release_1_2_floorplan := $(release_1_2)/build/fft_engine/floorplan.odb
compare_pins := PINS_REFERENCE=$(release_1_2_floorplan) PINS_ODB=$(flow_handoff)/final.odb $(OPENROAD) -no_init -exit \
  scripts/compare_pins.tcl
$(release_1_2_floorplan):
	rm -rf $(release_1_2) && git clone -q . $(release_1_2) && git -C $(release_1_2) checkout -q c7806b1
	$(MAKE) -C $(release_1_2) floorplan

compare-pins: final $(release_1_2_floorplan)
	$(compare_pins)

test-compare-pins: final $(release_1_2_floorplan)
	! PINS_BAD_INPUT=1 $(compare_pins) > $(flow_handoff)/compare_pins_bad.log 2>&1
	grep -q "^FAIL: compare_pins: 1 pins differ .*exch_in_valid" $(flow_handoff)/compare_pins_bad.log
	@echo "compare_pins rejects a pin moved by a track"

# The hand-off LEF's size and pins against release 1.2's die and pins (its floorplan, as above), which release
# 1.3's LEF kept; make views first. The comparison must fail on a copy of the LEF with one pin moved by a track.
.PHONY: compare-lef test-compare-lef
compare_lef := PINS_REFERENCE=$(release_1_2_floorplan) $(OPENROAD) -no_init -exit scripts/compare_pins.tcl
compare-lef: $(release_1_2_floorplan)
	PINS_LEF=$(views_dir)/fft_engine.lef $(compare_lef)

test-compare-lef: $(release_1_2_floorplan)
	awk '{ if ($$0 == "  PIN exch_in_valid") pin = 1; if ($$0 == "  END exch_in_valid") pin = 0; \
	  if (pin && $$1 == "RECT" && !moved) { $$3 = sprintf("%.3f", $$3 + 0.036); $$5 = sprintf("%.3f", $$5 + 0.036); moved = 1 } \
	  print }' $(views_dir)/fft_engine.lef > $(flow_handoff)/compare_lef_bad.lef
	! PINS_LEF=$(flow_handoff)/compare_lef_bad.lef $(compare_lef) > $(flow_handoff)/compare_lef_bad.log 2>&1
	grep -q "^FAIL: compare_pins: 1 LEF pins differ .*exch_in_valid" $(flow_handoff)/compare_lef_bad.log
	@echo "compare_pins rejects a LEF with a pin moved by a track"

# power at idle, partial and full load and with stretched rounds, one report a load in build/power/, from the
# final netlist, its parasitics and the bench's activity windows; then the same ratios with the full and idle
# reports exchanged, which must fail
power: final
	python3 scripts/power_loads.py
	! python3 scripts/power_loads.py --reports-only --swap-windows > build/power/swapped.txt
	grep -q "^FAIL: power_idle" build/power/swapped.txt

# hand-off views: LEF and Liberty of the block, written in one OpenROAD run a corner so that each view keeps its own
# corner's delays, beside the final GDS, netlist, SPEF and SDC. The views are written in a flow variant of their
# own, from the final database and SPEF and from the final SDC without its set_driving_cell, since
# write_timing_model would count the input driver, clock ports included, into every arc of the view.
# Every view is then gathered in build/views/ under the block's name: the LEF with the notch left free
# (scripts/views_lef.tcl), the SPEF of each corner where sign-off has extracted them from this database and
# else the final SPEF for all, and an SDC a mode that stands alone (scripts/views_sdc.tcl).
views_results := $(flow_work)/results/asap7/fft_engine/views
views_dir     := build/views
signoff_spef  := build/signoff/fft_engine_1g2/parasitics
views: final
	rm -rf $(views_results) && mkdir -p $(views_results)
	ln -s $(flow_results)/6_final.odb $(flow_results)/6_final.spef $(views_results)/
	sed '/^set_driving_cell/d' $(flow_results)/6_final.sdc > $(views_results)/6_final.sdc
	for corner in WC BC; do \
	  make --no-print-directory -f $(FLOW_HOME)/Makefile $(orfs_settings) FLOW_VARIANT=views CORNERS=$$corner \
	    do-generate_abstract || exit 1; \
	  cp $(views_results)/fft_engine_$$corner.lib $(flow_handoff)/fft_engine_$$corner.lib; \
	done
	cp $(views_results)/fft_engine.lef $(flow_handoff)/fft_engine.lef
	rm -rf $(views_dir) && mkdir -p $(views_dir)
	cp $(flow_handoff)/final.gds $(views_dir)/fft_engine.gds
	cp $(flow_handoff)/final.v $(views_dir)/fft_engine.v
	cp $(flow_handoff)/fft_engine_WC.lib $(views_dir)/fft_engine_SS.lib
	cp $(flow_handoff)/fft_engine_BC.lib $(views_dir)/fft_engine_FF.lib
	VIEWS_ODB=$(flow_handoff)/final.odb VIEWS_LEF_IN=$(flow_handoff)/fft_engine.lef \
	  VIEWS_LEF_OUT=$(views_dir)/fft_engine.lef $(OPENROAD) -no_init -exit scripts/views_lef.tcl
	if [ -s $(signoff_spef)/SS.spef ] && [ $(signoff_spef)/SS.spef -nt $(flow_handoff)/final.odb ]; then \
	  for corner in SS TT FF; do cp $(signoff_spef)/$$corner.spef $(views_dir)/fft_engine_$$corner.spef || exit 1; done; \
	else \
	  echo "views: one SPEF for every corner, the final database's"; \
	  cp $(flow_handoff)/final.spef $(views_dir)/fft_engine.spef; \
	fi
	for mode in func shift; do \
	  VIEWS_MODE=$$mode VIEWS_ODB=$(flow_handoff)/final.odb VIEWS_DIR=$(views_dir) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(OPENROAD) -no_init -exit -threads 4 scripts/views_sdc.tcl || exit 1; \
	done

# Reads build/views back as a top would, with the block as a macro and as a netlist, in each mode; make views first.
# test-read-views damages a copy of the LEF by removing one pin, and the read-back must fail on it.
read_views_work := build/read_views
read-views:
	status=0; \
	for level in macro netlist; do \
	  for mode in func shift; do \
	    VIEWS_DIR=$(views_dir) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 READ_VIEWS_LEVEL=$$level READ_VIEWS_MODE=$$mode \
	      READ_VIEWS_WORK=$(read_views_work) $(OPENROAD) -no_init -exit -threads 4 scripts/read_views.tcl || status=1; \
	  done; \
	done; \
	exit $$status

damaged_views := build/read_views_damaged
test-read-views:
	rm -rf $(damaged_views) && mkdir -p $(damaged_views)/views
	for view in $(views_dir)/*; do ln -s $$(realpath $$view) $(damaged_views)/views/; done
	rm $(damaged_views)/views/fft_engine.lef
	sed '/^  PIN exch_in_valid$$/,/^  END exch_in_valid$$/d' $(views_dir)/fft_engine.lef > $(damaged_views)/views/fft_engine.lef
	! VIEWS_DIR=$(damaged_views)/views PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 READ_VIEWS_LEVEL=macro READ_VIEWS_MODE=func \
	  READ_VIEWS_WORK=$(damaged_views) $(OPENROAD) -no_init -exit scripts/read_views.tcl > $(damaged_views)/read_views.log 2>&1
	grep -q "^FAIL: LEF and netlist ports differ: 1 only in the netlist (exch_in_valid)" $(damaged_views)/read_views.log
	@echo "read_views rejects the LEF without exch_in_valid"

# the README's floorplan picture, from the final database
.PHONY: picture
picture: final
	$(OPENROAD) -python -no_init -exit scripts/floorplan_png.py $(flow_handoff)/final.odb runs/floorplan.png

# the whole flow from a clean checkout to GDS, the sign-off command and the project's own checks
signoff: final views
	$(SIGNOFF) run $(config) --record
	$(MAKE) own-checks
	python3 scripts/gating_share.py $(flow_handoff)/final.v
	python3 scripts/vt_share.py $(flow_handoff)/final.v
	python3 scripts/scan_shift_check.py $(flow_handoff)/final.odb
	$(MAKE) power -o final
	$(MAKE) hold-cells test-hold-cells compare-pins test-compare-pins -o final
	$(MAKE) read-views test-read-views compare-lef test-compare-lef
	$(MAKE) check-floorplan test-check-floorplan check-floorplan-final test-check-floorplan-final -o final -o place
	$(MAKE) test-masks -o final
	@echo "sign-off reports: build/signoff/fft_engine_1g2/report.json; own checks: build/scan_shift, build/power, build/read_views"

# The sequencer's two copies of the pair states are equal in every state reachable from reset (k-induction), and a
# copy with one next state broken must fail (a few seconds). The hand-made mutants of the two copies are each caught
# by the top bench built without assertions or proved to change no port of fft_sequencer (outside CI: about ten
# minutes).
.PHONY: pair-state-proof pair-state-mutants
pair-state-proof:
	$(lower_priority) formal/pair_state_copies/run.sh build/pair_state_copies/proof

ci-parts: pair-state-proof

pair-state-mutants:
	formal/pair_state_copies/mutants/run.sh build/pair_state_copies/mutants

# Today's sequencer equals release 1.3's (read from commit c7806b1 and its ECO patch) at every output port in every
# state reachable from reset (k-induction), and a copy whose issue_pair_state runs a cycle late must fail (under a
# minute; needs the repository's history)
.PHONY: sequencer-ports-proof
sequencer-ports-proof:
	$(lower_priority) formal/sequencer_ports/run.sh build/sequencer_ports

ci-parts: sequencer-ports-proof

# Every unit bench of tb/unit on rtl/, four Verilator threads in all, and then each bench on a hand-made mutant of
# its unit, which it must fail (scripts/unit_benches.py --mutants runs both)
.PHONY: unit-benches test-unit-benches
unit_benches_work := build/unit_benches
unit-benches:
	$(lower_priority) python3 scripts/unit_benches.py --work $(unit_benches_work)

test-unit-benches:
	$(lower_priority) python3 scripts/unit_benches.py --mutants --work $(unit_benches_work)_mutants

ci-parts: test-unit-benches

# Metal-only ECO on a copy of the final database, for a fix after tape-out (release 1.3 added
# STATUS.transform_done so): the edit script ECO_EDITS rewires spare cells (eco/metal_only.tcl), only the edited
# nets are routed again, and the flow's final report and GDS follow in build/metal_eco. The masks comparison then
# lists the layers that changed and fails on any changed cell instance or shape below M1. No fix is due in this
# release; test-masks shows the comparison failing on the final GDS against itself (nothing changed) and on a copy
# with one cell moved by a site.
metal_eco         := build/metal_eco
metal_eco_flow    := $(CURDIR)/$(metal_eco)/flow
metal_eco_results := $(metal_eco_flow)/results/asap7/fft_engine/base
.PHONY: metal-eco test-masks
metal-eco: final
	@test -n "$(ECO_EDITS)" || { echo "metal-eco: give the edit script as ECO_EDITS"; exit 1; }
	rm -rf $(metal_eco) && mkdir -p $(metal_eco_results)
	cp $(flow_handoff)/final.odb $(metal_eco)/start.odb
	cp $(flow_handoff)/final.sdc $(metal_eco_results)/6_1_fill.sdc
	cp $(flow_handoff)/final.sdc $(metal_eco_results)/6_final.sdc
	ECO_START=$(CURDIR)/$(metal_eco)/start.odb ECO_OUT=$(metal_eco_results)/6_1_fill.odb \
	  ECO_REPORTS=$(CURDIR)/$(metal_eco)/reports ECO_EDITS=$(abspath $(ECO_EDITS)) \
	  make -j1 --no-print-directory -f $(FLOW_HOME)/Makefile $(subst WORK_HOME=$(flow_work),WORK_HOME=$(metal_eco_flow),$(orfs_settings)) \
	  run RUN_SCRIPT=$(CURDIR)/eco/metal_only.tcl RUN_LOG_NAME_STEM=6_metal_eco
	test -f $(metal_eco_results)/6_1_fill.odb
	make -j1 --no-print-directory -f $(FLOW_HOME)/Makefile $(subst WORK_HOME=$(flow_work),WORK_HOME=$(metal_eco_flow),$(orfs_settings)) \
	  do-6_report do-gds
	$(OPENROAD) -python -no_init -exit eco/masks.py $(flow_handoff)/final.gds $(metal_eco_results)/6_final.gds \
	  --report $(metal_eco)/masks.txt --added $(metal_eco)/masks_added.gds

test-masks: final
	! $(OPENROAD) -python -no_init -exit eco/masks.py $(flow_handoff)/final.gds $(flow_handoff)/final.gds \
	  --report $(flow_handoff)/masks_same.txt > $(flow_handoff)/masks_same.log 2>&1
	grep -q "^FAIL: masks: no layer changed" $(flow_handoff)/masks_same.log
	! $(OPENROAD) -python -no_init -exit eco/masks.py $(flow_handoff)/final.gds $(flow_handoff)/final.gds \
	  --report $(flow_handoff)/masks_bad.txt --move-cell > $(flow_handoff)/masks_bad.log 2>&1
	grep -q "^cell instances: .* 1 removed or moved, 1 added or moved" $(flow_handoff)/masks_bad.log
	grep -q "^FAIL: masks: a layer below M1 or a cell instance changed" $(flow_handoff)/masks_bad.log
	@echo "masks rejects a GDS with no change and one with a cell moved by a site"

# Every bench run at 889 and 833 ps with the same port traffic cycle by cycle and the same cycle counts, and a
# bench copy with core_clk fixed at 889 ps, which must fail.
.PHONY: bench-periods test-bench-periods
design_description := designs/fft_engine_1g2.json
bench_periods_work := build/bench_periods
bench-periods:
	$(lower_priority) python3 scripts/bench_periods.py --design $(design_description) --work $(bench_periods_work)

test-bench-periods:
	mkdir -p $(bench_periods_work)
	! $(lower_priority) python3 scripts/bench_periods.py --design $(design_description) --bad-input \
	  --work $(bench_periods_work) > $(bench_periods_work)/bad_input.txt
	grep -q "^FAIL: bench_periods: .*full_begin_ns is [0-9.]* cycles at 0.889 ns and [0-9.]* at 0.833 ns" \
	  $(bench_periods_work)/bad_input.txt
	@echo "bench_periods rejects a bench whose clock ignores the period"

# Each source of the period fails without it: the power script on a description with no clocks, the constraints
# and the flow settings in a copy of the project without the design description.
.PHONY: test-period-sources
period_sources_work := build/period_sources
test-period-sources:
	rm -rf $(period_sources_work) && mkdir -p $(period_sources_work)/copy
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); del design["clocks"]; \
	  json.dump(design, open(sys.argv[2], "w"))' $(design_description) $(period_sources_work)/no_clocks.json
	! python3 scripts/power_loads.py --design $(period_sources_work)/no_clocks.json \
	  --work $(period_sources_work)/power > $(period_sources_work)/power.log 2>&1
	grep -q "^FAIL: power_loads: design description .*no_clocks.json gives no period for core_clk" \
	  $(period_sources_work)/power.log
	cp -r constraints flow $(period_sources_work)/copy/
	! (cd $(period_sources_work)/copy && tclsh constraints/periods.tcl) > $(period_sources_work)/sdc.log 2>&1
	grep -q "^periods: no design description designs/fft_engine_1g2.json" $(period_sources_work)/sdc.log
	! make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(period_sources_work)/copy/flow/config.mk \
	  print-ABC_CLOCK_PERIOD_IN_PS > $(period_sources_work)/flow.log 2>&1
	grep -q "no period for core_clk in .*/copy/designs/fft_engine_1g2.json" $(period_sources_work)/flow.log
	@echo "the power script, the constraints and the flow settings each fail without a period"

ci-parts: bench-periods test-bench-periods test-period-sources

# The tree again from the placement, without timing repair, in a folder of its own, so that the paths are read as
# the tree leaves them
unrepaired := $(flow_handoff)/unrepaired
.PHONY: cts-unrepaired paths
cts-unrepaired: place
	rm -rf $(unrepaired) && mkdir -p $(unrepaired)/results/asap7/fft_engine/base
	cp $(flow_results)/3_place.odb $(flow_results)/3_place.sdc $(unrepaired)/results/asap7/fft_engine/base/
	make -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(design_config) \
	  WORK_HOME=$(CURDIR)/$(unrepaired) NUM_CORES=$(NUM_CORES) VERILOG_FILES='$(rtl_files)' \
	  DONT_USE_CELLS='$(dont_use)' CTS_SKIP_REPAIR=1 do-4_1_cts

# Failing setup endpoints by unit and cause (scripts/path_causes.py) on the placement, the tree before and after
# timing repair, and the global route, each in a folder under build/fft_engine_1g2/paths. After repair the
# endpoints under the +15 ps goal are listed. Run cts-unrepaired and global-route first.
paths_dir   := $(flow_handoff)/paths
path_causes = PATHS_ODB=$(2) PATHS_SDC=$(3) PATHS_OUT=$(CURDIR)/$(paths_dir)/$(1) $(4) \
  make -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(design_config) \
  WORK_HOME=$(5) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/scripts/path_causes.tcl \
  RUN_LOG_NAME_STEM=path_causes_$(1) > $(paths_dir)/$(1).log && \
  python3 scripts/path_causes.py $(paths_dir)/$(1) --out $(paths_dir)/$(1).txt
paths:
	mkdir -p $(paths_dir)
	$(call path_causes,place,3_place.odb,3_place.sdc,,$(flow_work))
	$(call path_causes,tree_unrepaired,4_1_cts.odb,4_cts.sdc,PATHS_PROPAGATED=1,$(CURDIR)/$(unrepaired))
	$(call path_causes,tree,4_cts.odb,4_cts.sdc,PATHS_PROPAGATED=1 PATHS_SLACK_MAX=15,$(flow_work))
	$(call path_causes,global_route,5_1_grt.odb,5_1_grt.sdc,PATHS_PROPAGATED=1 PATHS_GLOBAL_ROUTE=1 PATHS_SLACK_MAX=15,$(flow_work))
