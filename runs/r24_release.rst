Run 24: release 1.3, the mended RTL from a clean checkout, and the release run
===============================================================================

Four RTL defects were mended in ``d28eaac``: marker packets lost uncounted
when detections came less than two ticks apart, schedule overflows with
transmit markers 260 cycles apart behind back-to-back searches, a received
marker epoch up to 62 fine steps early, and a bank that stood still for
131,072 strobes after ``FRAME_SYMBOLS`` was lowered. The layout was made
again from the mended RTL by the same flow, with no ECO or metal change
carried over from run 23's layout, and the whole sign-off run was made on
it from a clean checkout.

Commit ``060ee98`` was cloned into an empty folder, its ``build`` folder
linked to an empty folder, and ``make signoff`` was run. The flow reached
the final GDS in 19 minutes and then stopped at the layout picture, whose
script opened global routing's congestion report unconditionally. The
router writes that report only when an edge ends over capacity, and on
this layout none did (the flow's earlier layouts always had a few). The
picture script was mended in ``e5977c0``, which changes no input of the
layout, the checkout was moved to it, and ``make signoff`` went on in the
same folder: it rebuilt the pictures and nothing else of the layout, ran
the project's own checks, then the whole sign-off command (version 1.6d,
twelve cores, ``--record``) with the scan patterns beside it, then the
checks that read the sign-off run's results. The final DEF's SHA-1 is
``1729a8e5`` in the clone and in a build of the same RTL in the working
tree, so the layout repeats exactly at the pinned eight threads.

Sign-off report
---------------

The verdict is ``SIGNOFF FAIL``: 26 checks passed, six had nothing to
judge, the routing check's ``tool:`` row stays open, and the gate-level
simulation failed one of its 24 items::

  FAIL  gatesim      23 of 24 items passed, 1710 s
        fail final/test=timeline_slip,mbist_full: fails from seed1, seed2,
        seed3, ones: BENCH FAIL (36 errors)
  OPEN  routing      5 of 6 items passed, 1576 s
  PASS  drc          3 of 3 items passed, 5417 s
  PASS  lvs          25 of 25 items passed, 3237 s
  PASS  slack        51 of 51 items passed, 436 s
  SIGNOFF FAIL owyhee_rtr (not signed off): 26 passed; failed: gatesim;
        open: routing; not applicable: lock, frozen, rebuilt, levels,
        faults, record

All 36 errors are the bench's ``spi_miso is 1 outside a frame``, in the
last step of the ``mbist_full`` run, which shifts the chains for 40 scan
clock periods to show that no macro is enabled in shift. In shift the
``spi_miso`` register carries chain data like every other register, and
the final netlist's new chain order shifts ones into it, which the
synthesized netlist (no chains) and run 23's chain order did not. The
bench's check of ``spi_miso`` outside a frame is meant for the functional
modes, and ``bf3be91`` leaves it out while ``scan_en`` is high in test
mode. ``signoff run --only gatesim`` on the same layout then passed all 24
items (1,265 s), and the release run below ran every check again at the
release commit.

Every other check passed all its items: design 14, bench 21, coverage 3,
mutants 2, size 2, equiv 6, rtl 7, structure 6, crossings 15, placement
3, macros 11, grid 11, antenna 1, power 5, ir 2, drc 3, lvs 25, corners
15, parasitics 3, slack 51, clocks 39, electrical 28, sdc 38, constrained
26, exceptions 3 and goals 4. The routing check's top-layer item, tried
again, still counts the 48 bond pads' TopMetal2 pins. ``--record`` wrote
``runs/signoff.csv`` again, since the mends move every figure in it.

Own checks
----------

==========================================  ========================================
Check                                       Result
==========================================  ========================================
clock check, clock path comparison          pass
event port hold in both sessions            pass
chain description against the layout        pass, 10,019 registers in 8 chains
scan shift and capture simulation           pass, 8 chains
four-state reset check                      pass, 5,506 samples
``make atpg``                               fails: 99.0226% test coverage
                                            meets the target, 136 faults
                                            undetected
``patterns-check``                          pass, 3,281 patterns, 32,934,640
                                            compares, no mismatch
``patterns-inject``                         pass
``patterns-clock-starts``                   pass
test power, worst shift edge                50.08% of a group's registers
views' read-back                            pass, 97 items
SRAM Liberty against sign-off's             pass, 6 files byte for byte
memory test, zero delay                     pass, 20,485 cycles, status
                                            0x0002; every macro enable low
                                            in 3,000 random shift periods
memory test, planted cells                  pass: 0x1296A5 (bank 2, 677,
                                            bit 37, element 2) and 0x0D57E8
                                            (half 1, 1000, bit 21, element
                                            1); the bad inputs fail
memory test, slow and fast SDF              pass, SRAM and clock probes
                                            within 0.5 ps of the SDF, no
                                            timing check violation after
                                            the reset
static IR at 1.25 times each load           pass: memory test 54.71 mW,
                                            0.440% VDD, 0.372% VSS;
                                            workload 33.34 mW, 0.299% and
                                            0.244%; shift 27.70 mW, 0.204%
                                            and 0.187%
