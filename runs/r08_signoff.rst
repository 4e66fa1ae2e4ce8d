Run 8: the slow-corner ECO session and the whole sign-off run
=============================================================

Run 7's layout was taken again from its routed database through the ECO
with its second session at the slow corner (commit ``63c0fad``), the
database fill, the GDS fill and the merge. The whole sign-off command then
ran on commit ``057d7a1``, in a clean worktree of that commit with the
synthesized netlist and the final DEF and GDS copied in.

Layout figures
--------------

The ECO's second session lifted the case analysis of ``scan_en`` and
``test_mode``, found one slew and three capacitance misses in its own
extraction, resized three cells and added one buffer. The final report and
the project's own checks gave the same figures as run 7:

=============================  =============================================
Item                           Result
=============================  =============================================
func setup, slow               +0.496 ns
func hold, fast                +0.037 ns
shift and capture hold, fast   +0.006 ns
hold buffers                   6,065 cells, 5.28% of cell area (limit 8%)
utilisation                    51.6% of a 2,283 um square core
clock tree check               pass in the functional and shift modes
static IR at 1.25 times power  0.805% VDD, 0.661% VSS functional (64.4 mW);
                               0.421% and 0.356% in shift (31.4 mW)
scan simulation                8 chains flushed, each group captured and unloaded
four-state reset check         no unknown control output in 5,506 samples
hand-off views                 GDS, LEF, two netlists, Liberty and SPEF of
                               both corners, SDC of the three modes
=============================  =============================================

Sign-off report
---------------

::

  PASS  lock, design, size, structure, placement, antenna, bench, grid,
        equiv, crossings, coverage, macros, parasitics, corners,
        exceptions, constrained, clocks, sdc, gatesim, mutants, power, ir
  PASS  rtl          7 of 7 items passed
  PASS  lvs          25 of 25 items passed
  drc   not finished: the main rules (front end and back end, in tiles),
        the density rules, the well rules and five of the six extra rule
        sets finished with 0 markers (M2Fil.a1 and M2Fil.b among them); the
        first extra set (181 front-end rules, flat on one thread) was still
        running after 114 minutes when the session's records were written
  PASS  electrical   28 of 28 items passed
  PASS  slack        51 of 51 items passed
  OPEN  routing      5 of 6 items passed (top_layer, listed as a fault of the check)

The slew and capacitance misses of run 7 are gone, every timing item
passes in all three modes at the three corners, and the redrawn Metal2 fill
leaves no filler marker. The run has no verdict yet, because its DRC check
had not finished. Nothing has failed in it but the routing item that is
listed as a fault of the check.
