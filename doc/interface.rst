Owyhee-RTR interface
====================

Owyhee-RTR takes one 16-bit event word per tick from the photon-counting
front end, places every event on a 60-bit timeline, demaps photons into
16-PPM symbols, finds the 32-symbol frame marker and matches each received
marker against the local transmit schedule. Results leave as packets of
16-bit words on the result port, and an SPI mode-0 slave reads and writes
the register file. This page defines everything that can be seen at the
pins and in the registers, and the rules a testbench needs to predict it.
The reference model (``rtr_model_pkg``) implements the same rules.

Ports
-----

==================  ======  ===========  ============================================
Port                Dir     Clock        Function
==================  ======  ===========  ============================================
``core_clk``        in                   core clock, 100 MHz
``evt_clk``         in                   event clock forwarded by the TDC, 100 MHz
``evt_valid``       in      evt_clk      event word valid
``evt_data``        in      evt_clk      event word, scan-in of chain k on bit k
``res_clk``         out                  ``core_clk`` forwarded
``res_valid``       out     res_clk      result word valid
``res_data``        out     res_clk      result word, scan-out of chain k on bit k
``spi_sclk``        in                   SPI clock, at most 10 MHz, idles low
``spi_csn``         in      spi_sclk     SPI select, active low
``spi_mosi``        in      spi_sclk     SPI data in
``spi_miso``        out     spi_sclk     SPI data out, low outside a read
``rst_n``           in      async        chip reset, active low
``test_mode``       in      static       selects the scan clocks
``scan_en``         in      scan_clk     scan shift enable
``scan_clk0..3``    in                   test clocks of shift groups 0 to 3
==================  ======  ===========  ============================================

Event port and timeline
-----------------------

Event word
~~~~~~~~~~

An event is taken on each rising edge of ``evt_clk`` with ``evt_valid``
high. There is no back-pressure.

=======  ===========  ==================================================
Bits     Name         Meaning
=======  ===========  ==================================================
11:0     fine         fine time inside the tick, one step is 10 ns / 4096
13:12    channel      detector channel, not used by the receiver
14       marker       local transmit-marker pulse
15       error        TDC error, the event is dropped and counted
=======  ===========  ==================================================

An event with bit 15 set is counted in ``TDC_ERRORS`` and goes nowhere
else, whatever bit 14 says. An event with only bit 14 set is a transmit
marker and goes to the schedule (``TX_MARKERS``). Every other event is a
photon (``PHOTONS``). Photons of all four channels are treated alike.

Epoch
~~~~~

An epoch is 60 bits, ``{coarse[47:0], fine[11:0]}``, in fine steps of
10 ns / 4096. The event domain counts ``evt_clk`` rising edges in a 48-bit
tick counter that starts at 0 when the event-domain reset is released and
never stops while ``evt_clk`` runs. The coarse part of an event is the
counter's value at the edge that takes the event. Because the counter
belongs to the event clock, an epoch does not depend on the crossing into
``core_clk``, on gaps between events (any length, including more than 256
ticks) or on when the core left reset.

The release of the event-domain reset passes through a synchroniser, so a
testbench takes the time origin from ``FIRST_TICK``: after each timeline
restart it holds the coarse value of the first event accepted. An event
taken ``k`` ``evt_clk`` edges after that first event has coarse value
``FIRST_TICK + k``.

Timeline restart
~~~~~~~~~~~~~~~~

The core keeps its own copy of the tick count, loaded from a Gray-coded,
synchronised sample of the event counter plus a fixed lead, and advanced
by one every ``core_clk`` cycle. Both clocks come from one reference, so
the copy and the counter stay together. A restart of the timeline happens
after the release of ``rst_n``, after a core soft reset, when the core sees
an event-domain reset, and when it detects a timeline slip. In a restart:

1. ``timeline_valid`` is cleared and a one-cycle flush empties the
   schedule (write count to 0, write buffer emptied), starts the clearing
   of both histogram halves, stops the NCO, returns the correlator bank to
   idle, clears the loop's lock and the offset estimator, and cancels any
   search and waiting marker.
2. The core reloads its copy from the synchronised count until both
   domains are out of reset, and again whenever the two differ by more than
   one tick. The restart ends after 16 consecutive cycles in which they
   differ by at most one tick.
3. ``timeline_valid`` is set. Events taken before this are discarded.

A timeline slip is a difference of more than two ticks between the copy
and the synchronised count while ``timeline_valid`` is set, as when
``evt_clk`` stops and starts again without a reset. A slip is detected
within eight core cycles of ``evt_clk`` stopping. It increments
``SLIP_COUNT``, sets the sticky ``timeline_slip`` flag and starts a
restart, which does not end until ``evt_clk`` runs again. The event counter
is not reset by a slip, so epochs resume from the counter's value.

Accepted and discarded events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Events offered while the event domain is in reset are ignored and not
counted, because the logic that would count them is in reset. Events
offered while the event domain runs but the core is in reset are held off
at the write side and counted in ``EVENTS_HELD``. Events that reach the
core while ``timeline_valid`` is clear or ``intake_enable`` is 0 are
discarded and counted in ``EVENTS_DISCARDED``. Every other event is
accepted. Once ``timeline_valid`` reads 1, every event offered with
``intake_enable`` set is accepted.

Acceptance follows the tick that took the event, not the cycle in which it
reaches the core. An event is accepted if it was taken at most one tick
before the tick at which ``timeline_valid`` is set, counted by the core's
copy. The copy can sit one tick off the event counter, so an event taken
up to two ticks before ``timeline_valid`` is set may be accepted.

From the release of ``rst_n`` until either domain is reset again, the
count of events offered once the event domain is out of reset equals
``EVENTS_HELD + EVENTS_DISCARDED + PHOTONS + TX_MARKERS + TDC_ERRORS``
(modulo 2\ :sup:`16`). A later reset breaks the balance, because words
still crossing into the core when it asserts are lost without being
counted, and an event-domain reset clears ``EVENTS_HELD`` but not the
core's counters. ``EVENTS_HELD`` also counts events refused by a full
crossing FIFO, which can only happen when ``evt_clk`` runs faster than
``core_clk``.

