Run 7: matched scan trunks and the whole sign-off run
=====================================================

The layout reran from the clock trees with the scan clock pads' slew
buffers taken out ahead of the trunks (commit ``6462599``) and the event
port's registers given 0.3 ns more hold uncertainty in the ECO (commit
``01c08e0``). Its Metal2 fill was then drawn again at the kit's filler width
and space (commit ``7a650f1``). The whole sign-off command ran on it in the
project folder at commit ``68981cf``.

Layout figures
--------------

From the final report (one corner loaded, extracted parasitics) and the
project's own checks:

=============================  =============================================
Item                           Result
=============================  =============================================
func setup, slow               +0.496 ns
func hold, fast                +0.037 ns
shift and capture hold, fast   +0.006 ns
hold buffers                   6,065 cells, 5.28% of cell area (limit 8%)
scan trunks, pad to muxes      0.933 to 0.941 ns (run 5: 0.929 to 1.287)
insertion delay                2.48 to 2.89 ns (limit 3.5)
skew per domain and group      at most 0.354 ns (limit 0.6)
static IR at 1.25 times power  0.805% VDD, 0.661% VSS functional (64.4 mW);
                               0.421% and 0.356% in shift (31.4 mW)
scan simulation                8 chains flushed, each group captured and unloaded
four-state reset check         no unknown control output in 5,506 samples
=============================  =============================================

Sign-off report
---------------

::

  PASS  lock, design, size, structure, placement, antenna, bench, grid,
        equiv, crossings, coverage, macros, parasitics, slack, corners,
        exceptions, clocks, constrained, sdc, gatesim, mutants, power, ir,
        rtl (7 of 7), lvs (25 of 25)
  FAIL  electrical   22 of 28 items passed
          fail slew/func/slow_1p08V_125C: 9 pins over; worst rebuffer1139/A
            3.11 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
            u_core.u_sched_store.g_bank[1].u_ram.u_sram/A_DOUT[3] 66.23 fF
            (at most 64)
          (the same in shift and capture)
  OPEN  routing      5 of 6 items passed (top_layer, listed as a fault of the check)
  drc   extra rules: M2Fil.a1 346,812 and M2Fil.b 1,112,870 markers, all
        others 0; the main rules were stopped before they finished

The DRC check had read the GDS before the Metal2 fill was drawn again, so
its fill markers are those of the old fill. It was stopped once run 8 had
started, to give run 8's DRC the cores.

Causes and what followed
------------------------

The slew misses are on the scan enable's inverters, where one ``inv_1``
drove eight others across the die. Every mode holds ``scan_en``
constant, so no repair looked at those nets, and the hold ECO, which loads
nets, sees the fast corner alone. The ECO now has a second session at the
slow corner that lifts the test controls' case analysis and repairs slew
and capacitance with 10% margins (commit ``63c0fad``). That makes run 8.

The layout's slack, clock, crossing, gate-level, rtl and LVS checks all
passed here, so run 8 changes only the ECO's last session.
