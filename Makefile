# ============================================================================
# Makefile
# Fellah-CPE build, checks and hand-off views
# ============================================================================

SHELL       := /bin/bash
LEVELS      := cpe_lane cpe_combiner cpe_top
PARTITIONS  := cpe_lane cpe_combiner
NUM_CORES   ?= 4
PYTHON      ?= python3

export NUM_CORES

results = build/$(1)/results/asap7/$(1)/base

# A level whose final comes from an ECO names that variant in its
# final_variant file
final = build/$(1)/results/asap7/$(1)/$(or $(file <flow/$(1)/final_variant),base)

.PHONY: all ci check model vectors vectors-check bench early xcheck credit-loop fault-tests fault-mutants rates rates-full top-views \
        floorplan-check synth place finish signoff own-checks own-negative bump-sources handoff clean

all: place

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

model:
	$(PYTHON) -m unittest discover -s model -v

vectors:
	$(PYTHON) tb/gen_vectors.py tb/vectors

# The committed vectors must equal what the generator writes
vectors-check:
	rm -rf build/vectors-check
	mkdir -p build/vectors-check
	$(PYTHON) tb/gen_vectors.py build/vectors-check
	diff -r -x README build/vectors-check tb/vectors

# ----------------------------------------------------------------------------
# Sign-off checks that need only the sources
# ----------------------------------------------------------------------------

bench:
	signoff run signoff/cpe_top.toml --only lock,design,bench
	signoff run signoff/cpe_lane.toml --only lock,design,bench
	signoff run signoff/cpe_combiner.toml --only lock,design,bench

mutants:
	signoff run signoff/cpe_top.toml --only mutants

xcheck:
	tb/run_xcheck.sh

credit-loop:
	tests/run_credit_loop.sh

fault-tests:
	tests/run_fault_tests.sh

# The fault tests on RTL copies with each repair undone or the packet
# events moved (tests/cases/fault_mutants), each expected to fail
fault-mutants:
	tests/run_fault_mutants.sh

# Four-lane rates at the ends of the ingress contract, judged, and the
# judge seen to reject bad tables; rates-full sweeps 1 to 16 beats
rates:
	tests/check_chunk_rates_negative.sh
	tests/run_chunk_sweep.sh --reduced --check --csv build/rates/reduced.csv

rates-full:
	tests/run_chunk_sweep.sh --check --csv build/rates/full.csv

# ----------------------------------------------------------------------------
# Flow stages, rebuilt when their inputs' content changes
# ----------------------------------------------------------------------------

synth-%:
	flow/stage.sh $* synth

floorplan-%: synth-%
	flow/stage.sh $* floorplan

place-%: floorplan-%
	flow/stage.sh $* place

cts-%: place-%
	flow/stage.sh $* cts

route-%: cts-%
	flow/stage.sh $* route

finish-%: route-%
	flow/stage.sh $* finish

# A level's final database: the finished stage, and an ECO round on it for
# a level that names one in its final_variant file
final-%: finish-%
	if [ -f flow/$*/final_variant ]; then flow/eco.sh $*; fi

# Partition views from each partition's final database (build/views/final),
# which the top's last ECO round, its sign-off and the hand-off read
views-%: final-%
	flow/write_views.sh $*

views: $(addprefix views-,$(PARTITIONS))

# Partition views that the top's stages and its first two ECO rounds read
# (build/views), from the variants named in flow/cpe_top/build_views
top-views: $(addprefix final-,$(PARTITIONS))
	grep -v '^#' flow/cpe_top/build_views | sed '/^$$/d' | while read -r part variant; do \
	  flow/write_views.sh --out build/views $$part build/$$part/results/asap7/$$part/$$variant/6_final.odb || exit 1; \
	done

# The top's settings derive its outline from the partition views
synth-cpe_top: top-views

# The top's last ECO round reads the partitions' final views
final-cpe_top: views

synth: $(addprefix synth-,$(LEVELS))

place: $(addprefix place-,$(LEVELS))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_OUT := build/signoff/ci

# Checks that need only the sources, run beside the flow
ci-function: model vectors-check xcheck credit-loop fault-tests rates
	signoff run signoff/cpe_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_OUT)/cpe_top
	signoff run signoff/cpe_lane.toml --only lock,design,bench -j 6 --out $(CI_OUT)/cpe_lane
	signoff run signoff/cpe_combiner.toml --only lock,design,bench -j 6 --out $(CI_OUT)/cpe_combiner

# The flow through placement of the partitions and synthesis of the top,
# then the early sign-off of every level and the floorplan checks
ci-flow:
	$(MAKE) -j2 place-cpe_lane place-cpe_combiner
	flow/write_views.sh --out build/views cpe_lane $(call results,cpe_lane)/3_place.odb
	flow/write_views.sh --out build/views cpe_combiner $(call results,cpe_combiner)/3_place.odb
	flow/stage.sh cpe_top synth
	signoff run signoff/cpe_lane.toml --early $(call results,cpe_lane)/3_place.odb --out $(CI_OUT)/cpe_lane.early
	signoff run signoff/cpe_combiner.toml --early $(call results,cpe_combiner)/3_place.odb --out $(CI_OUT)/cpe_combiner.early
	signoff run signoff/cpe_top.toml --early $(call results,cpe_top)/1_2_yosys.v -D views=build/views --out $(CI_OUT)/cpe_top.early
	$(PYTHON) flow/scripts/check_floorplan.py cpe_lane $(call results,cpe_lane)/3_place.odb
	$(PYTHON) flow/scripts/check_floorplan.py cpe_combiner $(call results,cpe_combiner)/3_place.odb
	tests/check_floorplan_negative.sh $(call results,cpe_lane)/3_place.odb

