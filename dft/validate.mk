# Pattern validation on the gate-level netlist, independent of the ATPG
#
# make patterns-check     every pattern of the STIL on the good machine
# make patterns-inject    faults from the fault list, injected one per lane: a stratified
#                         draw, every fault on the clock gates, test muxes, folds, collar
#                         selects and scan pads, and untestable faults over every pattern
# make patterns-clock-starts
#                         every implied fault on a shift clock in the chain test from
#                         every register at 0 and at 1
# make patterns-clock-starts-fail
#                         tied faults relabelled as implied clock faults must fail it
# make test-power         register and cell activity of the patterns
# make patterns-selftest  the ATPG's self-test circuit: pass, flipped bit, planted error
# make patterns-inject-planted
#                         the chip's planted ATPG run (make atpg-planted) must fail
# make patterns-inject-moved
#                         the clock gates' DT claims moved to other patterns must fail
# make patterns-check-misannotated
#                         a capture annotation naming the wrong group must fail
#
# PATTERNS_STIL, PATTERNS_FAULTS, PATTERNS_NETLIST and PATTERNS_CHAINS point a
# run elsewhere, for example at release 1.1's netlist:
# make patterns-check PATTERNS_NETLIST=/var/cache/owyhee/rel11b_build/scan/netlist/owyhee_rtr.v

