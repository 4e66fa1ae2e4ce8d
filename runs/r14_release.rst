Run 14: release 1.0, the whole sign-off run of the final layout from a clean checkout
=====================================================================================

Commit ``30b617d`` was cloned into an empty folder, its ``build`` folder
linked to an empty folder, and ``make signoff`` was run with nothing in the
environment but ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``TMPDIR`` and an
empty ``HOME``. The target built the layout from the RTL at the pinned
eight threads, ran the project's own checks and wrote the hand-off views,
then ran the whole sign-off command (version 1.6d) at twelve cores with
``--record``, then read the views back and checked static IR at both loads.
It exited 0. The release run (``--release``) was then made once on the same
layout, in the same checkout.

Time
----

==============================================  ==========  ==========
Step                                            Ended       Took
==============================================  ==========  ==========
start                                           13:54:52
final GDS with fill and seal ring               14:09:32    14 min 40 s
clock check, chain description, scan            14:20:06    10 min 34 s
simulation, four-state reset check, views
whole sign-off run                              15:52:08    92 min 2 s
views read back, static IR and maps             15:56:11    4 min 3 s
total                                                       121 min 19 s
==============================================  ==========  ==========

The machine was shared for part of that time: a CI run from a clean clone
(the first 8 minutes), a second build of the layout for the comparison
below (14:16 to 14:35), the release run (14:28 to 15:24) and the density
probe of run 15 (15:19 to 15:37) ran beside it.

Sign-off report
---------------

The verdict is ``SIGNOFF OPEN``: 28 checks passed, five had nothing to
judge, and the one item open is the routing check's count of the bond pads'
TopMetal2 pins, which ``signoff/pending`` lists as a fault of the check.
The item was run again on this layout, as every ``tool:`` row is at each
whole run, and still reports the 48 signal ports. ::

  PASS  lock, design, size, structure, placement, antenna, crossings (15),
        equiv, bench (21), grid, parasitics, macros, coverage, corners,
        exceptions, clocks (39), constrained (26), sdc (38), gatesim (24),
        power, mutants, ir, rtl (7), goals
  PASS  electrical   28 of 28 items passed, 262 s
  PASS  slack        51 of 51 items passed, 281 s
  PASS  lvs          25 of 25 items passed, 2914 s
  PASS  drc          3 of 3 items passed, 5521 s
          deck: ran 863 KLayout rules, density
  OPEN  routing      5 of 6 items passed, 960 s
          fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at
            413.000 105.000 um, ... [open: tool: ...]
  N/A   frozen, rebuilt, levels, faults (none listed), record (17 figures
        written to runs/signoff.csv, not compared)
  SIGNOFF OPEN owyhee_rtr (not signed off): 28 passed; open: routing

The figures written to ``runs/signoff.csv`` equal those of run 9 to the
last digit, so the file is unchanged.

==================  ===========  ===============================================
Item                Slack (ns)   Path
==================  ===========  ===============================================
func setup, slow    +0.627       schedule bank 3 SRAM ``A_DOUT[36]`` to
                                 ``u_sched_store.pins[216]``
func hold, fast     +0.116       ``u_sched_store.bank_write[0]`` to the scan
                                 input of ``u_sched_store.pins[36]``
shift hold, fast    +0.106       ``u_evt_intake.capture_data[1]`` to the scan
                                 input of ``u_slot_demap.product_low[12]``
shift setup, slow   +0.976       ``u_evt_intake.core_tick[2]`` to
                                 ``u_dr_loop.load_due``
result port, slow   +1.773       ``u_result_tx.res_data[0]`` to ``res_data[0]``
result port, fast   +0.411       hold, ``u_result_tx.res_data[6]`` to
                                 ``res_data[6]``
recovery, slow      +2.230       core reset synchroniser to the hit queue
==================  ===========  ===============================================

The flow's final report (``reports/final_timing.txt``) gives the same
worst slacks in every mode and corner. Other figures of the run: 43.16 mW
on the workload at the slow corner (core cells and SRAMs 32.60 mW, pads
10.56 mW, clock tree 9.91 mW), static drop 0.230% on VDD and 0.179% on
VSS at that power (limit 1.6%), port skew at most 0.144 ns (``core_clk``)
and 0.695 ns on ``spi_sclk`` (limit 3 ns), clock slew at most 73.5 ps,
3.879 m of signal wire with 450,289 vias, 60,144 placed cells and 44,259
counted by the size check after synthesis.

Own checks on the same layout
-----------------------------

