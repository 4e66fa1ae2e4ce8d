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
``floor(64 * SYMBOL_PERIOD / S)``, in 1/64 of a fine step, comes from a
serial divider with two quotient bits a cycle, which takes 19 cycles after
every NCO load and every change of ``guard_slots``. A load's first marker
epoch comes later than that, 21 cycles after the load at the fastest NCO
rate, whose first strobe comes 13 cycles after it. After a change of
``guard_slots`` the bank stays idle until the division is done. The received marker epoch is
then a 6 by 34-bit product, less its six fraction bits, added to the
stored epoch of the previous strobe. With the fraction bits the product
for any lane offset ``o`` (below 64 slots) falls short of
``floor(o * SYMBOL_PERIOD / S)`` by at most one fine step.

sched_store
~~~~~~~~~~~

Four single-port 1024x64 banks hold the schedule, index ``i`` in bank
``i mod 4`` at row ``(i / 4) mod 1024``. A read of index ``j`` sends row
``j / 4 + 1`` to the banks below ``j mod 4`` and row ``j / 4`` to the
rest. Read data reach the range matcher two cycles after the request: one
cycle in the macro and one in the register at its pins. A four-entry write
buffer holds markers that arrive during a search and writes them in cycles
without a read. So that back-to-back searches leave it such a cycle, the
range matcher starts a waiting marker's walk a cycle after the last read
of the search before while the buffer holds an entry. The write count is
kept as a 12-bit head and a flag for 4,096 or more entries.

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
1.1's layout, which sign-off run 18 judged. They are printed by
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
slew repair add 0.152 mm², and the rest of the netlist ends 0.011 mm²
smaller than synthesized. Release 1.1's layout then holds 1.085 mm² of
cells, decap and fill left out as sign-off leaves them, and utilisation is
51.2%. The cells came out 0.04 mm² under the allowance, inside an outline
that stays as release 1.0 fixed it.

=================================================  ===============
Item                                               Area
=================================================  ===============
standard cells after synthesis                     0.805 mm²
standard cells in the layout, 58,981 cells         1.085 mm²
four schedule banks, 784.48 x 336.46 um each       1.056 mm²
two histogram macros, 685.49 x 385.37 um each      0.528 mm²
cells and SRAMs                                    2.669 mm²
core, 2,283.36 x 2,283.12 um                       5.213 mm²
utilisation                                        51.2%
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

          north pads: SPI, reset, test, scan clocks
   +------------------------------------------------+
   |[SPI] ......... scan clock lane ................ |
   |  offset  |  HIST A R0     |  HIST B R0    |     |
   |  regs    |  pins down     |  pins down    |     |
   | lanes    |  histogram update and readout  | res |
   |          |  SCHED 2 R0    |  SCHED 3 R0   | ult | east
   | intake   |==== range_match compare channel ===| tx  | pads
   |          |  SCHED 0 MX    |  SCHED 1 MX   |     |
   |          |  pins up       |  pins up      | est |
   | lanes    demapper, loop, NCO     lanes   lanes   |
   +------------------------------------------------+
   core_clk and event port at the SW corner

The four schedule banks form a 2x2 block at the centre, with the lower pair
mirrored so that all four pin edges face one channel. The range matcher's
compare lanes sit in that channel, so the 256-bit schedule bus never
crosses a macro, whose obstructions block Metal1 to Metal4. The histogram
pair stands at the north edge with its pins facing down, so that the whole
height between it and the upper banks is left to the histogram's update
and readout logic, the hit queue and the group FIFO. A 40 um lane above the
pair carries the scan clock trunks from their pads. Metal5 runs east-west
over the macros, so every net that crosses the bank block from north to
south goes through the gap between the bank columns on Metal2 and Metal4.
That gap is 100 um wide: at 60 um, with the logic spread over the north
band, global routing overflowed there by 2,100 tracks. The macro script
snaps each macro to the site and row grid, which gives the gaps below.