The intake takes one event every cycle without loss for any length of
traffic.

Slot NCO and demapper
---------------------

NCO
~~~

The slot NCO keeps a 48-bit phase and a 48-bit rate, both unsigned
Q16.32 in symbols. ``phase[47:32]`` is the symbol count, which wraps at
2\ :sup:`16`, and ``phase[31:0]`` is the fraction of a symbol. The rate is
in symbols per tick and must not exceed 2\ :sup:`32` (one symbol per tick).
A symbol has ``S = 16 + G`` slots, where ``G`` is ``guard_slots``
(0 to 48, larger values act as 48).

Writing ``nco_load`` arms a load of the values in ``NCO_PHASE``,
``NCO_RATE`` and ``SYMBOL_PERIOD``. The load takes effect at tick
``T0 = max(NCO_LOAD_TICK, Tc + 1)``, where ``Tc`` is the core's tick in the
cycle the command reaches the loop,
so a testbench that writes a load tick in the future knows ``T0`` exactly.
For a tick already past, ``T0`` is 5 or 6 ticks after the tick in which
the write's last bit is sampled. ``NCO_LOAD_TICK`` is compared until the
load, so rewriting it while the load is pending moves ``T0``, and a tick
already past loads at once. The load takes the NCO words as they stand at
``T0``. ``nco_load_pending`` is set from the write until the load, and
``nco_running`` from the load until the next flush. A load waits for
``timeline_valid``, and a flush cancels a load that is still pending. With
the loop disabled the phase at tick ``T >= T0`` is

``phase(T) = (NCO_PHASE + NCO_RATE * (T - T0)) mod 2^48``

``SYMBOL_PERIOD`` is the symbol length in whole fine steps, which software
sets to ``round(2^44 / NCO_RATE)``. It places the symbol boundary inside
its tick and gives the slot period ``Pf = floor(64 * SYMBOL_PERIOD / S)``
in 1/64 of a fine step. The loop does not change it.

Demapping a photon
~~~~~~~~~~~~~~~~~~

A photon at epoch ``{T, f}`` with ``T >= T0`` is demapped. Photons before
``T0``, or while the NCO is stopped, are not. This holds for a load in
mid-stream too, because a load or a flush drops every photon and every
strobe not yet issued that is still inside the demapper. The demapper
forms

| ``p = (phase(T) + ((NCO_RATE * f) >> 12)) mod 2^48``
| ``n = p[47:32]`` (symbol count)
| ``q = p[31:0] * S`` (a 39-bit product)
| ``s = q[38:32]`` (slot, 0 to S - 1)
| ``e = q[31:20] - 2048`` (early-late error, signed 12 bits)

With the loop on, the corrected rate (``nco_rate``) takes the place of
``NCO_RATE`` in ``p``. Slots 0 to 15 are data slots and ``S - 16`` guard
slots follow them. Only a photon in a data slot gives an early-late error.
For example, with ``G = 4``, ``NCO_RATE = 2^31`` (half a symbol per tick),
``NCO_PHASE = 0`` and ``T0 = 100``, a photon at ``{103, 1024}`` has
``p = 1.5 * 2^32 + 2^31 / 4 = 0x1_A000_0000``, so ``n = 1`` and
``q = 0xA000_0000 * 20 = 0xC_8000_0000``, which gives slot 12 and
``e = 0x800 - 2048 = 0``, the middle of the slot.

Loop
~~~~

With ``loop_enable`` set, each early-late error ``e`` subtracts
``(e << 20) >>> kp_shift`` from the phase and ``(e << 20) >>> ki_shift``
from the rate (arithmetic shifts, so negative errors round down). A
positive error is a late photon, which means the NCO is ahead, so the
correction must retard it. The update
reaches the NCO at most eight cycles after the event leaves the intake
FIFO. ``nco_rate`` in the status is the corrected rate. With the loop on,
the phase advance per tick including a correction must stay below one
symbol, which holds while ``nco_rate + 2^(31 - kp_shift) <= 2^32``.
``loop_locked`` is set after 256 consecutive data-slot errors with
``|e| < 512`` and cleared by any error with ``|e| >= 1024``, by
``loop_enable = 0`` and by a flush. Closed-loop results are checked against
bounds in the model, not exactly.

Symbol-boundary strobe
~~~~~~~~~~~~~~~~~~~~~~

Boundary ``n`` is the point where the phase reaches ``n * 2^32``. When the
NCO loads, the highest count issued becomes ``NCO_PHASE[47:32]``. A strobe
is issued for count ``n`` only when the symbol count passes the highest
count issued, so there is exactly one strobe per count and a negative
correction never repeats one. Counts are compared modulo 2\ :sup:`16`, a
difference of 1 to 32,767 being a pass. If tick ``Tb`` is the last tick
whose phase has a count below ``n`` when the strobe is issued (the tick
before the first crossing), the strobe carries ``n`` and the boundary
epoch

| ``d = (n * 2^32 - phase(Tb)) mod 2^48``
| ``B(n) = Tb * 4096 + min(4096, (d * SYMBOL_PERIOD) >> 32)``

Every photon reaches the demapper within eight ticks of the tick that
took it (the intake needs four to seven), and the strobe for a boundary in
tick ``Tb`` leaves only after the photons of every tick up to ``Tb`` have
passed, so every photon of the symbol it ends has been filed.

Settings out of range
~~~~~~~~~~~~~~~~~~~~~

The rules above need ``NCO_RATE`` of at most 2\ :sup:`32` and
``SYMBOL_PERIOD`` of at least 2048. A faster rate is not supported. The
demapper then ignores rate bits 47:33, and when one tick holds two
boundaries the second strobe follows the first a cycle later with the
epoch ``{Tb + 2, 0}``, so the strobes fall behind the phase. A distance
``d`` of 2\ :sup:`33` or more, which needs such a rate, is taken as 4096
fine steps. That agrees with ``B(n)`` only while ``SYMBOL_PERIOD`` is at
least 2048.

Correlator bank
---------------

Lanes and offsets
~~~~~~~~~~~~~~~~~

