# LOCK-STEP TEST AGAINST RELEASE 2.0
# The reference is the RTL of release 2.0 taken from git at test time. The design under test is
# the current RTL of design.json, whose macro clocks are gated (release 4.0).
LOCKSTEP_RELEASE_COMMIT ?= 965b55c
LOCKSTEP_RELEASE_PREFIX := rel20_
LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6
LOCKSTEP_CYCLES ?= 2000000
LOCKSTEP_FAULT_CYCLES ?= 100000
LOCKSTEP_CPUS ?= 12 13 14
LOCKSTEP_TIMEOUT_S ?= 900
LOCKSTEP_PLUSARGS ?=
LOCKSTEP_BENCH := tests/lockstep/prf_lockstep_tb.sv
LOCKSTEP_MODELS := model/fakeregfile_64x64.sv tests/lockstep/clock_gate_model.sv
LOCKSTEP_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
LOCKSTEP_DEFINES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("defines") or []))' 2>/dev/null)
LOCKSTEP_SIM = $(addprefix -D ,$(LOCKSTEP_DEFINES)) -D LOCKSTEP_REFERENCE=$(LOCKSTEP_RELEASE_PREFIX)prf

# Planted faults: the sed script in tests/cases/lockstep, the RTL files it changes (joined by +),
# and the output whose mismatch must be reported. rclk and wclk stand for the bench's check of
# the macro clock pins, which reports an edge without its enable and an enable without its edge.
LOCKSTEP_GATING_FAULTS := \
	read_gate_from_other_copy:rtl/prf_bank.sv:opnd_data \
	write_gate_one_cycle_early:rtl/prf.sv+rtl/prf_bank.sv:opnd_data \
	read_gate_always_open:rtl/prf_bank.sv:rclk \
	write_gate_always_open:rtl/prf_bank.sv:wclk \
	two_contenders_stuck_high_in_bank_3:rtl/prf_bank_queue.sv:rclk

LOCKSTEP_FAULTS := \
	hold_falls_late_after_full_fifo:rtl/prf_req_fifo.sv:hold \
	forward_data_one_write_late:rtl/prf_xbar.sv:opnd_data \
	counter_read_one_snapshot_late:rtl/prf_ring_node.sv:ring_out_data \
	$(LOCKSTEP_GATING_FAULTS)

.PHONY: lockstep lockstep-fails lockstep-release

lockstep-release:
	@mkdir -p $(LOCKSTEP_DIR)
	python3 scripts/release_rtl.py --commit $(LOCKSTEP_RELEASE_COMMIT) --prefix $(LOCKSTEP_RELEASE_PREFIX) --out $(LOCKSTEP_DIR)/release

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

# lockstep_passed OUTPUT FOLDER
# Every seed must exit with 0 and print LOCKSTEP PASS.
lockstep_passed = failed=0; for seed in $(LOCKSTEP_SEEDS); do \
		log=$(1)/seed_$$seed.log; status=$$(cat $(1)/seed_$$seed.status); \
		grep -E '^(MISMATCH|GATING|CLOCKS|LOCKSTEP|TRAFFIC|ERROR|error)' $$log | head -30; \
		echo "seed $$seed: $$(cat $(1)/seed_$$seed.seconds) s"; \
		if [ "$$status" != 0 ] || ! grep -q '^LOCKSTEP PASS' $$log; then \
			echo "seed $$seed: LOCKSTEP PASS not reached (simulator exit $$status, log $$log)"; failed=1; fi; \
	done

