Run 25: a whole run from a clean checkout after release 1.3
===========================================================

Release 1.3's whole run (run 24) was made of ``060ee98`` and ``e5977c0``,
and its release commit ``f2360c9`` added the bench mend ``bf3be91`` on the
same layout, so no ``make signoff`` had been made of a checkout that holds
that mend. Run 25 is one, on a new machine. Commit ``b04f95d`` (release 1.3
with the interface's two corrections to *Resets* and *Sweep and lock*,
which change no input of the layout or the bench) was cloned into an empty
folder, its ``build`` folder made empty, and ``make signoff`` was run from
22:01 to 03:28 UTC. It exited 2 on ``make atpg`` alone, after every later
step had run.

The flow reached the final GDS in about 15 minutes. The final DEF's SHA-1
is ``1729a8e5``, as in run 24, so the layout repeats exactly at the pinned
eight threads on another machine, and every figure of run 24's layout
stands for this one. ``--record`` wrote ``runs/signoff.csv`` again with the
same 18 figures, and the file was left unchanged.

Sign-off report
---------------

The verdict is ``SIGNOFF OPEN``: 27 checks passed, six had nothing to
judge, and the only failure is the routing check's top-layer item, which
``signoff/pending`` lists as a fault of the command (version 1.6d)::

  OPEN  routing      5 of 6 items passed, 2927 s
        fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at
        413.000 105.000 um, evt_clk on TopMetal2 at 968.000 105.000 um, ...
  PASS  gatesim      24 of 24 items passed, 2508 s
  PASS  lvs          25 of 25 items passed, 4273 s
  PASS  drc          3 of 3 items passed, 9815 s
  SIGNOFF OPEN owyhee_rtr (not signed off): 27 passed; open: routing;
        not applicable: lock, frozen, rebuilt, levels, faults, record

The gate-level simulation, which failed one item in run 24 on the bench's
``spi_miso`` check in scan shift, passes all 24 items with the mended
bench. Every other check passed all its items, with the figures of run 24:
setup +0.773 ns (functional, slow corner), hold +0.128 ns (fast corner),
46,801 cells, 10,019 registers, 1.1374 mm2 of cell area, 4.581 m of wire,
43.90 mW of workload power, mutants 26 of 30 (control logic 20 of 20),
99.63% of lines and 99.16% of branches. DRC with the kit's extra rules
took 9,815 s against 5,417 s in run 24, since the scan patterns and their
checks ran beside it on the same cores.

Own checks
----------

==========================================  ========================================
Check                                       Result
==========================================  ========================================
clock check, clock path comparison          pass
event port hold in both sessions            pass
scan shift and capture simulation           pass, 8 chains
``make atpg``                               fails: 99.0226% test coverage
                                            meets the target, 136 faults
                                            undetected (as in run 24)
``patterns-check``                          pass, 3,281 patterns, 32,934,640
                                            compares, no mismatch
``patterns-inject``                         pass
``patterns-clock-starts``                   pass
test power, worst shift edge                50.08% of a group's registers
views' read-back                            pass, 97 items
memory test, zero delay and planted cells   pass; the planted cells fail
                                            as they must
static IR at 1.25 times each load           pass: memory test 54.71 mW,
                                            0.440% VDD, 0.372% VSS;
                                            workload 33.34 mW, 0.299% and
                                            0.244%; shift 27.70 mW, 0.204%
                                            and 0.187%
memory test, slow and fast SDF              pass, SRAM and clock probes
                                            within 0.5 ps of the SDF, no
                                            timing check violation after
                                            the reset
SRAM Liberty against sign-off's             pass
current density at those loads              pass, worst 0.1850 of its limit
                                            (VSS TopVia2)
timed pattern simulation                    pass at the slow and fast
                                            corner: 91,689 vectors, no
                                            mismatch, no timing check
                                            violation
==========================================  ========================================

Decap droop
-----------

The plan's decap table is now worked out at this layout's loads, with the
memory test added (M7 of the design review). Each load's power over one
10 ns edge is charged to the 4.72 nF of decap alone:

=====================  =========  ==========  ===========
Load                   Power      Charge      Droop
=====================  =========  ==========  ===========
shift, one group edge  27.70 mW   256 pC      54 mV, 4.5%
functional cycle       33.34 mW   309 pC      65 mV, 5.5%
memory test cycle      54.71 mW   507 pC      107 mV, 8.9%
=====================  =========  ==========  ===========

All three exceed the 36 mV budget. At the layout's static drop (at most
7 mV on both rails together) the cells stay above 1.08 V in shift and in
the workload, but a memory test cycle leaves about 1.050 V. That stays
open. The memory test has not been slowed to alternate cycles, and no
time-based power run was made.

Not run
-------

No release run was made of this checkout; release 1.3's stands
(``r24_release.rst``). The layout picture is the same as run 24's, since
the DEF is the same. The ATPG's 136 undetected faults were not worked on.