``NUM_LANES`` lanes each test one alignment, an offset ``o`` (0 to S - 1)
of the symbol boundary in slots. A photon with count ``n`` and slot ``s``
belongs to lane symbol ``n`` if ``s >= o`` and to lane symbol ``n - 1``
otherwise, at lane slot ``(s - o) mod S``. Lane slots 0 to 15 give the PPM
value and guard lane slots are ignored. A lane symbol closes on strobe
``m + 2``, never on a photon. Exactly one data photon gives the symbol's
value, and none or more than one give an erasure. Photons are filed by
lane symbol count, so the symbols after the one being closed stay open
until their own strobe.

Each lane keeps a history of its last 32 closed symbols. When lane symbol
``m`` closes, the match count is the number of ``k`` in 0 to 31 for which
lane symbol ``m - 31 + k`` equals marker symbol ``k`` and is not an
erasure. Marker symbol ``k`` (0 is sent first) is
``marker_pattern[4k+3:4k]``. The lane detects when the match count reaches
``match_threshold`` (0 acts as 1, and values above 32 never detect).

Received marker epoch
~~~~~~~~~~~~~~~~~~~~~

A detection at lane symbol ``m`` in a lane with offset ``o`` gives the
received marker epoch

``R = B(m + 1) + floor(o * Pf / 64)`` (modulo 2\ :sup:`60`)

which lies at most one fine step before
``B(m + 1) + floor(o * SYMBOL_PERIOD / S)``, the end of the marker's last
symbol in that lane in whole fine steps. For example, with
``SYMBOL_PERIOD = 11276`` and ``S = 63``, ``Pf`` is 11,454, and a lane with
``o = 52`` gives ``R = B(m + 1) + 9306`` where its symbol ends 9,307.2
fine steps after ``B(m + 1)``. ``R`` does not depend on which photon came
last or on the signal level. When several lanes detect at the same strobe,
the lowest lane number wins and the others are ignored. Each winning
detection is one received marker: it increments ``DETECTIONS``, updates
``LAST_MARKER_EPOCH``, goes to the range matcher and the offset estimator,
and sends a marker packet.

Sweep and lock
~~~~~~~~~~~~~~

An acquisition sweep covers ``A = min(64, S)`` alignments in
``ceil(A / NUM_LANES)`` dwells. In dwell ``k`` lane ``j`` has offset
``(k * NUM_LANES + j) mod S``, and ``k * NUM_LANES mod S`` is the base.
A dwell lasts ``frame_symbols`` lane symbols, one marker period, so a sweep
takes ``ceil(A / NUM_LANES)`` marker periods (two at 16 lanes and
``G = 4``, four at ``G = 48``), and 32 symbols pass before the next sweep.
``frame_symbols`` must be at least 64.

The bank works in strobe counts. It becomes active at the first strobe
``na`` that it sees with ``acq_enable`` set and the NCO running, and its
first dwell starts at count ``na + 2``. A change of base decided at strobe
``n`` applies to photons with count ``n + 2`` and later. Lane symbol
``n + 1`` is then void (it closes as an erasure), and the history is
cleared to erasures as it closes. Lane symbols up to ``n`` keep the old
offset, so a dwell has ``frame_symbols - 1`` usable lane symbols. A change
to the base already in use changes nothing.

At each strobe ``n`` the bank acts on the detections of strobe ``n - 3``:

* Sweeping, with no detection: once ``n + 2`` is at least ``frame_symbols``
  counts after the start of the current dwell, it decides the next base.
  After the last dwell of a sweep the lanes keep the last base for another
  32 symbols and the next sweep starts at base 0, so that a marker cut by a
  change of offset in one sweep is whole in the next.
* On a detection, which takes precedence, it locks (``acq_locked``) to the
  base under which that lane symbol was filed. If a later base has been
  decided since, it decides a change back at ``n + 2``.
* Locked, it makes no other change. A detection while locked acts as in
  the bullet above. At the first strobe at which at least
  ``2 * frame_symbols`` strobes have passed since the last detection it
  acted on, it unlocks and starts a new sweep at base 0.

A ``frame_symbols`` written during a dwell or a lock applies to the one
under way, so one that has already run its new length ends at the next
strobe. ``SWEEP_BASE`` reads the latest base decided. Clearing
``acq_enable``, a change of ``GUARD_SLOTS`` (of ``G``), a flush or an NCO
load returns the bank to idle, unlocked, with every lane symbol void and the
histories cleared to erasures until it becomes active again. After a change
of ``G`` it stays idle until the new slot period has been divided out.

Schedule
--------

Transmit-marker epochs are numbered in arrival order from 0 after each
flush. Index ``i`` is held in bank ``i mod 4`` at row ``(i / 4) mod 1024``,
and the schedule holds the last 4,096. The write count ``W`` is the number
of markers accepted since the flush. A search never yields to a write. A
marker that arrives during a search waits in a four-entry write buffer,
which is written to the banks in cycles without a search read, that is
between searches and while a walk waits after a stall. A waiting marker's
walk starts a cycle late while the buffer holds an entry (*Search*), so
that back-to-back searches leave such a cycle between them. A place in the
buffer takes a new marker from the second cycle after its entry has gone
to the bank. A marker that finds no free place is written straight to its
bank and counted in ``SCHED_OVERFLOWS``, whether or not a search read
falls in that cycle. If one does, that read is held off for one cycle (a
stolen cycle). Overflows cannot happen when transmit markers are at least
260 cycles apart, which is the minimum spacing the receiver supports. A
search that reaches an entry still in the buffer reads it from there, so
the outcome is the same as if the write had gone first.

Range matcher
-------------

Search
~~~~~~

Each received marker ``R`` starts a search when ``range_enable`` is set and
the histogram is cleared. At an idle matcher the walk of the search starts
as soon as the marker arrives, in the core's tick ``Tb + 18``, where ``Tb``
belongs to the strobe that closes the marker's last lane symbol
(*Symbol-boundary strobe*). For a marker that waited, the walk starts as
the running search issues its last read, or in the next cycle if the
schedule's write buffer then holds an entry, so that the buffer writes that
entry to its bank between the two searches. ``W`` is taken, and the waiting
place freed, when the walk starts, so a marker written after that is
skipped and seen by the next search. At an idle matcher a search therefore
sees every transmit marker taken before ``Tb`` and none taken at
``Tb + 16`` or later. Which of those taken in between it sees is free. With
``L = min(search_lag, 3072)``, the search walks the 1,024 indices from

