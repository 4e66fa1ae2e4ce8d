Run 12: a revised macro placement against the current floorplan
================================================================

The placed layout of run 8 (``runs/layout_placed.png``) leaves a band of
about 250 um above the histogram pair and both northern corners without
cells, while the logic is packed into strips west and east of the macros and
into the south band, where the functional IR map is hottest. We looked for
the cause in the connectivity, made one revision of ``flow/macro_place.tcl``
and ran both floorplans from the same scripts (commit ``165a409``) and the
same synthesized netlist, at eight threads, through placement, clock tree
and global routing. The current floorplan reproduced run 8's placed and
clock-tree databases byte for byte, so run 8's final reports stand for its
final column. The revision was also taken through detailed routing and the
ECO to the final DEF, because one clock figure could only be judged there.

Cause
-----

``scripts/placement_spread.tcl`` reads a placed DEF and gives each unit's
cells, centroid and the box of its middle 80%, the nets joining units and
macros, and the cell density in 50 um bins outside the macros and their
keep-outs. On the current layout:

================  ======  ==========  ==============  ========================
Unit              Cells   Area (um2)  Centroid (um)   Middle 80% (x, y, um)
================  ======  ==========  ==============  ========================
``range_match``   10,314  238,184     950, 1742       497..1651, 1045..2198
``slot_demap``    9,782   147,591     1934, 569       1486..2291, 425..769
``corr_bank``     8,710   206,907     2297, 1093      1862..2590, 716..1620
``sched_store``   4,782   102,073     1332, 1487      612..2196, 1400..1567
``spi_regs``      2,042   62,555      1674, 931       1336..2377, 769..1072
``result_tx``     953     33,009      1281, 919       1142..1452, 709..1064
================  ======  ==========  ==============  ========================

* The range matcher has 562 direct nets to the schedule store, 635 to the
  two histogram macros and 309 to the result formatter. Its hit queue
  (57,300 um2) and group FIFO (51,400 um2) sit in the west strip at y =
  1,820 to 2,130 um, because the 120 um compare channel and the 110 um
  update band hold only about 0.16 and 0.13 mm2 once the keep-outs are taken
  off.
* The south units form one cluster: the correlator and the demapper share
  385 nets, and ``spi_regs`` has 334 to ``offset_est``, 275 to ``dr_loop``
  and 221 to the lanes. ``spi_regs`` therefore sits in the south although its
  pads are on the north edge, and ``result_tx`` at the centre of the south
  band although its pads are on the east edge.
* Nothing but the histogram pins draws cells north of the upper banks.
* 0.967 mm2 of cells lie in 3.290 mm2 of free bins, 29%. Global placement
  fills bins up to ``PLACE_DENSITY`` (0.55) wherever the nets pull, so
  nearly half of the free area stays empty with any floorplan, and the
  floorplan only decides where. The bins read peak 68.0%, 90th percentile
  58.6% and std dev 26.2%, and 42.1% of the free area holds under 10%.
* Global routing finds its tightest area in the channel where the gap
  between the lower banks opens, at 126% of what detailed routing can fill,
  with 312 tracks of overflow on 252 edges after the main pass.

Revision
--------

