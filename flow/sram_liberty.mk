# The SRAM Liberty of every stage against sign-off's
# The flow, the reports, the views, power and the pattern tools read the
# kit's SRAM Liberty from $(SRAM_LIBERTY_VIEWS). Sign-off times with a copy of
# its own of the 1P views and the kit's 2P views, and this check holds each
# file that its timing scripts name to be the same, byte for byte, as the
# one of that name that the stages read.
SRAM_LIBERTY_RUN ?= $(BUILD)/signoff/owyhee_rtr
SRAM_LIBERTY_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

.PHONY: sram-liberty-check sram-liberty-check-fail

sram-liberty-check:
	python3 flow/sram_liberty_check.py $(SRAM_LIBERTY_RUN) $(SRAM_LIBERTY_VIEWS)

# Must fail: the platform's 1P views write a capacitance limit with another
# unit, and it has no 2P views
sram-liberty-check-fail:
	! python3 flow/sram_liberty_check.py $(SRAM_LIBERTY_RUN) $(FLOW_HOME)/platforms/ihp-sg13g2/lib
