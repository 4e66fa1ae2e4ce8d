Run 10: the flow's final hold report against sign-off
=====================================================

Run 8's layout (the same layout that run 9 judged) was timed again in
OpenROAD 26Q2 on its final DEF at the fast corner in the shift mode. The
flow's final report reads the worst shift and capture hold path at
+0.006 ns, and sign-off's run 9 reads the same path at +0.106 ns. We traced
the 0.1 ns by timing the path in one session per setting, changing one input
at a time, from the flow report's own setting to sign-off's.

The path
--------

The path runs from ``u_core.u_evt_intake.capture_data[1]`` to the scan data
pin (SCD) of ``u_core.u_slot_demap.product_low[12]``. Both registers are in
shift group 0 and are clocked by ``scan_clk0``. The two clock paths share the
pad and its three trunk buffers, then split at the test clock muxes of the
event and core domains. The capture side also passes the demapper's
product clock gate.

Flow report, unchanged ``route_report.tcl``, capture clock and checks::

  65.7419  0.0192  0.0634  0.4334 ^ trunk_scan_clk0_312375/X (sg13g2_buf_16)
  ...
           0.0277  0.0029  1.3247 ^ u_core.u_slot_demap.product_low[12]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                   0.0500  1.3747   clock uncertainty
                  -0.0675  1.3071   clock reconvergence pessimism
                  -0.1002  1.2070   library hold time
                          -1.2134   data arrival time
                           0.0065   slack (MET)

Sign-off, ``timing/shift/fast_1p32V_m40C/hold.rpt`` of run 9::

  58.1925  0.0184  0.0871  0.4184 ^ trunk_scan_clk0_312375/X (sg13g2_buf_16)
  ...
           0.0244  0.0027  1.2172 ^ u_core.u_slot_demap.product_low[12]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                   0.0500  1.2672   clock uncertainty
                  -0.0585  1.2087   clock reconvergence pessimism
                  -0.0999  1.1088   library hold time
                          -1.2152   data arrival time
                           0.1064   slack (MET)

Our own session with the platform's cell Liberty and sign-off's fast SPEF
gives sign-off's report line for line, with a slack of 0.106429 ns, the
figure that sign-off records as ``worst min``.

Line by line
------------

The effect on slack is counted from the flow report to sign-off, so a
positive figure is hold margin that sign-off sees and the flow report does
not.

=================================================  ===========  ===========  ==========
Item                                               Flow (ns)    Sign-off     Slack (ps)
=================================================  ===========  ===========  ==========
launch clock at ``capture_data[1]/CLK``            1.0501       1.0548       +4.7
clock to Q and the wire to SCD                     0.1633       0.1604       -2.9
capture clock at ``product_low[12]/CLK``           1.3247       1.2172       +107.5
clock uncertainty                                  0.0500       0.0500       0
clock reconvergence pessimism (credit)             0.0675       0.0585       -9.0
library hold time                                  0.1002       0.0999       -0.3
slack                                              +0.0065      +0.1064      +99.9
=================================================  ===========  ===========  ==========

Almost all of the difference lies in the capture clock, which reads 107 ps
later in the flow report. Its 19 cells are each 0.3 to 11 ps slower there,
with no one cell standing out.

By cause
--------

===========================================  ==========================================  ==========
Setting                                      Flow report against sign-off                Slack (ps)
===========================================  ==========================================  ==========
cell Liberty                                 kit's copy (revision 0.1.4) against the     +96.6
                                             platform's (0.1.3)
extracted capacitance                        nominal against 0.88 times nominal          +3.3
via resistance                               2 ohm against 20 ohm a cut                  0
extraction rules                             the same file                               0
pad nets                                     no wire in either                           0
derates                                      0.95 early, 1.05 late, from the SDC, both   0
uncertainty                                  0.05 ns hold, both                          0
clock source latency, propagation            none, propagated, both                      0
reconvergence pessimism                      on in both (included in the rows above)     0
pad and SRAM Liberty                         the same files                              0
===========================================  ==========================================  ==========

Taken in the other order (sign-off's SPEF with the kit's cells first), the
capacitance scale gives +4.0 ps and the library +95.9 ps. The sessions were:

================================================  =========
Cells, parasitics                                 Slack (ns)
================================================  =========
kit's copy, own extraction (the flow report)      +0.0065
kit's copy, sign-off's fast SPEF                  +0.0105
kit's copy without its ranges, own extraction     +0.1031
platform's copy, own extraction                   +0.1031
platform's copy, sign-off's fast SPEF             +0.1064
================================================  =========

Cause
-----

The flow's final report reads the kit's copy of the cell Liberty under
``libs.ref``. Sign-off, the placement and routing steps and the ECO read the
platform's copy under the flow's ``platforms/ihp-sg13g2/lib``. The kit's
newer copy gives each input pin a capacitance range, for example 16.8 to
20.1 fF on a ``sg13g2_buf_16`` input (rise), where the platform's copy gives
18.6 fF at both ends. OpenSTA loads early paths with the low end and late
paths with the high end. For hold the launch clock and the data are early
and the capture clock is late, so the ranges act as a second on-chip
variation of about 10% in load on top of the SDC's 5% derates. Once the
ranges are removed from the kit's copy, its timing of the path equals the
platform's copy to the last digit, so the tables themselves play no part on
this path. The credit for the shared clock path also grows with the spread
(67.5 ps against 58.5 ps), which gives back 9 ps of the 107.

The remaining 3.3 ps is the capacitance scale. Sign-off extracts with the
same rules and writes one SPEF, then gives each corner its own
``*C_UNIT`` (0.88 pF at the fast corner, 1.12 pF at the slow one, 1 at
typical). The flow's own extraction is byte for byte sign-off's typical SPEF
below the header, so neither the rules nor the via resistances differ.
``setRC.tcl`` does set the cut layers to 2 ohm before the flow extracts, but
the extraction's output does not change.