# lockstep_faults FAULT LIST, RTL FILES, DESIGN FILE, FAULT FOLDER, RELEASE FOLDER, MORE SIMULATOR WORDS, CYCLES
# Each fault's sed script is applied to a copy of every file it names, and each of them must
# change. Every seed must then fail with a mismatch of the named output.
lockstep_faults = missed=0; for fault in $(1); do \
		name=$${fault%%:*}; rest=$${fault\#*:}; targets=$${rest%%:*}; output=$${rest\#*:}; \
		folder=$(4)/$$name; \
		echo "fault $$name in $$targets, expecting a mismatch of $$output ($(7) traffic cycles a seed)"; \
		rm -rf $$folder; mkdir -p $$folder/rtl; \
		cp $(2) $$folder/rtl/ || exit 1; \
		for target in $$(echo $$targets | tr + ' '); do \
			case " $(2) " in *" $$target "*) ;; \
				*) echo "$$target is not in $(3)"; exit 1;; esac; \
			copy=$$folder/rtl/$$(basename $$target); \
			sed -f tests/cases/lockstep/$$name.sed $$target > $$copy || exit 1; \
			if cmp -s $$target $$copy; then echo "the fault changed nothing in $$target"; exit 1; fi; \
		done; \
		files=""; for file in $(2); do files="$$files $$folder/rtl/$$(basename $$file)"; done; \
		$(call lockstep_seeds,$$folder,$$files,$(5),$(6),$(7)); \
		for seed in $(LOCKSTEP_SEEDS); do \
			log=$$folder/seed_$$seed.log; status=$$(cat $$folder/seed_$$seed.status); \
			grep -m 2 "^MISMATCH .* $$output " $$log; grep -m 2 '^GATING' $$log; grep '^LOCKSTEP' $$log; \
			if [ "$$status" -eq 0 ] || grep -q '^LOCKSTEP PASS' $$log || ! grep -q '^LOCKSTEP FAIL' $$log \
				|| ! grep -qE "^(MISMATCH|GATING) (core|ring) cycle [0-9]+ (port [0-9]+ )?$$output " $$log; then \
				echo "seed $$seed: fault $$name not caught (simulator exit $$status, log $$log)"; missed=1; fi; \
		done; \
	done

lockstep: lockstep-release
	@test -n "$(LOCKSTEP_DESIGN_FILES)" || { echo "design.json names no RTL files"; exit 1; }
	@echo "lock-step runs against $(LOCKSTEP_RELEASE_COMMIT), seeds $(LOCKSTEP_SEEDS), $(LOCKSTEP_CYCLES) traffic cycles each"
	@cd $(CURDIR); folder=$(LOCKSTEP_DIR)/current; rm -rf $$folder; mkdir -p $$folder; \
	$(call lockstep_seeds,$$folder,$(LOCKSTEP_DESIGN_FILES),$(LOCKSTEP_DIR)/release,$(LOCKSTEP_SIM),$(LOCKSTEP_CYCLES)); \
	$(call lockstep_passed,$$folder); \
	if [ $$failed -ne 0 ]; then echo "lock-step test FAILED"; exit 1; fi; \
	echo "lock-step test passed on seeds $(LOCKSTEP_SEEDS) against $(LOCKSTEP_RELEASE_COMMIT)"

lockstep-fails: lockstep-release
	@test -n "$(LOCKSTEP_DESIGN_FILES)" || { echo "design.json names no RTL files"; exit 1; }
	@cd $(CURDIR); \
	$(call lockstep_faults,$(LOCKSTEP_FAULTS),$(LOCKSTEP_DESIGN_FILES),design.json,$(LOCKSTEP_DIR)/fault,$(LOCKSTEP_DIR)/release,$(LOCKSTEP_SIM),$(LOCKSTEP_FAULT_CYCLES)); \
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
	compact_depth_limit_one_cycle_late:rtl/prf_bank_queue.sv:hold \
	$(LOCKSTEP_GATING_FAULTS)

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
	$(call lockstep_passed,$$folder); \
	if [ $$failed -ne 0 ]; then echo "compact lock-step test FAILED"; exit 1; fi; \
	echo "compact lock-step test passed on seeds $(LOCKSTEP_SEEDS) against $(COMPACT_RELEASE_COMMIT) with $(COMPACT_RELEASE_PATCH)"

lockstep-compact-fails: lockstep-compact-release
	@test -n "$(LOCKSTEP_COMPACT_FILES)" || { echo "$(COMPACT_DESIGN) names no RTL files"; exit 1; }
	@test -n "$(LOCKSTEP_COMPACT_DEFINES)" || { echo "$(COMPACT_DESIGN) names no defines"; exit 1; }
	@cd $(CURDIR); \
	$(call lockstep_faults,$(LOCKSTEP_COMPACT_FAULTS),$(LOCKSTEP_COMPACT_FILES),$(COMPACT_DESIGN),$(LOCKSTEP_COMPACT_DIR)/fault,$(LOCKSTEP_COMPACT_DIR)/release,$(LOCKSTEP_COMPACT_SIM),$(LOCKSTEP_COMPACT_FAULT_CYCLES)); \
	if [ $$missed -ne 0 ]; then echo "compact lock-step fault check FAILED"; exit 1; fi; \
	echo "compact lock-step test failed on every planted fault and seed as it must"
