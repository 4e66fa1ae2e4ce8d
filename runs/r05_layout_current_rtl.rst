Run 5: the first layout from the current RTL
============================================

The whole flow ran from synthesis to the filled and sealed GDS on commit
``bdf8478``, the first RTL with the SPI slave armed during a reset. Synthesis
gave 44,285 cells and 9,543 registers at eight lanes, and ``make gds`` took
35 minutes on eight threads, most of it in the GDS fill.

Figures from the final report (one corner loaded, extracted parasitics):

=============================  =============================================
Item                           Result
=============================  =============================================
func setup, slow               -0.257 ns, 3 endpoints (``offset_est`` drift sum)
func hold, fast                +0.117 ns
shift and capture hold, fast   +0.049 ns at ``evt_data`` scan-in pins
hold buffers                   8,301 cells, 8.31% of cell area (limit 8%)
core_clk skew                  0.352 ns (limit 0.6)
scan trunks, pad to muxes      0.929 to 1.287 ns
=============================  =============================================

Causes and what followed
------------------------

The hold buffers went over the limit. A count of what each buffer chain
ends on gave 4,084 at data pins, 2,627 at scan data pins and 460 at SRAM
inputs. The ECO stage alone had added 2,303 of them for 167 endpoints,
because it repaired every path to 0.15 ns although the fast corner read
them all above 0.1 ns already. The repairs now keep 0.1 ns, which took the
share to 6.85% in run 6.

Setup read 0.42 ns worse after extraction than in the global-route repair,
so every repair now keeps 0.4 ns of setup in hand.

The scan trunks were built on buffers that placement had put on the scan
clock pad nets, so they started at different places. This was found after
run 6 and fixed for run 7.
