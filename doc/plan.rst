Owyhee-RTR plan
===============

Owyhee-RTR is the receiver of our deep-space laser terminal. It sits
beside the photon-counting front end, whose TDC sends one 16-bit event word
per 10 ns tick: a photon or a local transmit-marker pulse with 12 bits of
fine time. The chip places every event on a 60-bit timeline, demaps
photons into 16-PPM symbols, finds the 32-symbol frame marker, matches each
received marker against the schedule of transmit markers, and reports
round-trip range, delay rate and clock offset on a 16-bit result port. It
is one flat IHP SG13G2 chip at 100 MHz, about 44,000 cells at 8 correlator
lanes, six SRAMs and a 68-pad ring. Everything seen at the pins and
registers is specified in *Owyhee-RTR interface*, and this plan explains
how we build it.

Data flow
---------

.. code-block:: text

   evt pads -> evt_intake -> photons -> slot_demap -> corr_bank -> received markers
                          -> transmit markers -> sched_store
   received markers, sched_store -> range_match -> histogram -> peak, mean residual
   slot_demap early-late error -> dr_loop -> slot NCO -> slot_demap
   received markers -> offset_est
   range, marker and offset words -> result_tx -> result pads
   spi_regs -> settings to every unit, status from every unit

An event crosses from ``evt_clk`` into ``core_clk`` in the intake and
becomes an epoch. Photons go to the demapper, which gives each one a symbol
count and slot from the slot NCO. Transmit markers go into the schedule.
The correlator lanes turn photons into symbols and look for the marker,
and each received marker starts a search of the last 1,024 scheduled
epochs. In-window differences build a lag histogram whose peak gives the
range.

Units
-----

The rules below are the ones the RTL must follow beyond the port behaviour
in *Owyhee-RTR interface*. Every SRAM output goes straight into a register
at the macro's pins, and every SRAM input comes from a register.

evt_intake
~~~~~~~~~~

Each event is captured in a register next to its pads, together with the
low 8 bits of the 48-bit event tick counter, and written into an 8-deep
asynchronous FIFO with Gray pointers. The event side also publishes its
tick counter in Gray code, and the core takes a two-flop synchronised
sample of all 48 bits. Only one bit changes per tick, so the sample is the
count or the count minus one.

The read side does not pop as soon as it can. It extends the stamp of the
head entry against the core's copy (``coarse = copy - ((copy[7:0] - stamp)
mod 256)``) and releases the event when the copy reaches ``T + A``, where
the intake age ``A`` is a constant of at most 7 ticks chosen so that the
crossing has always completed. Every photon therefore reaches the
demapper, and the lanes, at a fixed lag after its own tick. At one event
per tick the FIFO then holds at most ``A + 1`` entries, which fits the
eight. The count of events held off during a core reset is kept in the
event domain and crosses as a 16-bit Gray count.

slot_demap and dr_loop
~~~~~~~~~~~~~~~~~~~~~~

The NCO adds the rate to the phase once per tick, a 48-bit add that closes
in one cycle. Because photons arrive at a fixed age, the demapper gets
``phase(T)`` as the current phase minus the rate times a constant, a
shift-and-add. The fine-time product ``rate * f`` (48 by 12 bits) and the
slot product ``frac * S`` (32 by 7 bits) take one stage each. The
boundary's fine position ``d * SYMBOL_PERIOD`` (33 by 32 bits) is split over
two stages.

The strobe for a boundary in tick ``Tb`` reaches the lanes in the same
cycle as the photons of tick ``Tb + 1``, one cycle after the photons of
its own tick. Because a tick holds at most one boundary, the photons that
arrive while lane symbol ``n - 2`` closes belong to lane symbols ``n - 1``
to ``n + 1``.

From an event leaving the FIFO to the phase update it causes there are at
most eight cycles: FIFO output register, epoch, two multiply stages, slot
and error, two loop filter stages, NCO update.

