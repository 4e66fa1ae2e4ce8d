# Chosen scan patterns on the final layout, with its delays at the slow and fast corners

include tools/dft_sim.mk

SDF_DIR := $(abspath build/patterns_sdf)
SDF_NETLIST ?= $(abspath $(SCAN_EXPORT))
SDF_STIL ?= $(abspath build/atpg/$(DESIGN_TOP).stil)
SDF_SIGNOFF ?= $(abspath build/signoff/$(DESIGN_TOP))

# Patterns simulated: chain_test, groupN (the first capture pattern of group N),
# reset (the first reset pattern) or pattern numbers as in the fault list
SDF_SELECT ?= chain_test group0 group1 group2 group3 reset
# and SDF_DRAW more capture patterns of each group, drawn with SDF_SEED
SDF_DRAW ?= 8
SDF_SEED ?= 1
SDF_THREADS ?= 3
SDF_CORNERS := slow fast

# Liberty and parasitics as sign-off times each corner
SDF_PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SDF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SDF_SRAM_1P := $(SDF_SIGNOFF)/liberty$(SDF_PLATFORM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist
SDF_SRAM_2P := $(SDF_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist
SDF_LIBERTY_slow = $(SDF_PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SDF_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(SDF_SRAM_1P)_slow_1p08V_125C.lib $(SDF_SRAM_2P)_slow_1p08V_125C.lib
SDF_LIBERTY_fast = $(SDF_PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SDF_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(SDF_SRAM_1P)_fast_1p32V_m55C.lib $(SDF_SRAM_2P)_fast_1p32V_m55C.lib
SDF_SPEF_slow ?= $(SDF_SIGNOFF)/parasitics/slow_1p08V_125C.spef
SDF_SPEF_fast ?= $(SDF_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# The slow corner's late delays and the fast corner's early ones
SDF_MTM_slow := max
SDF_MTM_fast := min

SDF_MODELS := $(SDF_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SDF_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SDF_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(addprefix $(SDF_KIT)/sg13g2_sram/verilog/, RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	RM_IHPSG13_2P_1024x32_c2_bm_bist.v)

.PHONY: patterns-sdf patterns-sdf-flipped patterns-sdf-unannotated patterns-sdf-noclear patterns-sdf-dev

# SDF of one corner, written again when the netlist, SPEF or script is newer or another
# netlist, SPEF or Liberty is named
# The netlist is taken as it stands. Naming it as a prerequisite would let
# make rebuild the layout behind it.
# Usage: $(call SDF_WRITE,corner)
define SDF_WRITE
test -s $(SDF_NETLIST) || { echo "no netlist $(SDF_NETLIST)"; exit 1; }
test -s $(SDF_SPEF_$(1)) || { echo "no SPEF $(SDF_SPEF_$(1))"; exit 1; }
mkdir -p $(SDF_DIR)/$(1)
sdf=$(SDF_DIR)/$(1)/$(DESIGN_TOP).sdf; \
if [ $$sdf -nt $(SDF_NETLIST) -a $$sdf -nt $(SDF_SPEF_$(1)) -a $$sdf -nt dft/sdf/write_sdf.tcl ] \
  && grep -qx "$(SDF_NETLIST) $(SDF_SPEF_$(1)) $(SDF_LIBERTY_$(1))" $(SDF_DIR)/$(1)/write_sdf.inputs; then \
  echo "$$sdf is up to date"; \
else \
  start=$$(date +%s); \
  SDF_LIBERTY="$(SDF_LIBERTY_$(1))" SDF_NETLIST=$(SDF_NETLIST) SDF_TOP=$(DESIGN_TOP) \
    SDF_BOARD=$(abspath constraints/owyhee_rtr_common.sdc) SDF_SPEF=$(SDF_SPEF_$(1)) SDF_OUT=$$sdf.partial \
    sta -no_splash -exit dft/sdf/write_sdf.tcl > $(SDF_DIR)/$(1)/write_sdf.log 2>&1 \
    || { tail -20 $(SDF_DIR)/$(1)/write_sdf.log; exit 1; }; \
  echo $$(( $$(date +%s) - start )) > $(SDF_DIR)/$(1)/write_sdf.seconds; \
  echo "$(SDF_NETLIST) $(SDF_SPEF_$(1)) $(SDF_LIBERTY_$(1))" > $(SDF_DIR)/$(1)/write_sdf.inputs; \
  mv $$sdf.partial.annotation $(SDF_DIR)/$(1)/parasitics.txt; \
  mv $$sdf.partial $$sdf; \
fi
endef

# One corner's simulation: SDF copy and probes, bench, run
# Usage: $(call SDF_SIMULATE,corner,STIL file,work folder)
define SDF_SIMULATE
mkdir -p $(3)
python3 dft/sdf/sdf_prepare.py $(SDF_DIR)/$(1)/$(DESIGN_TOP).sdf $(3)/simulation.sdf \
  $(3)/sdf_counts.json $(3)/probes.json --mtm $(SDF_MTM_$(1))
python3 dft/sdf/stil_bench.py $(2) $(3) --top $(DESIGN_TOP) --select $(SDF_SELECT) --draw $(SDF_DRAW) --seed $(SDF_SEED) \
  --probes $(3)/probes.json
printf '`define SDF_FILE "%s"\n`define SDF_LOG "%s"\n' $(3)/simulation.sdf $(3)/annotation.log > $(3)/defines.vh
printf '%s\n' $(3)/defines.vh $(3)/bench.v $(SDF_NETLIST) $(SDF_MODELS) > $(3)/files.f
rm -f $(3)/sim.log $(3)/timing_checks.txt $(3)/annotation.log
start=$$(date +%s); $(call RUN_SDF_SIMULATION,$(3),$(or $(SDF_RUN_MTM),$(SDF_MTM_$(1)))); \
  echo $$? > $(3)/sim.status; echo $$(( $$(date +%s) - start )) > $(3)/sim.seconds
endef

SDF_REPORT = python3 dft/sdf/report.py --simulator "$(SDF_SIMULATOR_NAME)" \
	--applied "$(SDF_APPLIED)" --not-applied "$(SDF_NOT_APPLIED)" --checks "$(SDF_CHECKS_SUMMARY)" \
	--netlist $(SDF_NETLIST) --board $(abspath constraints/owyhee_rtr_common.sdc) --models "$(SDF_MODELS)"

patterns-sdf:
	test -s $(SDF_STIL) || { echo "no STIL file $(SDF_STIL)"; exit 1; }
	$(foreach corner,$(SDF_CORNERS),$(call SDF_WRITE,$(corner))$(newline))
	$(foreach corner,$(SDF_CORNERS),$(call SDF_SIMULATE,$(corner),$(SDF_STIL),$(SDF_DIR)/$(corner)/run)$(newline))
	$(SDF_REPORT) --stil $(SDF_STIL) $(foreach corner,$(SDF_CORNERS), \
	  --corner $(corner) $(SDF_DIR)/$(corner) $(SDF_DIR)/$(corner)/run "$(SDF_LIBERTY_$(corner))" \
	  $(SDF_SPEF_$(corner)) $(SDF_MTM_$(corner))) \
	  > $(SDF_DIR)/report.txt; status=$$?; cat $(SDF_DIR)/report.txt; exit $$status

# One expected bit of the chain test's unload flipped must fail the slow corner
patterns-sdf-flipped: SDF_DRAW := 0
patterns-sdf-flipped:
	test -s $(SDF_STIL) || { echo "no STIL file $(SDF_STIL)"; exit 1; }
	$(call SDF_WRITE,slow)
	mkdir -p $(SDF_DIR)/flipped
	python3 dft/sdf/flip_bit.py $(SDF_STIL) $(SDF_DIR)/flipped/flipped.stil --select $(SDF_SELECT) > $(SDF_DIR)/flipped/flipped.txt
	$(call SDF_SIMULATE,slow,$(SDF_DIR)/flipped/flipped.stil,$(SDF_DIR)/flipped/run)
	! $(SDF_REPORT) --stil $(SDF_DIR)/flipped/flipped.stil --corner slow $(SDF_DIR)/slow $(SDF_DIR)/flipped/run \
	  "$(SDF_LIBERTY_slow)" $(SDF_SPEF_slow) $(SDF_MTM_slow) > $(SDF_DIR)/flipped/report.txt
	cat $(SDF_DIR)/flipped/flipped.txt
	grep -E '^  (pattern|chain_test|MISMATCH|Result)|^Result|mismatches' $(SDF_DIR)/flipped/report.txt
	grep -q "^Result: FAIL" $(SDF_DIR)/flipped/report.txt
	grep -qF "  MISMATCH vector $$(sed -n 's/^vector //p' $(SDF_DIR)/flipped/flipped.txt) pin $$(sed -n 's/^pin //p' $(SDF_DIR)/flipped/flipped.txt) " \
	  $(SDF_DIR)/flipped/report.txt

# Typical delays, which the SDF leaves empty, must fail as unannotated
patterns-sdf-unannotated: SDF_RUN_MTM := typ
patterns-sdf-unannotated: SDF_DRAW := 0
patterns-sdf-unannotated:
	test -s $(SDF_STIL) || { echo "no STIL file $(SDF_STIL)"; exit 1; }
	$(call SDF_WRITE,slow)
	mkdir -p $(SDF_DIR)/unannotated
	$(call SDF_SIMULATE,slow,$(SDF_STIL),$(SDF_DIR)/unannotated/run)
	! $(SDF_REPORT) --stil $(SDF_STIL) --corner slow $(SDF_DIR)/slow $(SDF_DIR)/unannotated/run \
	  "$(SDF_LIBERTY_slow)" $(SDF_SPEF_slow) typ > $(SDF_DIR)/unannotated/report.txt
	grep -E '^  probes|^Result' $(SDF_DIR)/unannotated/report.txt
	grep -q "^  probes: .* FAIL" $(SDF_DIR)/unannotated/report.txt

# Register clear arcs written as zero, as the timer does by default, must fail
SDF_MTM_noclear := max
patterns-sdf-noclear: SDF_SELECT := reset
patterns-sdf-noclear: SDF_DRAW := 0
patterns-sdf-noclear:
	test -s $(SDF_STIL) || { echo "no STIL file $(SDF_STIL)"; exit 1; }
	$(call SDF_WRITE,slow)
	mkdir -p $(SDF_DIR)/noclear
	sed -E 's/\(IOPATH RESET_B Q \(\) \([^)]*\)\)/(IOPATH RESET_B Q () (0.0000::0.0000))/' \
	  $(SDF_DIR)/slow/$(DESIGN_TOP).sdf > $(SDF_DIR)/noclear/$(DESIGN_TOP).sdf
	cp $(SDF_DIR)/slow/write_sdf.log $(SDF_DIR)/slow/write_sdf.seconds $(SDF_DIR)/slow/parasitics.txt $(SDF_DIR)/noclear
	$(call SDF_SIMULATE,noclear,$(SDF_STIL),$(SDF_DIR)/noclear/run)
	! $(SDF_REPORT) --stil $(SDF_STIL) --corner slow $(SDF_DIR)/noclear $(SDF_DIR)/noclear/run \
	  "$(SDF_LIBERTY_slow)" $(SDF_SPEF_slow) $(SDF_MTM_slow) > $(SDF_DIR)/noclear/report.txt
	grep -E "^  (register clear|clear probes)|^FAILED|^Result" $(SDF_DIR)/noclear/report.txt
	grep -q "^FAILED slow: [1-9][0-9]* of [0-9]* register clear arcs without delay" $(SDF_DIR)/noclear/report.txt

# Stand-in chain test while the pattern generator has written none (its capture
# patterns compare nothing)
patterns-sdf-dev:
	mkdir -p $(SDF_DIR)/dev
	python3 dft/sdf/dev_stil.py $(SDF_NETLIST) $(SCAN_CHAINS) $(SDF_DIR)/dev/$(DESIGN_TOP).stil
	$(MAKE) patterns-sdf SDF_STIL=$(SDF_DIR)/dev/$(DESIGN_TOP).stil SDF_SELECT=chain_test SDF_DRAW=0

define newline


endef