==========  ====================================  ======  ====================
Macro       Instance                              Orient  Lower left (um)
==========  ====================================  ======  ====================
SCHED 0     ``u_sched_store.g_bank[0]``           MX      689.22, 1,088.64
SCHED 1     ``u_sched_store.g_bank[1]``           MX      1,573.86, 1,088.64
SCHED 2     ``u_sched_store.g_bank[2]``           R0      689.22, 1,621.62
SCHED 3     ``u_sched_store.g_bank[3]``           R0      1,573.86, 1,621.62
HIST A      ``u_range_match.u_hist.g_half[0]``    R0      787.76, 2,237.76
HIST B      ``u_range_match.u_hist.g_half[1]``    R0      1,573.52, 2,237.76
==========  ====================================  ======  ====================

=================================================  ===========
Gap                                                Width
=================================================  ===========
between the bank columns                           100.16 um
between the histograms                             100.27 um
compare channel, lower to upper banks              196.52 um
update band, upper banks to histograms             279.68 um
north lane, histograms to the core's edge          41.77 um
=================================================  ===========

The bank block is 1,669.12 um wide, which leaves 0.31 mm on the west and
on the east for the lanes, the intake and the registers, and 0.71 mm below
it for the demapper, the loop and the rest of the lanes. SPI sits in a
fence under its pads at the NW corner (see *Clock tree*), and the result
formatter is left to the placer, which pulls it toward the range matcher.

The placer fills each bin up to about its density target wherever the
nets pull. About 0.97 mm² of cells go into 3.29 mm² of free bins (29%,
50 um bins outside the macros and their keep-outs). At a target of 0.55
they need cover only 1.76 mm², half the free area, and in release 1.0 the
north band and both northern corners stayed empty while the south band
packed to 68%. At 0.45 they must cover at least 2.16 mm², two thirds of
it. The target is not a cap, since release 1.0's peak bin stood at 1.24
times its target, and the clock tree, repair and hold buffers then add
about 16% of area. So the figures that decide are measured on the layout:
the bin map at placement, the router's overflow and the final timing.

Clock tree
----------

``core_clk`` enters at the SW corner and must reach every register within
3.5 ns of the pad, with at most 0.6 ns of skew in each domain and each
shift group. We run a buffered trunk with a non-default rule on Metal4 and
Metal5 from the pad to the core centre, where the test clock muxes of all
four groups sit, and build the four group trees from there.

Before any layout we estimated the delay at the slow corner part by part.
Release 1.1's layout (run 18), extracted at the slow corner, is set beside
it. The layout's clock report gives the trunk from the pad to the mux and
the whole delay to each register, so the mux, the tree and the clock gates
are measured only together. The trunk lengths are the Manhattan distances
from the pad through the trunk's three buffers to the muxes.

====================================  ===================  =============================
Part                                  Estimate             Release 1.1 layout
====================================  ===================  =============================
pad and trunk to the test clock mux   1.07 ns (0.37 ns     0.916 to 0.979 ns over 1.89
                                      pad, 0.7 ns for      to 2.46 mm (``core_clk``
                                      2.9 mm of trunk)     0.950 ns, 2.45 mm)
mux, tree and clock gate              1.9 ns               up to 1.84 ns (``core_clk``
                                                           insertion less its trunk)
pad to register                       3.0 ns               2.447 to 2.811 ns, and 1.418
                                                           to 1.703 ns for ``spi_sclk``
margin to 3.5 ns                      0.5 ns               0.689 ns
====================================  ===================  =============================

==============================  =======  =========  ===============  ==========
Clock                           Mode     Registers  Insertion (ns)   Skew (ns)
==============================  =======  =========  ===============  ==========
``core_clk``                    func     9,128      2.505 to 2.787   0.282
``evt_clk``                     func     349        2.447 to 2.570   0.123
``spi_sclk``, both edges        func     66         1.418 to 1.703   0.284
``scan_clk0``                   shift    2,386      2.553 to 2.770   0.217
``scan_clk1``                   shift    2,386      2.533 to 2.811   0.278
``scan_clk2``                   shift    2,386      2.519 to 2.703   0.184
``scan_clk3``                   shift    2,385      2.466 to 2.754   0.288
==============================  =======  =========  ===============  ==========