==============================================  ==============================================
Check                                           Result
==============================================  ==============================================
clock tree, slow corner, extracted              pass; functional insertion 2.536 to 2.901 ns,
(``make clock-check``)                          skew at most 0.340 ns (``core_clk``); shift
                                                2.555 to 2.906 ns, group skew at most
                                                0.313 ns; falling-edge ``spi_miso`` register
                                                3.472 ns; trunks pad to test clock mux 0.936
                                                to 0.969 ns, scan trunks 0.951 to 0.960 ns
hold buffers and utilisation                    6,065 hold buffers, 57,838 of 1,094,573 um2,
(``reports/hold_share.txt``)                    5.28% (limit 8%); utilisation 51.4%
chain description (``make check-scan-chains``)  ``doc/scan_chains.txt`` equals the layout's
                                                chains: 9,543 registers, 8 chains
scan simulation (``make scan-sim``)             ``SCAN PASS``: 8 chains flushed, each group
                                                captured once (453, 437, 459 and 420
                                                registers change) and unloaded, 0 mismatches
four-state reset check (``make xcheck``)        no unknown control output in 5,506 samples
                                                after reset
views read back (``make views-check``)          ``VIEWS PASS``: 47 passed, 0 failed; every
                                                mode's and corner's worst setup and hold from
                                                the SPEF views equal sign-off's within 5 ps
static IR, 1.25 x functional workload (40.8 mW  VDD 3.40 mV (0.315%), VSS 2.56 mV (0.237%),
of core load) (``make ir-func``)                limit 2%
static IR, 1.25 x shift (39.3 mW)               VDD 2.70 mV (0.250%), VSS 2.66 mV (0.247%),
(``make ir-shift``)                             limit 2%
static IR, 1.25 x functional estimate           VDD 5.07 mV (0.469%), VSS 4.87 mV (0.451%),
(80.4 mW), on the second build                  limit 2%
==============================================  ==============================================

The maps of both rails at both loads of ``make signoff`` are
``r14_ir_func_vdd.png``, ``r14_ir_func_vss.png``, ``r14_ir_shift_vdd.png``
and ``r14_ir_shift_vss.png``, on a colour scale that ends at the 2% limit.
The functional maps' worst cells are clock buffers near the core's centre,
the shift maps' are in the correlator lanes above the south pads.

The scan simulation of ``make signoff`` ran on the placed netlist, not the
final one: the Makefile chose the newest stage database when make started,
which in a clean checkout is none, and fell back to the placed database.
The same test was then run on this layout's final netlist (``make scan-sim``
with ``SCAN_DB`` set to ``6_final.odb``, on the second build below) and
passed with the same counts. Commit ``0f6dd52`` makes ``make signoff``
simulate the final netlist.

Release run
-----------

``signoff run signoff/owyhee_rtr.toml --release -j 4 --out
build/signoff/release`` on the same checkout and layout ended
``SIGNOFF FAIL`` after 55 minutes: 29 checks passed, four had nothing to
judge, and the routing check failed on ``top_layer`` alone. A release
allows no open item, so the ``tool:`` row of ``signoff/pending`` does not
count there, and release 1.0 therefore does not pass the release bars while
the installed check reports the bond pads' pins. The bars it applied, as
the run printed them and as ``signoff help`` describes them:

* nothing may be open: every pending row fails;
* DRC runs the kit's main deck and density (591 rules) and leaves out the
  extra rule sets, as the command does for a release of over 10,000 cells;
  the whole run above ran all 863;
* extra benches do not count; this project has none;
* the record check compares the run's main figures with
  ``runs/signoff.csv``: 19 of 19 within 2%;
* goals (4 of 4) and the lock (2 of 2) are judged as in any whole run.

Reproduction
------------

Commit ``090a4c7``, which differs from ``30b617d`` only in ``.ci/run``, was
built again by ``make gds`` in another folder at the pinned eight threads.
Its synthesized netlist, final DEF, final netlist, final SPEF and final
database are byte for byte those of this run (sha256 of the DEF
``ddf93db5d619e891``). Its GDS differs only in the date fields of the
library header and of the 415 structure headers (1,664 bytes, all in
record types BGNLIB and BGNSTR). The hold buffers, utilisation and clock
figures of this run equal those of the layout of ``bc81c26`` built on
another machine of the same kind, and sign-off's recorded figures equal run
9's.

Not run or not judged
---------------------

* The routing item ``top_layer`` stays open as a fault of the check, so the
  chip is not signed off and the release run fails.
* The sign-off ``faults`` check had no ``[[fault]]`` to plant; the
  project's own checks were each seen to fail on a bad input when they were
  written (``make scan-sim-swapped``, ``tests/mutants/run.sh bad``, the
  floorplan check's one-sided bank block), not in this run.
* The functional IR estimate and the final-netlist scan simulation ran on
  the second build, whose layout is byte-identical, not in the checkout of
  the run.