corr_bank and corr_lane
~~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps four open lane symbols in a ring indexed by the count
modulo 4, each entry holding a 4-bit value and a 2-bit photon count that
saturates at two. The strobe of count ``n`` reads and clears entry
``n - 2`` while a photon for ``n + 2`` may be filed into the same entry in
that cycle, so the close takes the old contents and the photon starts the
new entry. A lane holds its current offset, the next offset and the count
at which the next one applies, so photons are filed by their own count and
not by arrival time. The match count over 32 positions takes two cycles.

The bank's sweep controller runs on strobes. It sees each detection three
strobes after it, and a change it decides at strobe ``n`` applies from
count ``n + 2``, which gives the lanes a cycle to take the new offset before
the first photon of that count arrives. Same-strobe detections go through a
priority encoder, lowest lane first. The slot period
``floor(SYMBOL_PERIOD / S)`` comes from a serial divider that runs again
whenever ``SYMBOL_PERIOD`` or ``guard_slots`` changes. The received marker
epoch is then a 6 by 32-bit product added to the stored epoch of the
previous strobe.

sched_store
~~~~~~~~~~~

Four single-port 1024x64 banks hold the schedule, index ``i`` in bank
``i mod 4`` at row ``(i / 4) mod 1024``. A read of index ``j`` sends row
``j / 4 + 1`` to the banks below ``j mod 4`` and row ``j / 4`` to the
rest. Read data reach the range matcher two cycles after the request: one
cycle in the macro and one in the register at its pins. A four-entry write
buffer holds markers that arrive during a search. The write count is kept
as a 12-bit head and a flag for 4,096 or more entries.

range_match
~~~~~~~~~~~

The walk is a pipeline of read request, macro, pin register, four 60-bit
subtractions, window compare with bin and residual, and the hit queue. When
a compared group does not fit in the queue, the whole walk freezes for a
cycle. No new read is issued, so the macro outputs hold, and the pin
registers are clock-gated. A search starts only with the queue empty. The
histogram update reads port A and writes port B of the accumulating macro,
with forwarding between the updates in flight to the same bin. The readout
reads and clears 1,024 bins, keeps the running peak and finishes with a
serial 22 by 10-bit divider for the mean residual.

offset_est, spi_regs and result_tx
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator keeps ``E(k)`` by adding ``far_period`` per marker, so it
needs no multiplier. The SPI slave's bit counter and shift register are
reset by ``spi_csn`` high or ``rst_n`` low, but the registers that hold a
completed request and its toggle are reset by ``rst_n`` only, so that a
write survives ``spi_csn`` rising before the core has taken it. One 60-bit
snapshot register serves every wide status value. The result formatter
holds one waiting packet of each type beside the one it is sending.

Clocks and modes
----------------

======================  ===========  =========  ===========================
Clock                   Source       Period     Modes
======================  ===========  =========  ===========================
``core_clk``            pad          10 ns      func
``evt_clk``             pad          10 ns      func, asynchronous
``spi_sclk``            pad          100 ns     func, asynchronous
``res_clk``             core_clk     10 ns      func, forwarded on a pad
``scan_clk0`` to ``3``  pads         40 ns      shift, capture
======================  ===========  =========  ===========================

The chip runs in three modes: functional, scan shift and scan capture.
Each domain reaches its registers through one test clock mux per shift
group at the root of its tree, and ``test_mode`` selects the scan clocks.
In shift the four groups are clocked 10 ns apart, so that no edge clocks
more than a quarter of the core. In capture one group is pulsed per
pattern. The four groups hold equal register counts and are each spread
over the whole core, so every shift edge draws on every supply pad. Clock
gates are the kit's ``sg13g2_slgcp_1`` with the test enable on
``scan_en``.

``evt_clk`` and ``core_clk`` come from one reference, which is why the
core can run a copy of the event tick count. The crossings between
``evt_clk``, ``spi_sclk`` and ``core_clk`` go through Gray pointers,
two-flop synchronisers and toggle handshakes only, each with a 10 ns
maximum delay as its written exception.

Fixed latencies and timing hazards
----------------------------------

The NCO phase accumulator closes in one cycle, and the event-to-phase
loop takes at most eight cycles, as listed under the units.