``start = max(0, W - 1024 - L)``

four per cycle, so it takes 256 cycles. An index of ``W`` or more is not
written and is skipped. For each written entry ``T``:

| ``off = (R - T - window_start) mod 2^60``
| hit when ``off < 1024 << b``, with ``b = max(12, bin_shift)``
| ``bin = off >> b``
| ``residual = off[b-1:b-12]``

Each hit adds one to the bin's count and its residual to the bin's sum.
The histogram word is ``{count[31:22], sum[21:0]}``. Once the count reaches
1,023 the word no longer changes, so the sum cannot overflow. Hits to the
same bin in consecutive cycles are forwarded, so every hit is counted once
and their order does not matter.

Hit queue and search length
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The schedule is in time order, so the hits of one search form a single run
of consecutive indices. They wait in a 32-entry queue, from which the
histogram takes one per cycle. The first group of four of a search enters
the queue only when the queue is empty, so it waits there for the hits of
the search before. In each walk cycle the histogram first takes
one queued hit, then the hits of the group just compared enter the queue if
they fit. If they do not, the walk stalls that cycle and the group tries
again next cycle. A run of up to 42 in-window epochs (4 × 10 + 2 hits in 11
cycles leave ``42 - 10 = 32`` entries) therefore walks in exactly 256
cycles. Stall cycles are added to ``SEARCH_STALLS``.

``LAST_SEARCH_CYCLES`` holds the length of the last search, counted from
the cycle its first group enters the queue to the cycle its last group
does, both included. Without stolen cycles that is 256 plus its stalls.
It saturates at 65,535 and is overwritten by every search, so the longest
search of a run is found by reading it after each search.

A stolen cycle adds at most one cycle to the search. It adds nothing when
it falls while the walk is held up anyway, after a stall or while the
first group waits for the queue. One that falls among the hits ahead of a
stall takes that stall's place, so the search is no longer but has one
stall fewer. A search that would take ``256 + t`` cycles with ``t`` stalls
and loses ``k`` cycles to writes therefore takes ``256 + t`` to
``256 + t + k`` cycles with ``t - k`` to ``t`` stalls.

One received marker may wait while a search runs. A further one is dropped
and counted in ``MARKERS_DROPPED``, as is every marker that arrives while
the histogram is being cleared. With ``range_enable`` clear, markers are
ignored and not counted, a running search completes, and a marker already
waiting is searched after it.

Ping-pong and readout
~~~~~~~~~~~~~~~~~~~~~

Both histogram halves are cleared after each flush (1,024 cycles), and
``hist_cleared`` is set when that is done and stays set until the next
flush. Searches accumulate into half A first. After
``H = max(8, hist_markers)`` completed searches, counting those without
hits, the halves swap between searches. The full half is read out and
cleared while the other accumulates. The readout gives:

* the peak bin, the bin with the largest count (the lowest bin on a tie),
  and its count;
* the mean residual ``floor(sum / count)`` of the peak bin, or 0 when the
  count is 0;
* the range ``window_start + (bin << b) + (mean << (b - 12))`` in fine
  steps, modulo 2\ :sup:`60`.

Each readout sends one range packet, which starts less than 1,100 cycles
after the hit queue has emptied behind the half's last search. The
minimum of eight searches per half keeps a readout shorter than the next
accumulation.

Offset estimator
----------------

For the ``k``-th received marker after a flush (``k`` from 0) the expected
epoch is ``E(k) = far_start + k * far_period`` and the offset is
``O(k) = (R(k) - E(k)) mod 2^60``, read as a signed number. The estimator
keeps, modulo 2\ :sup:`48`:

* ``OFFSET_SUM``, the sum of ``O(k)``;
* ``DRIFT_SUM``, the sum of ``O(k) - O(k - 1)`` for ``k >= 1``;
* ``OFFSET_COUNT``, the number of markers (modulo 2\ :sup:`16`).

``far_period`` is in fine steps.

Result port
-----------

Results leave as packets of 16-bit words, one word per cycle with
``res_valid`` high and no gap inside a packet. ``res_data`` is 0 when
``res_valid`` is low. Words change after the rising edge of ``res_clk``
and are taken on its next rising edge. Wide values go low word first, and
the unused top bits of a word are 0. The header word holds the type in bits
15:12 and the number of words that follow it in bits 7:0.

=====  =====================  ===============================================
Word   Range packet           Marker packet
=====  =====================  ===============================================
0      header ``0x1007``      header ``0x200A``
1      peak bin [9:0]         ``R`` [15:0]
2      peak count [9:0]       ``R`` [31:16]
3      mean residual [11:0]   ``R`` [47:32]
4      range [15:0]           ``R`` [59:48]
5      range [31:16]          ``nco_rate`` [15:0]
6      range [47:32]          ``nco_rate`` [31:16]
7      range [59:48]          ``nco_rate`` [47:32]
8                             ``O(k)`` [15:0]
9                             ``O(k)`` [31:16]
10                            ``O(k)`` [47:32]
=====  =====================  ===============================================

``nco_rate`` is the rate when the marker is detected. A range packet is
ready when it is formed. A marker packet is formed when the marker is
detected and is ready when its offset follows, a cycle later. One packet of
each type can wait while another is sent, and a marker packet counts as
waiting from the cycle in which it is formed. A packet whose type already
has one waiting is dropped and counted in ``PACKETS_DROPPED``, including a
marker packet whose predecessor still waits for its offset. Waiting packets
leave in the order in which they became ready, and a range packet first
when both became ready in one cycle. With ``result_enable`` clear no new
packet is formed, but packets already formed still go out, whether waiting
or being sent. A flush in the cycle in which a marker packet is formed
cancels its offset. That packet is never sent and is not counted in
``PACKETS_DROPPED``, and it does not hold the place of the next one.

SPI
---