Release 1.0 (run 14) had ``core_clk`` at 2.560 to 2.901 ns and the
falling-edge ``spi_miso`` register at 3.472 ns.

The four scan clock trunks from the north pads to the centre are matched,
because their skew is the skew between groups at capture. The ``evt_clk``
tree stays local to the event pads at the SW corner. ``res_clk`` is taken
from group 3's core tree and runs on a trunk of its own to its output pad.
The tree builder counts the trunk's first buffer as one of that tree's
sinks, so the clock leaves from a leaf buffer rather than from the mux, and
the result data meet hold at the pins through the delay cells that hold
repair puts on them.

SPI clock at its pads
~~~~~~~~~~~~~~~~~~~~~

``spi_sclk`` enters at the westernmost pad of the north edge, 1.2 mm from
the core centre. In release 1.0 its test clock muxes stood at the centre
with the others, the slave's registers were pulled into the south band by
the register file's nets, and the falling-edge ``spi_miso`` register came
within 28 ps of the 3.5 ns limit. Any spreading of the logic broke it.

The slave's ``spi_sclk`` registers now stand in an exclusive fence along
the core's north edge, under the ``spi_sclk``, ``spi_csn`` and ``spi_mosi``
pads. ``flow/macro_place.tcl`` finds the members by walking the clock from
the group 0 SPI clock mux through clock gates, inverters and muxes: 66
registers (the shifters, the acknowledge synchroniser and ``spi_miso``),
both clock gates, the ``spi_miso`` inverter and local mux, and the SPI
clock mux itself, 4,298 um² in all. The fence is sized for them at 40%,
eight rows by 346 um. The SPI clock mux stands two rows inside the core
under the ``spi_sclk`` pad (``flow/cts_trunks.tcl``) and takes the pad's
net directly, so a register sees the pad and about 70 um of wire (0.40 ns
to the mux), the mux and a tree of about 0.8 ns for 66 registers.

``spi_miso`` is launched on the falling edge through an inverter and a
local mux, and the pad's falling arc is 0.5 to 0.6 ns slower than its
rising arc. After the tree is built, ``flow/cts_post.tcl`` moves the
inverter's input to the SPI mux's output, ahead of the tree, so that the
falling edge skips the tree's delay, which offsets the slower arc. The
register takes its group's scan clock through the local mux's other input
in the test modes.

In a domain that uses both edges, each register's insertion is counted
from the pad edge that clocks it, and the domain is judged on the spread
over both edges together. The clock check (``flow/cts_check.tcl``) also
prints the spread of each edge. Paths between the two edges are half-cycle
paths with 50 ns of period, which sign-off times with the real arrivals.

In the test modes the slave's registers belong to shift group 0. The scan
stitch puts every ``spi_sclk`` register into that group (it spreads every
other register over the four groups by quadrant), so only the group 0 SPI
mux clocks registers. The RTL keeps one mux per domain and group, so the
SPI muxes of groups 1 to 3 are left without registers, and the stitch
removes them with their nets, as it would any test clock mux left so.

Group 0's scan clock reaches the SPI mux on a branch that leaves group 0's
scan trunk at its last buffer, beside the centre muxes, and runs west
through the compare channel and north up the west strip, 2.65 mm with four
``sg13g2_buf_16`` under the trunks' non-default rule. The slave's tree is
about 0.7 ns shallower than group 0's core tree below the centre mux, and a
buffer after the SPI mux would delay the functional clock too. So the
branch is balanced ahead of the mux. Once the trees are built,
``flow/cts_post.tcl`` times the branch and the trunk with a probe clock on
``scan_clk0``, and adds delay cells at the branch's end until the slave's
registers are within 0.15 ns of the group's core tree. The event trees are
balanced after their muxes as before, because ``evt_clk`` has time to
spare.

On the release 1.1 layout the slave's rising-edge registers see 1.418 to
1.440 ns in the functional mode and ``spi_miso`` 1.703 ns, 0.284 ns apart.
In shift they see 2.626 to 2.648 ns, inside the 2.553 to 2.770 ns of the
rest of group 0. The branch brings ``scan_clk0`` to the SPI mux 0.63 ns
after the centre muxes (1.612 against 0.979 ns), which on this layout
matches the shallower tree without a delay cell. Hold between groups, at
capture and at the last shift edge, is then that of any group 0 register,
since the slave's registers lie inside the group's own spread.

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

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

