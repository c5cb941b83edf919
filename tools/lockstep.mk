# LOCK-STEP TEST AGAINST THE RELEASE RTL
RELEASE_COMMIT ?= e2c2076
RELEASE_PREFIX := rel11_
LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6
LOCKSTEP_CYCLES ?= 15000
LOCKSTEP_CPUS ?= 12 13 14
LOCKSTEP_TIMEOUT_S ?= 900
LOCKSTEP_PLUSARGS ?=
LOCKSTEP_BENCH := tests/lockstep/prf_lockstep_tb.sv
LOCKSTEP_MODELS := model/fakeregfile_64x64.sv tests/lockstep/clock_gate_model.sv
LOCKSTEP_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Planted faults as sed script in tests/cases/lockstep, RTL file it changes, and the output
# whose mismatch must be reported
LOCKSTEP_FAULTS := \
	hold_falls_late_after_full_fifo:rtl/prf_req_fifo.sv:hold \
	forward_data_one_write_late:rtl/prf_xbar.sv:opnd_data \
	counter_read_one_snapshot_late:rtl/prf_ring_node.sv:ring_out_data

.PHONY: lockstep lockstep-fails lockstep-release

lockstep-release:
	@mkdir -p $(LOCKSTEP_DIR)
	python3 scripts/release_rtl.py --commit $(RELEASE_COMMIT) --prefix $(RELEASE_PREFIX) --out $(LOCKSTEP_DIR)/release

# lockstep_seeds OUTPUT FOLDER, CURRENT RTL FILES, RELEASE FOLDER, MORE SIMULATOR WORDS, CYCLES
# Seed i runs on the i-th CPU of the list, modulo its length, with one simulator thread.
lockstep_seeds = set -- $(LOCKSTEP_CPUS); slots=$$\#; slot=0; \
	for cpu in $(LOCKSTEP_CPUS); do \
		( position=0; for seed in $(LOCKSTEP_SEEDS); do \
			if [ $$((position % slots)) -eq $$slot ]; then \
				status=0; start=$$(date +%s); timeout $(LOCKSTEP_TIMEOUT_S) taskset -c $$cpu \
					$(SIM) sim --timescale 1ns/1ps --threads 1 --build-threads 1 $(4) \
					-f $(3)/files.f $(LOCKSTEP_MODELS) $(2) $(LOCKSTEP_BENCH) \
					--top prf_lockstep_tb --seed $$seed +seed=$$seed +cycles=$(5) $(LOCKSTEP_PLUSARGS) \
					> $(1)/seed_$$seed.log 2>&1 || status=$$?; \
				echo $$(( $$(date +%s) - start )) > $(1)/seed_$$seed.seconds; \
				echo $$status > $(1)/seed_$$seed.status; \
			fi; position=$$((position + 1)); \
		done ) & \
		slot=$$((slot + 1)); \
	done; wait

lockstep: lockstep-release
	@test -n "$(LOCKSTEP_DESIGN_FILES)" || { echo "design.json names no RTL files"; exit 1; }
	@echo "lock-step runs of seeds $(LOCKSTEP_SEEDS), $(LOCKSTEP_CYCLES) traffic cycles each"
	@cd $(CURDIR); rm -rf $(LOCKSTEP_DIR)/current; mkdir -p $(LOCKSTEP_DIR)/current; \
	$(call lockstep_seeds,$(LOCKSTEP_DIR)/current,$(LOCKSTEP_DESIGN_FILES),$(LOCKSTEP_DIR)/release,,$(LOCKSTEP_CYCLES)); \
	failed=0; for seed in $(LOCKSTEP_SEEDS); do \
		log=$(LOCKSTEP_DIR)/current/seed_$$seed.log; status=$$(cat $(LOCKSTEP_DIR)/current/seed_$$seed.status); \
		grep -E '^(MISMATCH|LOCKSTEP|TRAFFIC|ERROR|error)' $$log | head -30; \
		if [ "$$status" != 0 ] || ! grep -q '^LOCKSTEP PASS' $$log; then \
			echo "seed $$seed: LOCKSTEP PASS not reached (simulator exit $$status, log $$log)"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "lock-step test FAILED"; exit 1; fi; \
	echo "lock-step test passed on seeds $(LOCKSTEP_SEEDS) against $(RELEASE_COMMIT)"

