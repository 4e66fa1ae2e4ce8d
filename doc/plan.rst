Owyhee-RTR plan
===============

Owyhee-RTR is the receiver of our deep-space laser terminal. It sits
beside the photon-counting front end, whose TDC sends one 16-bit event word
per 10 ns tick: a photon or a local transmit-marker pulse with 12 bits of
fine time. The chip places every event on a 60-bit timeline, demaps
photons into 16-PPM symbols, finds the 32-symbol frame marker, matches each
received marker against the schedule of transmit markers, and reports
round-trip range, delay rate and clock offset on a 16-bit result port. It
is one flat IHP SG13G2 chip at 100 MHz, about 31,000 cells, six SRAMs and a
68-pad ring. Everything seen at the pins and registers is specified in
*Owyhee-RTR interface*, and this plan explains how we build it.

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

Size
~~~~

=================================================  ===============
Item                                               Area
=================================================  ===============
standard cells after scan, clock tree and repair   0.80 mm²
four schedule banks, 784.48 x 336.46 um each       1.056 mm²
two histogram macros, 685.49 x 385.37 um each      0.528 mm²
total                                              2.38 mm²
core at 52% utilisation                            4.59 mm²
=================================================  ===============

A square core of 4.59 mm² is 2.14 mm on a side (2,143 um, 567 rows). Around
it, each side carries 60 um of core ring, 180 um of pads, 70 um of bond
pads and 70 um to the seal ring, so the die is about 2.91 mm square. East
carries the most pads, 24 over a span of 2.27 mm between the corner
cells, a pitch of 94 um for 80 um pads.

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

The four schedule banks form a 2x2 block at the centre, 60 um apart, with
the lower pair mirrored so that all four pin edges face a 120 um channel.
The range matcher's compare lanes sit in that channel, so the 256-bit
schedule bus never crosses a macro, whose obstructions block Metal1 to
Metal4. The histogram pair sits 110 um above the upper banks with its pins
facing its update and readout logic. The block is about 1.63 mm wide and
1.29 mm tall. With the banks centred in the core, that leaves about 0.26 mm
on each side, 0.68 mm below and 0.18 mm above for the lanes, the intake,
the demapper and the registers. The lanes fill the west strip
and the south band next to the demapper. SPI and the registers sit at the
NW corner under their pins, and the result formatter on the east edge under
the result pads.

Clock tree
----------

``core_clk`` enters at the SW corner and must reach every register within
3.5 ns of the pad, with at most 0.6 ns of skew in each domain and each
shift group. We run a buffered trunk with a non-default rule on Metal4 and
Metal5 from the pad to the core centre, where the test clock muxes of all
four groups sit, and build the four group trees from there. Our estimate
at the slow corner, before any layout, is 0.37 ns for the pad, about 0.7 ns
for 2.9 mm of buffered trunk, 0.2 ns for the mux, about 1.5 ns for a tree
over the whole core and 0.2 ns for a clock gate. That is 3.0 ns in all and
leaves 0.5 ns.

The four scan clock trunks from the north pads to the centre are matched,
because their skew is the skew between groups at capture. The ``evt_clk``
tree stays local to the event pads at the SW corner, and ``spi_sclk``
local to the NW corner. ``res_clk`` leaves from the root of shift group 3
through its own output pad.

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

======================================  ===================
Unit                                    Estimated cells
======================================  ===================
evt_intake                              1,500
sched_store                             800
slot_demap                              3,000
corr_bank, 16 lanes                     13,000 to 19,000
range_match with histogram              4,500
dr_loop and offset_est                  2,500
spi_regs and result_tx                  2,500
======================================  ===================

``NUM_LANES`` is set at the first synthesis, within 8 to 24, to come
nearest 31,000 cells. Every lane shortens acquisition, because a sweep
covers ``min(64, 16 + G)`` alignments ``NUM_LANES`` at a time.