ci:
	$(MAKE) -j2 ci-function ci-flow

# ----------------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ----------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff

finish: $(addprefix final-,$(LEVELS))

# The command's full run on each level, then the project's own checks of
# what it does not measure. Every step runs, and the target fails at the
# end if any of them failed.
signoff: finish
	@failed=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j 6 --out $(SIGNOFF_OUT)/$$level || failed="$$failed signoff:$$level"; \
	done; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# Hand-off views of every level in build/handoff, with a manifest: GDS,
# netlist, SPEF at each corner and SDC of each mode and corner of each
# level, the partitions' LEF and Liberty views and the block's own, then the
# hand-off SDCs against sign-off's constraints and the block's Liberty
# against flat timing. HANDOFF_BUILD= hands off the final databases as
# they stand, without running the flow first.
HANDOFF       := build/handoff
HANDOFF_WORK  := build/handoff_work
HANDOFF_BUILD ?= finish views
PIN_ORDERS    := doc/pins
PIN_CHECK     := build/pin_orders_check
PIN_ORDER     := openroad -python -no_splash -exit flow/handoff/pin_order.py
FINAL_ODBS     = $(foreach level,$(LEVELS),$(level)=$(call final,$(level))/6_final.odb)

.PHONY: pin-orders pin-orders-check

handoff: $(HANDOFF_BUILD)
	tests/check_block_lef_negative.sh
	tests/check_handoff_sdc_negative.sh
	tests/check_block_lib_negative.sh
	tests/check_boundary_negative.sh
	@! $(PYTHON) flow/checks/interface_slack.py --reports-only --work tests/cases/interface_slack_missing \
	  && echo "interface_slack: rejects a report with a missing section"
	tests/check_pin_order_negative.sh $(call final,cpe_top)/6_final.odb
	$(MAKE) pin-orders-check
	flow/handoff/handoff.sh --out $(HANDOFF) --work $(HANDOFF_WORK) --views build/views/final $(FINAL_ODBS)
	flow/checks/handoff_sdc_compare.sh --handoff $(HANDOFF) --views build/views/final --work build/handoff_sdc_compare
	flow/checks/block_lib_compare.sh --handoff $(HANDOFF) --out build/block_lib_compare

# Pin orders of the egress and the partitions, from the final databases
pin-orders:
	for pair in $(FINAL_ODBS); do \
	  $(PIN_ORDER) $${pair%%=*} $${pair#*=} $(PIN_ORDERS) || exit 1; \
	done

# The committed pin orders must equal what the generator writes now
pin-orders-check:
	rm -rf $(PIN_CHECK)
	for pair in $(FINAL_ODBS); do \
	  $(PIN_ORDER) $${pair%%=*} $${pair#*=} $(PIN_CHECK) || exit 1; \
	done
	diff -r $(PIN_CHECK) $(PIN_ORDERS) || \
	  { echo "pin-orders-check: $(PIN_ORDERS) differs from the final layouts; run make pin-orders"; exit 1; }

# Each own check seen to fail on a bad input
own-negative:
	tests/scan/check_scan_negative.sh
	tests/check_own_negative.sh
	tests/check_block_lef_negative.sh
	tests/check_handoff_sdc_negative.sh
	tests/check_block_lib_negative.sh
	tests/check_chunk_rates_negative.sh
	tests/check_compare_builds_negative.sh
	$(PYTHON) flow/scripts/check_channels.py --self-test
	tests/check_floorplan_negative.sh $(call results,cpe_lane)/3_place.odb

# Feed points under the assumed bumps (top floorplan, section 8), written
# into the top's sign-off configuration from its M9 straps
bump-sources: final-cpe_top
	openroad -python -exit flow/top_scripts/bump_sources.py $(call final,cpe_top)/6_final.odb signoff/cpe_top.toml

# Own checks of the routed levels, each run even when another fails
own-checks:
	@failed=""; \
	for level in $(LEVELS); do \
	  final=build/$$level/results/asap7/$$level/$$(cat flow/$$level/final_variant 2>/dev/null || echo base); \
	  $(PYTHON) flow/checks/usage.py $$level $$final/6_final.odb || failed="$$failed usage:$$level"; \
	  $(PYTHON) flow/checks/rail_vias.py $$final/6_final.odb || failed="$$failed rail-vias:$$level"; \
	  tests/scan/run_scan_flush.sh $$level || failed="$$failed scan:$$level"; \
	done; \
	$(PYTHON) flow/scripts/check_channels.py $(call final,cpe_top)/6_final.odb || failed="$$failed channels"; \
	flow/checks/run_channel_cuts.sh || failed="$$failed channel-cuts"; \
	tests/run_credit_loop.sh || failed="$$failed credit-loop"; \
	flow/checks/run_flat_timing.sh || failed="$$failed flat-timing"; \
	flow/checks/run_clock_ports.sh || failed="$$failed clock-ports"; \
	$(PYTHON) flow/checks/ir_split.py || failed="$$failed ir-split"; \
	if [ -n "$$failed" ]; then echo "own checks: failed:$$failed"; exit 1; fi

clean:
	rm -rf build/*