The SRAMs' clock-to-output is 7.3 ns (1024x64) and 7.4 ns (1024x32) at the
slow corner. With 10 ns, 0.3 ns of uncertainty and the register's setup,
about 1.4 ns remain for the wire, the wrapper's test bypass mux and skew,
so the pin registers are placed at the macro pins and nothing else sits in
that cycle. Address and data hold into the macros is about 1 ns at the
slow corner, which needs delay cells.

The input pads' falling arc is 0.7 to 1 ns against 0.13 to 0.37 ns rising
at the slow corner. The high phase of ``core_clk`` and ``evt_clk`` stretches
to about 5.5 ns, so no path on those clocks uses a half cycle. The SPI
slave launches on the falling edge by design, and its half cycle is 50 ns.

Port budgets
------------

Every output drives a 10 pF board load, above the output pads' Liberty
limits, which is why the pads' outside pins are listed as exceptions with
that load as the reason. Budgets use the slower of the two pad arcs for
setup and the faster for hold.

==============================  ==========  ============  ==========================
Ports                           Clock       Delay, max    Budget
==============================  ==========  ============  ==========================
``evt_data``, ``evt_valid``     evt_clk     4.5 ns in     10 - 4.5 - 1.0 (fall arc)
                                                          - 0.3 leaves 4.2 ns for the
                                                          wire, the local tree and
                                                          setup
``res_data``, ``res_valid``     res_clk     4.0 ns out    6 ns from ``res_clk`` at
                                                          its pin to data at theirs
``spi_mosi``, ``spi_csn``       spi_sclk    20 ns in      30 ns after the falling
                                                          edge
``spi_miso``                    spi_sclk    20 ns out     30 ns from the falling
                                                          edge
every data pin in test modes    scan_clk k  16 ns         24 ns at 25 MHz
==============================  ==========  ============  ==========================

Two hold cases need care. At the event port the minimum input delay is 0,
while the capture register's clock arrives through the pad and the local
tree, so the event inputs take delay cells about as long as that tree. At the result
port, at the fast corner into 10 pF, the clock pad rises in 1.91 ns while a
data pad falls in 1.47 ns, so the data outputs carry about 1 ns of fixed
delay to hold at the pins with a minimum output delay of 0.

Floorplan
---------

The sizes in this section and under *Size by unit* are those of release
1.0's layout, which sign-off run 14 judged; its cells, areas and placement
are those of run 8. They are printed by
``scripts/plan_sizes.tcl`` from the layout's final DEF, its synthesized and
final netlists and its clock tree report, and can be printed again for any
later layout::

  SIZES_DEF=build/flow/results/ihp-sg13g2/owyhee_rtr/base/6_final.def \
  SIZES_SYNTH_NETLIST=build/flow/synth/owyhee_rtr.v \
  SIZES_FINAL_NETLIST=build/flow/results/ihp-sg13g2/owyhee_rtr/base/6_final.v \
  SIZES_CLOCK_REPORT=build/flow/reports/clock_tree.txt \
  openroad -no_splash -exit scripts/plan_sizes.tcl

Size
~~~~

The core is sized so that cells and SRAMs fill 52% of it once scan, the
clock tree and repair are in. Before layout we allowed 1.126 mm² of cells
(synthesis, 14.5 um² more for each scan register and 18% for the tree and
repair, as derived in ``flow/config.mk``), which with 1.584 mm² of SRAMs
needs 5.21 mm², a square of 2,283 um. That is 604 rows of 3.78 um by
4,757 sites of 0.48 um.

Synthesis gives 0.805 mm² of cells with 9,543 registers. The scan
registers add 0.139 mm², the clock tree, the hold buffers and timing and
slew repair add 0.161 mm², and the rest of the netlist ends 0.010 mm²
smaller than synthesized. The layout then holds 1.095 mm² of cells (fill
left out), and utilisation is 51.4%.