Decap cells fill the row gaps that placement leaves. They go in after
global routing and before detailed routing (``flow/decap.tcl``, the
routing step's hook), where the kit's ``sg13g2_decap_4`` and
``sg13g2_decap_8`` keep rule M1.b clean. Placed after routing by the fill
step, they broke it. Fill cells take the sites that remain.

The decap is sized for the charge of one shift group's clock edge, of one
functional cycle and of one memory test cycle, taken from the slow-corner
power of the final layout (run 25). In shift one group edge comes every
10 ns, so an edge draws the shift power times 10 ns. The functional load
is the workload run's core share over one 10 ns cycle, and the memory test
load is its run's mean, in which every SRAM makes one access a cycle. Most
of an edge's charge is drawn by the clock tree, the registers and the
SRAMs within the first nanosecond, faster than the pads and the package
can supply it, so all of it is counted against the decap, and the
capacitance of the other cells and of the grid is left as margin.

The specification sets no droop limit, so we take the margin that the
timing corner leaves. Timing is closed at 1.08 V, 10% under the nominal
1.2 V. The static drop limit takes 2% on each rail, 4% in all, and we allow
3% for the board's regulation, which leaves 3%, 36 mV, for the droop of
one edge.

=============================  ==========  ==========  =========  ===========  ===========
Load (run 25)                  Power       Energy      Charge     Decap for    Droop on
                                           per edge                36 mV        4.72 nF
=============================  ==========  ==========  =========  ===========  ===========
shift, one group edge          27.70 mW    277 pJ      256 pC     7.1 nF       54 mV, 4.5%
functional, one cycle          33.34 mW    333 pJ      309 pC     8.6 nF       65 mV, 5.5%
memory test, one cycle         54.71 mW    547 pJ      507 pC     14.1 nF      107 mV, 8.9%
=============================  ==========  ==========  =========  ===========  ===========

That much does not fit. The row gaps that placement leaves hold at most
5.8 nF of ``sg13g2_decap_8`` with no room kept for hold buffers, and the
layout holds 4.72 nF with that room kept, so the decap is as large as the
rows allow. Every droop in the last column is above the budget if every
rail sits at its static limit. At the static drop that the layout actually
has, under 0.5% a rail at 1.25 times each load, the cells stay above
1.08 V in shift and in the functional workload (1.2 V less 36 mV of
regulation, at most 7 mV of static drop on both rails and 65 mV of droop
leaves 1.092 V). A memory test cycle does not: its 107 mV leaves about
1.050 V, 30 mV under the timing corner, for the part of the cycle in which
the charge is drawn, unless the cells' own capacitance and the package
supply part of it. Functional setup has 0.77 ns of slack at the slow
corner in run 25, which has not been set against that dip. The functional
figure is the workload run's mean over 10 ns cycles. The heaviest cycles,
with acquisition running and the SRAMs switching, are not measured.

The cells' Liberty marks them as decap without a capacitance. The kit's
SPICE netlist shows each as a thin-oxide NMOS and PMOS, 1 um long, with
each gate tied to the other rail. An AC analysis of each in ngspice with
the kit's models gives 17.1 fF for ``sg13g2_decap_4`` and 33.8 fF for
``sg13g2_decap_8`` at the slow corner (17.9 and 35.5 fF typical), about
12.5 fF per um² of gate. The wider cell gives more per site and is placed
first.

Every row gap keeps four sites free next to the cell at each of its ends,
room for one ``sg13g2_buf_1``, the buffer that the routed ECO's hold repair
mostly uses, so that it can put its hold buffers beside the registers they
delay. The decap is placed FIRM, and the ECO removes only the fill cells
before its repairs. The script prints the capacitance added by 500 um tile
of the core, and fails below 4.5 nF (67 mV for a functional cycle).

Current density
~~~~~~~~~~~~~~~

Every supply segment and via array is held against the kit's
electromigration limits at the same load as the static drop, 1.25 times
the larger of the shift and functional power. The router's grid analysis
gives the current in each segment and via, and ``make current-density``
divides it by the segment's width or the array's cut count and compares the
result with the ``DCCURRENTDENSITY`` of its layer in the technology LEF.
The pad joints, where each supply pad's bus meets the core ring, and the
twelve core supply pads are checked the same way, the pads against the
rating of the IO library. The clock root and trunk nets carry switched
current, so each is held against the same limits with the current that
charges its capacitance at its clock frequency. The IO library gives the
supply pads no current rating, so each is held against the narrowest
cross-section of its own metal between bond pad and supply bus. On release
1.2 the worst element is a Metal1 rail at 0.095 of its limit, the worst
pad 0.076 and the worst clock trunk 0.037 (run 20). On release 1.3, over
the memory test's, the workload's and shift's loads, the worst element is
a VSS TopVia2 cut at 0.185 of its limit (run 24).

Memory test
-----------

Release 1.2's patterns leave the six SRAM arrays untested, and the 7,210
faults whose only loads are SRAM inputs cap its test coverage at 98.22%
(*Production test*), since each wrapper hands its write data to the read
side in the test modes and the address and enable pins reach no register.
Release 1.3 adds a memory test controller, a collar at each macro's
functional pins and a fold of the macro's address and enables into the
test-mode read data. What software sees is specified in *Owyhee-RTR
interface*, *Memory test*.

Controller
~~~~~~~~~~

``mem_bist`` runs March C- with a solid and a checkerboard background on
all six macros in step, one operation per core cycle, 20,480 cycles in
all. It holds a background bit, a three-bit element, a ten-bit address and
a read or write phase, and drives one shared operation to every collar:
select, enable, write, address and one data bit, which the collar copies to
every data pin, and, two cycles behind, a compare flag and the expected
bit. The checkerboard is ``a[0] ^ a[2]`` of the address, since the macros
take their row from address bits 9:2 and a data bit's column from bits 1:0.
In a read cycle the data pins carry the complement of the expected word,
so that a write enable stuck on writes a word that the read then fails. The macros' own BIST ports stay tied off:
driving them would test a path that the function never uses and add 888
pins that scan can't observe.

It sits in the core domain on ``clk_core[0]``, the group that clocks both
macro-owning units, behind its own clock gate, which opens for a start
(accepted or not, so that a refused one sets ``rejected``), a run and the
reset. Its registers clear on ``rst_n``
alone, like the register file's, so a core soft reset can't stop a run.
While it runs it holds the core datapath in reset through the register
file's soft-reset register, which keeps the reset free of glitches and
makes the end of a run a core soft reset: the schedule's count starts at
0 and the histograms are cleared before use, so nothing that the test
wrote is read as data.

Collars and compare
~~~~~~~~~~~~~~~~~~~

Each wrapper gains a two-input multiplexer on every functional macro input
(enable, write enable, address and data; for a histogram half the port A
enable and address and the port B enable, address and data), selected by
the controller. The test therefore reaches the array through the pins, the
hold buffers and the wires that the function uses, at speed. The macro's read
clock-to-output takes most of a cycle at the slow corner, so the wrapper
registers the read word (after the test-mode multiplexer, so that no
unknown value reaches a scan register) in the cycle after the read and
compares it in the next with the expected value, registering a fail flag
and the lowest failing bit. The controller takes the first failure from
the six wrappers' flags three cycles after the read. The word register,
the comparator and its seven registers stay in the wrapper, so that only
one shared operation bus and seven bits a macro cross the die. The
wrapper's fail registers clear on ``rst_n`` alone, like the controller's.

The enables at the macro pins are ANDed with ``~scan_en``, so a scan load,
whose loaded state is random, accesses no array. In capture they pass, so
that the fold observes the enable path; a capture pulse may then access a
macro once with random pins, which the bypass keeps away from every
register.

Fold
~~~~

In the test modes the read data of each wrapper is its data pins with the
address and enable pins folded in by exclusive or, all taken at the
macro's side of the collar (*Owyhee-RTR interface*, *Memory test*, *Test
modes*). Each read-data bit takes at most one pin besides its data pin. The
schedule's data pins 63:60, which no reader uses, are folded into bits
15:12, and its read enable, which the wrapper derives, into bit 16. The
fold and the test-mode multiplexer are kept cells (``u_fold_xor``,
``u_read_mux``) so that the flow can find them. After the routed layout's
last hold and design repair, ``flow/fold_taps.tcl`` moves each fold input
to the net of the macro pin that it copies in the RTL, so that scan
observes the hold and slew buffers in front of the pin, and the collar
nets that synthesis shares between banks. One buffer beside each pin net's
driver takes the taps moved onto that net, so that their wires load it
with one input, and slew, capacitance and fanout are repaired once more
after the move. In run 24, 244 of the 432 taps moved, 188 were already on
their pin's net, 204 tap buffers were added, and all 432 ended on their
pin's net; ``make gds`` lists any that a final repair buffer separates
(``fold_taps.txt``).

