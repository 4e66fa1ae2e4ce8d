# Implementation flow: synthesis, floorplan, placement and the CI part of it

DESIGN_TOP := owyhee_rtr
FLOW_THREADS := 8
FLOW_VARIANT := base
FLOW_WORK := $(abspath build/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN_TOP)/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports
FLOW_SDC ?= $(abspath constraints/owyhee_rtr_func.sdc)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOW_SDC_ENTRY := $(FLOW_WORK)/$(DESIGN_TOP).sdc

SYNTH_DIR := $(FLOW_WORK)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
PLACED_DEF := $(FLOW_WORK)/placed.def
GLOBAL_PLACED_DEF := $(FLOW_WORK)/global_placed.def
CI_NETLIST := $(FLOW_WORK)/equivalence/netlist/$(DESIGN_TOP).v

FLOOR_SCRIPTS := $(addprefix flow/,config.mk keep_clock_muxes.tcl pad_ring.tcl tracks.tcl scan_swap.tcl macro_place.tcl pdn.tcl)
PLACE_SCRIPTS := flow/scan_stitch.tcl

ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(ROUTER_EXE) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC_ENTRY)

FLOORPLAN_CHECK = CHECK_DEF=$(PLACED_DEF) CHECK_CHAINS=$(FLOW_REPORTS)/chains.txt \
	CHECK_CONFIG=flow/config.mk openroad -no_splash -exit scripts/check_floorplan.tcl

.PHONY: synth floorplan place ci-flow flow-report

synth: $(FLOW_RESULTS)/1_synth.odb $(FLOW_REPORTS)/unit_cells.txt

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(PLACED_DEF) $(FLOW_REPORTS)/placement.txt

# Synthesis
$(SYNTH_NETLIST): $(RTL_FILES) $(FLOW_SDC) $(SYNTHESIS_SCRIPT)
	mkdir -p $(SYNTH_DIR)
	$(RUN_SYNTHESIS)

$(FLOW_REPORTS)/unit_cells.txt: $(SYNTH_NETLIST) flow/unit_cells.tcl
	mkdir -p $(FLOW_REPORTS)
	tclsh flow/unit_cells.tcl $(SYNTH_NETLIST) > $@

# The flow reads a copy of its SDC from elsewhere, so it gets a one-line file
# that sources ours, whose own source lines then still find their files.
$(FLOW_SDC_ENTRY): $(FLOW_SDC)
	mkdir -p $(FLOW_WORK)
	echo "source $(FLOW_SDC)" > $@

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(FLOW_SDC_ENTRY)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, macros, scan swap and power grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOOR_SCRIPTS)
	$(ORFS) do-floorplan

# Global placement with shift groups and chains, then detailed placement
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(GLOBAL_PLACED_DEF): $(FLOW_RESULTS)/3_3_place_gp.odb flow/export.tcl
	mkdir -p $(dir $(CI_NETLIST))
	EXPORT_DB=$< EXPORT_DEF=$@ EXPORT_VERILOG=$(CI_NETLIST) $(RUN_ROUTER) flow/export.tcl

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb flow/export.tcl
	EXPORT_DB=$< EXPORT_DEF=$@ $(RUN_ROUTER) flow/export.tcl

# Timing, utilisation and pictures at placement
$(FLOW_REPORTS)/placement.txt: $(PLACED_DEF) flow/place_report.tcl flow/images.tcl
	REPORT_DB=$(FLOW_RESULTS)/3_place.odb REPORT_SDC=$(FLOW_RESULTS)/3_place.sdc \
	  REPORT_OUT=$@ $(RUN_ROUTER) flow/place_report.tcl
	IMAGE_DEF=$(PLACED_DEF) IMAGE_DIR=$(FLOW_REPORTS) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/images.tcl

flow-report:
	@cat $(FLOW_REPORTS)/unit_cells.txt $(FLOW_REPORTS)/placement.txt
	@head -12 $(FLOW_REPORTS)/chains.txt

# CI: through global placement, design checks, then equivalence
ci-flow: $(GLOBAL_PLACED_DEF) $(FLOW_REPORTS)/unit_cells.txt
	CHECK_DEF=$(GLOBAL_PLACED_DEF) CHECK_SDC=$(FLOW_SDC) \
	  openroad -no_splash -exit flow/design_checks.tcl
	$(RUN_EQUIVALENCE) $(CI_NETLIST)