The slave uses mode 0: ``spi_mosi`` is sampled on the rising edge of
``spi_sclk`` and ``spi_miso`` changes on the falling edge, MSB first. A
frame starts when ``spi_csn`` falls. ``spi_csn`` must stay high for at
least 100 ns between frames. The first frame may start as soon as
``rst_n`` rises. A frame that ``rst_n`` overlaps is ignored to its end, even
where its remaining bits would form a whole frame, because the slave stays
in reset until the core has seen ``spi_csn`` high again. A frame whose
``spi_csn`` falls less than 30 ns before ``rst_n`` rises may also be
carried out.

=======  =====  =====================================================
Frame    Bits   Content
=======  =====  =====================================================
write    24     ``0``, address[6:0], data[15:0]
read     32     ``1``, address[6:0], turnaround byte, data[15:0]
=======  =====  =====================================================

A write is sent to the core when its 24th bit is sampled. In a read, the request
leaves after the address byte and ``spi_miso`` is low through the first
seven turnaround bits. The eighth carries the ready flag, which is 1 when
the data that follows is valid, and then the 16 data bits follow. A frame
that ends early is ignored, except that a read cut after its address byte
has already been carried out, so a cut read of the low word of a wide
status value still takes the snapshot. Bits after the 24th of a write or
the 32nd of a read are ignored. A read right after a write to the same
register, in the next frame, returns the new value.

Reading the low word of a wide status value copies the whole value into
one snapshot, and the other words of that value return the snapshot. Read
the low word first and the others before reading another wide status
value. Wide settings take effect word by word, so they are changed only
while the unit that uses them is disabled. The NCO words take effect only
at a load.

Registers
---------

Registers are 16 bits at 7-bit addresses. A wide value takes consecutive
addresses, low word first, and the unused top bits of its last word read 0. A field marked pulse acts once
when written with 1 and reads 0. W1C clears when written with 1, and when
the core sets the flag in the same cycle as the write the set wins.
Unlisted addresses and bits read 0 and ignore writes, and writes to RO
fields are ignored. Every counter is 16 bits and wraps.

Settings
~~~~~~~~

The settings form ``rtr_config_t``. They are reset only by ``rst_n``.

=========  =========================  ======  ======  ===============================
Address    Register, bits             Access  Reset   Field
=========  =========================  ======  ======  ===============================
0x00       ``CHIP_ID`` [15:0]         RO      0x5254  constant
0x01       ``CTRL`` [0]               RW      0       ``intake_enable``
0x01       ``CTRL`` [1]               RW      0       ``acq_enable``
0x01       ``CTRL`` [2]               RW      0       ``range_enable``
0x01       ``CTRL`` [3]               RW      0       ``loop_enable``
0x01       ``CTRL`` [4]               RW      0       ``result_enable``
0x01       ``CTRL`` [8]               RW      0       ``evt_soft_reset``
0x02       ``COMMAND`` [0]            pulse   0       ``core_soft_reset``
0x02       ``COMMAND`` [1]            pulse   0       ``nco_load``
0x04       ``GUARD_SLOTS`` [5:0]      RW      4       ``guard_slots``
0x05       ``FRAME_SYMBOLS`` [15:0]   RW      256     ``frame_symbols``
0x06       ``MATCH_THRESHOLD`` [5:0]  RW      28      ``match_threshold``
0x07       ``LOOP_SHIFTS`` [4:0]      RW      8       ``loop_kp_shift``
0x07       ``LOOP_SHIFTS`` [12:8]     RW      16      ``loop_ki_shift``
0x08       ``BIN_SHIFT`` [4:0]        RW      12      ``bin_shift``
0x09       ``SEARCH_LAG`` [11:0]      RW      0       ``search_lag``
0x0A       ``HIST_MARKERS`` [15:0]    RW      64      ``hist_markers``
0x0B       ``MBIST_CTRL`` [0]         pulse   0       ``mbist_start``
0x10-0x17  ``MARKER_PATTERN``         RW      0       ``marker_pattern``, 128 bits
0x18-0x1A  ``NCO_PHASE``              RW      0       ``nco_phase_init``, 48 bits
0x1C-0x1E  ``NCO_RATE``               RW      0       ``nco_rate_init``, 48 bits
0x20-0x21  ``SYMBOL_PERIOD``          RW      0       ``symbol_period_init``, 32 bits
0x24-0x26  ``NCO_LOAD_TICK``          RW      0       ``nco_load_tick``, 48 bits
0x28-0x2B  ``WINDOW_START``           RW      0       ``window_start``, 60 bits
0x2C-0x2F  ``FAR_START``              RW      0       ``far_start``, 60 bits
0x30-0x32  ``FAR_PERIOD``             RW      0       ``far_period``, 48 bits
=========  =========================  ======  ======  ===============================

Writing ``core_soft_reset`` ignores ``nco_load`` in the same write.
``MARKER_PATTERN`` at ``0x10 + j`` holds marker symbols ``4j`` to
``4j + 3``, symbol ``4j`` in bits 3:0.

Status
~~~~~~

The status forms ``rtr_status_t``. Everything except ``EVENTS_HELD``, the
memory test's ``MBIST_STATUS`` and ``MBIST_FAIL`` and the settings is
reset to 0 by a core reset, and the flush of a restart clears the values
marked F.

