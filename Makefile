# VARIANT
# VARIANT=compact builds the compact derivative (variants/compact.mk: queue depth 4 on its own
# outline, signed off at 800 MHz) in a build folder of its own. The product is the default.
VARIANT ?= product
ifneq ($(VARIANT),product)
include variants/$(VARIANT).mk
endif
BUILD ?= build
# The design file: RTL files, their defines, the testbench and its defines
DESIGN_JSON ?= design.json
DESIGN_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))')
BENCH_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"].get("defines") or []))')
JOBS ?= 12
SIGNOFF_FLAGS ?=
# The drill is never released: by default it takes the grades' flags without --release.
ECO_SIGNOFF_FLAGS ?= $(filter-out --release,$(SIGNOFF_FLAGS))
SIGNOFF_CONFIG ?= signoff/prf.toml
GRADE_CONFIG ?= signoff/prf_937.toml
# The installed flow's home, where the kit's platform files lie. The machine's environment
# sets it; the default serves where it is unset.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include tools/checks.mk
include tools/lockstep.mk
include flow/flow.mk
include flow/metal_eco.mk
include flow/eco_checks.mk
include flow/idle_power.mk
include formal/model.mk

.PHONY: all test bench early placed-sims signoff clean

all: final
	$(MAKE) views

# FUNCTION CHECKS
# The testbench runs at both grades' periods; coverage and mutants do not depend on the period.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench
	if [ -n "$(GRADE_CONFIG)" ]; then \
		signoff run $(GRADE_CONFIG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench_$(GRADE); fi

# CONSTRAINTS ON THE PLACED DESIGN
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
test: bench place equivalence early check-floorplan check-own placed-sims test-compact

# The compact derivative's testbench, floorplan and own cases, in its own build folder
test-compact:
	$(MAKE) VARIANT=compact bench BENCH_CHECKS=lock,design,bench
	$(MAKE) VARIANT=compact check-floorplan check-own

# Scan shift and start-up simulations on the placed netlist, whose chains are already stitched.
placed-sims: place
	$(MAKE) check-shift check-xprop CHECK_NETLIST=$(PLACED_NETLIST)

# FULL SIGN-OFF
# The sign-off command first, then the own checks on the same database, then the drill's
# metal-only ECO on that database with its own checks and sign-off. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv, and --release applies the release bars to both grades. The drill's
# sign-off takes ECO_SIGNOFF_FLAGS (for a release run: ECO_SIGNOFF_FLAGS=--record).
# The views are made before the run, which compares the published ones with them.
# One layout, signed off at both grades side by side, then the own checks and the drill.
# Each grade's report is printed once its run ends.
# Checks each grade's sign-off runs at once. Two sign-off runs of 7 each ran out of memory on a
# 47 GB machine while both compiled their simulation models; 5 each peaked at 38.3 GB.
SIGNOFF_JOBS ?= 5
ifeq ($(VARIANT),compact)
# The derivative alone at 800 MHz, then its own checks and its lock-step test against 2.0 under
# the drill's change list. The drill itself is not run, since its change is the derivative's own.
signoff: final
	$(MAKE) views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(COMPACT_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/prf_compact \
		> $(BUILD)/signoff_prf_compact.log 2>&1 || status=1; \
	cat $(BUILD)/signoff_prf_compact.log; \
	$(MAKE) check-floorplan-final check-gds check-shift check-xprop check-views || status=1; \
	$(MAKE) lockstep-compact lockstep-compact-fails equivalence-final || status=1; \
	exit $$status
else
signoff: final
	$(MAKE) views
	status=0; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/prf_$(GRADE) \
		> $(BUILD)/signoff_prf_$(GRADE).log 2>&1 & grade=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/prf \
		> $(BUILD)/signoff_prf.log 2>&1 & base=$$!; \
	wait $$grade || status=1; cat $(BUILD)/signoff_prf_$(GRADE).log; \
	wait $$base || status=1; cat $(BUILD)/signoff_prf.log; \
	$(MAKE) check-floorplan-final check-gds check-shift check-xprop check-views || status=1; \
	$(MAKE) lockstep lockstep-fails equivalence-final || status=1; \
	$(MAKE) signoff-eco ECO=eco/drill SIGNOFF_FLAGS='$(ECO_SIGNOFF_FLAGS)' || status=1; \
	exit $$status
endif

clean:
	rm -rf $(BUILD)/*
