# Power of the workload, the memory test and shift, their static IR drop and IR maps

POWER_DIR := $(BUILD)/power
POWER_SCRIPTS := scripts/power
POWER_RUN = $(ROUTER_EXE) -threads 4 -no_splash -exit
POWER_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
	sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib)

# The latest database of the flow, routed once it exists. It is not a
# prerequisite, so that these checks never start a rebuild of the layout.
POWER_DB ?= $(firstword $(wildcard $(addprefix $(FLOW_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb)) \
	$(FLOW_RESULTS)/3_place.odb)

# The sign-off power check's table of the workload run, used for the
# functional load once it is there
WORKLOAD_POWER ?= $(BUILD)/signoff/owyhee_rtr/power/instances.tsv

# Both loads are checked at 1.25 times their power against 2% of the slow
# corner's 1.08 V, which is the specification's 2% at 1.25 times the larger.
IR_SUPPLY_V := 1.08
IR_SCALE := 1.25
IR_LIMIT_PCT ?= 2.0

# The shift load takes the scan patterns' worst share of a group's registers
# that change on one edge, where their test power report exists and it is
# above one half
SHIFT_TOGGLE_REPORT ?= $(BUILD)/patterns/test_power.tsv
POWER_SHIFT_TOGGLE = $(shell test -f $(SHIFT_TOGGLE_REPORT) && \
	awk 'NR > 1 && $$3 > worst { worst = $$3 } END { printf "%.4f", worst }' $(SHIFT_TOGGLE_REPORT))

# The memory test load is the zero-delay run's activity from the start to
# done (tests/memtest/memtest.mk, make mbist-power), with the SRAM clock pin
# states counted in the same run. It is timed in the functional mode.
MBIST_ACTIVITY ?= $(BUILD)/memtest/power/activity.saif
MBIST_ACCESSES ?= $(BUILD)/memtest/power/accesses.tsv
MBIST_ACTIVITY_SCOPE ?= memtest_tb/dut
POWER_SDC_MODE = $(if $(filter mbist,$(1)),func,$(1))

# $(1) is the mode, $(2) more settings for the IR run
define power_and_ir
	test -f $(POWER_DB) || { echo "$(POWER_DB) is missing: run make place first"; exit 1; }
	$(if $(filter mbist,$(1)),test $(MBIST_ACTIVITY) -nt $(POWER_DB) -a -f $(MBIST_ACCESSES) \
	  || { echo "no memory test activity newer than $(POWER_DB): run make mbist-power"; exit 1; })
	mkdir -p $(POWER_DIR)/$(1)
	POWER_MODE=$(1) POWER_DB=$(POWER_DB) POWER_SDC=constraints/owyhee_rtr_$(call POWER_SDC_MODE,$(1)).sdc \
	  $(if $(POWER_SHIFT_TOGGLE),POWER_SHIFT_TOGGLE=$(POWER_SHIFT_TOGGLE)) \
	  POWER_OUT=$(POWER_DIR)/$(1) POWER_WORKLOAD=$(WORKLOAD_POWER) \
	  POWER_SAIF=$(MBIST_ACTIVITY) POWER_SAIF_SCOPE=$(MBIST_ACTIVITY_SCOPE) \
	  $(POWER_RUN) $(POWER_SCRIPTS)/power.tcl > $(POWER_DIR)/$(1)/power.log 2>&1 \
	  || { tail -5 $(POWER_DIR)/$(1)/power.log; exit 1; }
	python3 $(POWER_SCRIPTS)/liberty_power.py $(POWER_DIR)/$(1) $(1) $(POWER_LIBS) \
	  $(if $(filter mbist,$(1)),--accesses $(MBIST_ACCESSES))
	IR_MODE=$(1) IR_DB=$(POWER_DB) IR_LOAD=$(POWER_DIR)/$(1)/load.tsv IR_OUT=$(POWER_DIR)/$(1) \
	  IR_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  IR_SUPPLY_V=$(IR_SUPPLY_V) IR_SCALE=$(IR_SCALE) IR_LIMIT_PCT=$(IR_LIMIT_PCT) $(2) \
	  $(POWER_RUN) $(POWER_SCRIPTS)/ir_drop.tcl > $(POWER_DIR)/$(1)/ir.log 2>&1 \
	  || { tail -5 $(POWER_DIR)/$(1)/ir.log; exit 1; }
	cat $(POWER_DIR)/$(1)/ir.txt
endef

.PHONY: ir-func ir-shift ir-mbist ir-maps ir-largest

ir-func ir-shift ir-mbist: ir-%:
	$(call power_and_ir,$*)

# The maps are drawn whatever the verdict, so that a failing grid can be seen.
ir-maps:
	$(call power_and_ir,func,IR_REPORT_ONLY=1)
	$(call power_and_ir,shift,IR_REPORT_ONLY=1)
	for mode in func shift; do \
	  for net in VDD VSS; do \
	    python3 $(POWER_SCRIPTS)/ir_map.py $(POWER_DIR)/$$mode $$net $(IR_SUPPLY_V) $(IR_LIMIT_PCT) \
	      $(POWER_DIR)/ir_$${mode}_$$net.png || exit 1; \
	  done; \
	done
	ls $(POWER_DIR)/*.png

# Static IR at 1.25 times each of the workload, the memory test and shift,
# with maps of all three. The largest load decides, and every load is held
# to 2% at 1.25 times its own power. Without the sign-off workload table the
# functional load is the vectorless estimate, and only when asked for with
# IR_FUNC_ESTIMATE=1.
POWER_LOADS := func shift mbist

ir-largest:
	test -f $(WORKLOAD_POWER) -o "$(IR_FUNC_ESTIMATE)" = 1 \
	  || { echo "no workload power table $(WORKLOAD_POWER): run the sign-off power check"; exit 1; }
	$(foreach mode,$(POWER_LOADS),$(call power_and_ir,$(mode),IR_REPORT_ONLY=1)$(newline))
	for mode in $(POWER_LOADS); do \
	  for net in VDD VSS; do \
	    python3 $(POWER_SCRIPTS)/ir_map.py $(POWER_DIR)/$$mode $$net $(IR_SUPPLY_V) $(IR_LIMIT_PCT) \
	      $(POWER_DIR)/ir_$${mode}_$$net.png || exit 1; \
	  done; \
	done
	for mode in $(POWER_LOADS); do \
	  printf '%-6s %9s mW  %s\n' $$mode "$$(sed -n 's/^load_mw //p' $(POWER_DIR)/$$mode/power.txt)" \
	    "$$(sed -n 's/^activity: //p' $(POWER_DIR)/$$mode/power.txt)"; \
	done | sort -k2 -g -r > $(POWER_DIR)/loads.txt
	test $$(awk '$$3 == "mW" && $$2 > 0' $(POWER_DIR)/loads.txt | wc -l) -eq $(words $(POWER_LOADS)) \
	  || { echo "a load without its power"; cat $(POWER_DIR)/loads.txt; exit 1; }
	echo "largest load: $$(head -1 $(POWER_DIR)/loads.txt)"; cat $(POWER_DIR)/loads.txt
	for mode in $(POWER_LOADS); do echo "$$mode:"; tail -3 $(POWER_DIR)/$$mode/ir.txt; done
	! grep -q FAIL $(addprefix $(POWER_DIR)/,$(addsuffix /ir.txt,$(POWER_LOADS)))

# Current density of the grid, the pad joints, the supply pads and the clock
# trunks, at the static IR check's load of every mode

CURRENT_DENSITY_DEF ?= $(POWER_DB:.odb=.def)
CURRENT_DENSITY_SPEF ?= $(BUILD)/signoff/owyhee_rtr/parasitics/slow_1p08V_125C.spef
CURRENT_DENSITY_FAIL := $(POWER_DIR)/current_density_fail

# $(1) is the folder of each mode's IR run, $(2) the report
define current_density
	python3 $(POWER_SCRIPTS)/current_density.py --def $(CURRENT_DENSITY_DEF) \
	  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --kit-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  $(foreach mode,$(POWER_LOADS),--ir $(mode)=$(1)/$(mode)) \
	  --io-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
	  --io-gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
	  $(addprefix --sdc constraints/owyhee_rtr_,func.sdc shift.sdc capture.sdc) \
	  --spef $(CURRENT_DENSITY_SPEF) \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --trunk-rule clock_trunk --clock-supply 1.32 --clock-edge-ns 0.1 --scale $(IR_SCALE) --report $(2)
endef

.PHONY: current-density current-density-fail

current-density:
	$(foreach mode,$(POWER_LOADS),$(call power_and_ir,$(mode),IR_REPORT_ONLY=1)$(newline))
	$(call current_density,$(POWER_DIR),$(POWER_DIR)/current_density.txt)

# The check is run on two bad copies of the last currents and must fail on
# each: one segment raised to 1 A, and one line that cannot be read.
current-density-fail:
	test -f $(POWER_DIR)/func/VDD.current.csv || { echo "run make current-density first"; exit 1; }
	rm -rf $(CURRENT_DENSITY_FAIL)
	for case in raised unreadable; do \
	  mkdir -p $(CURRENT_DENSITY_FAIL)/$$case/func && \
	  ln -s $(abspath $(POWER_DIR))/func/* $(CURRENT_DENSITY_FAIL)/$$case/func/ && \
	  ln -s $(abspath $(POWER_DIR))/shift $(CURRENT_DENSITY_FAIL)/$$case/shift && \
	  ln -s $(abspath $(POWER_DIR))/mbist $(CURRENT_DENSITY_FAIL)/$$case/mbist && \
	  rm $(CURRENT_DENSITY_FAIL)/$$case/func/VDD.current.csv || exit 1; \
	done
	awk -F, -v OFS=, 'NR == 2 { $$7 = "1.000e+00" } 1' $(POWER_DIR)/func/VDD.current.csv \
	  > $(CURRENT_DENSITY_FAIL)/raised/func/VDD.current.csv
	awk 'NR == 2 { print "Metal1,353.7050,385.5600,Metal2" } 1' $(POWER_DIR)/func/VDD.current.csv \
	  > $(CURRENT_DENSITY_FAIL)/unreadable/func/VDD.current.csv
	$(call current_density,$(CURRENT_DENSITY_FAIL)/raised,$(CURRENT_DENSITY_FAIL)/raised.txt); test $$? -eq 1
	grep -q "^FAIL 1 elements above their limit" $(CURRENT_DENSITY_FAIL)/raised.txt
	$(call current_density,$(CURRENT_DENSITY_FAIL)/unreadable,$(CURRENT_DENSITY_FAIL)/unreadable.txt); test $$? -eq 2
	grep -q "^FAIL input: .*VDD.current.csv:2: unparsed line" $(CURRENT_DENSITY_FAIL)/unreadable.txt
	@echo "current density check failed on both bad inputs, as it must"
