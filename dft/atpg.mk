# Stuck-at ATPG of the final netlist
#
# make atpg            patterns, fault list and report in build/atpg; fails on an
#                      undetected fault and, with ATPG_REQUIRE_TARGET=1 (the default),
#                      when the official test coverage is under ATPG_TARGET
# make atpg-attempts   coverage attempts 1 and 2 for the report, then make atpg (attempt 3)
# make atpg-settings   the pattern set settings varied one at a time, for the report
# make atpg-selftest   the small circuit of tests/cases/atpg against its hand count
# make atpg-fail-undetected, atpg-fail-target
#                      each must fail: a run whose SAT gives up leaves UD faults, and a
#                      required target of 100%, which the scan-unobservable faults in the
#                      denominator put out of reach
#
# ATPG_NETLIST and ATPG_CHAINS point the run at another netlist, for example
# release 1.1's: make atpg ATPG_NETLIST=/var/cache/owyhee/rel11b_build/scan/netlist/owyhee_rtr.v ATPG_CHAINS=doc/scan_chains.txt
#
# make atpg-planted plants an error for the pattern validation's own test: the
# fault simulator then credits every stuck-at fault on the output of each
# $(ATPG_PLANT_CELL) wherever the pattern excites it, even where its effect
# is masked, and it does so also for those faults that the structural and SAT
# steps had found untestable (the hold delay cells in front of the SRAM pins,
# for one). faults.txt then claims detections that the patterns do not make.
# The planted run writes to build/atpg/planted and never passes as a result.