What scan then can't observe is the macro pins themselves, the tied-off
BIST, mask and delay pins with their tie cells, the clock pins, and
whatever lies between a tap and its pin. The pattern generator counts
these faults in a category of their own, ``SU``, which it credits as
detected by no pattern and keeps in the denominator of the test
coverage. On run 24 that is 3,576 faults: 840 on the macro pins that the
memory test drives and reads, 2,696 on the tied pins and their tie cells
and 40 on the clock pins and their last buffers. Release 1.2 had 7,210
faults behind the SRAMs. With them, the test coverage of run 24's
patterns is 99.0226% (fault coverage 97.3663%), and over the faults that
scan can observe it is 99.8624% (*Production test*).

Timing, placement and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The collar adds one multiplexer to each path into a macro; the layout's
record gives those paths' slow-corner slack before and after it.
The compare path starts at the macro's read clock-to-output, the slowest
SRAM path, and crosses a 64-bit comparison and a priority encoder inside
the wrapper before its register. The controller's operation bus spans the
four banks and the two halves, so the controller belongs between them,
and each collar by its macro's pins.

During the test every macro does one access each cycle while the rest of
the core is held in reset. The macros' access energy then sets the load,
which the power checks take beside the workload and shift
(*Power grid*).

What stays untested
~~~~~~~~~~~~~~~~~~~

