# Unit testbenches, each built with the whole RTL and the kit's cell and SRAM models

UNIT_DIR := $(abspath build/unit)
UNIT_BENCHES := $(basename $(notdir $(wildcard tests/unit/*_tb.sv)))
UNIT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_MODELS := $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(addprefix $(UNIT_KIT)/sg13g2_sram/verilog/, \
	  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_1024x32_c2_bm_bist.v)
UNIT_RTL = $(filter-out rtl/owyhee_rtr.sv rtl/rtr_core.sv,$(RTL_FILES))

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))

unit: $(addprefix unit-,$(UNIT_BENCHES))

# A bench passes on a clean exit with its pass line and no failure line
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	mkdir -p $(UNIT_DIR)/$*
	verilator --binary --timing -j 4 +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $* -Mdir $(UNIT_DIR)/$*/obj \
	  $(abspath $(UNIT_RTL)) $(abspath model/rtr_model_pkg.sv) $(abspath tests/unit/$*.sv) \
	  $(UNIT_MODELS) > $(UNIT_DIR)/$*/build.log 2>&1 || (tail -20 $(UNIT_DIR)/$*/build.log; exit 1)
	cd $(UNIT_DIR)/$* && ./obj/V$* > run.log 2>&1; status=$$?; grep -E 'PASS|FAIL' run.log | tail -3; \
	  test $$status -eq 0 && grep -Eq '^PASS |PASSED$$' run.log && ! grep -q 'FAIL' run.log
