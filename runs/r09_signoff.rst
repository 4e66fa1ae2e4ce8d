Run 9: the whole sign-off run with every rule set finished
==========================================================

Run 8's layout (flow of commit ``63c0fad``) was judged again by the whole
sign-off command, this time with three times the usual time-outs, so that
the DRC extra rule sets could finish on the 3 mm die. The run was made on
commit ``7d918ac`` in a clean worktree, with the synthesized netlist and the
final DEF and GDS of run 8 copied in, and with ``--record``, which wrote
``runs/signoff.csv``. Nothing in the layout changed from run 8.

Sign-off report
---------------

The verdict is ``SIGNOFF OPEN``: 28 checks passed, and the one item left
open is the routing check's count of the bond pads' TopMetal2 pins, which
``signoff/pending`` lists as a fault of the check. ::

  PASS  lock, design, size, structure, placement, antenna, equiv, bench,
        crossings (15), grid, parasitics, macros, coverage, corners,
        clocks (39), constrained (26), exceptions, sdc (38), gatesim (24),
        power, mutants, ir, rtl (7), goals
  PASS  electrical   28 of 28 items passed, 362 s
  PASS  slack        51 of 51 items passed, 386 s
  PASS  lvs          25 of 25 items passed, 3471 s
  PASS  drc          3 of 3 items passed, 8938 s
          pass deck: ran 863 KLayout rules, density
  OPEN  routing      5 of 6 items passed, 1310 s
          fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at
            413.000 105.000 um, ... [open: tool: ...]
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN owyhee_rtr (not signed off): 28 passed; open: routing

The first extra rule set (181 front-end rules, flat on one thread) took
about two hours, and the DRC check as a whole 2 hours 29 minutes. It found
no marker in any rule set.

Worst paths
-----------

==================  ===========  ===============================================
Item                Slack (ns)   Path
==================  ===========  ===============================================
func setup, slow    +0.627       schedule bank 3 SRAM ``A_DOUT[36]`` to
                                 ``u_sched_store.pins[216]``
func hold, fast     +0.116       ``u_sched_store.bank_write[0]`` to the scan
                                 input of ``u_sched_store.pins[36]``
shift hold, fast    +0.106       ``u_evt_intake.capture_data[1]`` to the scan
                                 input of ``u_slot_demap.product_low[12]``
capture hold, fast  +0.106       the same path
result port, slow   +1.773       ``u_result_tx.res_data[0]`` to ``res_data[0]``
recovery, slow      +2.230       core reset synchroniser to the hit queue
==================  ===========  ===============================================

The flow's own final report finds the same shift hold path worst, at
+0.006 ns, from its own extraction of the final DEF. The cause of the
0.1 ns between the two figures has not been traced, so the flow's figure
stays the margin to watch on this path.

Other figures of the run: functional power 43.16 mW on the workload at the
slow corner (clock tree 9.91 mW), static drop 0.315% on VDD and 0.244% on
VSS at that power, port skew at most 0.144 ns (``core_clk``, slow corner),
clock slew at most 73.5 ps, 3.879 m of signal wire with 450,289 vias, and
44,259 cells counted by the size check after synthesis.

Reproduction
------------

A clean clone of commit ``15e18a4`` (same flow as ``63c0fad``) ran
``make gds`` in 32 minutes at the pinned eight threads. Its synthesized
netlist, final DEF, final netlist and SPEF are byte for byte those of run
8. Its GDS differs only in the date fields of the library and structure
headers (2,490 bytes, all in those two record types).

Not run or not judged
---------------------

* The record check compared nothing, since this run wrote the file it
  compares against.
* The mutants check ran on the bench of ``7d918ac``, where the control
  set caught 18 of 20. Its two survivors (100 and 101) are caught by the
  ``marker_pairs`` run added afterwards (commit ``4e5e98b``). The lock,
  design, bench, coverage, mutants and gate-level checks were then run
  again on commit ``15e18a4``: all six passed, with the control set at 20
  of 20, the main set at 27 of 30, coverage unchanged (99.594% lines,
  98.339% branches) and the new run passing on the synthesized and final
  netlists from three random starts and from all ones.
* The routing item ``top_layer`` stays open as a fault of the check.
