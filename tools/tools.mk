# Tools behind each step (tools/README.rst)

TOOLS_DIR := tools

# Synthesis
SYNTHESIS_SCRIPT := $(TOOLS_DIR)/synth.tcl
RUN_SYNTHESIS = SYNTH_TOP=$(DESIGN_TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(FLOW_THREADS) \
	gatesyn $(SYNTHESIS_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1

# Place and route, by the OpenROAD flow scripts
ROUTER_EXE := /usr/local/bin/laypnr
RUN_ROUTER = $(ROUTER_EXE) -threads $(FLOW_THREADS) -no_splash -exit

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# its CTS_ARGS replace the flow's own options, so the cluster size is given
# again here.
ROUTER_FLOW_VARS = CTS_ARGS="-sink_clustering_size 8 -max_skew 0.3"

# Equivalence of the last flow netlist with the RTL
RUN_EQUIVALENCE = RTL_FILES="$(RTL_FILES)" $(TOOLS_DIR)/equivalence.sh

# Scan shift simulation of a netlist, in four states
RUN_SCAN_SIMULATION = poppy sim +define+FUNCTIONAL +incdir+$(SCAN_WORK) -f $(SCAN_WORK)/files.f \
	--top scan_tb --timescale 1ns/1ps --threads 4 +seed=$(SCAN_SEED)
