# FAULTS OF RELEASE 1.0
# Each patch breaks one rule that the design review or the protocol models found, and the
# testbench must fail with it.
[[fault]]
patch = "tests/cases/faults/join_granted_entry.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/settings_not_refetched.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/snapshot_short_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/reply_taken_by_node.patch"
fails = "bench"

# FAULTS OF RELEASE 1.1
# A double grant of one macro copy, one planted fault behind each model case that had none, and
# a core quiet period that moves the first hold release and the first snapshot after a reset.
[[fault]]
patch = "tests/cases/faults/bank_double_grant.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/request_kept_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/hold_from_current_count.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/merge_with_pending.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/head_waits_for_queued.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/forward_with_pending.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/write_lost_at_start.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/core_quiet_too_long.patch"
fails = "bench"

# FAULTS OF RELEASE 4.0
# A macro's read clock gate opened by the other copy's enable, so lone reads of copy 0 are lost.
[[fault]]
patch = "tests/cases/faults/read_gate_from_other_copy.patch"
fails = "bench"
