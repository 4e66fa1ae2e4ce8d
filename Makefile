# Owyhee-RTR build and check entry points
SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/owyhee_rtr.toml
BUILD := build

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include flow/event_hold.mk
include tests/scan/scan.mk
include scripts/power/power.mk
include tests/unit/unit.mk
include flow/views.mk
include flow/sram_liberty.mk
include dft/atpg.mk
include dft/validate.mk
include dft/sdf.mk
include tests/memtest/memtest.mk

.PHONY: help test ci bench mutants mutant-proofs early check-floorplan xcheck signoff patterns clean

help:
	@echo "make test        checks run in CI: lock, design, bench, coverage, mutants, mutant proofs, flow to placement, equivalence, early sign-off, floorplan check, pattern generator and validation self-tests"
	@echo "make signoff     every level from a clean checkout to GDS, the own checks, the scan patterns and their validation, and the hand-off views, then the whole sign-off run, the memory test on the final netlist, static IR at the largest load, current density and the timed pattern simulation"
	@echo "make views       hand-off views of the finished chip in build/views"

# Functional checks from the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/mutants

# Proofs that the bench's surviving mutants change no output
mutant-proofs:
	tests/mutants/run.sh

# Constraints and taps on the placed design
early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check-floorplan: place
	$(FLOORPLAN_CHECK)

# Four-state simulation from reset: no control output unknown
xcheck:
	tools/xcheck.sh

test ci: mutants mutant-proofs ci-flow early check-floorplan atpg-selftest atpg-selftest-fail patterns-selftest

# Every level from a clean checkout to GDS, the project's own checks and the
# views, then the whole sign-off run, which writes its figures to
# runs/signoff.csv, with the scan patterns and their checks beside it. DRC
# takes most of its time and runs beside the rest. The views' read-back, the
# SRAM Liberty comparison, the memory test on the final netlist and its
# power, static IR at the largest load, current density and the timed
# pattern simulation come last, since they read this run's slacks, Liberty,
# workload power, parasitics or the patterns' shift activity.
SIGNOFF_THREADS := 12

signoff: gds clock-check clock-path-check event-hold check-scan-chains scan-sim xcheck view-files
	$(MAKE) --no-print-directory -k patterns > $(BUILD)/patterns.log 2>&1 & patterns=$$!; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --record; status=$$?; \
	wait $$patterns || { tail -20 $(BUILD)/patterns.log; status=1; }; \
	$(MAKE) --no-print-directory -k views-check sram-liberty-check memtest-gate memtest-fault memtest-sdf \
	  mbist-power ir-largest current-density patterns-sdf || status=1; \
	exit $$status

# Scan patterns of the final netlist and their checks, which need nothing
# from the sign-off run and so run beside it. They keep going past a failed
# check, so that the test power report reaches the shift IR load.
patterns: atpg patterns-check patterns-inject patterns-clock-starts test-power

clean:
	rm -rf $(BUILD)/*