=================================================  ===============
Item                                               Area
=================================================  ===============
standard cells after synthesis                     0.805 mm²
standard cells in the layout, 60,144 cells         1.095 mm²
four schedule banks, 784.48 x 336.46 um each       1.056 mm²
two histogram macros, 685.49 x 385.37 um each      0.528 mm²
cells and SRAMs                                    2.679 mm²
core, 2,283.36 x 2,283.12 um                       5.213 mm²
utilisation                                        51.4%
die, 3,046.74 um square                            9.283 mm²
=================================================  ===============

Around the core, each side carries 61.6 um for the core ring and its
joints to the pads, 180 um of pads, 70 um of bond pads and 70 um to the
seal ring, 381.6 um in all. The core's corner sits on the site and row
grid, so the die edge lies 381.60 um (west) to 381.84 um (north) from the
core, and the die is 3,046.74 um square.

The pads of each side are spread evenly between the corner cells, whose
inner edges are 2,406 um apart on every side, and are placed on whole
microns, so neighbouring centres lie within 1 um of the pitch below. East
carries the most pads and the tightest pitch, which leaves about 20 um
between its 80 um pads.

=====  ====  ======  ===========  =============  ==========
Side   Pads  Signal  VDD and VSS  IOVDD, IOVSS   Pitch
=====  ====  ======  ===========  =============  ==========
south  13    9       4            0              185.08 um
west   16    10      4            2              150.38 um
north  15    11      2            2              160.40 um
east   24    18      2            4              100.25 um
=====  ====  ======  ===========  =============  ==========

Placement
~~~~~~~~~

.. code-block:: text

          north pads: SPI, reset, test
   +------------------------------------------------+
   | spi_regs |  HIST A R0     |  HIST B R0    |     |
   |          |  pins down     |  pins down    |     |
   | lanes    |  histogram update and readout  | res |
   |          |  SCHED 2 R0    |  SCHED 3 R0   | ult | east
   | lanes    |==== range_match compare channel ===| tx  | pads
   |          |  SCHED 0 MX    |  SCHED 1 MX   |     |
   |          |  pins up       |  pins up      | est |
   | intake   demapper, loop, NCO     lanes   lanes   |
   +------------------------------------------------+
   core_clk and event port at the SW corner

The four schedule banks form a 2x2 block at the centre, with the lower pair
mirrored so that all four pin edges face one channel. The range matcher's
compare lanes sit in that channel, so the 256-bit schedule bus never
crosses a macro, whose obstructions block Metal1 to Metal4. The histogram
pair sits above the upper banks with its pins facing its update and
readout logic. The macro script asks for 60 um between the columns, a
120 um channel and a 110 um band under the histograms, and snaps each
macro to the site and row grid, which gives the gaps below.

==========  ====================================  ======  ====================
Macro       Instance                              Orient  Lower left (um)
==========  ====================================  ======  ====================
SCHED 0     ``u_sched_store.g_bank[0]``           MX      709.38, 1,126.44
SCHED 1     ``u_sched_store.g_bank[1]``           MX      1,553.70, 1,126.44
SCHED 2     ``u_sched_store.g_bank[2]``           R0      709.38, 1,583.82
SCHED 3     ``u_sched_store.g_bank[3]``           R0      1,553.70, 1,583.82
HIST A      ``u_range_match.u_hist.g_half[0]``    R0      807.92, 2,029.86
HIST B      ``u_range_match.u_hist.g_half[1]``    R0      1,553.36, 2,029.86
==========  ====================================  ======  ====================

=================================================  ===========
Gap                                                Width
=================================================  ===========
between the bank columns                           59.84 um
between the histograms                             59.95 um
compare channel, lower to upper banks              120.92 um
update band, upper banks to histograms             109.58 um
=================================================  ===========

The block is 1,628.80 um wide and 1,288.79 um tall. With the banks centred
in the core, that leaves 0.33 mm on the west and on the east, 0.74 mm
below and 0.25 mm above for the lanes, the intake, the demapper and the
registers. The lanes fill the west strip and the south band next to the
demapper. SPI and the registers sit at the NW corner under their pins, and
the result formatter on the east edge under the result pads.

Clock tree
----------