The schedule banks stay a centred 2x2 block, as the floorplan check requires
(centre within 2% of the core's, lower banks MX below the centre line). The
compare channel grows from 120 to 200 um (196.5 um between the rows after
snapping), and the histogram pair moves up to the north edge, leaving a 40
um lane above it, so that the update band between the upper banks and the
histogram pins grows from 110 to 280 um. The south band shrinks from 745 to
707 um. The 40 um lane keeps the scan clock trunks of
``flow/cts_trunks.tcl``, which run east 20 um inside the core's north edge,
clear of the histogram macros. The test clock muxes stay at the core centre,
inside the wider channel, so that script is unchanged. The floorplan check
passes all 42 items.

The revision, as a change to ``flow/macro_place.tcl`` of ``165a409``::

  @@ -6,11 +6,12 @@ set core_x [ord::dbu_to_microns [$core xMin]]
   set core_y [ord::dbu_to_microns [$core yMin]]
   set center_x [expr {($core_x + [ord::dbu_to_microns [$core xMax]]) / 2.0}]
   set center_y [expr {($core_y + [ord::dbu_to_microns [$core yMax]]) / 2.0}]
  +set core_top [ord::dbu_to_microns [$core yMax]]
   
   # Sizes of the floorplan, um
   set bank_gap 60.0
  -set compare_channel 120.0
  -set update_band 110.0
  +set compare_channel 200.0
  +set north_lane 40.0
   set pin_halo 10.0
   set side_halo 20.0
   
  @@ -75,13 +76,18 @@ foreach entry $banks slot {lower_left lower_right upper_left upper_right} {
   }
   
   # Histogram pair, pins down toward the update logic
  +# The pair stands at the north edge, so that all the height between it and
  +# the upper banks is left to the update and readout logic, the hit queue and
  +# the group FIFO. A 40 um lane is left above it, in which the scan clock
  +# trunks run east from their pads (cts_trunks.tcl) clear of the macros.
   set histograms [macros_of $block RM_IHPSG13_2P_1024x32_c2_bm_bist]
   if { [llength $histograms] != 2 } {
     error "expected 2 histogram macros, found [llength $histograms]"
   }
   set first_histogram [lindex $histograms 0 2]
   set histogram_width [ord::dbu_to_microns [[$first_histogram getMaster] getWidth]]
  -set histogram_y [expr {$upper_y + $bank_height + $update_band}]
  +set histogram_height [ord::dbu_to_microns [[$first_histogram getMaster] getHeight]]
  +set histogram_y [expr {$core_top - $north_lane - $histogram_height}]
   
   place_at $first_histogram [expr {$center_x - $bank_gap / 2 - $histogram_width}] $histogram_y R0
   keep_out $first_histogram bottom $pin_halo $side_halo

In the revised placement the hit queue and group FIFO move into the update
band (centroids at x = 1,026 and 767 um instead of 579 and 561 um), and the
empty area moves from the north band to the west and east strips beside the
histograms.

Results
-------

Timing is in the functional mode at the slow corner and hold at the fast
corner. "CTS" is ``reports/cts_timing.txt`` and
``reports/cts_clock_tree.txt`` (placement estimates), "GRT" is
``flow/route_report.tcl`` and the clock table of ``flow/cts_check.tcl`` on
``5_1_grt.odb`` with global-route estimates, and "final" is
``reports/final_timing.txt`` and ``reports/clock_tree.txt`` on the extracted
final DEF.

==============================================  ========================  ========================
Figure                                          Current floorplan         Revision
==============================================  ========================  ========================
density peak / 90th pct / median, 50 um bins    68.0 / 58.6 / 38.0%       70.7 / 58.7 / 40.7%
density std dev                                 26.2%                     26.1%
free area under 10% cells                       42.1%                     42.2%
setup WNS / TNS, placement, ideal clocks        -0.335 / -0.335 ns        -0.634 / -23.346 ns
GRT overflow after the main pass                312 tracks on 252 edges   1 track on 1 edge
edges over adjusted capacity, end of GRT        442 tracks on 307 edges   1 track on 1 edge
GRT tightest area / die above 100%              126% / 0.4%               103% / 0.1%
GRT wire length                                 4.930 m                   4.756 m
setup WNS / TNS, CTS                            +0.353 / 0 ns             +0.514 / 0 ns
setup WNS / TNS, GRT                            +0.320 / 0 ns             +0.245 / 0 ns
setup WNS / TNS, final                          +0.496 / 0 ns             +0.416 / 0 ns
hold WNS func, CTS / GRT / final                0.015 / 0.040 / 0.037 ns  0.076 / 0.081 / 0.094 ns
hold WNS shift, final                           0.006 ns                  0.076 ns
hold WNS capture, CTS                           -0.027 ns, 291 ends       +0.052 ns
``core_clk`` insertion max / skew, CTS          2.981 / 0.163 ns          3.058 / 0.184 ns
``core_clk`` insertion max / skew, GRT          3.084 / 0.461 ns          2.961 / 0.305 ns
``core_clk`` insertion max / skew, final        2.880 / 0.354 ns          2.901 / 0.291 ns
worst shift group skew, final                   0.306 ns                  0.306 ns
``spi_sclk`` falling-edge register, CTS / GRT   3.588 / 3.535 ns          3.797 / 3.704 ns
``spi_sclk`` falling-edge register, final       3.445 ns, pass            **3.618 ns, FAIL**
clock buffers, ``core_clk`` tree                2,218                     1,858
hold buffers at CTS / after GRT                 1,880 / 3,929 (3.83%)     1,910 / 3,778 (3.65%)
hold buffers, final                             6,065 (5.28%)             5,923 (5.12%)
routed wire / vias                              3.860 m / 441,943         3.704 m / 438,095
routing violations after detailed routing       0                         0
floorplan check                                 42 of 42 pass             42 of 42 pass
==============================================  ========================  ========================

The revision's placement TNS comes from recovery paths of the core reset
into ``u_compare`` (the five worst read -0.634 ns), which the clock-tree
stage's repair clears. The revision's worst setup path after global routing
and on the final DEF is the drift sum of ``offset_est`` (``offset_value[1]``
to ``offset_sum[47]``), where the current floorplan's is ``spi_regs`` to
``dr_loop.load_due``.

The one target that moves is the insertion delay of the SPI slave's
``spi_miso`` register, the only register on the falling edge of
``spi_sclk``. It sees the pad's slower falling arc, so it stands about 0.6
ns above the rest of its tree, and run 8 left it 55 ps under the 3.5 ns
limit. The SPI trees are balanced to the core tree per shift group, and the
core trees came out 0.10 to 0.18 ns longer at the clock-tree stage (1.69 to
1.76 ns against 1.52 to 1.63 ns). The revision also spreads the 66 SPI slave
registers over 380 by 370 um around (1623, 898) um, where the current
floorplan keeps them within 72 by 193 um around (1742, 1011) um, and their
own tree grows from 0.48 to 0.54 ns to 0.76 to 0.78 ns.

Pictures (480 px): ``runs/r12_current_placed.png`` and
``runs/r12_revised_placed.png``, the density maps
``runs/r12_current_density.png`` and ``runs/r12_revised_density.png``, and
the congestion at global routing ``runs/r12_current_congestion_grt.png`` and
``runs/r12_revised_congestion_grt.png``.

Two probes
----------

Neither is a candidate for the repository.

* The macro block against the north edge (histograms 40 um below it, update
  band 110 um, channel 120 um, test clock muxes moved to the channel's
  middle at y = 1,733 um) fails the floorplan check, since the bank block is
  then 210 um off the centre and no bank lies below the centre line. The
  check stops there with a Tcl error in its bank-row test rather than a FAIL
  line. Its density figures equal the current ones (peak 65.0%, 90th
  percentile 58.7%, 41.4% under 10%), global routing leaves 634 tracks on
  412 edges after the main pass and 442 tracks after repairs, and the wire
  length grows to 5.066 m.
* The current floorplan with ``PLACE_DENSITY`` at 0.40 instead of 0.55 reads
  peak 55.1%, 90th percentile 44.9%, std dev 16.7% and 21.4% of the free
  area under 10%, with a placement WNS of -0.648 ns on 5 ends. Only
  placement was run.

Decision
--------

The revision is not adopted. It removes the compare channel's congestion,
shortens the wires by 4% and brings 142 fewer hold buffers, but it leaves
the density spread as it was, its final setup WNS is 0.080 ns lower, and it
takes the ``spi_miso`` register's insertion delay past the 3.5 ns limit. The
empty area and the packed south band come from the placement density target
against 29% of free area filled, not from where the macros stand. A
floorplan change is worth judging again once the falling-edge register has a
margin of its own, for example by placing the SPI slave next to the test
clock muxes, or by counting the falling arc when the SPI trees are balanced.

Not run or not judged
---------------------

* Static IR drop was not run on either layout, so the hot spot in the south
  band was not measured again.
* The revision's final DEF was timed by the flow's own reports only, not by
  the sign-off command, and no GDS, DRC or LVS was made of it.
* The ``PLACE_DENSITY`` probe stopped at placement.
* Each floorplan was run once. The flow is deterministic, so a repeat gives
  the same figures and says nothing about how much a small change moves
  them.
* The nets counted between units are direct nets after placement repair, so
  a net that passes a repair buffer is not counted.
* The runs used the flow of ``165a409``. The pad joints after the grid and
  the final report's cell Liberty, which came later, were not in them, so
  the final figures of both columns rest on the older report.