The test finds stuck cells, transition faults, the coupling faults that
March C- detects, address decoder faults, and stuck or bridged pins
between the collar and the array. It doesn't find data retention faults,
faults that need a pattern other than the two backgrounds, or faults of
the tied-off BIST ports and of the BIST multiplexers inside the macros.

Production test
---------------

The chip is tested by full scan, on the stuck-at fault model, with
patterns that our own pattern generator writes from the final netlist
(``make atpg``). Every signal pin of every cell instance, pads and SRAM
macro pins included, carries a stuck-at-0 and a stuck-at-1 fault. A fault
on an input pin affects that pin alone, and one on an output pin the whole
net it drives. Faults on pins that are equivalent are collapsed for the
pattern search, and both counts are reported.

Each pattern follows the protocol of *Owyhee-RTR integration notes*,
*Scan test*: ``test_mode`` high throughout, the functional clock pins held
low, the pattern loaded through all eight chains with the four scan clocks
rising at 0, 10, 20 and 30 ns of a 40 ns period, then ``scan_en`` low, the
primary inputs forced and the outputs measured, and exactly one group's
clock pulsed once. ``rst_n`` stays high in every capture pattern. A reset
pattern loads ones, pulses ``rst_n`` low with every clock low, and expects
every register with a clear to unload 0. In the test modes ``rst_n``
reaches every clear pin past the synchronisers, so this pattern sees a
clear pin or a reset buffer stuck inactive, which no capture pattern
can. The response is unloaded while the
next pattern is loaded. Registers of the other three groups hold their
loaded values, so a fault is detected in a pattern only if its effect
reaches a primary output or a register of the pulsed group. The generator
picks the group of each pattern for the faults it targets. A register
behind a clock gate captures only when its gate is open, and in capture
the gate passes the enable that the loaded state computes.

Every fault ends in exactly one class:

==================  ======================================================================
Class               Meaning
==================  ======================================================================
detected            a capture pattern's unload or measured outputs differ
detected by         on the shift path or a shift clock, where the chain test fails
implication         (scan data pins, clock pins and clock cells of scan registers,
                    scan-in and scan-out pads); a scan enable or a scan path select
                    fault only where a simulation of the chain test shows it
tied                the site always holds the stuck value (tie cells, constant nets)
blocked             held by the test constants (``test_mode``, ``scan_en`` in capture,
                    the functional clock pins)
unused              no path to any observation point (open outputs, antenna diodes)
redundant           proven undetectable without the test constraints, by SAT on the
                    fault's cone (unsatisfiable)
ATPG-untestable     undetectable under the protocol for another stated reason, such as a
                    ``test_mode`` buffer whose stuck value hands an SRAM output to the read side
scan can't observe  a macro input pin, or a cell whose every path to an observation point
                    ends at macro inputs behind the fold's taps; counted detected by no
                    pattern and kept in the denominator
undetected          none of the above, aborted faults included
==================  ======================================================================

Where a fault fits several of the undetectable classes, the first of
tied, unused, blocked, redundant and ATPG-untestable applies. Test coverage
is the detected and implied faults over all faults less the tied, blocked,
unused and redundant ones, and must reach 99%.

Release 1.2 could not meet that target, since each wrapper handed only
its write data to the read side in the test modes and 7,210 faults before
the SRAMs' inputs reached nothing that scan observes. From release 1.3 the
fold brings the address and enable pins in, and the taps sit on the pin
nets (*Memory test*, *Fold*). What scan still can't observe (the macro
pins, the tied-off pins and their tie cells, the clock pins and what lies
between a tap and its pin) is counted in a class of its own, with the
share of it that the memory test drives and reads, and stays in the
denominator. ``make atpg`` fails if the test coverage is under 99% or if
any fault is left undetected. Scan enable faults that neither the chain
test nor the unload after the reset pattern shows get a loaded pattern of
their own, or a proof by SAT over one shift edge that no contents let them
change it. Fault coverage, over all faults, is reported beside it. The
don't-care bits of each pattern are filled as the pattern generator's
report names, from a fixed seed, so the patterns repeat exactly.

The patterns are checked by a simulator of our own that shares no code
with the generator's fault simulator (``make patterns-check``). It reads
the STIL file and simulates every vector on the final netlist through the
real clock network, with the scan clocks' edges in their staggered order,
and every unloaded bit must match. It then injects, one at a time, at
least 100 faults that the generator counts as detected, drawn at random
by class, reason and capture group from a stated seed, and each must fail
the pattern that the generator says detects it. Every fault on the clock
gates, the test clock, reset bypass and scan-out muxes and the 16 scan pads
is injected too. At least 20 faults counted as redundant,
blocked or ATPG-untestable are injected and simulated with every pattern,
and none may fail. The chain test, the reset pattern, the first capture pattern of each group and eight more of each
group, drawn from a stated seed, are also simulated with the final
layout's delays at the slow and the fast corner (``make patterns-sdf``).
Every fault on the collars' selects and the folds is injected too, and the
chain test is simulated with each implied shift clock fault from an all-0
and from an all-1 start, which must both fail (``make
patterns-clock-starts``). ``make test`` runs the generator and the
validation on a small circuit in ``tests/cases/atpg``, whose classes are
counted by hand, and shows the validation failing on a fault simulator
with a planted error.

The shift IR load assumes that half of a group's registers toggle on each
of its edges. The patterns' own activity, per group and edge, is measured
in the same simulation (``make test-power``), and if it exceeds that, the
static drop in shift is computed again at the measured activity.

On release 1.2 (run 20) the fault list holds 413,548 faults (289,217
collapsed). The patterns reach 98.2118% test coverage, 96.4100% fault
coverage, and 99.9877% outside the 7,210 faults behind the SRAMs, with 33
scan enable faults left undetected. The set is the chain test, one reset
pattern and 2,921 capture patterns, 3,500,024 vectors or 140.0 ms at
25 MHz, and its worst shift edge changes 50.06% of a group's registers,
where the chain test's flush is unloaded beside the first load.

