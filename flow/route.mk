# Clock tree, routing, ECO and GDS, after the placement of flow.mk

MODE_SDC = $(abspath constraints/owyhee_rtr_$(1).sdc)
ROUTE_ORFS = $(ORFS) $(ROUTER_FLOW_VARS) FLOW_SHIFT_SDC=$(call MODE_SDC,shift) \
	FLOW_CAPTURE_SDC=$(call MODE_SDC,capture)

CTS_SCRIPTS := $(addprefix flow/,cts_trunks.tcl cts_post.tcl cts_modes.tcl)
ROUTE_SCRIPTS := flow/route_layers.tcl flow/cts_modes.tcl
$(eval $(call content_stamp,cts,$(CTS_SCRIPTS) constraints/owyhee_rtr_shift.sdc constraints/owyhee_rtr_capture.sdc))
$(eval $(call content_stamp,route,$(ROUTE_SCRIPTS)))
$(eval $(call content_stamp,decap,flow/decap.tcl))
$(eval $(call content_stamp,eco,flow/eco.tcl flow/eco_parasitics.tcl flow/cts_modes.tcl flow/fold_taps.tcl))
$(eval $(call content_stamp,fill,flow/fill.tcl))
$(eval $(call content_stamp,gds_fill,flow/gds_fill.drc))
$(eval $(call content_stamp,gds_merge,flow/gds_merge.py))

FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_RING := $(FLOW_WORK)/objects/sealring.gds

.PHONY: cts route eco gds density clock-check clock-path-check

# The final DEF is timed in OpenROAD with its own extraction, as sign-off
# does, because the router's extraction also counts the pads' pin metal.
STA_TOOL = openroad -no_splash -exit

# Timing of a saved stage in every mode at both corners, one session each
define stage_timing
	rm -f $(2)
	for mode in func shift capture; do for corner in slow fast; do \
	  REPORT_DB=$(1) REPORT_SDC=$(call MODE_SDC,$$mode) REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	  REPORT_PARASITICS=$(3) REPORT_OUT=$(2) $(4) flow/route_report.tcl > /dev/null || exit 1; \
	done; done
	cat $(2)
endef

# Insertion delay and skew in the functional and shift modes
define clock_table
	rm -f $(2)
	for mode in func shift; do \
	  CLOCK_DESIGN=$(1) CLOCK_MODE=$$mode CLOCK_SDC=$(call MODE_SDC,$$mode) CLOCK_LIST=$(2:.txt=)_$$mode.tsv \
	  $(3) flow/cts_check.tcl | sed -n '/^Clock tree at/,$$p' >> $(2); \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; cat $(2); exit $${status:-0}
endef

# Clock trees and timing repair in all three modes
cts: $(FLOW_RESULTS)/4_cts.odb $(FLOW_REPORTS)/cts_timing.txt $(FLOW_REPORTS)/cts_clock_tree.txt

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(call stamp,cts)
	$(ROUTE_ORFS) do-4_1_cts do-4_cts

$(FLOW_REPORTS)/cts_timing.txt: $(FLOW_RESULTS)/4_cts.odb flow/route_report.tcl
	$(call stage_timing,$<,$@,placement,$(RUN_ROUTER))

# The table at this stage rests on placement estimates, so a miss is reported
# here and judged on the extracted layout by clock-check.
$(FLOW_REPORTS)/cts_clock_tree.txt: $(FLOW_RESULTS)/4_cts.odb flow/cts_check.tcl
	-$(call clock_table,$<,$@,$(RUN_ROUTER))

