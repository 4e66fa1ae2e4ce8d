Run 15: a lower placement density target, through routing
===========================================================

Run 12 found that the empty north corners and the packed south band come
from the global placer's density target (``PLACE_DENSITY`` 0.55) against a
core whose free bins are only 29% filled, not from where the macros stand,
and it ran a target of 0.40 through placement only. This run takes the one
setting that run 12 named as the cause, a target of 0.45, through the whole
flow to the final GDS, and compares it with the release layout (run 14) on
the figures of run 12. Nothing else changed: the probe is commit
``090a4c7`` with ``export PLACE_DENSITY = 0.45`` in ``flow/config.mk``,
built by ``make gds clock-check`` in a worktree of its own at the pinned
eight threads. It is not committed as a change.

Figures
-------

Density is ``scripts/placement_spread.tcl`` on each placed database
(``3_place.odb`` written out as DEF), 50 um bins outside the macros and
their keep-outs. Overflow and wire length are the global router's log
(``5_1_grt.log``), timing is ``reports/final_timing.txt`` on the extracted
final DEF, clocks are ``reports/clock_tree.txt``, hold buffers and
utilisation are ``reports/hold_share.txt``, and static IR is ``make ir-func
ir-shift`` on each final database with the estimated functional load
(``WORKLOAD_POWER`` pointed at no file, since the sign-off workload table
fits only run 14's instances).

==============================================  =====================  =====================
Figure                                          Run 14 (0.55)          Probe (0.45)
==============================================  =====================  =====================
density peak / 90th pct / median                68.0 / 58.6 / 38.0%    60.2 / 49.9 / 39.4%
density std dev                                 26.2%                  20.6%
free area under 10% cells                       42.1%                  30.2%
GRT overflow after the main pass                312 tracks, 252 edges  127 tracks, 113 edges
GRT wire length                                 4.930 m                5.238 m
setup WNS func, slow, final                     +0.627 ns              +0.412 ns
setup WNS shift, slow, final                    +0.976 ns              +1.147 ns
hold WNS func / shift, fast, final              +0.116 / +0.106 ns     +0.125 / +0.108 ns
result port hold, fast                          +0.411 ns              +0.407 ns
hold buffers                                    6,065 (5.28%)          5,471 (4.80%)
utilisation                                     51.4%                  51.3%
``core_clk`` insertion min / max, skew          2.560 / 2.901, 0.340   2.685 / 3.167, 0.482
worst shift group skew                          0.313 ns               0.496 ns
``spi_sclk`` falling-edge register              3.472 ns, pass         **3.586 ns, FAIL**
IR VDD / VSS, 1.25 x functional estimate        0.469 / 0.451%         0.442 / 0.412%
IR VDD / VSS, 1.25 x shift                      0.250 / 0.247%         0.231 / 0.218%
routing and antenna violations                  0 / 0                  0 / 0
==============================================  =====================  =====================

The probe spreads the logic as intended: the correlator bank's middle 80%
now reaches y = 1,998 um up the east strip (1,620 um before) and the range
matcher's 2,459 um up the west strip (2,198 um), the density spread falls by
a fifth and the global router's overflow by 59%. The cost is in the wires
and the clock tree: 6% more wire, a ``core_clk`` tree whose latest register
is 0.27 ns later, and a functional setup margin 0.215 ns smaller, with the
worst path still the schedule bank 3 read into ``u_sched_store.pins``. The
falling-edge ``spi_miso`` register's insertion delay passes the 3.5 ns limit
of the specification, which the clock tree check reports as a failure. The
hold buffers fall by 594 and the IR drop by 0.03 points, neither of which
was short of its limit.

``r15_density045_routed.png`` is the probe's routed layout, to set beside
``layout_routed.png``.

Decision
--------

Not adopted. The lower target trades a limit that is met with margin
(hold buffers, IR, routability) for one that then fails (insertion delay of
the falling-edge SPI register) and for less setup margin. As in run 12, the
falling-edge register is what any spreading of the layout meets first, so
the next floorplan or density change needs that register's path from the
``spi_sclk`` pad made shorter first, for example by placing the SPI slave
beside the test clock muxes.

Not run or not judged
---------------------

* Sign-off was not run on the probe; its figures are the flow's and the
  project's own scripts'.
* Only one target between 0.40 (placement only, run 12) and 0.55 was taken
  through routing.
