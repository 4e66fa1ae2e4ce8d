Run 23: whole sign-off run of the memory test from a clean checkout
===================================================================

Commit ``574659c`` was cloned into an empty folder with its ``build``
folder linked to an empty folder, and ``make signoff`` was run. The layout
came out byte for byte as run 22e's (the final DEF's SHA-1 is
``cee7ed81`` in both). The target stopped at the clock path comparison,
whose sample had picked the event domain's reset synchroniser's first
stage, which no check times::

  FAIL: func u_core.u_evt_intake.u_evt_reset_sync.stage1$_DFF_PN0_: no capture clock in the clock path report

``ea547eb`` leaves those stages out of the sample. The clone was moved to
that commit, which changes no input of the layout, and ``make signoff``
was run again in the same checkout: it rebuilt nothing of the layout, ran
the project's own checks, then the whole sign-off command (version 1.6d,
twelve cores, ``--record``) with the scan patterns beside it, and the
checks that read the sign-off run's results. This is not release 1.3: no
release commit was tagged and no ``--release`` run was made.

Sign-off report
---------------

The verdict is ``SIGNOFF OPEN``: 27 checks passed, six had nothing to
judge, and the one open item is the routing check's ``tool:`` row::

  OPEN  routing      5 of 6 items passed, 1439 s
  PASS  drc          3 of 3 items passed, 4990 s
  PASS  lvs          25 of 25 items passed, 2594 s
  PASS  slack        51 of 51 items passed, 249 s
  SIGNOFF OPEN owyhee_rtr (not signed off): 27 passed; open: routing;
        not applicable: lock, frozen, rebuilt, levels, faults, record

Its ``--record`` wrote ``runs/signoff.csv`` again, since the memory test
moves every figure in it.

Every other check passed all its items: lock, design 14, bench 21,
coverage 3, mutants 2, gatesim 24, size 2, equiv 6, rtl 7, structure 6,
crossings 15, placement 3, macros 11, grid 11, antenna 1, power 5, ir 2,
lvs 25, corners 15, parasitics 3, slack 51, clocks 39, electrical 28,
sdc 38, constrained 26 and exceptions 3. The bench on the synthesized and
the final netlist (gatesim) ran every memory test run from three random
starts and from all ones. The routing check's top-layer item still counts
the 48 bond pads' TopMetal2 pins, the ``tool:`` row of ``signoff/pending``.

Own checks
----------

==========================================  ========================================
Check                                       Result
==========================================  ========================================
clock check, clock path comparison          pass, 138 registers within
                                            0.0000 ns
event port hold in both sessions            pass
chain description against the layout        pass
scan shift and capture simulation           pass, 8 chains
four-state reset check                      pass
``make atpg``                               fails: 99.0530% test coverage
                                            meets the target, 25 scan enable
                                            faults undetected
``patterns-check``                          pass, 3,177 patterns, 31,849,387
                                            compares, no mismatch
``patterns-inject``                         pass
``patterns-clock-starts``                   pass
test power, worst shift edge                50.02% of a group's registers
views' read-back                            fails: 94 items pass, three
                                            fail on ``spi_miso`` at the
                                            fast corner, 11 ps between the
                                            view and flat timing against
                                            10 ps
SRAM Liberty against sign-off's             pass, 6 files byte for byte
memory test, zero delay                     pass, 20,485 cycles, status
                                            0x0002; every macro enable low
                                            in a random shift
memory test, planted cells                  pass: 0x1296A5 (bank 2, 677,
                                            bit 37, element 2) and 0x0D57E8
                                            (half 1, 1000, bit 21, element
                                            1); the bad inputs fail
memory test, slow and fast SDF              pass, SRAM and clock probes
                                            within 0.5 ps of the SDF
static IR at 1.25 times each load           pass: memory test 55.84 mW,
                                            0.438% VDD, 0.362% VSS;
                                            workload 34.22 mW, 0.301% and
                                            0.233%; shift 28.29 mW, 0.219%
                                            and 0.208%
current density at those loads              pass, worst 0.1874 of its limit
                                            (VSS TopVia2)
timed pattern simulation                    pass at the slow and fast
                                            corner: 90,290 vectors of the
                                            chain test, the reset pattern
                                            and nine captures a group (seed
                                            1), no mismatch, no timing
                                            check violation
==========================================  ========================================

Release 1.2 beside the memory test
----------------------------------

=========================================  ==============  ==============
Figure (sign-off record)                   Run 20          Run 23
=========================================  ==============  ==============
setup slack, worst mode, slow corner       +0.480 ns       +0.610 ns
hold slack, worst mode, fast corner        +0.127 ns       +0.087 ns
cells after synthesis                      44,316          46,373
cell area                                  1.0855 mm2      1.1544 mm2
wire length                                4.508 m         4.607 m
power, workload                            43.61 mW        44.78 mW
timed endpoints                            68,071          70,617
bench memory test run                      none            20,485 cycles
test coverage (patterns)                   98.2118%        99.0530%
patterns, test time at 25 MHz              2,923, 140.0    3,177, 159.5
                                           ms              ms
=========================================  ==============  ==============

The worst setup moved from the functional mode (+0.480 ns in run 20) to
shift (+0.610 ns; functional +0.684 ns), both ending at ``held_offset``
in ``range_compare`` (run 22's reports). Hold fell by 40 ps in shift and
capture at the fast corner; its paths were not traced in this run. Cell
area grew by 6.3% with the controller, the
collars, the compare registers and 2,060 more hold buffers (5.21% of the
cell area, against 4.03%). The workload's power grew by 1.2 mW with
the added cells; it was not broken down by unit.

The memory test is the largest load (``r23_ir_mbist_VDD.png``,
``r23_ir_mbist_VSS.png``). These later checks were run with ``make -k`` in
the same checkout after the views' read-back had stopped ``make
signoff``, which now goes on past a failed check.
