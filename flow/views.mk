# Hand-off views of the finished chip

VIEWS_DIR ?= $(BUILD)/views
VIEW_SCRIPT := flow/views.tcl
VIEW_NAME = $(VIEWS_DIR)/$(DESIGN_TOP)

# The flow's final report writes the final database and then the final DEF,
# so the DEF's date stands for both.
FINAL_DB := $(FLOW_RESULTS)/6_final.odb

# Cell views of each corner, as sign-off reads them
VIEW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEW_SRAMS := $(shell sed -n 's/^SRAMS *= *//p' flow/config.mk)
VIEW_LIBERTY_slow := $(VIEW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(VIEW_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach sram,$(VIEW_SRAMS),$(VIEW_KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
VIEW_LIBERTY_fast := $(VIEW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(VIEW_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(foreach sram,$(VIEW_SRAMS),$(VIEW_KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
VIEW_LEF := $(addprefix $(VIEW_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
	$(foreach sram,$(VIEW_SRAMS),$(VIEW_KIT)/sg13g2_sram/lef/$(sram).lef)

# Extraction rules of each corner
# The kit's min and max rule sets give 2.3 and 2.9 times the capacitance of
# its reference set on this layout, and a setup miss of 6.8 ns at the slow
# corner where the reference set gives 0.2 ns, as the final timing report
# does. Both corners therefore take the reference set.
VIEW_RULES_slow := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEW_RULES_fast := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

VIEW_COMMON_SDC := $(call MODE_SDC,common)

# Layout, netlists, models and constraints are written by the router's shell
# from the final database. Parasitics are extracted by the timer from the
# final DEF, as for the final timing report, because the router's extraction
# also counts the pads' pin metal.
ROUTER_VIEW = VIEW_DB=$(FINAL_DB) $(RUN_ROUTER)
TIMER_VIEW = VIEW_DB=$(FINAL_DEF) VIEW_LEF="$(VIEW_LEF)" $(STA_TOOL)

VIEW_FILES := $(addprefix $(VIEW_NAME), .gds .lef .v _power.v _slow.lib _fast.lib \
	_slow.spef _fast.spef _func.sdc _shift.sdc _capture.sdc)

# One session for the view $(1) in the tool $(2), with settings $(3). The view
# is written under a temporary name and kept only when the session ends
# cleanly with a file that is not empty.
define view_session
	mkdir -p $(VIEWS_DIR)/logs
	rm -f $@.partial
	VIEW_KIND=$(1) VIEW_OUT=$@.partial $(3) $(2) $(VIEW_SCRIPT) > $(VIEWS_DIR)/logs/$(notdir $@).log 2>&1 || \
	  { tail -20 $(VIEWS_DIR)/logs/$(notdir $@).log; rm -f $@.partial; exit 1; }
	test -s $@.partial || { echo "$(notdir $@) was not written or is empty"; rm -f $@.partial; exit 1; }
	mv $@.partial $@
endef

.PHONY: views

views: $(VIEW_FILES)
	@for view in $^; do test -s $$view || { echo "$$view is missing or empty"; exit 1; }; done
	@ls -l $^

# Layout
$(VIEW_NAME).gds: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@.partial
	test -s $@.partial || { echo "$(notdir $@) is empty"; rm -f $@.partial; exit 1; }
	mv $@.partial $@

$(VIEW_NAME).lef: $(FINAL_DEF) $(VIEW_SCRIPT)
	$(call view_session,lef,$(ROUTER_VIEW))

# Netlists, plain and with supply pins
$(VIEW_NAME).v: $(FINAL_DEF) $(VIEW_SCRIPT)
	$(call view_session,verilog,$(ROUTER_VIEW))

$(VIEW_NAME)_power.v: $(FINAL_DEF) $(VIEW_SCRIPT)
	$(call view_session,power_verilog,$(ROUTER_VIEW))

# Parasitics, one corner a session
$(VIEW_NAME)_slow.spef: $(VIEW_RULES_slow)
$(VIEW_NAME)_fast.spef: $(VIEW_RULES_fast)
$(VIEW_NAME)_%.spef: $(FINAL_DEF) $(VIEW_SCRIPT) $(VIEW_LEF)
	$(call view_session,spef,$(TIMER_VIEW),VIEW_RULES=$(VIEW_RULES_$*))

# Timing models, one corner a session, in the functional mode
$(VIEW_NAME)_slow.lib: $(VIEW_LIBERTY_slow)
$(VIEW_NAME)_fast.lib: $(VIEW_LIBERTY_fast)
$(VIEW_NAME)_%.lib: $(VIEW_NAME)_%.spef $(FINAL_DEF) $(VIEW_SCRIPT) $(call MODE_SDC,func) $(VIEW_COMMON_SDC)
	$(call view_session,liberty,$(ROUTER_VIEW),VIEW_LIBERTY="$(VIEW_LIBERTY_$*)" VIEW_SPEF=$< \
	  VIEW_MODE_SDC=$(call MODE_SDC,func) VIEW_LIBRARY=$(DESIGN_TOP)_$*)

# Flat constraints of each mode. The slow corner's cells resolve the board
# driver and the register pins that the constraints name.
$(VIEW_NAME)_%.sdc: $(call MODE_SDC,%) $(wildcard constraints/owyhee_rtr_*_layout.sdc) $(VIEW_COMMON_SDC) $(FINAL_DEF) $(VIEW_SCRIPT) $(VIEW_LIBERTY_slow)
	$(call view_session,sdc,$(ROUTER_VIEW),VIEW_LIBERTY="$(VIEW_LIBERTY_slow)" VIEW_MODE_SDC=$<)
