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

.PHONY: all ci check model vectors vectors-check bench early xcheck credit-loop \
        floorplan-check synth place signoff clean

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

synth: $(addprefix synth-,$(LEVELS))

place: $(addprefix place-,$(LEVELS))

clean:
	rm -rf build/*