On release 1.3's layout (run 24) the fault list holds 432,446 faults.
The patterns reach 99.0226% test coverage and 97.3663% fault coverage.
Scan can't observe 3,576 faults: 840 on the macro pins that the memory
test drives and reads, 2,696 on the tied pins and their tie cells and 40
on the clock pins and their last buffers. Without them in the denominator
the coverage would read 99.8624%. Of the scan enable faults, 2,043 show in
the unload after the reset pattern, 291 in the 16 patterns after it and
42 in loads of their own; 132 stay undetected (90 of them on the buffers
and inverters of the ``scan_en`` tree, the rest register and clock gate
test enables stuck at 0), since with each of them part of a chain keeps
or circulates contents from before the load, which no pattern that
starts from unknown contents fixes. Four demapper faults stopped at the
SAT conflict limit. The set is the chain test, one reset pattern and
3,279 capture patterns, 4,125,470 vectors or 165.0 ms at 25 MHz.

The patterns do not test the SRAM arrays, which the memory test covers,
faults that only show at speed, since each capture is one pulse
at test speed, or the pads' analog parts.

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
synthesis, in the synthesized netlist and in the final netlist of release
1.1 (run 18), with the unit's cell area in the layout. A unit's count
includes its SRAMs, and its area leaves them out. The final netlist's top
level is split by the layout's cell names, and decap and fill are left
out. Synthesis now maps to the platform's cell Liberty, which sign-off
reads, and its netlist is 57 cells larger than release 1.0's.

==============================  ========  =========  ========  ==========  =====
Unit                            Run 1,    Synthesis  Final     Area        Share
                                16 lanes                       (mm²)
==============================  ========  =========  ========  ==========  =====
range_match                     10,483    10,469     10,253    0.238       22.0%
slot_demap                      10,305    10,410     9,909     0.149       13.7%
corr_bank                       13,886    8,960      8,693     0.207       19.1%
corr_bank, its lanes alone      16 x 634  8 x 662    5,289     0.137       12.6%
sched_store                     4,468     4,500      4,807     0.102       9.4%
evt_intake                      2,062     2,045      2,045     0.066       6.1%
spi_regs                        2,185     2,194      2,020     0.063       5.8%
offset_est                      2,332     2,255      2,186     0.041       3.7%
dr_loop                         2,009     1,987      1,882     0.032       3.0%
result_tx                       1,022     1,015      950       0.033       3.0%
clock muxes, resets, glue       432       439        239       0.002       0.2%
clock tree                                           2,561     0.041       3.8%
hold buffers                                         4,161     0.043       4.0%
timing and slew repair                               9,260     0.069       6.3%
antenna diodes                                       15        0.000       0.0%
total                           49,184    44,274     58,981    1.085
==============================  ========  =========  ========  ==========  =====

The sign-off size check counts 44,259 cells after synthesis by its own
rule, 41,985 with buffers and ties aside, against its limit of 93,000.

The memory test's first synthesis (run 22) adds 2,057 cells, to 46,331 by
the same count:

=====================  ===========  ============  ==========
Unit                   Release 1.2  Memory test   Added
=====================  ===========  ============  ==========
``mem_bist``           none         354           354
``sched_store``        4,500        5,805         1,305
``range_match``        10,469       10,876        407
``spi_regs``           2,194        2,207         13
glue and the rest      27,111       27,089        -22
total                  44,274       46,331        2,057
=====================  ===========  ============  ==========

Each bank's wrapper gains its collar (76 multiplexers), the fold, the
64-bit read word register and its compare with the lowest failing bit,
about 326 cells, and each histogram half about 200.

The four RTL mends of release 1.3 take the sign-off count to 46,801 (run
24), 428 more than the memory test's whole run (run 23, 46,373). They
were not broken down by unit.

The lanes do not dominate the area at this size. The range matcher and
the demapper do, and together they hold 20,879 of the 44,274 synthesized
cells and 36% of the cell area in the layout, against about 5,290 cells and
12.6% for the eight lanes. A lane is small because it keeps 190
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