=========  ======================  ======  ===================================
Address    Register, bits          Access  Field
=========  ======================  ======  ===================================
0x03       ``FLAGS`` [0]           RO      ``timeline_valid``
0x03       ``FLAGS`` [1]           W1C     ``timeline_slip``, sticky
0x03       ``FLAGS`` [2]           RO      ``hist_cleared`` (F)
0x03       ``FLAGS`` [3]           RO      ``acq_locked`` (F)
0x03       ``FLAGS`` [4]           RO      ``loop_locked`` (F)
0x03       ``FLAGS`` [5]           RO      ``nco_running`` (F)
0x03       ``FLAGS`` [6]           RO      ``nco_load_pending`` (F)
0x40       ``EVENTS_DISCARDED``    RO      ``events_discarded``
0x41       ``EVENTS_HELD``         RO      ``events_held``, event-domain reset
0x42       ``TDC_ERRORS``          RO      ``tdc_errors``
0x43       ``SLIP_COUNT``          RO      ``slip_count``
0x44       ``PHOTONS``             RO      ``photons``
0x45       ``TX_MARKERS``          RO      ``tx_markers``
0x46       ``SCHED_OVERFLOWS``     RO      ``sched_overflows``
0x47       ``SEARCH_STALLS``       RO      ``search_stalls``
0x48       ``MARKERS_DROPPED``     RO      ``markers_dropped``
0x49       ``LAST_SEARCH_CYCLES``  RO      ``last_search_cycles``, saturates
0x4A       ``DETECTIONS``          RO      ``detections``
0x4B       ``SWEEP_BASE`` [5:0]    RO      ``sweep_base`` (F)
0x4C       ``OFFSET_COUNT``        RO      ``offset_count`` (F)
0x4D       ``PACKETS_DROPPED``     RO      ``packets_dropped``
0x50-0x52  ``NCO_RATE_NOW``        RO      ``nco_rate``, 48 bits
0x54-0x57  ``LAST_MARKER_EPOCH``   RO      ``last_marker_epoch``, 60 bits (F)
0x58-0x5A  ``OFFSET_SUM``          RO      ``offset_sum``, 48 bits (F)
0x5C-0x5E  ``DRIFT_SUM``           RO      ``drift_sum``, 48 bits (F)
0x60-0x62  ``FIRST_TICK``          RO      ``first_tick``, 48 bits
0x63       ``MBIST_STATUS``        RO      memory test status, rst_n only
0x64-0x65  ``MBIST_FAIL``          RO      first failure, 23 bits, rst_n only
=========  ======================  ======  ===================================

Resets
------

Each reset acts on its own domain, and no port accepts a transfer while
the logic behind it is in reset.

=======================  ===================================================
Reset                    Effect
=======================  ===================================================
``rst_n`` low            Everything is reset asynchronously. After release
                         the SPI slave stays in reset until the core has
                         seen ``spi_csn`` high, so a frame cut by the reset
                         is ignored (*SPI* gives the one exception). The
                         timeline then restarts.
core soft reset          The core datapath (everything but the register
                         file, the SPI slave and the event domain) is held
                         in reset for 18 cycles, and the status is reset.
                         Settings keep their values. The event side holds
                         off events meanwhile, for 21 ticks
                         (``EVENTS_HELD``), or 20 where ``evt_clk`` rises
                         just after ``core_clk``, within the delay of the
                         reset from one domain into the other. A result
                         packet in progress is cut. The timeline then
                         restarts, and the NCO waits for a new load.
``evt_soft_reset`` = 1   The event domain is held in reset while the bit
                         is 1. Its tick counter returns to 0 and events are
                         ignored. The core sees the reset and restarts the
                         timeline, which completes after the bit is cleared.
memory test run          The core datapath is held in reset from the
                         cycle after the start until ``done`` rises, as
                         by a core soft reset (*Memory test*).
``spi_csn`` high         The slave's bit counter and shift register are
                         reset. A partial frame is dropped. A completed
                         write still crossing to the core is not affected.
=======================  ===================================================

An SPI write cannot end while the register file is in reset, because the
register file leaves reset within three core cycles of ``rst_n`` and a
frame lasts at least 2.4 us after the slave is released. The register file
is not reset by a core soft reset, so every completed write is applied.

Requests that meet
------------------

=========================================  ==================================
Case                                       Outcome
=========================================  ==================================
marker write during a search               buffered, skipped by that
                                           search, seen by the next
marker write with four waiting             written at once and counted,
                                           holds off that cycle's read
received marker during a search            waits, one deep, a further one is
                                           dropped and counted
hits to the same bin close together        all counted, order free
two lanes detect at one strobe             lowest lane number wins
SPI write and core set of a W1C flag       the set wins
SPI write and any other core update        none exist, settings are written
                                           only by SPI
range and marker packet waiting            the one ready first goes first,
                                           range first if both became
                                           ready in one cycle
received marker during histogram clear     dropped and counted
event in the first cycle after a reset     held off or discarded, counted
memory test start during a run             not accepted, ``rejected`` set,
                                           the run goes on
memory test start with a ``CTRL`` enable   not accepted, ``rejected`` set
event during a memory test                 held off and counted in
                                           ``EVENTS_HELD``
read of ``MBIST_STATUS`` during a run      the value of one core cycle
=========================================  ==================================

Memory test
-----------

The memory test writes and reads all six SRAM macros through their
functional pins, at the core clock, in the functional mode. Software starts
it with ``mbist_start`` and reads the outcome from ``MBIST_STATUS`` and
``MBIST_FAIL``. Macros are numbered 0 to 3 for schedule banks 0 to 3 and
4 and 5 for histogram halves 0 and 1.

Algorithm
~~~~~~~~~

The test is March C- run twice, first with the solid background and then
with the checkerboard. Each run has six elements, and every macro takes one
operation per core cycle, all six in step:

=======  ===========  ====================================
Element  Order        Operations at each address
=======  ===========  ====================================
0        0 to 1023    write 0
1        0 to 1023    read 0, write 1
2        0 to 1023    read 1, write 0
3        1023 to 0    read 0, write 1
4        1023 to 0    read 1, write 0
5        0 to 1023    read 0
=======  ===========  ====================================

With the solid background, value ``v`` is ``v`` in every bit. With the
checkerboard, every bit of the word at address ``a`` is
``v ^ a[0] ^ a[2]``. The macros take their row from address bits 9:2 and,
for each data bit, one of four neighbouring columns from bits 1:0, so this
word alternates between neighbouring cells of a row and of a column. All
64 bits of a schedule bank word are written and compared, including the
four that the schedule leaves at 0, and all 32 of a histogram word. In a
read cycle the test drives the complement of the expected word onto the
data pins, so that a write enable stuck on shows as a failing read. A schedule bank reads and writes through its one port. A
histogram half is written through port B and read through port A, as in
function, and the two ports never address the same word in one cycle.

A read's word is registered in its wrapper in the cycle after the read and
compared in the next with the value that the element expects. The test runs
to its end whatever fails, so every macro gets a verdict. The first
failure is the earliest compare that differs; where several macros differ
in that compare, it is the lowest macro number, and within the word it is
the lowest failing bit.