# Every seed must fail on every planted fault, with a mismatch of the named output.
lockstep-fails: lockstep-release
	@test -n "$(LOCKSTEP_DESIGN_FILES)" || { echo "design.json names no RTL files"; exit 1; }
	@cd $(CURDIR); missed=0; for fault in $(LOCKSTEP_FAULTS); do \
		name=$${fault%%:*}; rest=$${fault#*:}; target=$${rest%%:*}; output=$${rest#*:}; \
		folder=$(LOCKSTEP_DIR)/fault/$$name; copy=$$folder/rtl/$$(basename $$target); \
		echo "fault $$name in $$target, expecting a mismatch of $$output"; \
		case " $(LOCKSTEP_DESIGN_FILES) " in *" $$target "*) ;; \
			*) echo "$$target is not in design.json"; exit 1;; esac; \
		rm -rf $$folder; mkdir -p $$folder/rtl; \
		cp $(LOCKSTEP_DESIGN_FILES) $$folder/rtl/ || exit 1; \
		sed -f tests/cases/lockstep/$$name.sed $$target > $$copy || exit 1; \
		if cmp -s $$target $$copy; then echo "the fault changed nothing in $$target"; exit 1; fi; \
		files=""; for file in $(LOCKSTEP_DESIGN_FILES); do files="$$files $$folder/rtl/$$(basename $$file)"; done; \
		$(call lockstep_seeds,$$folder,$$files,$(LOCKSTEP_DIR)/release,,$(LOCKSTEP_CYCLES)); \
		for seed in $(LOCKSTEP_SEEDS); do \
			log=$$folder/seed_$$seed.log; status=$$(cat $$folder/seed_$$seed.status); \
			grep -m 2 '^MISMATCH' $$log; grep '^LOCKSTEP' $$log; \
			if [ "$$status" -eq 0 ] || grep -q '^LOCKSTEP PASS' $$log || ! grep -q '^LOCKSTEP FAIL' $$log \
				|| ! grep -qE "^MISMATCH (core|ring) cycle [0-9]+ (port [0-9]+ )?$$output " $$log; then \
				echo "seed $$seed: fault $$name not caught (simulator exit $$status, log $$log)"; missed=1; fi; \
		done; \
	done; \
	if [ $$missed -ne 0 ]; then echo "lock-step fault check FAILED"; exit 1; fi; \
	echo "lock-step test failed on every planted fault and seed as it must"

# LOCK-STEP TEST OF THE COMPACT DERIVATIVE AGAINST RELEASE 2.0 WITH THE DRILL'S CHANGE LIST
# The reference is the RTL of release 2.0 (6-deep queues) with eco/drill/rtl.patch applied to
# the copy taken from git, which limits the queue depth to 1 to 4 and resets it to 4. The
# design under test is the current RTL with the defines of design_compact.json (queue depth 4).
# The bench stores and expects the depth limits 1 to 4.
COMPACT_RELEASE_COMMIT ?= 965b55c
COMPACT_RELEASE_PREFIX := rel20_
COMPACT_RELEASE_PATCH ?= eco/drill/rtl.patch
COMPACT_DESIGN := design_compact.json
COMPACT_DEPTH_LIMIT_MAX := 4
LOCKSTEP_COMPACT_DIR := $(BUILD)/lockstep_compact
LOCKSTEP_COMPACT_CYCLES ?= 2000000
LOCKSTEP_COMPACT_FAULT_CYCLES ?= 100000
LOCKSTEP_COMPACT_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_DESIGN)"))["files"]))' 2>/dev/null)
LOCKSTEP_COMPACT_DEFINES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_DESIGN)")).get("defines") or []))' 2>/dev/null)
LOCKSTEP_COMPACT_SIM = $(addprefix -D ,$(LOCKSTEP_COMPACT_DEFINES)) -D LOCKSTEP_REFERENCE=$(COMPACT_RELEASE_PREFIX)prf \
	-D LOCKSTEP_DEPTH_LIMIT_MAX=$(COMPACT_DEPTH_LIMIT_MAX)

# Planted faults of the derivative's copy of the RTL, as above
LOCKSTEP_COMPACT_FAULTS := \
	compact_full_queue_refills_one_cycle_late:rtl/prf_bank_queue.sv:hold \
	compact_depth_limit_one_cycle_late:rtl/prf_bank_queue.sv:hold

.PHONY: lockstep-compact lockstep-compact-fails lockstep-compact-release

lockstep-compact-release:
	@mkdir -p $(LOCKSTEP_COMPACT_DIR)
	python3 scripts/release_rtl.py --commit $(COMPACT_RELEASE_COMMIT) --prefix $(COMPACT_RELEASE_PREFIX) \
		--patch $(COMPACT_RELEASE_PATCH) --out $(LOCKSTEP_COMPACT_DIR)/release