``core_clk`` enters at the SW corner and must reach every register within
3.5 ns of the pad, with at most 0.6 ns of skew in each domain and each
shift group. We run a buffered trunk with a non-default rule on Metal4 and
Metal5 from the pad to the core centre, where the test clock muxes of all
four groups sit, and build the four group trees from there.

Before any layout we estimated the delay at the slow corner part by part.
Release 1.0's layout (run 14), extracted at the slow corner, is set
beside it. The
layout's clock report gives the trunk from the pad to the mux and the
whole delay to each register, so the mux, the tree and the clock gates are
measured only together. The trunk lengths are the Manhattan distances from
the pad through the trunk's three buffers to the muxes.

====================================  ===================  =============================
Part                                  Estimate             Run 14 layout
====================================  ===================  =============================
pad and trunk to the test clock mux   1.07 ns (0.37 ns     0.936 to 0.969 ns over 1.89
                                      pad, 0.7 ns for      to 2.46 mm (``core_clk``
                                      2.9 mm of trunk)     0.950 ns, 2.45 mm)
mux, tree and clock gate              1.9 ns               up to 1.95 ns (``core_clk``
                                                           insertion less its trunk)
pad to register                       3.0 ns               2.536 to 2.906 ns, and
                                                           3.472 ns at one register
margin to 3.5 ns                      0.5 ns               0.594 ns, and 0.028 ns at
                                                           that register
====================================  ===================  =============================

==============================  =======  =========  ===============  ==========
Clock                           Mode     Registers  Insertion (ns)   Skew (ns)
==============================  =======  =========  ===============  ==========
``core_clk``                    func     9,128      2.560 to 2.901   0.340
``evt_clk``                     func     349        2.536 to 2.726   0.191
``spi_sclk``, rising edge       func     65         2.711 to 2.862   0.151
``spi_sclk``, falling edge      func     1          3.472            0
``scan_clk0``                   shift    2,386      2.593 to 2.906   0.313
``scan_clk1``                   shift    2,386      2.555 to 2.806   0.251
``scan_clk2``                   shift    2,386      2.659 to 2.877   0.218
``scan_clk3``                   shift    2,385      2.566 to 2.854   0.288
==============================  =======  =========  ===============  ==========

The one register on the falling edge of ``spi_sclk`` is the SPI slave's
``spi_miso``, clocked through an inverter and a clock mux of its own. It
is the only register near the limit. In shift it takes the rising edge of
its group's scan clock, at 2.706 ns.

The four scan clock trunks from the north pads to the centre are matched,
because their skew is the skew between groups at capture. They measure
0.951 to 0.960 ns from pad to mux. The ``evt_clk`` tree stays local to the
event pads at the SW corner, and ``spi_sclk`` local to the NW corner.
``res_clk`` is taken from group 3's core tree and runs on a trunk of its
own to its output pad. The tree builder counts the trunk's first buffer as
one of that tree's sinks, so the clock leaves from a leaf buffer rather
than from the mux, and the result data meet hold at the pins through the
delay cells that hold repair puts on them.

Power grid
----------

The core ring and the grid are on TopMetal1 and TopMetal2, with 4 um
stripes at a 75.6 um pitch, Metal1 rails in the rows, and Metal5 straps
over the SRAMs, whose supply pins come up on Metal4. Signals route on
Metal1 to Metal5 only. The ring joins the pad ring's supply bus, fed by six
VDD and six VSS pads spread over all four sides.

Static drop is held to 2% per rail at 1.25 times the larger of shift and
functional power. Drop scales with current, so at the functional
workload's own power the limit is 2% / 1.25 = 1.6%, and that is the figure
checked at sign-off, at the slow corner. Shift power is computed
separately (four groups at 25 MHz, half the registers toggling on each
group edge), and its drop, scaled by 1.25, is checked by our own script.

Size by unit
------------

We first estimated 31,000 cells, with the correlator lanes the
largest part (13,000 to 19,000 at 16 lanes), the demapper at 3,000 and the
range matcher with its histogram at 4,500. ``NUM_LANES`` was to be set at
the first synthesis, within 8 to 24, to come nearest 31,000 cells.

