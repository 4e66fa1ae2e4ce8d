# Simulation of the memory test bench on the chip netlist (tests/memtest/memtest.mk)

MEMTEST_THREADS ?= 4

# Zero delay, in four states, with the cells' logic models from their Liberty
# Usage: $(call RUN_MEMTEST_GATE,work folder,plusargs,log)
RUN_MEMTEST_GATE = poppy sim +define+FUNCTIONAL +incdir+$(1) -f $(1)/files.f --top memtest_tb \
	--timescale 1ns/1ps --threads $(MEMTEST_THREADS) $(2) > $(3) 2>&1

# The same, with the activity of the chip from a time in ps to the end of the
# run written as SAIF
# Usage: $(call RUN_MEMTEST_ACTIVITY,work folder,plusargs,log,SAIF file,start in ps)
RUN_MEMTEST_ACTIVITY = poppy sim +define+FUNCTIONAL +incdir+$(1) -f $(1)/files.f --top memtest_tb \
	--timescale 1ns/1ps --threads $(MEMTEST_THREADS) $(2) --activity $(4) --activity-scope memtest_tb.dut \
	--activity-from $(5) > $(3) 2>&1

# The kit's models with their specify blocks, and the SDF triple taken
# explicitly, since an SDF from the timer leaves the typical value empty
# Usage: $(call RUN_MEMTEST_SDF,work folder,min, typ or max)
RUN_MEMTEST_SDF = poppy sim +incdir+$(1) -f $(1)/files.f --top memtest_tb -sdf_mtm $(2) +neg_tchk \
	-tchk_report $(1)/timing_checks.txt --threads $(MEMTEST_THREADS) +test=run > $(1)/sim.log 2>&1

# Messages that the report reads from sim.log
MEMTEST_SIMULATOR := poppy $(word 2,$(shell poppy --version 2>/dev/null))
MEMTEST_SDF_APPLIED := annotated from
MEMTEST_SDF_NOT_APPLIED := entries were not applied
MEMTEST_CHECKS_SUMMARY := [tchk] timing checks
