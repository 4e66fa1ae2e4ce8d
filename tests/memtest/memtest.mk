# Memory test of the final netlist: zero delay, the layout's delays, planted
# faults and the test's power

include tools/memtest_sim.mk

MEMTEST_DIR := $(abspath $(BUILD)/memtest)
MEMTEST_DB ?= $(FLOW_RESULTS)/6_final.odb
MEMTEST_NETLIST := $(MEMTEST_DIR)/netlist/$(DESIGN_TOP).v
MEMTEST_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MEMTEST_LIBERTY := $(MEMTEST_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MEMTEST_MODELS := $(abspath tests/scan/sg13g2_slgcp_1.v) $(MEMTEST_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(addprefix $(MEMTEST_KIT)/sg13g2_sram/verilog/, RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	RM_IHPSG13_2P_1024x32_c2_bm_bist.v)
MEMTEST_BENCH := $(abspath tb/spi_master.sv tests/memtest/memtest_tb.sv)

# Planted cells, as macro:address:bit:stuck value. A cell stuck at 0 fails
# in element 2, one stuck at 1 in element 1.
MEMTEST_FAULTS ?= 2:677:37:0 5:1000:21:1

# The netlist of the final database, exported again when the database is
# newer. The database is not a prerequisite, so that the memory test never
# starts a rebuild of the layout.
define MEMTEST_EXPORT
test -f $(MEMTEST_DB) || { echo "no $(MEMTEST_DB): the layout is not built"; exit 1; }
mkdir -p $(MEMTEST_DIR)/netlist
if [ ! $(MEMTEST_NETLIST) -nt $(MEMTEST_DB) ]; then \
  EXPORT_DB=$(MEMTEST_DB) EXPORT_DEF=$(MEMTEST_DIR)/netlist/$(DESIGN_TOP).def EXPORT_VERILOG=$(MEMTEST_NETLIST) \
    $(ROUTER_EXE) -threads $(MEMTEST_THREADS) -no_splash -exit flow/export.tcl > $(MEMTEST_DIR)/netlist/export.log 2>&1 \
    || { tail -5 $(MEMTEST_DIR)/netlist/export.log; exit 1; }; \
fi
endef

# Zero-delay work folder: cell models, the netlist's names and the file list
# Usage: $(call MEMTEST_PREPARE,work folder)
define MEMTEST_PREPARE
mkdir -p $(1)
tclsh tests/scan/cell_models.tcl $(MEMTEST_LIBERTY) $(MEMTEST_NETLIST) $(1)/cells.v
python3 tests/memtest/bench_names.py $(MEMTEST_NETLIST) $(1)/memtest_names.svh
printf '%s\n' $(1)/cells.v $(MEMTEST_MODELS) $(MEMTEST_NETLIST) $(MEMTEST_BENCH) > $(1)/files.f
endef

comma := ,
MEMTEST_LINES := ^(Reset|Polls|MBIST_STATUS|First failure|Run length|Planted|Shift|Test accesses|WINDOW|ERROR|MEMTEST)

# One zero-delay run that must pass, or with $(4) = fail, must fail with the line $(5)
# Usage: $(call MEMTEST_RUN,work folder,plusargs,log name[,fail,expected line])
define MEMTEST_RUN
$(call RUN_MEMTEST_GATE,$(1),$(2),$(1)/$(strip $(3)).log); status=$$?; \
  echo "$(strip $(3)): $(2)"; grep -E '$(MEMTEST_LINES)' $(1)/$(strip $(3)).log | sed 's/^/  /'; \
  $(if $(4),[ $$status -eq 0 ] && grep -q '^MEMTEST FAIL' $(1)/$(strip $(3)).log \
    && grep -qF '$(strip $(5))' $(1)/$(strip $(3)).log, \
  [ $$status -eq 0 ] && grep -q '^MEMTEST PASS' $(1)/$(strip $(3)).log)
endef

.PHONY: memtest-gate memtest-fault memtest-sdf memtest-sdf-unannotated mbist-power

# Zero delay: the run over SPI, and every macro enable low in a random shift
memtest-gate:
	$(MEMTEST_EXPORT)
	$(call MEMTEST_PREPARE,$(MEMTEST_DIR)/gate)
	$(call MEMTEST_RUN,$(MEMTEST_DIR)/gate,+test=run,run)
	$(call MEMTEST_RUN,$(MEMTEST_DIR)/gate,+test=shift,shift)

# Planted cells, each with its diagnosis; the plain run with a planted cell
# and a shift with one macro enable forced on must fail
memtest-fault:
	$(MEMTEST_EXPORT)
	$(call MEMTEST_PREPARE,$(MEMTEST_DIR)/fault)
	for fault in $(MEMTEST_FAULTS); do \
	  set -- $$(echo $$fault | tr : ' '); \
	  plusargs="+fault_macro=$$1 +fault_address=$$2 +fault_bit=$$3 +fault_value=$$4"; \
	  $(call MEMTEST_RUN,$(MEMTEST_DIR)/fault,+test=fault $$plusargs,fault_$$1_$$2_$$3_$$4) || exit 1; \
	done
	$(call MEMTEST_RUN,$(MEMTEST_DIR)/fault,+test=run +fault_macro=2 +fault_address=677 +fault_bit=37 +fault_value=0,\
	  run_with_fault,fail,MBIST_STATUS reads 0x0406$(comma) expected 0x0002)
	$(call MEMTEST_RUN,$(MEMTEST_DIR)/fault,+test=shift +force_enable=6,shift_forced,fail,B_MEN is 1 while scan_en is high)
	@echo "memory test: planted cells diagnosed, and the run and the enable check failed on their bad inputs"

# With the layout's delays at the slow and fast corners (dft/sdf.mk writes
# the SDF, from sign-off's Liberty and parasitics unless told otherwise)
# The probes expect the corner's own delays, and $(3) picks those that the
# simulator takes.
# Usage: $(call MEMTEST_SDF_SIMULATE,corner,work folder,min, typ or max)
define MEMTEST_SDF_SIMULATE
mkdir -p $(2)
python3 dft/sdf/sdf_prepare.py $(SDF_DIR)/$(1)/$(DESIGN_TOP).sdf $(2)/simulation.sdf \
  $(2)/sdf_counts.json $(2)/buffer_probes.json --mtm $(SDF_MTM_$(1))
python3 tests/memtest/sdf_probes.py $(2)/simulation.sdf $(2)/buffer_probes.json $(2)/memtest_probes.svh \
  $(2)/probes.json --mtm $(SDF_MTM_$(1))
python3 tests/memtest/bench_names.py $(MEMTEST_NETLIST) $(2)/memtest_names.svh
printf '`define SDF_FILE "%s"\n`define SDF_LOG "%s"\n`define MEMTEST_PROBES\n' \
  $(2)/simulation.sdf $(2)/annotation.log > $(2)/defines.vh
printf '%s\n' $(2)/defines.vh $(SDF_MODELS) $(MEMTEST_NETLIST) $(MEMTEST_BENCH) > $(2)/files.f
rm -f $(2)/sim.log $(2)/timing_checks.txt $(2)/annotation.log
start=$$(date +%s); $(call RUN_MEMTEST_SDF,$(2),$(3)); \
  echo $$? > $(2)/sim.status; echo $$(( $$(date +%s) - start )) > $(2)/sim.seconds
endef

MEMTEST_SDF_REPORT = python3 tests/memtest/sdf_report.py --simulator "$(MEMTEST_SIMULATOR)" \
	--applied "$(MEMTEST_SDF_APPLIED)" --not-applied "$(MEMTEST_SDF_NOT_APPLIED)" \
	--checks "$(MEMTEST_CHECKS_SUMMARY)" --netlist $(MEMTEST_NETLIST) --models "$(SDF_MODELS)"

memtest-sdf memtest-sdf-unannotated: SDF_DIR := $(MEMTEST_DIR)/sdf
memtest-sdf memtest-sdf-unannotated: SDF_NETLIST := $(MEMTEST_NETLIST)

memtest-sdf:
	$(MEMTEST_EXPORT)
	$(foreach corner,$(SDF_CORNERS),$(call SDF_WRITE,$(corner))$(newline))
	$(foreach corner,$(SDF_CORNERS),$(call MEMTEST_SDF_SIMULATE,$(corner),$(SDF_DIR)/$(corner)/run,$(SDF_MTM_$(corner)))$(newline))
	$(MEMTEST_SDF_REPORT) $(foreach corner,$(SDF_CORNERS), \
	  --corner $(corner) $(SDF_DIR)/$(corner) $(SDF_DIR)/$(corner)/run "$(SDF_LIBERTY_$(corner))" \
	  $(SDF_SPEF_$(corner)) $(SDF_MTM_$(corner))) \
	  > $(SDF_DIR)/report.txt; status=$$?; cat $(SDF_DIR)/report.txt; exit $$status

# Typical delays, which the SDF leaves empty, must fail as unannotated
memtest-sdf-unannotated:
	$(MEMTEST_EXPORT)
	$(call SDF_WRITE,slow)
	$(call MEMTEST_SDF_SIMULATE,slow,$(SDF_DIR)/unannotated,typ)
	! $(MEMTEST_SDF_REPORT) --corner slow $(SDF_DIR)/slow $(SDF_DIR)/unannotated "$(SDF_LIBERTY_slow)" \
	  $(SDF_SPEF_slow) typ > $(SDF_DIR)/unannotated/report.txt
	grep -E '^  probes|^Result' $(SDF_DIR)/unannotated/report.txt
	grep -q "^  probes, SRAM read: .* FAIL" $(SDF_DIR)/unannotated/report.txt

# Power of the test: the zero-delay run's activity from the start register
# to done, with the SRAM accesses counted, and its static IR
# (scripts/power/power.mk). A first run finds the window's start.
mbist-power:
	$(MEMTEST_EXPORT)
	$(call MEMTEST_PREPARE,$(MEMTEST_DIR)/power)
	$(call MEMTEST_RUN,$(MEMTEST_DIR)/power,+test=power +accesses=$(MEMTEST_DIR)/power/window_accesses.tsv,window)
	start=$$(sed -n 's/^WINDOW start \([0-9]*\) ps.*/\1/p' $(MEMTEST_DIR)/power/window.log); \
	  test -n "$$start" || { echo "no window in $(MEMTEST_DIR)/power/window.log"; exit 1; }; \
	  $(call RUN_MEMTEST_ACTIVITY,$(MEMTEST_DIR)/power,+test=power +accesses=$(abspath $(MBIST_ACCESSES)),\
	    $(MEMTEST_DIR)/power/activity.log,$(abspath $(MBIST_ACTIVITY)).partial,$$start); status=$$?; \
	  [ $$status -eq 0 ] && grep -q '^MEMTEST PASS' $(MEMTEST_DIR)/power/activity.log \
	  && grep -q "^WINDOW start $$start ps" $(MEMTEST_DIR)/power/activity.log \
	  || { grep -E '$(MEMTEST_LINES)' $(MEMTEST_DIR)/power/activity.log; exit 1; }
	mv $(MBIST_ACTIVITY).partial $(MBIST_ACTIVITY)
	$(call power_and_ir,mbist)
