Run 6: repair margins and a trial sign-off run
==============================================

This layout took the repair margins of commit ``5225ea7`` (0.1 ns hold,
0.4 ns setup in hand, 0.15 ns more hold uncertainty at the event port's
registers in the ECO). The whole sign-off command then ran on a snapshot of
commit ``975df52`` with this layout. The snapshot stood outside the
project's folder, so its ``lock`` check had nothing to compare and printed
N/A.

=============================  =============================================
Item                           Result
=============================  =============================================
func setup, slow               +0.024 ns in the flow's report
shift and capture hold, fast   +0.002 ns at ``evt_data[1]`` to chain 1
hold buffers                   6,756 cells, 6.85% of cell area
=============================  =============================================

Sign-off report
---------------

::

  PASS  design, size, structure, antenna, placement, bench, grid, equiv,
        parasitics, electrical, macros, coverage, corners, exceptions,
        clocks, constrained, sdc, mutants, power, ir
  FAIL  crossings    12 of 14 items passed
          fail unlisted/func: spi_csn (asynchronous) to u_core.u_spi_regs.armed
          fail reset/rst_n: rst_n to u_core.u_spi_regs.armed: stage 1 of 2 ...
  FAIL  slack        50 of 52 items passed
          fail setup/func/slow_1p08V_125C: -0.071791 ns, evt_data[1] to
            u_core.u_sched_store.data[124]$_DFF_PN0_/SCD
  OPEN  gatesim      0 of 24 items passed
  OPEN  routing      5 of 6 items passed (top_layer, listed as a fault of the check)
  OPEN  rtl          5 of 6 items passed
          fail registers: 296 of 9249 registers' next states differ from the RTL:
            u_core.u_corr_bank.g_lane[0].u_lane.history_valid[0] ...
  PASS  lvs          25 of 25 items passed
  drc   extra rules: M2Fil.a1 347,335 and M2Fil.b 1,113,646 markers, all
        others 0 (the main rules had not finished when the run was stopped)

Causes and what followed
------------------------

The ``armed`` flag of the SPI slave now clears on ``rst_n`` and ``spi_csn``
both low, which the crossing list did not yet name. Both paths are listed
with the reason why the release cannot upset the flag (commit
``a88104b``).

The functional setup miss is a scan-in path: ``evt_data[1]`` reaches the
first register of chain 1 only at its scan data pin, which ``scan_en``
leaves unused in this mode, but the crossing bound from the event clock
(10 ns with the port's 4.5 ns) also covered it, and the delay cells for its
shift-mode hold made it 0.072 ns too long. A layout SDC for the functional
mode gives the eight scan-in pins a bound of their own of 20 ns.

The ``rtl`` check read the lane history's ``history_valid``, a one-bit
array with an ascending range, with element ``k`` at bit ``31 - k``, while
the layout names each register by its element, so every register was
paired with its mirror image. Declaring the range descending changes no
logic and leaves the synthesized netlist byte-identical. A probe run of the
check on this same layout then proved 8,870 of 9,249 registers, and the
rest passed 64 random runs with no difference.

Every gate-level run failed from a random or all-ones start, and so did the
RTL bench from such a start. The model read an associative array in a
conditional that created the entry with a random default, and the bench
gave ``rst_n`` no falling edge at power-on. Both are fixed in the bench and
model, and the gate-level check then passed all 24 items on the
synthesized and the final netlist.

The Metal2 fill in the GDS used 0.4 um bars 0.4 um apart, under the kit's
filler width of 1 um and space of 0.42 um. The fill now uses 1 by 4 um bars
and 1 um squares 0.42 um apart.

The same layout also showed the event port's hold gap between the ECO's
extraction and OpenROAD's (0.269 ns in the ECO against 0.002 ns), which
comes from the clock trees' extraction. Run 7 gives those registers 0.3 ns
more hold uncertainty in the ECO.
