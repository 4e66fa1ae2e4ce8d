Run 22: layout of the memory test RTL, and the fold taps at the SRAM pins
=========================================================================

Release 1.3's RTL (the memory test controller, the collars and the fold)
was taken through the unchanged floorplan, placement, clock tree and
routing scripts at the pinned eight threads, and judged with
``signoff run --only slack,electrical,clocks`` (sign-off 1.6d) between
layouts. Only the routed ECO changed between the five layouts below, and
make's content stamps reran the ECO and the GDS alone.

First layout
------------

Synthesis gave 46,399 cells with 10,006 registers (release 1.2: 44,316 and
9,543). The chains came out at 1,250 and 1,251 registers, 2,501 or 2,502 a
group. ``mem_bist`` lands between the banks and the histogram halves (its
cells' median at 1,150 um by 1,469 um, with the banks at x = 689 and 1,574
um and the halves at y = 2,238 um), and each collar by its macro's pins.
Sign-off read:

=========================================  ==========  ==========
Figure                                     Run 20      Run 22a
=========================================  ==========  ==========
setup, functional, slow corner             +0.480 ns   +0.674 ns
setup, shift, slow corner                  +1.014 ns   +0.641 ns
hold, fast corner, worst mode              +0.127 ns   +0.087 ns
hold buffers, share of cell area           4.03%       5.22%
utilisation                                51.2%       52.5%
=========================================  ==========  ==========

Electrical (28 of 28) and clocks (39 of 39) passed, with sign-off's
latency at most 2.925 ns and skew 0.293 ns. The hold buffers grew
by 2,060 cells, since every macro input now has a second source in the
controller and gets delay cells on both. Shift setup is now bound by the
schedule read to ``held_offset`` in ``range_compare`` (``data[0]`` to
``held_offset[59]``), the same path as the functional one, which the
longer wires between the banks slow.

Fold taps
---------

Read at that layout, 305 of the 432 fold inputs that copy a macro pin sat
ahead of hold or slew buffers, or on a collar net that synthesis shares
between banks (a bank's address or data is then one net with repair
buffers to each macro). Scan would not observe what lies between. The
ECO now moves each such tap to the net of the pin that it copies in the
RTL (``flow/fold_taps.tcl``) after the last repair.

Moved straight onto the pin nets (run 22c), the taps' wires and the shared
nets broke the limits. Sign-off's electrical check failed with 49 SRAM pins
over the slew limit at the slow corner and four drivers over fanout 8::

  fail slew/func/slow_1p08V_125C: 49 pins over; worst
       u_core.u_sched_store.g_bank[3].u_ram.u_sram/A_ADDR[5] 1.009 ns (at most 0.5952)
  fail fanout/func/slow_1p08V_125C: 4 pins over; worst rebuffer15953/Y 14 (at most 8)

A repair of slew, capacitance and fanout after the move (run 22d) put 77
buffers into 75 nets and left 94 taps behind buffers again, and hold at
the fast corner fell to +0.041 ns in the flow's report. In run 22e each
moved group of taps hangs on one buffer beside the pin net's driver (245
buffers), so the pin net takes one more input only, and the repair after
it added two buffers. An inverter that only the old taps loaded was
removed.

==================================  =========  =========  =========
Figure                              22c        22d        22e
==================================  =========  =========  =========
taps on their pin's net             432        338        431
sign-off electrical                 13 of 28   not run    28 of 28
functional setup, slow (flow)       +0.664 ns  +0.664 ns  +0.684 ns
hold, fast, worst mode (flow)       +0.087 ns  +0.041 ns  +0.087 ns
==================================  =========  =========  =========

Sign-off on run 22e passed slack (51 of 51: functional setup +0.684 ns and
shift +0.610 ns at the slow corner, hold +0.087 ns at the fast corner),
electrical (28 of 28), equivalence (6 of 6, with ``scan_en`` and
``test_mode`` low) and structure (6 of 6). ``make gds`` writes
``fold_taps.txt``::

  off pin: u_core.u_sched_store.g_bank\[1\].u_ram.g_read\[53\].u_bit.u_read_mux/A1
           on fold_tap_net_188, u_core.u_sched_store.g_bank\[1\].u_ram.u_sram/A_DIN[53] on net23484
  fold taps on their pin's net 431, off it 1, behind a fold 112

The one tap left behind a buffer is counted by the scan test as
unobservable. Sign-off's equivalence check holds the test modes low, so it
compares the macro pin nets that the taps now read but not the fold
itself; the scan test's own simulation covers the fold.

Not run on these layouts: DRC, LVS, antenna, IR and the rest of the whole
sign-off run, which the release run makes.