lockstep-compact: lockstep-compact-release
	@test -n "$(LOCKSTEP_COMPACT_FILES)" || { echo "$(COMPACT_DESIGN) names no RTL files"; exit 1; }
	@test -n "$(LOCKSTEP_COMPACT_DEFINES)" || { echo "$(COMPACT_DESIGN) names no defines"; exit 1; }
	@echo "lock-step runs of the derivative ($(LOCKSTEP_COMPACT_DEFINES)) against $(COMPACT_RELEASE_COMMIT) with $(COMPACT_RELEASE_PATCH), seeds $(LOCKSTEP_SEEDS), $(LOCKSTEP_COMPACT_CYCLES) traffic cycles each"
	@cd $(CURDIR); folder=$(LOCKSTEP_COMPACT_DIR)/current; rm -rf $$folder; mkdir -p $$folder; \
	$(call lockstep_seeds,$$folder,$(LOCKSTEP_COMPACT_FILES),$(LOCKSTEP_COMPACT_DIR)/release,$(LOCKSTEP_COMPACT_SIM),$(LOCKSTEP_COMPACT_CYCLES)); \
	failed=0; for seed in $(LOCKSTEP_SEEDS); do \
		log=$$folder/seed_$$seed.log; status=$$(cat $$folder/seed_$$seed.status); \
		grep -E '^(MISMATCH|LOCKSTEP|TRAFFIC|ERROR|error)' $$log | head -30; \
		echo "seed $$seed: $$(cat $$folder/seed_$$seed.seconds) s"; \
		if [ "$$status" != 0 ] || ! grep -q '^LOCKSTEP PASS' $$log; then \
			echo "seed $$seed: LOCKSTEP PASS not reached (simulator exit $$status, log $$log)"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "compact lock-step test FAILED"; exit 1; fi; \
	echo "compact lock-step test passed on seeds $(LOCKSTEP_SEEDS) against $(COMPACT_RELEASE_COMMIT) with $(COMPACT_RELEASE_PATCH)"

# Every seed must fail on every planted fault, with a mismatch of the named output.
lockstep-compact-fails: lockstep-compact-release
	@test -n "$(LOCKSTEP_COMPACT_FILES)" || { echo "$(COMPACT_DESIGN) names no RTL files"; exit 1; }
	@test -n "$(LOCKSTEP_COMPACT_DEFINES)" || { echo "$(COMPACT_DESIGN) names no defines"; exit 1; }
	@cd $(CURDIR); missed=0; for fault in $(LOCKSTEP_COMPACT_FAULTS); do \
		name=$${fault%%:*}; rest=$${fault#*:}; target=$${rest%%:*}; output=$${rest#*:}; \
		folder=$(LOCKSTEP_COMPACT_DIR)/fault/$$name; copy=$$folder/rtl/$$(basename $$target); \
		echo "fault $$name in $$target, expecting a mismatch of $$output ($(LOCKSTEP_COMPACT_FAULT_CYCLES) traffic cycles a seed)"; \
		case " $(LOCKSTEP_COMPACT_FILES) " in *" $$target "*) ;; \
			*) echo "$$target is not in $(COMPACT_DESIGN)"; exit 1;; esac; \
		rm -rf $$folder; mkdir -p $$folder/rtl; \
		cp $(LOCKSTEP_COMPACT_FILES) $$folder/rtl/ || exit 1; \
		sed -f tests/cases/lockstep/$$name.sed $$target > $$copy || exit 1; \
		if cmp -s $$target $$copy; then echo "the fault changed nothing in $$target"; exit 1; fi; \
		files=""; for file in $(LOCKSTEP_COMPACT_FILES); do files="$$files $$folder/rtl/$$(basename $$file)"; done; \
		$(call lockstep_seeds,$$folder,$$files,$(LOCKSTEP_COMPACT_DIR)/release,$(LOCKSTEP_COMPACT_SIM),$(LOCKSTEP_COMPACT_FAULT_CYCLES)); \
		for seed in $(LOCKSTEP_SEEDS); do \
			log=$$folder/seed_$$seed.log; status=$$(cat $$folder/seed_$$seed.status); \
			grep -m 2 '^MISMATCH' $$log; grep '^LOCKSTEP' $$log; \
			if [ "$$status" -eq 0 ] || grep -q '^LOCKSTEP PASS' $$log || ! grep -q '^LOCKSTEP FAIL' $$log \
				|| ! grep -qE "^MISMATCH (core|ring) cycle [0-9]+ (port [0-9]+ )?$$output " $$log; then \
				echo "seed $$seed: fault $$name not caught (simulator exit $$status, log $$log)"; missed=1; fi; \
		done; \
	done; \
	if [ $$missed -ne 0 ]; then echo "compact lock-step fault check FAILED"; exit 1; fi; \
	echo "compact lock-step test failed on every planted fault and seed as it must"
