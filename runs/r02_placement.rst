Run 2: placement at eight lanes from a clean clone
==================================================

This run is the CI flow (synthesis, floorplan, scan swap, global placement
with shift groups and chains, equivalence, detailed placement, early
sign-off and the floorplan check) from a clean clone of commit ``aa56dde``
with the stitcher and the floorplan check of commit ``1ff6ed7``. It took
3 minutes 24 seconds on 8 threads.

Results
-------

==========================================  ==========================
Item                                        Result
==========================================  ==========================
cells after synthesis                       44,054
cells after placement, with scan and repair 51,243
utilisation (cells and SRAMs over core)     49.4%
setup WNS / TNS, slow corner, ideal clocks  -0.329 ns / -0.923 ns
failing endpoints                           3 (``res_data`` outputs)
global-route estimate                       0 overflowing edges
chains                                      8, 1,192 or 1,193 flops
groups                                      2,386 / 2,386 / 2,386 / 2,385
equivalence with the RTL                    equivalent
early sign-off                              PARTIAL, nothing failing
floorplan check                             every item passes
==========================================  ==========================

The three failing endpoints are result outputs timed against the forwarded
``res_clk`` with ideal clocks. Their 4.0 ns budget counts from the clock
pin, whose latency the tree adds later, and they pass after the tree.

Two faults found and fixed
--------------------------

The first clean-clone attempt stopped in the chain stitcher. Timing-driven
placement had put four inverters between each scan-out mux and its pad, and
the stitcher looked only four cells deep for the tie cell that marks the
scan-out. It now looks twelve deep, and the floorplan check follows buffers
and inverter pairs from the pad to the mux in the same way.

The second attempt failed the floorplan check's spread rule in the sparse
north-east quadrant, where the groups held 40%, 21%, 32% and 8% of its 635
registers. Ungated registers had been assigned tile by tile in a serpentine,
so the last tiles took whatever room was left. They are now assigned quadrant
by quadrant, the sparsest first, and each gated cluster counts every register
in its own quadrant. The quadrant now reads 28/24/24/24%.

==================  ==================  ==================
Quadrant            before              after
==================  ==================  ==================
south-west          21/33/18/28%        25/25/25/25%
south-east          25/23/28/25%        24/25/25/25%
north-west          27/20/28/25%        25/25/25/25%
north-east          40/21/32/8%         28/24/24/24%
==================  ==================  ==================