PATTERNS_DIR := $(abspath build/patterns)
PATTERNS_BIN := $(PATTERNS_DIR)/bin/patsim
PATTERNS_SOURCES := $(wildcard dft/validate/*.cpp)
PATTERNS_HEADERS := $(wildcard dft/validate/*.hpp)

PATTERNS_STIL ?= build/atpg/owyhee_rtr.stil
PATTERNS_FAULTS ?= build/atpg/faults.txt
PATTERNS_NETLIST ?= $(SCAN_EXPORT)
PATTERNS_CHAINS ?= $(SCAN_CHAINS)
PATTERNS_THREADS ?= 6
PATTERNS_SEED ?= 1
PATTERNS_DETECTED ?= 100
PATTERNS_UNTESTABLE ?= 20
PATTERNS_RESET_UNTESTABLE ?= 4
PATTERNS_PER_STRATUM ?= 20
PATTERNS_PER_GROUP ?= 25

PATTERNS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PATTERNS_LIBRARIES := --liberty $(PATTERNS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	--liberty $(PATTERNS_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	--blackbox $(PATTERNS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	--blackbox $(PATTERNS_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

PATTERNS_RUN = $(PATTERNS_BIN) $(1) --netlist $(PATTERNS_NETLIST) --chains $(PATTERNS_CHAINS) \
	--stil $(PATTERNS_STIL) $(PATTERNS_LIBRARIES) --threads $(PATTERNS_THREADS) --out $(PATTERNS_DIR)

.PHONY: patterns-check patterns-inject patterns-inject-planted patterns-inject-moved test-power patterns-selftest \
	patterns-check-misannotated patterns-dev-stil patterns-clock-starts patterns-clock-starts-fail

$(PATTERNS_BIN): $(PATTERNS_SOURCES) $(PATTERNS_HEADERS) dft/validate.mk
	mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -pthread -o $@ $(PATTERNS_SOURCES)

patterns-check: $(PATTERNS_BIN)
	mkdir -p $(PATTERNS_DIR)
	rm -f $(PATTERNS_DIR)/check.txt
	$(call PATTERNS_RUN,check) 2>&1 | tee $(PATTERNS_DIR)/check.log; \
	  status=$${PIPESTATUS[0]}; tail -n 3 $(PATTERNS_DIR)/check.txt; \
	  [ $$status -eq 0 ] && grep -q '^PATTERNS CHECK PASS' $(PATTERNS_DIR)/check.txt

patterns-inject: $(PATTERNS_BIN)
	mkdir -p $(PATTERNS_DIR)
	rm -f $(PATTERNS_DIR)/inject.txt
	$(call PATTERNS_RUN,inject) --faults $(PATTERNS_FAULTS) \
	  --seed $(PATTERNS_SEED) --detected $(PATTERNS_DETECTED) --untestable $(PATTERNS_UNTESTABLE) \
	  --reset-untestable $(PATTERNS_RESET_UNTESTABLE) --per-stratum $(PATTERNS_PER_STRATUM) \
	  --per-group $(PATTERNS_PER_GROUP) 2>&1 | tee $(PATTERNS_DIR)/inject.log; \
	  status=$${PIPESTATUS[0]}; tail -n 2 $(PATTERNS_DIR)/inject.txt; \
	  [ $$status -eq 0 ] && grep -q '^PATTERNS INJECT PASS' $(PATTERNS_DIR)/inject.txt

patterns-clock-starts: $(PATTERNS_BIN)
	mkdir -p $(PATTERNS_DIR)
	rm -f $(PATTERNS_DIR)/clock_starts.txt
	$(call PATTERNS_RUN,starts) --faults $(PATTERNS_FAULTS) 2>&1 | tee $(PATTERNS_DIR)/clock_starts.log; \
	  status=$${PIPESTATUS[0]}; tail -n 4 $(PATTERNS_DIR)/clock_starts.txt; \
	  [ $$status -eq 0 ] && grep -q '^PATTERNS STARTS PASS' $(PATTERNS_DIR)/clock_starts.txt

# Twenty tied faults, which change nothing, relabelled as implied clock faults beside twenty real ones
patterns-clock-starts-fail: $(PATTERNS_BIN)
	mkdir -p $(PATTERNS_DIR)/starts-fail
	awk '/^#/ { print; next } $$4 == "TI" && tied < 20 { $$4 = "DI"; $$7 = "chain_test:clock"; tied++; print; next } \
	  $$4 == "DI" && $$7 == "chain_test:clock" && real < 20 { real++; print }' $(PATTERNS_FAULTS) \
	  > $(PATTERNS_DIR)/starts-fail/faults.txt
	! $(PATTERNS_BIN) starts --netlist $(PATTERNS_NETLIST) --chains $(PATTERNS_CHAINS) --stil $(PATTERNS_STIL) \
	  $(PATTERNS_LIBRARIES) --threads $(PATTERNS_THREADS) --faults $(PATTERNS_DIR)/starts-fail/faults.txt \
	  --out $(PATTERNS_DIR)/starts-fail > $(PATTERNS_DIR)/starts-fail/starts.log 2>&1
	tail -n 4 $(PATTERNS_DIR)/starts-fail/clock_starts.txt
	test $$(grep -c ' DEVIATION$$' $(PATTERNS_DIR)/starts-fail/clock_starts.txt) -eq 20

# Every detected fault on the planted cell's outputs is drawn, so that the
# claims the planted error adds are among them
PATTERNS_PLANTED ?= build/atpg/planted

patterns-inject-planted: $(PATTERNS_BIN)
	mkdir -p $(PATTERNS_DIR)/planted
	! $(PATTERNS_BIN) inject --netlist $(PATTERNS_NETLIST) --chains $(PATTERNS_CHAINS) \
	  --stil $(PATTERNS_PLANTED)/owyhee_rtr.stil --faults $(PATTERNS_PLANTED)/faults.txt $(PATTERNS_LIBRARIES) \
	  --threads $(PATTERNS_THREADS) --seed $(PATTERNS_SEED) --cell $(ATPG_PLANT_CELL) --detected 1000000 \
	  --untestable 0 --out $(PATTERNS_DIR)/planted
	grep 'DT .*no mismatch  DEVIATION' $(PATTERNS_DIR)/planted/inject.txt

# The clock gates' DT faults are injected in the patterns of other clock gate
# faults, where most of them are not detected, and only the structures are injected
patterns-inject-moved: $(PATTERNS_BIN)
	mkdir -p $(PATTERNS_DIR)/moved
	python3 dft/validate/move_claims.py $(PATTERNS_FAULTS) $(PATTERNS_DIR)/moved/faults.txt sg13g2_slgcp_1 \
	  $(PATTERNS_NETLIST)
	! $(call PATTERNS_RUN,inject) --faults $(PATTERNS_DIR)/moved/faults.txt --out $(PATTERNS_DIR)/moved \
	  --seed $(PATTERNS_SEED) --detected 0 --untestable 0 --per-stratum 0 --per-group 0
	grep ' DT .* clock_gate | mismatch in .*no mismatch  DEVIATION' $(PATTERNS_DIR)/moved/inject.txt \
	  > $(PATTERNS_DIR)/moved/deviations.txt
	head -n 5 $(PATTERNS_DIR)/moved/deviations.txt
	grep '^PATTERNS INJECT FAIL' $(PATTERNS_DIR)/moved/inject.txt

test-power: $(PATTERNS_BIN)
	mkdir -p $(PATTERNS_DIR)
	rm -f $(PATTERNS_DIR)/test_power.txt $(PATTERNS_DIR)/test_power.tsv
	$(call PATTERNS_RUN,power) 2>&1 | tee $(PATTERNS_DIR)/test_power.log; \
	  status=$${PIPESTATUS[0]}; cat $(PATTERNS_DIR)/test_power.txt; \
	  [ $$status -eq 0 ] && grep -q '^TEST POWER DONE' $(PATTERNS_DIR)/test_power.txt

# The first capture annotation names another group's procedure, which the check must refuse
patterns-check-misannotated: $(PATTERNS_BIN)
	mkdir -p $(PATTERNS_DIR)/misannotated
	sed '0,/Ann {\* capture_group 0 \*}/s//Ann {* capture_group 1 *}/' $(PATTERNS_STIL) \
	  > $(PATTERNS_DIR)/misannotated/owyhee_rtr.stil
	! $(PATTERNS_BIN) check --netlist $(PATTERNS_NETLIST) --chains $(PATTERNS_CHAINS) \
	  --stil $(PATTERNS_DIR)/misannotated/owyhee_rtr.stil $(PATTERNS_LIBRARIES) --threads $(PATTERNS_THREADS) \
	  --out $(PATTERNS_DIR)/misannotated > $(PATTERNS_DIR)/misannotated/check.log 2>&1
	grep 'capture_0 annotated' $(PATTERNS_DIR)/misannotated/check.log

# A flush-only chain test with the ATPG's timing, written without the ATPG
patterns-dev-stil:
	mkdir -p $(PATTERNS_DIR)/dev
	python3 dft/validate/dev_stil.py --netlist $(PATTERNS_NETLIST) --chains $(PATTERNS_CHAINS) \
	  -o $(PATTERNS_DIR)/dev/chain_test.stil

# Self-test on the ATPG's small circuit: the validation passes on the ATPG's
# patterns, fails on a copy with one expected bit flipped, and fails in
# injection on the fault list of an ATPG run with a planted error
patterns-selftest: $(PATTERNS_BIN) $(ATPG_BIN)
	dft/validate/selftest.sh $(PATTERNS_BIN) $(ATPG_BIN) $(abspath build/patterns-selftest) \
	  $(PATTERNS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