The pads' nets play no part. Neither extraction has a wire for the port net
``scan_clk0``, so both read only the pad's own input capacitance, 196.3 fF
early and 239.9 fF late from the pad Liberty's range, and 0.0913 ns against
0.1213 ns at the port. The pad output net (``_038_``) has 30.53 fF of wire in
the flow's extraction and 26.86 fF in sign-off's, which is part of the
capacitance scale. The router's own SPEF of the final layout gives
``scan_clk0`` 1.62 pF, 1.52 pF of it on the pad pin, but neither report reads
that file.

Change to the flow
------------------

The change alters ``flow/route_report.tcl`` in two places. The cells'
Liberty is taken from the platform, as every other layout step and
sign-off take it. After extraction, ``adjust_rc`` scales the coupling and
ground capacitance by 0.88 at the fast corner and 1.12 at the slow one, as
sign-off does. The derates, uncertainty, SDC files and pad and SRAM views
were already sign-off's.

The changed script was run in a scratch copy with the variables that
``stage_timing`` passes, on run 8's final DEF, for every mode and corner.
Every summary figure now equals sign-off's worst slack of run 9:

============================  ==================  ==================  ===============
Mode and corner               Before (ns)         After (ns)          Sign-off run 9
============================  ==================  ==================  ===============
func setup, slow              +0.496              +0.627              +0.627
func hold, slow               +0.240              +0.364              +0.364
func setup, fast              +3.592              +3.620              +3.620
func hold, fast               +0.037              +0.116              +0.116
result port hold, func fast   +0.376              +0.411              +0.411
shift setup, slow             +0.636              +0.976              +0.976
shift hold, slow              +0.240              +0.364              +0.364
shift setup, fast             +5.871              +6.131              +6.131
shift hold, fast              +0.006              +0.106              +0.106
capture setup, slow           +12.580             +12.517             +12.517
capture hold, slow            +0.240              +0.364              +0.364
capture setup, fast           +18.838             +18.969             +18.969
capture hold, fast            +0.006              +0.106              +0.106
============================  ==================  ==================  ===============

The "before" column is run 8's ``final_timing.txt``. The unchanged script,
run the same way, gave the same shift and fast corner lines. After the
change the shift hold line reads::

  timing shift    fast  setup wns   6.131 tns     0.000 ends     0   hold wns   0.106 tns     0.000 ends     0
    hold    0.106 u_core.u_evt_intake.capture_data[1]$_DFF_P_/Q -> u_core.u_slot_demap.product_low[12]$_DFF_PN0_/SCD

Hold repair margin
------------------

Both reports now read +0.106 ns on this path and +0.116 ns in the
functional mode, so the margin can be judged on one figure. The hold repair
works with the platform's Liberty and nominal capacitance. In that view, as
OpenROAD extracts it (the ECO's own extraction runs in the router), the path
reads +0.1031 ns, which is the repair's 0.1 ns, and sign-off reads it 3.3 ps
better. Over all 19,581 shift hold ends at the fast corner, the
ends that the repair's view reads below 0.15 ns (411 of them) read at most
10.1 ps worse at sign-off, an SRAM write enable (``g_bank[3]``, 0.142 ns to
0.132 ns). Below 0.2 ns the worst is 16.6 ps, on an SRAM address pin. No end
reads below 0.1 ns at sign-off.

``HOLD_SLACK_MARGIN`` stays at 0.1 ns, with this reason in
``flow/config.mk``. The margin is what sign-off reads at the worst end
(0.106 ns against 0.1 ns asked for), and it covers the kit's newer Liberty.
Under that Liberty, the ends that sign-off reads below 0.2 ns lose up to
99 ps (median 11 ps), and the worst path keeps +0.006 ns. A margin of 0.05 ns
would leave that path about 0.045 ns short under the kit's copy. Without
that cover, the views' own disagreement near the margin (10 to 17 ps) would
allow about 0.02 ns. We do not propose that while the kit's newer Liberty
may become sign-off's.

The ECO passed ``-hold_margin 0.1`` as a number of its own in ``eco.tcl``.
It now reads ``HOLD_SLACK_MARGIN``, so the figure stands in one place. The
clock tree check (``cts_check.tcl``) takes the platform's Liberty and the
slow corner's capacitance scale too.

What remains
------------

* The placement report (``place_report.tcl``), the design checks and the
  power script still read the kit's copy of the cell Liberty. On run 8's
  final DEF the clock tree check with the platform's copy and the 1.12
  scale reads ``core_clk`` at 2.560 to 2.901 ns (skew 0.340 ns), against
  2.526 to 2.880 ns before, and the falling-edge SPI register at 3.472 ns
  against 3.445 ns, inside the 3.5 ns limit.
* The ECO's extraction is not scaled by corner. Near the margin it reads up
  to 17 ps better than sign-off (see above). We did not change it, because
  its session runs in the router and we did not test it there.
* Only the fast corner in the shift mode was compared end by end. The other
  five mode and corner pairs were compared on their summary lines only.

Not checked
-----------

* The copied final layout has no reports folder beside it. The report used
  was the build's ``flow/reports/final_timing.txt``, which the reproduction
  build's copy matches byte for byte, and which the unchanged script gave
  again on the final DEF for the shift mode at the fast corner.
* The repair's view was measured in OpenROAD, not in the router that runs
  the ECO.
* The slow corner's capacitance scale (1.12) is confirmed only by the
  summary lines above, not path by path.
* Why the kit's copy and the platform's copy differ in revision, and which
  of them the kit means to be used, was not looked into.

A note on the router's own extraction, which this trace touches, stands in
``tools/README.rst``.