current density at those loads              pass, worst 0.1850 of its limit
                                            (VSS TopVia2)
timed pattern simulation                    pass at the slow and fast
                                            corner: 91,689 vectors of the
                                            chain test, the reset pattern
                                            and eight drawn captures a group
                                            (seed 1), no mismatch, no timing
                                            check violation
==========================================  ========================================

The 136 undetected faults are 132 scan enable faults in shift polarity and
four demapper faults whose search stopped at the conflict limit. Run 23's
netlist left 25, three of them on ``scan_en`` buffers; on this netlist 90
lie on buffers and inverters that timing repair strung along the
``scan_en`` tree. With each, part of a chain keeps the contents it had
before the load, which no pattern that starts from unknown contents shows,
so ``make atpg`` fails as it did in run 23. ``make signoff`` exited 2, on
the sign-off verdict and on ``make atpg``, after every later step had run;
every other step passed.

The four mends
--------------

Each mend has a bench run that fails on the RTL before it and passes
after it, in the same twelve simulations (RTL simulation 16.1 s in this
run):

=================  ==========================================  ==========================================
Run                Before the mends                            After
=================  ==========================================  ==========================================
``result_flood``   1 marker packet sent and 0 dropped of 277   26 sent and 251 dropped of 277 (one tick
                   detections                                  apart), 34 and 243 (1.3 ticks)
``sched_spacing``  ``SCHED_OVERFLOWS`` 15, searches of 257     no overflow, every search 256 cycles
                   cycles
``marker_epoch``   ``R`` 51 fine steps early at offset 52,     ``R`` within one fine step of the lane
                   61 at offset 62                             symbol's end
``frame_change``   still locked, and ``SWEEP_BASE`` 0, long    unlocks and moves base at the first strobe
                   after ``FRAME_SYMBOLS`` was lowered         past the new length
=================  ==========================================  ==========================================

The slot period division now takes 19 cycles in place of 16, and the
correlator bank's unit bench checks it against ``floor(64 * P / S)`` for
every ``S`` from 16 to 64.

Run 23 beside run 24
--------------------

=========================================  ==============  ==============
Figure (sign-off record)                   Run 23          Run 24
=========================================  ==============  ==============
setup slack, worst mode, slow corner       +0.610 ns       +0.773 ns
                                           (shift)         (functional)
hold slack, worst mode, fast corner        +0.087 ns       +0.128 ns
cells after synthesis                      46,373          46,801
registers                                  10,006          10,019
cell area                                  1.1544 mm2      1.1374 mm2
hold buffers, share of cell area           5.21%           3.50%
utilisation                                52.5%           52.2%
wire length                                4.607 m         4.581 m
power, workload                            44.78 mW        43.90 mW
timed endpoints                            70,617          70,708
test coverage (patterns)                   99.0530%        99.0226%
undetected faults                          25              136
patterns, test time at 25 MHz              3,177, 159.5    3,281, 165.0
                                           ms              ms
DRC run time                               4,990 s         5,417 s
=========================================  ==============  ==============

The mends add 428 cells and 13 registers: three more quotient steps in
the slot period divider, six fraction bits in the offset product, the
``>=`` comparisons of the sweep, the result port's busy slot and the
schedule's write buffer flag. The layout is a new run, so placement,
the tree and repair differ throughout: hold repair needed 3,840 buffers
(3.50% of the cell area) where run 23 needed 5.21%, and setup in shift
rose to +1.275 ns. Fold taps are all on their pin's net (432 of 432,
against 431 in run 23), and global routing ended with no edge over
capacity. The patterns' test coverage fell by 0.03 points with the new
netlist, and stays above the 99% target.

Release run
-----------

The release run (``signoff run --release -j 8``, its own ``--out``) was
made at the release commit ``f2360c9`` in the same checkout, on the same
layout, from 19:41 to 20:30 UTC beside the checks above. It ends
``SIGNOFF FAIL`` on the routing check's ``tool:`` row alone, which a
release allows no more than any other open item::

  FAIL  routing      5 of 6 items passed, 2114 s
        fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at
        413.000 105.000 um, evt_clk on TopMetal2 at 968.000 105.000 um, ...
  PASS  gatesim      24 of 24 items passed, 2377 s
  PASS  drc          3 of 3 items passed, 2782 s
  PASS  lvs          25 of 25 items passed, 2914 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL owyhee_rtr (not signed off): 28 passed; failed: routing;
        not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed, the gate-level simulation with the mended bench
included, and the record check found every figure of ``runs/signoff.csv``
again. The release run's DRC leaves out the kit's extra rule sets, as the
command does for a release of over 10,000 cells; the whole run above ran
them and found no marker.

Not run
-------

A ``make signoff`` from a clean checkout of ``f2360c9`` itself was not
made; its layout inputs are those of ``060ee98``. The four mends'
behaviour under a flush in the cycle a marker packet forms, and the slot
period division's one cycle of margin before a load's first marker epoch,
are not reached by any test.