The first synthesis (run 1, 16 lanes, with the correlator still in
progress) counted 49,184 cells and 634 cells a lane. Every lane above 8
takes the count further from 31,000, so ``NUM_LANES`` is 8 and the planned
size is corrected to about 44,000 cells. The table gives each unit's cells
as the flow counts them (``flow/unit_cells.tcl``), after the first
synthesis, in the synthesized netlist and in the final netlist of run 14,
with the unit's cell area in the layout. A unit's count includes its
SRAMs, and its area leaves them out. The final netlist's top level is
split by the layout's cell names, and the layout adds 20 antenna diodes
to it.

==============================  ========  =========  ========  ==========  =====
Unit                            Run 1,    Synthesis  Final     Area        Share
                                16 lanes                       (mm²)
==============================  ========  =========  ========  ==========  =====
range_match                     10,483    10,504     10,316    0.239       21.8%
slot_demap                      10,305    10,228     9,782     0.148       13.5%
corr_bank                       13,886    8,969      8,710     0.207       18.9%
corr_bank, its lanes alone      16 x 634  8 x 661    5,289     0.137       12.5%
sched_store                     4,468     4,474      4,786     0.102       9.3%
evt_intake                      2,062     2,054      2,044     0.065       6.0%
spi_regs                        2,185     2,196      2,042     0.063       5.7%
offset_est                      2,332     2,338      2,281     0.041       3.8%
dr_loop                         2,009     2,032      1,938     0.033       3.0%
result_tx                       1,022     1,020      953       0.033       3.0%
clock muxes, resets, glue       432       402        229       0.002       0.2%
clock tree                                           2,454     0.040       3.6%
hold buffers                                         6,065     0.058       5.3%
timing and slew repair                               8,530     0.064       5.8%
total                           49,184    44,217     60,130    1.095
==============================  ========  =========  ========  ==========  =====

The sign-off size check counts 44,259 cells after synthesis by its own
rule, 41,985 with buffers and ties aside, against its limit of 93,000.

The lanes do not dominate the area at this size. The range matcher and
the demapper do, and together they hold 20,732 of the 44,217 synthesized cells
and 35% of the cell area in the layout, against about 5,290 cells and
12.5% for the eight lanes. A lane is small because it keeps 190
registers, most of them its 32-symbol history of 4-bit values, and counts
matches over 32 positions.

The range matcher holds 2,612 registers, more than any other unit, because
it keeps wide words in flight at four epochs a cycle. The cell counts below
are those of the layout.


* The hit queue holds 32 hits of a 10-bit bin and a 12-bit residual
  (704 bits), filled four at a time through a packer and read through a
  32-way select. It takes 1,878 cells.
* The group FIFO holds seven compared groups of 94 bits (658 bits) behind
  a seven-way select, in 1,618 cells.
* The four compare lanes each subtract a 60-bit epoch from the marker,
  hold the 60-bit difference (240 bits) and shift it by a 5-bit amount for
  the bin and the residual, in 1,817 cells.
* Four more 60-bit registers hold the waiting marker, the markers of two
  searches less the window start, and the marker of the read in compare.
* The histogram's update with forwarding, its readout with the peak scan,
  and the serial divider for the mean residual take 3,431 cells.

The demapper has only 971 registers, 432 of them the phase of the last
nine ticks. It is large because its logic is wide arithmetic and selects:

* The fine-time product ``rate * f``, 33 by 12 bits in two 33 by 6-bit
  halves, and the 60-bit sum of the phase and both halves.
* The slot product ``frac * S``, 32 by 6 bits.
* The boundary's exact product ``d * SYMBOL_PERIOD``, 33 by 32 bits, built
  as four 33 by 8-bit partial products and a 65-bit sum of four terms. Run
  1 put this product at about 4,500 cells.
* The select of the phase at the photon's tick from nine 48-bit entries,
  and the 48-bit subtractions that place the boundary.

Every lane shortens acquisition, because a sweep covers
``min(64, 16 + G)`` alignments ``NUM_LANES`` at a time. At 8 lanes a sweep
of the nominal 20 alignments takes three marker periods and a sweep of 64
takes eight.