# Global route with antenna repair, detailed route, filler cells
route: $(FLOW_RESULTS)/5_route.odb $(FLOW_REPORTS)/route_timing.txt

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(call stamp,route)
	$(ROUTE_ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(call stamp,decap)
	$(ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	sed -n '/^Decap by 500/,/^Row gaps/p' $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN_TOP)/$(FLOW_VARIANT)/5_2_route.log \
	  > $(FLOW_REPORTS)/decap.txt
	grep -q '^Decap total' $(FLOW_REPORTS)/decap.txt || { echo "no decap report in the routing log"; exit 1; }

$(FLOW_REPORTS)/route_timing.txt: $(FLOW_RESULTS)/5_route.odb flow/route_report.tcl
	$(call stage_timing,$<,$@,global,$(RUN_ROUTER))

# Last repairs on the routed database: hold with the fast corner alone, as
# sign-off times it, then slew, capacitance and fanout with the slow one.
# The fold taps then move to the SRAM pins' nets, after every buffer that
# the repairs put in front of a pin. Where synthesis shares a collar net
# between banks, the moved taps overload it (run 22: 49 pins over the slew
# limit, four drivers over the fanout limit), so slew, capacitance and
# fanout are repaired once more.
eco: $(FLOW_RESULTS)/6_0_eco.odb

$(FLOW_RESULTS)/6_0_eco.odb: $(FLOW_RESULTS)/5_route.odb $(call stamp,eco)
	ECO_PHASE=hold ECO_INPUT=5_route ECO_OUTPUT=6_0_eco_hold \
	  $(ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco_hold CORNERS=fast
	ECO_PHASE=design ECO_INPUT=6_0_eco_hold ECO_OUTPUT=6_0_eco_design \
	  $(ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco_design CORNERS=slow
	ECO_PHASE=taps ECO_INPUT=6_0_eco_design ECO_OUTPUT=6_0_eco_taps \
	  $(ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco_taps CORNERS=slow
	ECO_PHASE=design ECO_INPUT=6_0_eco_taps ECO_OUTPUT=6_0_eco \
	  $(ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco CORNERS=slow

# Metal fill in the database, so that the router's wires and the cells'
# obstructions keep it clear; Activ and GatPoly are filled in the GDS.
$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_0_eco.odb $(call stamp,fill)
	$(ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/fill.tcl) RUN_LOG_NAME_STEM=6_1_fill

# Final DEF and netlist, seal ring, merged GDS with metal fill
gds: $(FINAL_GDS) $(FLOW_REPORTS)/final_timing.txt $(FLOW_REPORTS)/hold_share.txt $(FLOW_REPORTS)/fold_taps.txt \
	$(FLOW_REPORTS)/routed_layout.png

$(FINAL_DEF): $(FLOW_RESULTS)/6_1_fill.odb
	$(ROUTE_ORFS) do-6_report

# The ring spans the die of the final DEF.
$(SEAL_RING): $(FINAL_DEF)
	mkdir -p $(dir $@)
	side=$$(awk '/^DIEAREA/ { print $$7 / 1000 }' $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$side -rd height=$$side -rd output=$@

$(FLOW_RESULTS)/6_1_merged.gds: $(FINAL_DEF) $(SEAL_RING)
	$(ROUTE_ORFS) do-klayout_tech do-klayout do-gds-merged SEAL_GDS=$(SEAL_RING)

$(FLOW_RESULTS)/6_1_fill.gds: $(FLOW_RESULTS)/6_1_merged.gds $(call stamp,gds_fill)
	klayout -zz -r flow/gds_fill.drc -rd input=$< -rd output=$@

$(FINAL_GDS): $(FLOW_RESULTS)/6_1_merged.gds $(FLOW_RESULTS)/6_1_fill.gds $(call stamp,gds_merge)
	klayout -zz -r flow/gds_merge.py -rd input=$< -rd fill_input=$(word 2,$^) -rd output=$@

# The kit's density rules on the filled GDS
density: $(FINAL_GDS)
	rm -rf $(FLOW_REPORTS)/density
	python3 $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$< --density_only --density_thr=$(FLOW_THREADS) \
	  --run_dir=$(FLOW_REPORTS)/density > $(FLOW_REPORTS)/density.log 2>&1
	grep -i "density\|violation" $(FLOW_REPORTS)/density.log | tail -20

$(FLOW_REPORTS)/final_timing.txt: $(FINAL_DEF) flow/route_report.tcl constraints/owyhee_rtr_func_layout.sdc
	$(call stage_timing,$<,$@,extracted,$(STA_TOOL))

$(FLOW_REPORTS)/hold_share.txt: $(FLOW_RESULTS)/6_0_eco.odb flow/route_hold_share.tcl
	HOLD_DB=$< HOLD_OUT=$@ $(RUN_ROUTER) flow/route_hold_share.tcl
	cat $@

# Taps off their pin's net are listed; the scan test counts what lies
# between them and the pin as unobservable.
$(FLOW_REPORTS)/fold_taps.txt: $(FLOW_RESULTS)/6_0_eco.odb flow/fold_taps.tcl flow/fold_taps_report.tcl
	TAPS_DB=$< $(RUN_ROUTER) flow/fold_taps_report.tcl | grep '^\(fold taps\|off pin\)' > $@
	grep -q '^fold taps on' $@
	cat $@

$(FLOW_REPORTS)/routed_layout.png: $(FINAL_DEF) flow/route_images.tcl
	IMAGE_DEF=$< IMAGE_DIR=$(FLOW_REPORTS) QT_QPA_PLATFORM=offscreen \
	  IMAGE_CONGESTION=$(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN_TOP)/$(FLOW_VARIANT)/congestion_post_recover_power.rpt \
	  openroad -no_splash -exit flow/route_images.tcl

# Clock tree check on the final layout with its extracted parasitics
clock-check: $(FINAL_DEF)
	$(call clock_table,$(FINAL_DEF),$(FLOW_REPORTS)/clock_tree.txt,$(STA_TOOL))

# The clock check's figure of every SPI register and of an even spread of
# the others, against the stage-by-stage report of the same register. Both
# read the same extraction and nominal delays, so they must agree to the
# report's last digit. CLOCK_PATH_PARASITICS=none times the report's wires
# as ideal and must fail.
CLOCK_PATH_DIR := $(FLOW_REPORTS)/clock_path
CLOCK_PATH_TOLERANCE := 0.001
CLOCK_PATH_PARASITICS := extracted
CLOCK_LISTS = $(FLOW_REPORTS)/clock_tree_func.tsv $(FLOW_REPORTS)/clock_tree_shift.tsv

clock-path-check: clock-check
	rm -rf $(CLOCK_PATH_DIR)
	mkdir -p $(CLOCK_PATH_DIR)
	python3 flow/clock_path_check.py sample --lists $(CLOCK_LISTS) --out-dir $(CLOCK_PATH_DIR)
	for mode in func shift; do \
	  PATH_DEF=$(FINAL_DEF) PATH_SDC=$(call MODE_SDC,$$mode) PATH_PARASITICS=$(CLOCK_PATH_PARASITICS) \
	  PATH_REGISTER_FILE=$(CLOCK_PATH_DIR)/clock_path_$$mode.txt \
	  $(STA_TOOL) -threads $(FLOW_THREADS) scripts/clock_path.tcl > $(CLOCK_PATH_DIR)/clock_path_$$mode.rpt 2>&1 || exit 1; \
	done
	python3 flow/clock_path_check.py compare --lists $(CLOCK_LISTS) \
	  --paths func=$(CLOCK_PATH_DIR)/clock_path_func.rpt shift=$(CLOCK_PATH_DIR)/clock_path_shift.rpt \
	  --tolerance $(CLOCK_PATH_TOLERANCE) --out $(FLOW_REPORTS)/clock_path_check.txt