A run takes 20,480 operation cycles. From the core cycle in which the
register file applies the start to the cycle in which ``done`` reads 1 it
takes 20,485 core cycles, 204.85 us at 100 MHz.

Start and the core reset
~~~~~~~~~~~~~~~~~~~~~~~~

The controller sees a start one core cycle after the register file
applies it, and decides there. The start is accepted when no run is in
progress in that cycle and ``CTRL`` bits 4:0 (``intake_enable``,
``acq_enable``, ``range_enable``, ``loop_enable`` and ``result_enable``)
are all 0. A start that the register file applies in the last cycle of a
run, the cycle before ``done`` reads 1, is therefore accepted, and the
shortest spacing of two accepted starts is 20,484 core cycles. An
accepted start clears ``done``, ``fail``,
``rejected``, the macro flags and ``MBIST_FAIL``, and sets ``running``. A
start that is not accepted, a second start during a run included, changes
nothing but ``rejected``, which it sets; the run in progress goes on.

From the cycle after an accepted start until the run ends, the controller
holds the core datapath in reset, as a core soft reset does: the status
except ``EVENTS_HELD`` is reset, the event side holds off events and counts
them in ``EVENTS_HELD``, and the schedule and histograms are taken over by
the test. When ``done`` rises the controller lets the core reset go, and
the datapath restarts as after a core soft reset (or when a core soft reset
written during the run ends, if that is later): the schedule's count
starts at 0, so no index that the test wrote is read as a marker epoch, the
range matcher clears both histogram halves before it accepts a marker, the
timeline restarts and the NCO waits for a new load. No other reset is
needed, and settings keep their values. The schedule banks then hold the
checkerboard with ``v`` = 0, and the histogram halves hold 0 once cleared.

``rst_n`` low during a run stops it at once: ``MBIST_STATUS`` and
``MBIST_FAIL`` clear, and the macros keep what the run had written, except
that the word accessed at the edge on which ``rst_n`` falls is undefined.
A core soft reset or ``evt_soft_reset`` during a run has no effect on the
run; the datapath stays in reset until the run ends. A start that is not
accepted still opens the controller's clock for one cycle, to set
``rejected``.

Registers
~~~~~~~~~

``MBIST_CTRL`` (0x0B) bit 0, ``mbist_start``, starts a run when written
with 1 and reads 0.

``MBIST_STATUS`` (0x63):

=======  ==============  =============================================
Bits     Field           Meaning
=======  ==============  =============================================
0        ``running``     a run is in progress
1        ``done``        the last accepted run has ended
2        ``fail``        a compare of the last run has failed
3        ``rejected``    a start was not accepted since the last
                         accepted start
13:8     ``macro_fail``  bit ``8 + m`` is set once macro ``m`` has
                         failed a compare in the last run
=======  ==============  =============================================

``MBIST_FAIL`` (0x64 and 0x65) is a wide status value, 23 bits, read low
word first:

=======  ===============  ===============================================
Bits     Field            Meaning
=======  ===============  ===============================================
9:0      ``address``      address of the first failure
15:10    ``bit``          lowest failing bit of that word
18:16    ``macro``        macro number, 0 to 5
21:19    ``element``      March element, 0 to 5
22       ``background``   0 solid, 1 checkerboard
=======  ===============  ===============================================

``MBIST_FAIL`` is 0 until the first failure and then keeps its value until
the next accepted start. ``fail``, the macro's flag and ``MBIST_FAIL`` are
set in the same cycle. Each read of a register returns its value in one
core cycle, so a read of ``MBIST_STATUS`` during a run is consistent within
its word: ``running`` and ``done`` are never both 1, and ``fail`` is never 1
without its macro's flag and the record. Software polls ``MBIST_STATUS``
until ``done`` is 1, and then reads ``MBIST_FAIL``, low word first.

Test modes
~~~~~~~~~~

The controller's registers are on the scan chains like every other. Each
macro's enable pins are held off while ``scan_en`` is high, so a scan load
writes and reads no array. In the test modes each wrapper hands the read
side, in place of the array's output, the data at the macro's data pins
with the macro's address and enable pins folded into it by exclusive or:

===================  ==================================================
Wrapper              Read data in the test modes
===================  ==================================================
schedule bank        the data pins, with bits 9:0 exclusive
                     or the address, bit 10 the enable, bit 11 the write
                     enable, bits 15:12 data pins 63:60 and bit 16 the
                     read enable
histogram half       the port B data pins, with bits 9:0 exclusive or
                     the port A address, bits 19:10 the port B address,
                     bit 20 the port A enable and bit 21 the port B enable
===================  ==================================================

All of these are taken at the macro's side of the memory test's multiplexer,
so a scan capture observes the multiplexer and everything before it.

Scan
----

Scan is used with ``test_mode`` high and ``rst_n`` high throughout. The
eight chains are balanced to within one register. Chain ``k`` (0 to 7)
shifts in on ``evt_data[k]`` and out on ``res_data[k]``, and belongs to
shift group ``k / 2``, clocked by ``scan_clk[k / 2]``.

In shift, ``scan_en`` is high and the four scan clocks run at 25 MHz with
their rising edges at 0, 10, 20 and 30 ns of each 40 ns period. Scan-in of a
chain may change up to 16 ns after its group's rising edge, and scan-out
is valid from 16 ns before the group's next rising edge. For capture,
``scan_en`` goes low and exactly one group's clock is pulsed once, at least
one test period (40 ns) after group 3's last shift edge. The other three
clocks stay low. Shifting resumes at least one period after the capture
pulse. In test mode the SRAM outputs are replaced by their write data
with the address and enables folded in (*Memory test*, *Test modes*), so
no unknown value reaches a register in capture.

With ``test_mode`` high every register takes its group's scan clock in
place of ``core_clk``, ``evt_clk`` or ``spi_sclk``, and ``rst_n`` resets
every domain directly, without the reset synchronisers. The SPI slave is
then clocked by ``scan_clk0`` and reset by ``rst_n`` alone, so ``spi_csn``
does not clear it, and ``spi_miso`` changes on the rising edge. The slave
then counts bits from the first ``scan_clk0`` rising edge after ``rst_n``
rises, whatever ``spi_csn`` does, so it takes one frame per ``rst_n``
pulse. With ``scan_en`` low and the four scan clocks run in phase, the core
works as in the functional mode, cycle for cycle (the ``test_clocks`` run).

