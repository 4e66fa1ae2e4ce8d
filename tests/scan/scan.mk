# Scan shift and capture simulation of the chip netlist

SCAN_DIR := $(abspath build/scan)
SCAN_WORK = $(SCAN_DIR)/run
SCAN_SEED ?= 1
SCAN_CHAINS = $(FLOW_REPORTS)/chains.txt

# make signoff builds the layout before it simulates, so it names the final
# database; otherwise the newest of the flow's stage databases that exist
# when make starts gives the netlist
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
$(FINAL_ODB): $(FINAL_DEF) ;
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
SCAN_DB ?= $(FINAL_ODB)
endif
SCAN_STAGE_DBS := $(wildcard $(addprefix $(FLOW_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb))
SCAN_DB ?= $(firstword $(if $(SCAN_STAGE_DBS),$(shell ls -t $(SCAN_STAGE_DBS))) $(FLOW_RESULTS)/3_place.odb)
SCAN_EXPORT := $(SCAN_DIR)/netlist/$(DESIGN_TOP).v
SCAN_NETLIST ?= $(SCAN_EXPORT)

SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_LIBERTY := $(SCAN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SCAN_SRAM_MODELS := $(addprefix $(SCAN_KIT)/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_1024x32_c2_bm_bist.v)
SCAN_SOURCES = $(SCAN_WORK)/cells.v $(abspath tests/scan/sg13g2_slgcp_1.v) \
	$(SCAN_KIT)/sg13g2_io/verilog/sg13g2_io.v $(SCAN_SRAM_MODELS) \
	$(abspath $(SCAN_NETLIST)) $(abspath tests/scan/scan_tb.sv)

SCAN_REPORT = grep -E '^(Scan test|Flush|Capture|Registers|Unload|ERROR|SCAN)' $(SCAN_WORK)/scan.log

define SCAN_PREPARE
mkdir -p $(SCAN_WORK)
tclsh tests/scan/cell_models.tcl $(SCAN_LIBERTY) $(SCAN_NETLIST) $(SCAN_WORK)/cells.v
tclsh tests/scan/chain_bench.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_WORK)/scan_chains.svh
printf '%s\n' $(SCAN_SOURCES) > $(SCAN_WORK)/files.f
endef

.PHONY: scan-sim scan-sim-swapped

$(SCAN_EXPORT): $(SCAN_DB) flow/export.tcl
	mkdir -p $(dir $@)
	EXPORT_DB=$< EXPORT_DEF=$(basename $@).def EXPORT_VERILOG=$@ $(RUN_ROUTER) flow/export.tcl > $(basename $@).log

scan-sim: $(SCAN_NETLIST)
	$(SCAN_PREPARE)
	$(RUN_SCAN_SIMULATION) > $(SCAN_WORK)/scan.log 2>&1; status=$$?; \
	  $(SCAN_REPORT); [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_WORK)/scan.log

# Two registers of chain 0 swapped in the description must fail the test
scan-sim-swapped: SCAN_WORK = $(SCAN_DIR)/swapped
scan-sim-swapped: SCAN_CHAINS = $(SCAN_DIR)/swapped/chains.txt
scan-sim-swapped: $(SCAN_NETLIST)
	mkdir -p $(SCAN_WORK)
	awk '{ line[NR] = $$0 } /^order 0$$/ { start = NR } \
	  END { held = line[start + 100]; line[start + 100] = line[start + 600]; line[start + 600] = held; \
	        for (i = 1; i <= NR; i++) print line[i] }' $(FLOW_REPORTS)/chains.txt > $(SCAN_CHAINS)
	$(SCAN_PREPARE)
	! $(RUN_SCAN_SIMULATION) > $(SCAN_WORK)/scan.log 2>&1
	$(SCAN_REPORT)
	grep -q '^Registers .*mismatches by chain: [1-9]' $(SCAN_WORK)/scan.log