ATPG_DIR := $(abspath build/atpg)
ATPG_OUT ?= $(ATPG_DIR)
ATPG_BIN := $(ATPG_DIR)/bin/atpg
ATPG_SOURCES := $(wildcard dft/atpg/*.cpp)
ATPG_HEADERS := $(wildcard dft/atpg/*.h)

ATPG_NETLIST ?= $(SCAN_EXPORT)
ATPG_CHAINS ?= $(SCAN_CHAINS)
ATPG_THREADS ?= 8
ATPG_SEED ?= 1
ATPG_FILL ?= adjacent
ATPG_TARGET ?= 99
ATPG_CONFLICTS ?= 20000
ATPG_COMPACTION ?= 40
ATPG_RANDOM_BATCHES ?= 200
ATPG_RANDOM_STOP ?= 64
ATPG_RANDOM_TOGGLE ?= 0.125
ATPG_REVERSE ?= 1
ATPG_CHAIN_WINDOW ?= 96
ATPG_SHIFT_PATTERNS ?= 16
ATPG_REQUIRE_TARGET ?= 1
ATPG_RESET ?= rst_n

# Macro input pins that the memory test drives through its collars, for the
# count of scan-unobservable faults that it exercises
ATPG_MEMORY_TEST_PINS ?= RM_IHPSG13_1P_1024x64_c2_bm_bist:A_MEN,A_WEN,A_REN,A_ADDR,A_DIN \
	RM_IHPSG13_2P_1024x32_c2_bm_bist:A_MEN,A_REN,A_ADDR,B_MEN,B_WEN,B_ADDR,B_DIN

# Coverage attempts: 1 binary SAT, 2 three-valued SAT at the SRAM outputs, 3 that and reset patterns
ATPG_ATTEMPT ?= 3
ATPG_THREE_VALUED ?= $(if $(filter 1,$(ATPG_ATTEMPT)),0,1)
ATPG_RESET_PATTERNS ?= $(if $(filter 3,$(ATPG_ATTEMPT)),1,0)
ATPG_PLANT_CELL ?= sg13g2_dlygate4sd3_1

ATPG_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ATPG_LIBERTY := $(ATPG_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(ATPG_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(ATPG_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(ATPG_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

# Capture holds test_mode and rst_n high and the functional clocks low; the reset patterns pulse rst_n
ATPG_CONSTANTS ?= test_mode=1 rst_n=1 core_clk=0 evt_clk=0 spi_sclk=0

ATPG_OPTIONS = $(addprefix --liberty ,$(ATPG_LIBERTY)) $(addprefix --constant ,$(ATPG_CONSTANTS)) \
	--scan-enable scan_en --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --fill $(ATPG_FILL) \
	--target $(ATPG_TARGET) --conflicts $(ATPG_CONFLICTS) --compaction $(ATPG_COMPACTION) \
	--random-batches $(ATPG_RANDOM_BATCHES) --random-stop $(ATPG_RANDOM_STOP) --random-toggle $(ATPG_RANDOM_TOGGLE) \
	--attempt $(ATPG_ATTEMPT) --attempts $(ATPG_DIR)/attempts.txt --settings $(ATPG_DIR)/settings.txt \
	$(addprefix --memory-test-pins ,$(ATPG_MEMORY_TEST_PINS)) --reset $(ATPG_RESET) --chain-window $(ATPG_CHAIN_WINDOW) --shift-patterns $(ATPG_SHIFT_PATTERNS) --chain-cache $(ATPG_DIR)/chain_test.cache \
	$(if $(filter 0,$(ATPG_REVERSE)),--no-reverse-compaction) $(if $(filter 0,$(ATPG_THREE_VALUED)),--binary-sat) \
	$(if $(filter 0,$(ATPG_RESET_PATTERNS)),--no-reset-patterns) $(if $(filter 1,$(ATPG_REQUIRE_TARGET)),--require-target)

ATPG_SELFTEST_DIR ?= $(abspath build/atpg-selftest)
ATPG_SELFTEST_FAIL := $(abspath build/atpg-selftest)/fail
ATPG_SELFTEST_EXPECTED ?= tests/cases/atpg/expected.txt

.PHONY: atpg atpg-planted atpg-chains-fail atpg-selftest atpg-selftest-fail atpg-attempts atpg-settings \
	atpg-fail-undetected atpg-fail-target

$(ATPG_BIN): $(ATPG_SOURCES) $(ATPG_HEADERS) dft/atpg.mk
	mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -pthread -o $@ $(ATPG_SOURCES) -lcadical

atpg: $(ATPG_BIN) $(ATPG_NETLIST)
	mkdir -p $(ATPG_DIR) $(ATPG_OUT)
	$(ATPG_BIN) --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) --output $(ATPG_OUT) $(ATPG_OPTIONS)

# Attempts 1 and 2 are kept for their record line only; a miss there does not stop the next
atpg-attempts: $(ATPG_BIN) $(ATPG_NETLIST)
	-$(MAKE) --no-print-directory atpg ATPG_ATTEMPT=1 ATPG_OUT=$(ATPG_DIR)-attempt1
	-$(MAKE) --no-print-directory atpg ATPG_ATTEMPT=2 ATPG_OUT=$(ATPG_DIR)-attempt2
	$(MAKE) --no-print-directory atpg ATPG_ATTEMPT=3

# Each setting against the run's own: random fill, no reverse-order compaction, an early random
# stop, uniform random patterns
ATPG_SETTING_RUN = $(ATPG_BIN) --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) $(ATPG_OPTIONS) --attempts /dev/null
atpg-settings: $(ATPG_BIN) $(ATPG_NETLIST)
	mkdir -p $(addprefix $(ATPG_DIR)-settings/,fill compaction stop toggle)
	-$(ATPG_SETTING_RUN) --output $(ATPG_DIR)-settings/fill --fill random --settings-label "random fill"
	-$(ATPG_SETTING_RUN) --output $(ATPG_DIR)-settings/compaction --no-reverse-compaction --settings-label "no reverse-order compaction"
	-$(ATPG_SETTING_RUN) --output $(ATPG_DIR)-settings/stop --random-stop 4 --settings-label "random stop 4"
	-$(ATPG_SETTING_RUN) --output $(ATPG_DIR)-settings/toggle --random-toggle 1 --settings-label "random toggle 1"

# A SAT conflict limit of 1 leaves faults undetected
atpg-fail-undetected: $(ATPG_BIN) $(ATPG_NETLIST)
	mkdir -p $(ATPG_DIR)-fail/undetected
	! $(ATPG_BIN) --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) $(ATPG_OPTIONS) --attempts /dev/null \
	  --output $(ATPG_DIR)-fail/undetected --conflicts 1 2> $(ATPG_DIR)-fail/undetected/atpg.log
	grep -E 'UD [1-9][0-9]*, .*FAIL' $(ATPG_DIR)-fail/undetected/atpg.log

atpg-fail-target: $(ATPG_BIN) $(ATPG_NETLIST)
	mkdir -p $(ATPG_DIR)-fail/target
	! $(ATPG_BIN) --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) $(ATPG_OPTIONS) --attempts /dev/null \
	  --output $(ATPG_DIR)-fail/target --target 100 --require-target 2> $(ATPG_DIR)-fail/target/atpg.log
	grep 'against 100%: MISSED (limit: the scan-unobservable faults.*official target required.*FAIL' \
	  $(ATPG_DIR)-fail/target/atpg.log

atpg-planted: $(ATPG_BIN) $(ATPG_NETLIST)
	mkdir -p $(ATPG_DIR)/planted
	$(ATPG_BIN) --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) --output $(ATPG_DIR)/planted $(ATPG_OPTIONS) \
	  --plant-error --plant-cell $(ATPG_PLANT_CELL)

# Two registers of chain 0 swapped in the description must stop the run
atpg-chains-fail: $(ATPG_BIN) $(ATPG_NETLIST)
	mkdir -p $(ATPG_DIR)/swapped
	awk '{ line[NR] = $$0 } /^order 0$$/ { start = NR } \
	  END { held = line[start + 100]; line[start + 100] = line[start + 600]; line[start + 600] = held; \
	        for (i = 1; i <= NR; i++) print line[i] }' $(ATPG_CHAINS) > $(ATPG_DIR)/swapped/chains.txt
	! $(ATPG_BIN) --netlist $(ATPG_NETLIST) --chains $(ATPG_DIR)/swapped/chains.txt --output $(ATPG_DIR)/swapped \
	  $(ATPG_OPTIONS) 2> $(ATPG_DIR)/swapped/atpg.log
	grep 'chain 0 traced from its scan-in differs from the description' $(ATPG_DIR)/swapped/atpg.log

# The self-test circuit runs on one thread with its own scan clock and constants
atpg-selftest: $(ATPG_BIN)
	rm -rf $(ATPG_SELFTEST_DIR)
	mkdir -p $(ATPG_SELFTEST_DIR)
	$(ATPG_BIN) --netlist tests/cases/atpg/atpg_case.v --chains tests/cases/atpg/chains.txt \
	  --output $(ATPG_SELFTEST_DIR) --stil-name atpg_case.stil $(addprefix --liberty ,$(ATPG_LIBERTY)) \
	  $(addprefix --constant ,test_mode=1 rst_n=1 func_clk=0) --reset rst_n --scan-enable scan_en \
	  --threads 1 --seed 1 --target 0 --expected $(ATPG_SELFTEST_EXPECTED)

# Each of these must fail: a hand count with one DT too many, a chain
# description with its first two registers swapped, and a netlist line that
# the reader does not take
ATPG_SELFTEST_RUN = $(ATPG_BIN) --output $(ATPG_SELFTEST_FAIL)/out $(addprefix --liberty ,$(ATPG_LIBERTY)) \
	$(addprefix --constant ,test_mode=1 rst_n=1 func_clk=0) --reset rst_n --scan-enable scan_en --threads 1 --target 0

atpg-selftest-fail: $(ATPG_BIN)
	mkdir -p $(ATPG_SELFTEST_FAIL)/out
	sed 's/^DT 88$$/DT 89/' tests/cases/atpg/expected.txt > $(ATPG_SELFTEST_FAIL)/expected.txt
	grep -q '^DT 89$$' $(ATPG_SELFTEST_FAIL)/expected.txt
	! $(ATPG_SELFTEST_RUN) --netlist tests/cases/atpg/atpg_case.v --chains tests/cases/atpg/chains.txt \
	  --expected $(ATPG_SELFTEST_FAIL)/expected.txt 2> $(ATPG_SELFTEST_FAIL)/count.log
	grep 'DT 88 MISMATCH' $(ATPG_SELFTEST_FAIL)/count.log
	sed 's/^  r_a0$$/  r_a1_swapped/; s/^  r_a1$$/  r_a0/; s/^  r_a1_swapped$$/  r_a1/' tests/cases/atpg/chains.txt > $(ATPG_SELFTEST_FAIL)/chains.txt
	! cmp -s tests/cases/atpg/chains.txt $(ATPG_SELFTEST_FAIL)/chains.txt
	! $(ATPG_SELFTEST_RUN) --netlist tests/cases/atpg/atpg_case.v --chains $(ATPG_SELFTEST_FAIL)/chains.txt \
	  2> $(ATPG_SELFTEST_FAIL)/chains.log
	grep 'differs from the description' $(ATPG_SELFTEST_FAIL)/chains.log
	sed 's/^ wire t0;$$/ assign t0 = 1'"'"'b0;/' tests/cases/atpg/atpg_case.v > $(ATPG_SELFTEST_FAIL)/atpg_case.v
	! cmp -s tests/cases/atpg/atpg_case.v $(ATPG_SELFTEST_FAIL)/atpg_case.v
	! $(ATPG_SELFTEST_RUN) --netlist $(ATPG_SELFTEST_FAIL)/atpg_case.v --chains tests/cases/atpg/chains.txt \
	  2> $(ATPG_SELFTEST_FAIL)/netlist.log
	grep 'assign statements are not handled' $(ATPG_SELFTEST_FAIL)/netlist.log