Verification
------------

The testbench selects a run with ``+test=NAME``.

=====================  ====================================================
Run                    Checks
=====================  ====================================================
smoke                  reset, ``CHIP_ID``, one marker acquired and ranged
workload               one event per cycle for at least 16,384 events with
                       acquisition on, ``FIGURE intake_events``,
                       ``FIGURE intake_cycles`` and ``FIGURE search_cycles``,
                       then ``loop_locked`` after errors of 720 and 1,440
                       and after a run of small errors broken by one of 640
search_run42           a 42-epoch in-window run searched in 256 cycles
marker_epoch           ``S = 63`` and ``SYMBOL_PERIOD = 11276``, lanes at
                       offsets 52 and 62, every ``R`` within one fine step
                       of the end of the lane symbol
                       (``+test=search_run42,marker_epoch``)
search_window_all      all 1,024 epochs in the window, exact histogram and
                       stall count, then a burst of 4,200 transmit markers
                       past the schedule's wrap and a bin held at 1,023
search_buffer          starts at each remainder modulo 4, 256 cycles
                       each, a search reaching entries that the search
                       before left in the write buffer, a stolen cycle
                       and a dropped marker
marker_pairs           pairs of markers eight cycles apart, so that a
                       marker packet waits behind the one before it and
                       each search of a pair keeps its own epoch, every
                       packet and one histogram readout exact, run after
                       search_buffer in the same simulation
                       (``+test=search_buffer,marker_pairs``)
sched_spacing          transmit markers exactly 260 cycles apart while
                       searches run back to back, no overflow and 256
                       cycles a search
                       (``+test=search_buffer,marker_pairs,sched_spacing``)
low_rate_dark          low photon rate with long dark stretches, exact
                       received marker epochs
result_flood           a detection at every strobe, one and 1.3 ticks
                       apart, marker packets sent plus ``PACKETS_DROPPED``
                       equal to ``DETECTIONS``
                       (``+test=low_rate_dark,result_flood``)
demap_fast             one symbol per tick, exact slots and symbols
sweep                  sweep length in marker periods, the wait after a
                       failed sweep, detections from lanes whose offset
                       wraps past S
frame_change           ``FRAME_SYMBOLS`` lowered during a lock and during
                       a dwell, unlock and next base at the first strobe
                       past the new length (``+test=sweep,frame_change``)
evt_reset              event-domain reset in mid-traffic, late ``evt_clk``,
                       an event in the first cycle after release
core_reset             core soft reset in mid-traffic, an event and an SPI
                       access in the first cycle after
spi_cases              first write after each reset, read after write, a
                       frame cut by ``rst_n`` and by ``spi_csn``
test_clocks            capture with the four scan clocks in phase, marker
                       packets at the same tick after the load as in the
                       functional mode, ``rst_n`` resetting the event
                       domain and a read from the first scan edge after
                       it, run after spi_cases in the same simulation
                       (``+test=spi_cases,test_clocks``)
timeline_slip          ``evt_clk`` stopped and restarted without a reset
mbist                  a clean memory test with an event offered every
                       cycle, ``FIGURE mbist_cycles``, starts refused by
                       each ``CTRL`` enable, during a run and two cycles
                       before ``done``, a start 20,484 cycles after the
                       last accepted one, a core soft reset during a run,
                       consistent status reads, ``rst_n`` during a run, and
                       a marker ranged afterwards with no other reset
                       (``+test=demap_fast,mbist``)
mbist_faults           thirteen faults planted in the bench's SRAM models,
                       one at a time over all six macros (stuck cells,
                       coupling, decoder aliases on each port, stuck
                       address, data, enable and write enable pins on a
                       bank and a half), each checked against the
                       reference at its first failure
                       (``+test=mbist_faults,smoke``)
mbist_full             failing runs to their end, with a core soft reset
                       and ``evt_soft_reset`` during one, a failure at the
                       last read, and no macro accessed while ``scan_en``
                       is high (``+test=timeline_slip,mbist_full``)
=====================  ====================================================

The reference model ``rtr_model_pkg`` gives the expected values from the
traffic and settings that the testbench applies.

================================  ===========================================
Model item                        Predicts
================================  ===========================================
``extend_stamp``, ``make_epoch``  epochs
``rtr_nco_model``                 phase, count, slot, early-late error,
                                  boundary epochs and slot period with the
                                  loop off
``rtr_strobe_model``              strobe counts under any phase sequence
``rtr_corr_model``                lane symbols, detections, received marker
                                  epochs and base changes with the loop off
``sweep_periods``                 sweep length in marker periods
``rtr_range_model``               search start, hits, bins and residuals,
                                  search cycles and stalls, histogram,
                                  readout
``walk_cycles``                   search cycles from the hits per group
``search_bounds``                 search cycles and stalls with stolen
                                  cycles
``rtr_write_buffer_model``        overflows and stolen cycles from the
                                  marker writes and search reads of each
                                  cycle
``rtr_offset_model``              ``O(k)``, ``OFFSET_SUM``, ``DRIFT_SUM``
``range_packet``,                 result packet words
``marker_packet``
``loop_correct``                  the phase and rate after one error
``loop_phase_bound`` and others   bounds with the loop on
``rtr_mbist_model``               ``MBIST_STATUS``, ``MBIST_FAIL`` and the
                                  first failing operation of a run with a
                                  planted fault
================================  ===========================================

The workload run reads ``LAST_SEARCH_CYCLES`` all through its traffic
phase, checks each value against the model and prints the largest as
``FIGURE search_cycles N``, which must be 256. It also prints the events
accepted and cycles elapsed in a phase with an event offered every cycle
as ``FIGURE intake_events N`` and ``FIGURE intake_cycles N``, which must
be equal. The scan simulation loads every chain, captures one group and
unloads, and checks the result against a model of one capture.
