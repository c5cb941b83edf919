# COMPACT DERIVATIVE (release 3.0)
# The product's RTL with queue depth 4 (design_compact.json), on the outline that 48% starting
# utilization and 1.6:1 give its netlist, closed and signed off at 800 MHz (signoff/prf_compact.toml).
# Every other setting is the product's (flow/flow.mk). Included by the Makefile for VARIANT=compact.
BUILD ?= build/compact
DESIGN_JSON := design_compact.json
SIGNOFF_CONFIG := signoff/prf_compact.toml
GRADE_CONFIG :=
# One sign-off run at a time, so it may take more jobs
COMPACT_SIGNOFF_JOBS ?= 12
# The layout is closed at 800 MHz; the derivative has no faster grade.
GRADE := 800

# FLOORPLAN SETTINGS
# The outline that 48% and 1.6:1 give the derivative's netlist (6,647 um2 of cells at scan sizes
# and 3,745 um2 of macros), frozen with its RTL. The ring between die and core is one row, because
# 2.0's four rows would take the die past its area limit. The pins are shortened to keep 0.11 um
# from the supply shapes at the core's edge (0.03 um at 0.24 um long broke the M3 and M5 spacing).
CORE_MARGIN ?= 0.27
PIN_LENGTH ?= 0.16
FROZEN_CORE_WIDTH ?= 186.084
FROZEN_CORE_HEIGHT ?= 116.37

# POWER SETTINGS
# Four columns and three rows of bumps, the array centred on the 186.624 x 116.91 um die
BUMP_OFFSET_X ?= 33.312
BUMP_OFFSET_Y ?= 18.455
# The outer banks draw their current sideways to bundles 20 um away; pairs at every second
# lattice point over the band (17% of M6 a net) bring the drop under the flow's bar.
M6_BAND_EVERY ?= 2

# VIEW SETTINGS
VIEW_MODES := func_800 shift
PUBLISHED_DIR := views/compact

# SHIFT POWER SETTINGS
SHIFT_SIGNOFF_CONFIG := signoff/prf_compact-shift.toml
