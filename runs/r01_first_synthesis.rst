Run 1: first synthesis and the lane count
=========================================

The first synthesis of the whole RTL was made at the planned 16 correlator
lanes, with the correlator RTL still in progress, on the tree of commit
``d5f2643``. It counted 49,184 cells against the planned 31,000, and the
lanes came to 634 cells each. The units outside the correlator are all
well above their estimates, the demapper (10,305 against 3,000) and the
range matcher (10,483 against 4,500) most of all.

The lane count may be set from 8 to 24. Every lane adds about 640 cells,
so every count above 8 lies further from 31,000. We set ``NUM_LANES`` to
8 (commit ``bc3f026``). At 8 lanes a sweep of the nominal 20 alignments
takes three marker periods and a sweep of 64 takes eight, against two and
four at 16 lanes.

===========================  ============  ============
Unit                         16 lanes      8 lanes
===========================  ============  ============
corr_bank                    13,886        9,053
range_match                  10,483        10,490
slot_demap                   10,305        10,125
sched_store                  4,468         4,481
offset_est                   2,332         2,249
spi_regs                     2,185         2,180
evt_intake                   2,062         2,063
dr_loop                      2,009         1,992
result_tx                    1,022         1,026
clock muxes, resets, glue    432           395
total                        49,184        44,054
===========================  ============  ============

The 8-lane column comes from run 2 (the CI flow from a clean clone, commit
``aa56dde`` with the stitcher of ``1ff6ed7``). The lock's ``cells`` of
62,000 and the size check's 1.5 times that are far from both.

What went unchecked: the demapper's exact boundary product (about 4,500
cells) could be cut to 17 bits for about 2,500 cells at a boundary error
below 1/65,536 of a symbol. That would change the interface, so it was not
done.
