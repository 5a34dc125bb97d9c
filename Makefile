# Physical design through OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 12
OPENROAD  ?= openroad

design_config := $(CURDIR)/flow/config.mk
flow_work     := $(CURDIR)/build/flow
flow_results  := $(flow_work)/results/asap7/fft_engine/base
stamps        := $(flow_work)/stamps
flow_handoff  := build/fft_engine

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

flow_configs     := flow/config.mk
flow_sdc         := constraints/flow.sdc
flow_constraints := $(sort $(wildcard constraints/*.sdc))
synth_inputs     := $(rtl_files) $(flow_configs) $(flow_sdc) flow/scripts/synth_names.tcl
layout_inputs    := $(flow_configs) $(flow_constraints)

# each stage's own hook scripts
scripts := flow/scripts
floorplan_inputs := $(layout_inputs) $(addprefix $(scripts)/,outline.tcl pins.tcl floorplan.tcl scan_replace.tcl macros.tcl pdn.tcl)
place_inputs     := $(layout_inputs) $(addprefix $(scripts)/,scan_stitch.tcl spares.tcl)
cts_inputs       := $(layout_inputs) $(addprefix $(scripts)/,cts_pre.tcl cts_post.tcl port_clocks.tcl clock_slew.tcl scan_order.tcl)
route_inputs     := $(layout_inputs) $(scripts)/grt_layers.tcl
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

# global route alone, to judge a placement and its tree before detailed routing
global-route: cts
	$(call run_stage,global_route,$(route_inputs),$(stamps)/cts,do-grt)
	cp $(flow_results)/5_1_grt.odb $(flow_handoff)/grt.odb

route: cts
	$(call run_stage,route,$(route_inputs),$(stamps)/cts,do-route)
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
config := signoff/fft_engine.toml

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

# the bench with the RTL's own assertions compiled in, since the sign-off bench check builds without --assert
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
# about four minutes)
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

# The die, core and every pin's shapes of the final database against release 1.1's, whose ECO kept release 1.0's
# floorplan: release 1.1's floorplan is built from its commit in a clone of its own. The comparison must fail on a
# copy with one pin moved by a track.
.PHONY: compare-pins test-compare-pins
release_1_1 := build/release_1_1
release_1_1_floorplan := $(release_1_1)/build/fft_engine/floorplan.odb
compare_pins := PINS_REFERENCE=$(release_1_1_floorplan) PINS_ODB=$(flow_handoff)/final.odb $(OPENROAD) -no_init -exit \
  scripts/compare_pins.tcl
$(release_1_1_floorplan):
	rm -rf $(release_1_1) && git clone -q . $(release_1_1) && git -C $(release_1_1) checkout -q 12afd4a
	$(MAKE) -C $(release_1_1) floorplan

compare-pins: final $(release_1_1_floorplan)
	$(compare_pins)

test-compare-pins: final $(release_1_1_floorplan)
	! PINS_BAD_INPUT=1 $(compare_pins) > $(flow_handoff)/compare_pins_bad.log 2>&1
	grep -q "^FAIL: compare_pins: 1 pins differ .*exch_in_valid" $(flow_handoff)/compare_pins_bad.log
	@echo "compare_pins rejects a pin moved by a track"

# The hand-off LEF's size and pins against release 1.1's die and pins (its floorplan, as above); make views first.
# Release 1.1's own LEF comes only from its full ECO run, which this does not repeat. The comparison must fail on a
# copy of the LEF with one pin moved by a track.
.PHONY: compare-lef test-compare-lef
compare_lef := PINS_REFERENCE=$(release_1_1_floorplan) $(OPENROAD) -no_init -exit scripts/compare_pins.tcl
compare-lef: $(release_1_1_floorplan)
	PINS_LEF=$(views_dir)/fft_engine.lef $(compare_lef)

test-compare-lef: $(release_1_1_floorplan)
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
signoff_spef  := build/signoff/fft_engine/parasitics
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

# the whole flow from a clean checkout to GDS, the sign-off command and the project's own checks, for release 1.2
# and then for release 1.3, the ECO on release 1.2's final database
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
	@echo "sign-off reports: build/signoff/fft_engine/report.json; own checks: build/scan_shift, build/power, build/read_views"
	$(MAKE) eco-signoff -o final


# Release 1.3: the metal-only transform_done ECO on release 1.2's final database
# rtl/, tb/ and the flow stay release 1.2's. The ECO's RTL and bench changes are patches applied to copies under
# build/transform_done/src, and its layout work runs in a build folder of its own.
eco_dir     := eco/transform_done
eco_work    := build/transform_done
eco_src     := $(eco_work)/src
eco_patches := $(wildcard $(eco_dir)/rtl.patch $(eco_dir)/bench.patch)
eco_flow    := $(CURDIR)/$(eco_work)/flow
eco_results := $(eco_flow)/results/asap7/fft_engine/base
eco_rtl     := $(addprefix $(CURDIR)/$(eco_src)/rtl/,$(notdir $(rtl_files)))
eco_config  := signoff/fft_engine_transform_done.toml
eco_design  := $(eco_dir)/design.json
# The router repeats its result only at a fixed thread count, so the ECO runs at 8 threads whatever NUM_CORES is.
ECO_CORES   ?= 8
eco_orfs    := make -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(design_config) \
  WORK_HOME=$(eco_flow) NUM_CORES=$(ECO_CORES) VERILOG_FILES='$(eco_rtl)' DONT_USE_CELLS='$(dont_use)'

.PHONY: eco-sources eco-synth ci-eco-bench
eco-sources:
	rm -rf $(eco_src) && mkdir -p $(eco_src)
	cp -r rtl tb $(eco_src)/
	for patch in $(eco_patches); do patch -s -p1 -d $(eco_src) < $$patch || exit 1; done

# the mutant proofs on the patched RTL: release 1.2's three and the one on the clear decode of transform_done
# (outside CI: about two minutes)
.PHONY: eco-mutant-proofs
eco_mutant_proofs_work := build/eco_mutant_proofs
eco-mutant-proofs: eco-sources
	formal/mutants/run.sh $(eco_mutant_proofs_work) $(eco_src)/rtl lane_rounding rx_header_gate tx_point_staging \
	  transform_done_clear

# release 1.3's design and bench checks on the patched copies, in CI beside release 1.2's
ci-eco-bench: eco-sources
	$(lower_priority) $(SIGNOFF) run $(eco_config) --only design,bench

ci-parts: ci-eco-bench

# synthesis of the patched RTL as the flow synthesizes release 1.2: the netlist that equivalence compares with
eco-synth: eco-sources
	@mkdir -p $(eco_work)/stamps
	@hash=$$( { for file in $(eco_rtl) flow/config.mk constraints/flow.sdc flow/scripts/synth_names.tcl; do \
	  sed '/^[[:space:]]*#/d' $$file; done; echo "$(eco_orfs)"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(eco_work)/stamps/synth ] && [ "$$(cat $(eco_work)/stamps/synth)" = "$$hash" ]; then \
	  echo "eco-synth is up to date"; \
	else \
	  rm -f $(eco_work)/stamps/synth && $(eco_orfs) do-yosys-canonicalize do-yosys do-1_synth && \
	  echo $$hash > $(eco_work)/stamps/synth; \
	fi
	cp $(eco_results)/1_2_yosys.v $(eco_work)/synth.v

# The ECO session on a copy of release 1.2's final database (eco/transform_done/eco.tcl), then the flow's final
# report and the GDS. The copy is the start that the frozen check compares with, and no stage writes it.
eco_inputs := $(eco_work)/start.odb $(addprefix $(eco_dir)/,eco.tcl netlist.tcl) $(scripts)/grt_layers.tcl \
  $(layout_inputs) $(scripts)/upper_layer_rc.tcl
eco_reports := $(eco_flow)/reports/asap7/fft_engine/base/eco_transform_done
# The flow's run target hides the tool's exit status behind tee, so the session's result file is checked.
eco_session_steps := rm -f $(eco_results)/6_1_fill.odb && \
  $(eco_orfs) run RUN_SCRIPT=$(CURDIR)/$(eco_dir)/eco.tcl RUN_LOG_NAME_STEM=6_eco_transform_done && \
  test -f $(eco_results)/6_1_fill.odb && $(eco_orfs) do-6_report && $(eco_orfs) do-gds

.PHONY: eco-start eco
eco-start: final
	@mkdir -p $(eco_work)
	cmp -s $(flow_handoff)/final.odb $(eco_work)/start.odb || cp $(flow_handoff)/final.odb $(eco_work)/start.odb

eco: eco-start
	@mkdir -p $(eco_results) $(eco_work)/stamps
	@hash=$$( { for file in $(eco_inputs); do echo $$file; case $$file in *.odb) sha256sum < $$file ;; \
	  *) sed '/^[[:space:]]*#/d' $$file ;; esac; done; echo "$(eco_orfs)"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(eco_work)/stamps/eco ] && [ "$$(cat $(eco_work)/stamps/eco)" = "$$hash" ]; then \
	  echo "eco is up to date"; \
	else \
	  rm -f $(eco_work)/stamps/eco && cp $(flow_handoff)/final.sdc $(eco_results)/6_1_fill.sdc && \
	  cp $(flow_handoff)/final.sdc $(eco_results)/6_final.sdc && \
	  export ECO_START=$(CURDIR)/$(eco_work)/start.odb ECO_OUT=$(eco_results)/6_1_fill.odb ECO_REPORTS=$(eco_reports) && \
	  $(eco_session_steps) && echo $$hash > $(eco_work)/stamps/eco; \
	fi
	NAMES_IN_ODB=$(eco_results)/6_final.odb NAMES_OUT_ODB=$(eco_work)/final.odb \
	  NAMES_OUT_VERILOG=$(eco_work)/final.v $(OPENROAD) -no_init -exit flow/scripts/verilog_names.tcl
	cp $(eco_results)/6_final.gds $(eco_work)/final.gds
	cp $(eco_results)/6_final.sdc $(eco_work)/final.sdc
	cp $(eco_results)/6_final.spef $(eco_work)/final.spef
	cp $(eco_reports)/changes.txt $(eco_work)/eco_changes.txt
	$(OPENROAD) -python -no_init -exit $(eco_dir)/masks.py $(flow_handoff)/final.gds $(eco_work)/final.gds \
	  --report $(eco_work)/masks.txt --added $(eco_work)/masks_added.gds

# The masks comparison must fail on a copy of the final GDS with one cell moved by a site.
.PHONY: test-eco-masks
test-eco-masks:
	! $(OPENROAD) -python -no_init -exit $(eco_dir)/masks.py $(flow_handoff)/final.gds $(eco_work)/final.gds \
	  --report $(eco_work)/masks_bad.txt --move-cell > $(eco_work)/masks_bad.log 2>&1
	grep -q "^cell instances: .* 1 removed or moved, 1 added or moved" $(eco_work)/masks_bad.log
	grep -q "^FAIL: masks: a layer below M1 or a cell instance changed" $(eco_work)/masks_bad.log
	@echo "masks rejects a cell moved by a site"

# Release 1.3's hand-off views, written and read back as release 1.2's are, in build/transform_done/views
eco_views := $(eco_work)/views
eco_view_settings := flow_work=$(eco_flow) flow_handoff=$(eco_work) views_dir=$(eco_views) \
  signoff_spef=build/signoff/fft_engine_transform_done/parasitics

.PHONY: eco-views eco-read-views eco-own-checks eco-power eco-compare-lef test-eco-compare-lef eco-picture eco-signoff
eco-views: eco
	$(MAKE) views -o final $(eco_view_settings)

eco-read-views:
	$(MAKE) read-views test-read-views views_dir=$(eco_views) read_views_work=$(eco_work)/read_views \
	  damaged_views=$(eco_work)/read_views_damaged

# the hand-off LEF's size and pins against release 1.2's LEF of the same run, and a copy with one pin moved by a
# track, which must fail
eco-compare-lef:
	python3 scripts/compare_lef.py $(views_dir)/fft_engine.lef $(eco_views)/fft_engine.lef

test-eco-compare-lef:
	! python3 scripts/compare_lef.py $(views_dir)/fft_engine.lef $(eco_views)/fft_engine.lef --move-pin exch_in_valid \
	  > $(eco_work)/compare_lef_bad.log
	grep -q "^FAIL: compare_lef: 1 pins differ .*exch_in_valid" $(eco_work)/compare_lef_bad.log
	@echo "compare_lef rejects a LEF with a pin moved by a track"

# the own checks on the patched RTL and its synthesis, each with its failing case
eco-own-checks: eco-synth
	python3 scripts/reset_x_check.py --design $(eco_design) --work $(eco_work)/reset_x
	! python3 scripts/reset_x_check.py --design $(eco_design) --work $(eco_work)/reset_x_bad --skip-reset > /dev/null
	python3 scripts/gating_share.py $(eco_work)/synth.v
	python3 scripts/vt_share.py $(eco_work)/synth.v

eco-power:
	python3 scripts/power_loads.py --design $(eco_design) --odb $(eco_work)/final.odb --work $(eco_work)/power
	! python3 scripts/power_loads.py --design $(eco_design) --odb $(eco_work)/final.odb --work $(eco_work)/power \
	  --reports-only --swap-windows > $(eco_work)/power/swapped.txt
	grep -q "^FAIL: power_idle" $(eco_work)/power/swapped.txt

# the used spares and the new nets on the layout
eco-picture:
	$(OPENROAD) -python -no_init -exit $(eco_dir)/picture.py $(eco_work)/final.odb $(eco_work)/eco_changes.txt \
	  $(eco_work)/masks_added.gds $(eco_work)/eco.png

# clock sink arrivals at SS of release 1.2's and release 1.3's sign-off timing, by clock and by sink, with
# cfg_clk's offset from core_clk's mean (after make signoff; outside it)
.PHONY: eco-clock-sinks
eco-clock-sinks:
	python3 scripts/clock_sinks_diff.py build/signoff/fft_engine/timing/func/SS/sta.tsv \
	  build/signoff/fft_engine_transform_done/timing/func/SS/sta.tsv --show 0.3

# sign-off of release 1.3 and the own checks on its database
eco-signoff: eco eco-synth eco-views
	$(SIGNOFF) run $(eco_config) --record
	$(MAKE) eco-own-checks
	python3 scripts/gating_share.py $(eco_work)/final.v
	python3 scripts/vt_share.py $(eco_work)/final.v
	python3 scripts/scan_shift_check.py $(eco_work)/final.odb --design $(eco_design) --work $(eco_work)/scan_shift
	$(MAKE) eco-power eco-read-views eco-compare-lef test-eco-compare-lef test-eco-masks
	HOLD_ODB=$(eco_work)/final.odb HOLD_STAGE=final HOLD_MAX=1700 PLACED_MAX=48600 $(hold_count)
	$(MAKE) check-floorplan-final test-check-floorplan-final -o final flow_handoff=$(eco_work)
	$(MAKE) eco-picture
	@echo "release 1.3 sign-off reports: build/signoff/fft_engine_transform_done/report.json; own checks under $(eco_work)"


# Release 2.0, the 1.2 GHz grade (doc/plan.rst, Release 2.0). For now its design is release 1.3's patched RTL and
# bench, and its layout is a trial: release 1.2's floorplan and flow with the grade's constraints, in a build folder
# of its own, through placement, the clock tree and global route.
grade_config      := signoff/fft_engine_1g2.toml
grade_work        := build/fft_engine_1g2
grade_constraints := $(sort $(wildcard constraints/fft_engine_1g2/*)) constraints/derate.sdc constraints/shift.sdc \
  designs/fft_engine_1g2.json
grade_settings    := design_config=$(CURDIR)/flow/config_1g2.mk flow_configs='flow/config.mk flow/config_1g2.mk' \
  flow_sdc='$(grade_constraints)' flow_constraints='$(grade_constraints)' flow_work=$(CURDIR)/$(grade_work)/flow \
  flow_handoff=$(grade_work) rtl_files='$(eco_rtl)'

grade_design      := designs/fft_engine_1g2.json

.PHONY: ci-grade-bench grade-place grade-cts grade-global-route
ci-grade-bench: eco-sources
	$(lower_priority) $(SIGNOFF) run $(grade_config) --only lock,design,bench

# Every bench run at 889 and 833 ps, on release 1.2's design and on the grade's, with the same port traffic cycle by
# cycle and the same cycle counts; and a bench copy with core_clk fixed at 889 ps, which must fail.
.PHONY: bench-periods test-bench-periods
bench_periods_work := build/bench_periods
bench-periods: eco-sources
	$(lower_priority) python3 scripts/bench_periods.py --work $(bench_periods_work)
	$(lower_priority) python3 scripts/bench_periods.py --design $(grade_design) --work $(bench_periods_work)

test-bench-periods:
	mkdir -p $(bench_periods_work)
	! $(lower_priority) python3 scripts/bench_periods.py --bad-input --work $(bench_periods_work) \
	  > $(bench_periods_work)/bad_input.txt
	grep -q "^FAIL: bench_periods: .*full_begin_ns is [0-9.]* cycles at 0.889 ns and [0-9.]* at 0.833 ns" \
	  $(bench_periods_work)/bad_input.txt
	@echo "bench_periods rejects a bench whose clock ignores the period"

# Each source of the grade's period fails without it: the power script on a description with no clocks, the
# grade's constraints and flow settings in a copy of the project without the grade's description.
.PHONY: test-period-sources
period_sources_work := build/period_sources
test-period-sources:
	rm -rf $(period_sources_work) && mkdir -p $(period_sources_work)/copy
	python3 -c 'import json, sys; design = json.load(open("design.json")); del design["clocks"]; \
	  json.dump(design, open(sys.argv[1], "w"))' $(period_sources_work)/no_clocks.json
	! python3 scripts/power_loads.py --design $(period_sources_work)/no_clocks.json \
	  --work $(period_sources_work)/power > $(period_sources_work)/power.log 2>&1
	grep -q "^FAIL: power_loads: design description .*no_clocks.json gives no period for core_clk" \
	  $(period_sources_work)/power.log
	cp -r constraints flow $(period_sources_work)/copy/
	! (cd $(period_sources_work)/copy && tclsh constraints/fft_engine_1g2/periods.tcl) \
	  > $(period_sources_work)/sdc.log 2>&1
	grep -q "^periods: no design description designs/fft_engine_1g2.json" $(period_sources_work)/sdc.log
	! make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(period_sources_work)/copy/flow/config_1g2.mk \
	  print-ABC_CLOCK_PERIOD_IN_PS > $(period_sources_work)/flow.log 2>&1
	grep -q "no period for core_clk in .*/copy/designs/fft_engine_1g2.json" $(period_sources_work)/flow.log
	@echo "the power script, the grade's constraints and its flow settings each fail without a period"

ci-parts: ci-grade-bench bench-periods test-bench-periods test-period-sources

grade-place: eco-sources
	$(MAKE) place $(grade_settings)

grade-cts: eco-sources
	$(MAKE) cts $(grade_settings)

grade-global-route: eco-sources
	$(MAKE) global-route $(grade_settings)

# The trial's tree again from its placement, without timing repair, in a folder of its own, so that the paths are
# read as the tree leaves them
grade_flow         := $(grade_work)/flow/results/asap7/fft_engine/base
grade_unrepaired   := $(grade_work)/unrepaired
.PHONY: grade-cts-unrepaired grade-paths
grade-cts-unrepaired: grade-place
	rm -rf $(grade_unrepaired) && mkdir -p $(grade_unrepaired)/results/asap7/fft_engine/base
	cp $(grade_flow)/3_place.odb $(grade_flow)/3_place.sdc $(grade_unrepaired)/results/asap7/fft_engine/base/
	make -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config_1g2.mk \
	  WORK_HOME=$(CURDIR)/$(grade_unrepaired) NUM_CORES=$(NUM_CORES) VERILOG_FILES='$(eco_rtl)' \
	  DONT_USE_CELLS='$(dont_use)' CTS_SKIP_REPAIR=1 do-4_1_cts

# Failing setup endpoints by unit and cause (scripts/path_causes.py) on the trial's placement, its tree before and
# after timing repair, and its global route, each in a folder under build/fft_engine_1g2/paths. After repair the
# endpoints under the grade's +15 ps goal are listed.
grade_paths        := $(grade_work)/paths
path_causes        = PATHS_ODB=$(2) PATHS_SDC=$(3) PATHS_OUT=$(CURDIR)/$(grade_paths)/$(1) $(4) \
  make -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config_1g2.mk \
  WORK_HOME=$(CURDIR)/$(5) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/scripts/path_causes.tcl \
  RUN_LOG_NAME_STEM=path_causes_$(1) > $(grade_paths)/$(1).log && \
  python3 scripts/path_causes.py $(grade_paths)/$(1) --out $(grade_paths)/$(1).txt
grade-paths:
	mkdir -p $(grade_paths)
	$(call path_causes,place,3_place.odb,3_place.sdc,,$(grade_work)/flow)
	$(call path_causes,tree_unrepaired,4_1_cts.odb,4_cts.sdc,PATHS_PROPAGATED=1,$(grade_unrepaired))
	$(call path_causes,tree,4_cts.odb,4_cts.sdc,PATHS_PROPAGATED=1 PATHS_SLACK_MAX=15,$(grade_work)/flow)
	$(call path_causes,global_route,5_1_grt.odb,5_1_grt.sdc,PATHS_PROPAGATED=1 PATHS_GLOBAL_ROUTE=1 PATHS_SLACK_MAX=15,$(grade_work)/flow)
