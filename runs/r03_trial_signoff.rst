Run 3: trial route and the first whole sign-off run
===================================================

This run took the eight-lane chip through clock trees, routing, an ECO
stage for the last hold misses, filler cells, metal fill, seal ring and the
GDS merge, and then ran the whole sign-off command on the result in every
mode. The layout came from the working tree at 20:47 with a netlist
synthesized at 18:12, before the correlator was committed and before the
MISO clock mux and the kept reset muxes. So the run judges the flow and the
floorplan, not the current RTL, and the checks that compare the layout with
the RTL fail for that reason alone.

Layout figures
--------------

From the flow's own reports on that layout, slow corner unless stated:

=============================  =============================================
Item                           Result
=============================  =============================================
func setup WNS                 +0.292 ns
func hold WNS, fast corner     -0.031 ns (2 endpoints), 0 in sign-off
shift setup / hold             +0.768 ns / +0.001 ns (fast)
capture setup                  -2.416 ns at ``spi_miso`` (falling-edge launch)
result port hold, fast         +0.39 ns at the pins
insertion delay                2.58 to 2.83 ns from the pads (limit 3.5)
skew per domain and group      at most 0.131 ns (limit 0.6)
scan trunks to the muxes       1.083 to 1.103 ns, 20 ps apart
hold buffers                   4,128 cells, 3.79% of cell area (limit 8%)
static IR at workload power    0.35% VDD, 0.28% VSS (limit 1.6%)
=============================  =============================================

Sign-off report
---------------

::

  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  placement    3 of 3 items passed
  PASS  antenna      1 of 1 items passed
  PASS  grid         11 of 11 items passed
  PASS  equiv        6 of 6 items passed
  PASS  macros       11 of 11 items passed
  PASS  electrical   28 of 28 items passed
  PASS  clocks       39 of 39 items passed
  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  FAIL  slack        49 of 52 items passed
          fail output_setup/capture/slow_1p08V_125C: -2.4809 ns,
            u_core.u_spi_regs.u_slave.spi_miso$_DFF_NN0_/Q to spi_miso
  FAIL  sdc          32 of 38 items passed
          fail input_delay/func: evt_data[0] ... [2.53, 7.03] ns against
            the pin edge (min at most 0, max at least 4.5)
  FAIL  routing      5 of 6 items passed
          fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at
            413.000 105.000 um ...
  FAIL  rtl          5 of 6 items passed
          fail registers: 1215 of 7801 registers' next states differ
  FAIL  gatesim      0 of 24 items passed

Causes and what followed
------------------------

The ``sdc`` misses came from port delays given from the mean clock arrival
at the registers. Ports with pads are timed against the clock's edge at its
pin, so every budget moved by the tree's insertion delay (2.5 to 2.7 ns).
The constraints now name the clock alone (commit ``b23da43``), and the
early run on the placed design passes all 38 ``sdc`` items.

The capture miss at ``spi_miso`` is the falling-edge MISO register, which
also broke its scan chain. The RTL now clocks it on the scan clock's rising
edge in test modes (commit ``e96f11f``), which this netlist predates.

The ``rtl`` and ``gatesim`` misses compare an 18:12 netlist with the
current RTL and testbench, so they say nothing yet.

The ``routing`` miss counts the 48 signal ports, whose pins are the bond
pads' TopMetal2 shapes. Every signal wire is on Metal1 to Metal5, and the
bond pads are part of the kit's pad ring. This is listed in the open items
as a fault of the check, with the floorplan check's layer item standing in.

Not run or not finished when the records were written: DRC and LVS of this
GDS, and a rebuild of the layout from the current RTL.
