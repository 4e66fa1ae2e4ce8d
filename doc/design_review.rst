Design review of the plan
=========================

The plan was reviewed before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Only faults that could be shown with a failing case were
kept. Findings are grouped as ordinary operation (O), limits, errors and
mode changes (L), and budgets (B). The fixes are part of the plan and of
*Owyhee-RTR interface*, and the testbench runs are named by their ``+test``
value.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The histogram takes one update per cycle and the search makes four.
       With markers 1,000 ticks apart and 1,024-tick bins every walked
       epoch hits, and an 8-entry queue stretches the search to 1,017
       cycles.
     - serious
     - A 32-entry hit queue, so a run of 42 in-window epochs still walks in
       256 cycles. Longer runs stall one cycle per excess hit, counted in
       ``SEARCH_STALLS``.
     - search_run42, search_window_all
   * - O2
     - Closing symbols on photons at 1 ns slots, G = 4 and one photon per
       symbol puts the marker epoch about 20 ns late, a 3 m range bias that
       moves with signal level. After a dark stretch the lanes fall behind.
     - serious
     - A symbol-boundary strobe with its epoch, delayed past the intake's
       latency. Lanes close on the strobe and the bank reports the boundary
       epoch.
     - low_rate_dark, demap_fast
   * - O3
     - An 8-bit stamp extended against the core's own count moves every
       later epoch by up to 2.56 us after an event-domain reset, and a late
       ``evt_clk`` can make events alternate by 256 ticks.
     - serious
     - A 48-bit tick counter in the event domain, a core copy loaded from a
       Gray-coded sample, slip detection, and a timeline restart that
       flushes the schedule, histograms and loop lock.
     - evt_reset, low_rate_dark, timeline_slip
   * - O4
     - An SPI read cannot return its first data bit 50 ns after the
       address, because the request needs two crossings.
     - minor
     - A turnaround byte between address and data.
     - spi_cases
   * - O5
     - With one shared row address a window starting at index 4a + 1 needs
       257 reads.
     - minor
     - Each bank has its own address, and banks below the start's
       remainder read the next row.
     - search_buffer
   * - L1
     - With all four scan clocks in phase at capture, the whole core and
       all four trees switch on one edge, two to four times the charge of a
       shift edge.
     - serious
     - One group is pulsed per capture, at least one test period after
       group 3's last shift edge. The capture SDC still times all four in
       phase.
     - capture-mode timing, capture and shift checks in the scan
       simulation
   * - L2
     - With events every tick and the core held in reset, the FIFO write
       pointer runs on and the read side later sees overwritten words. The
       port also took transfers while its logic was in reset.
     - serious
     - The intake is reset as a unit. Both FIFO sides are held until both
       domains are out, events offered meanwhile are counted, and either
       reset restarts the timeline.
     - evt_reset, core_reset
   * - L3
     - The first search after reset reads schedule words never written, and
       the first histogram adds onto power-up contents.
     - serious
     - A written-entry count masks unwritten indices, both histogram halves
       are cleared after each flush, and markers are dropped and counted
       until that is done.
     - four-state simulation after reset, core_reset
   * - L4
     - A two-entry write buffer that yields only when full stretches a
       search to 258 cycles at 128-cycle marker spacing, and an entry can
       stay out of the SRAM across back-to-back searches.
     - serious
     - Markers at least 260 cycles apart, a four-entry buffer that drains
       between searches, no yield inside a search except on overflow, and
       forwarding from the buffer.
     - workload, search_buffer
   * - L5
     - A reset synchroniser on ``spi_sclk`` shifts the first write after
       reset, a read without turnaround returns wrong bits, and a write
       ending during core reset is lost without trace.
     - serious
     - The slave's counter and shift register are reset asynchronously by
       ``spi_csn`` high or ``rst_n`` low, reads have a turnaround byte and a
       ready flag. The register file is not reset by a core soft reset and
       leaves ``rst_n`` long before a frame can end, so no write is lost and
       no flag is needed.
     - spi_cases, core_reset
   * - B1
     - Between 17 and 21 lanes a 64-alignment sweep still takes four marker
       periods, so lanes added to reach 31,000 cells add no speed.
     - serious
     - Offsets are taken modulo the symbol length and a sweep covers
       min(64, 16 + G) alignments, so every added lane shortens
       acquisition. NUM_LANES stays within 8 to 24, nearest 31,000 cells.
     - cell count per unit from the first synthesis in runs/, sweep
   * - B2
     - At the fast corner into 10 pF the forwarded clock pad rises in
       1.91 ns and the data pad falls in 1.47 ns, about -0.57 ns of hold
       slack at the pins with 5% derates.
     - minor
     - About 1 ns of fixed delay on the data outputs, or the forwarded
       clock taken from an earlier tap, in the port budget.
     - output hold on ``res_data`` at the fast corner in sign-off timing
   * - B3
     - The input pad's falling arc is 0.7 to 1 ns at the slow corner, so
       falling data arrives later than budgeted and the clocks' high phase
       stretches to about 5.5 ns.
     - minor
     - Port budgets use both arcs, and no path on ``core_clk`` or
       ``evt_clk`` uses a half cycle.
     - slow-corner sign-off timing of the event port and SPI output

Second review of the plan
-------------------------

A second review worked the interface rules through the correlator, the
NCO, the SPI slave and the intake. Each case is now settled in
*Owyhee-RTR interface* and in the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - Case
     - Failing case
     - Outcome
     - Covered by
   * - R1
     - A marker cut by a change of lane offsets sits at the same place in
       every dwell, since dwells last one marker period, so it is cut in
       every sweep.
     - After a failed sweep the last dwell keeps its base for 32 more
       symbols. A change voids one lane symbol, so 32 positions are cut and
       a shift of 32 makes the marker whole in the next sweep, given
       ``frame_symbols`` of at least 64.
     - sweep, model self-test
   * - R2
     - The strobe epoch alone ignores the lane's offset, so the reported
       epoch is off by up to one symbol depending on the alignment that
       found the marker.
     - The received marker epoch is the NCO boundary epoch ``B(m + 1)``
       plus the lane offset times ``floor(SYMBOL_PERIOD / S)``.
     - low_rate_dark, model self-test
   * - R3
     - The strobe follows the intake's worst-case latency, so photons of
       the next symbols are already filed when it arrives, and a lane with
       one open symbol mixes them.
     - The strobe carries the symbol count, lanes file photons by
       offset-corrected count, and later symbols stay open until their own
       strobe.
     - demap_fast, low_rate_dark
   * - R4
     - When ``rst_n`` is released in the middle of a frame, the slave
       starts counting at a wrong bit.
     - After ``rst_n`` is released the slave stays in reset until
       ``spi_csn`` has been high, so the cut frame is ignored.
     - spi_cases
   * - R5
     - A negative phase correction moves the count back over a boundary,
       and the boundary's strobe is issued twice.
     - One strobe per count, issued only when the count passes the highest
       count already issued.
     - model self-test, workload with the loop on
   * - R6
     - ``evt_clk`` stops and restarts without a reset, and later epochs are
       extended against a copy that ran on.
     - A detected slip is an intake reset. Events are discarded, the copy
       is reloaded, and the schedule, histograms and loop lock are flushed
       before events are accepted again.
     - timeline_slip

Review of the layout
--------------------

A review of the routed layout and its records (runs 7 to 9) raised five
findings. Each was worked at its cause, and the records give the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - Finding
     - Observation
     - Outcome
     - Record
   * - F1
     - The band above the histograms and the NW and NE corners carry no
       cells while the south band is packed well above the core's 52%.
     - The cause is the placement density target (0.55) against free bins
       29% filled, not the macro placement. A revised macro placement and a
       lower target (0.45) were each taken through routing and not adopted:
       the first left the spread as it was, and both took the falling-edge
       ``spi_miso`` register past the 3.5 ns insertion limit.
     - ``runs/r12_floorplan.rst``, ``runs/r15_density_probe.rst``
   * - H1
     - The worst shift and capture hold path read +0.006 ns in the flow's
       final report and +0.106 ns in sign-off.
     - 96.6 ps of the difference is the kit's newer cell Liberty, 3.3 ps the
       capacitance scaling. The final report now reads the platform's
       Liberty with sign-off's scaling and gives the same figures; the hold
       repair margin is 0.1 ns.
     - ``runs/r10_hold_correlation.rst``
   * - P1
     - The core ring was joined to the pad ring's supply bus on the west
       and east sides only.
     - Each of the twelve core supply pads now reaches the ring by a strap
       of its own: nine got a new joint, within the top metals' width and
       cut rules, and three had one. Sign-off's drop fell from 0.315% to
       0.230%.
     - ``runs/r11_pad_joints.rst``, ``runs/r14_release.rst``
   * - D1
     - The plan gave a 2,143 um core, a 2.91 mm die and estimated cells per
       unit.
     - The plan gives the sizes as built, printed from the layout by
       ``scripts/plan_sizes.tcl``, and the corrected planned size of about
       44,000 cells at 8 lanes.
     - ``doc/plan.rst``
   * - V1
     - The hand-off SPEF used typical rules for both corners, since the
       minimum and maximum rule sets gave 2.3 and 2.9 times the
       capacitance.
     - Those sets describe conditions around a nominal set 2.63 times the
       reference set; the SPEF corners now take the reference rules scaled
       by 1.12 and 0.88 as sign-off scales them, and their slacks equal
       sign-off's within 5 ps.
     - ``runs/r13_views.rst``

Review of release 1.1's floorplan, clock entry and decap
--------------------------------------------------------

Release 1.1 changes the layout only: the SPI clock at its pads, a new
macro placement and density target, and decap. Before the release layout
was run, the changed sections of the plan were reviewed against the
requirements by working the SPI register's insertion, the shift groups'
skew and hold, the trunks, the free area and the decap through them. Each
finding below has its failing case as the review gave it, and the outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Summing the parts of the slave's scan clock path on paper (trunk
       to the centre 0.95 ns, four branch buffers 0.52 to 0.82 ns, two
       delay cells, the SPI mux and tree) gives 3.28 to 3.89 ns in shift,
       late for group 0 (2.91 to 3.17 ns) and possibly for 3.5 ns. The
       balancing step adds delay only when the slave is early, so a late
       slave would pass unnoticed.
     - serious
     - The layout measures the path instead: the branch adds 0.3 ns, not
       0.5 to 0.8, and no delay cell was needed, so the slave's registers
       see 2.63 to 2.65 ns in shift inside group 0's 2.55 to 2.77 ns. The
       balancing step now fails when the slave ends more than 0.3 ns late,
       and it runs after the ``spi_miso`` inverter has moved to the mux
       output, so that it sees the mux's final load.
     - clock check, run 17 and run 18
   * - R2
     - The decap budget took 2% of static drop where both rails may drop
       2% each. With 3% for regulation and 5% for droop the cells could
       see 1.056 V, below the 1.08 V corner.
     - serious
     - The budget counts both rails: 10% less 4% static and 3% regulation
       leaves 3% (36 mV), which needs 8.1 nF for a shift edge and 8.4 nF
       for a functional cycle.
     - plan, *Decoupling capacitance*
   * - R3
     - The decap was sized but never shown to fit, and the decap step
       passed whatever it placed. The row gaps hold at most 5.8 nF.
     - serious
     - The plan sets the need against what fits. The decap is as large as
       the rows allow with the hold buffers' room kept (4.90 nF on
       release 1.1), and its droop of 5.0 to 5.1% exceeds the 3% budget
       if both rails sit at their static limit, but not at the static
       drop the layout has. The step fails below 4.5 nF. Open: no decap
       need per tile is set.
     - run 17, run 18
   * - R4
     - With the slave in group 0, the SPI muxes of groups 1 to 3 clock
       nothing, yet they and a 2.3 mm ``spi_sclk`` trunk of three
       ``sg13g2_buf_16`` were kept. Every cell must serve the function.
     - serious
     - The scan stitch removes every test clock mux left without
       registers, with its net, and the trunk is gone.
     - run 17
   * - R5
     - The claim that a density target of 0.45 keeps every bin under 0.55
       does not follow, since release 1.0's peak bin stood at 1.24 times
       its target and the tree and repairs add 16%.
     - minor
     - The claim is dropped. The target is judged on the measured bin
       map, overflow and timing (peak 65.6%, std dev 19.9%, 13 tracks).
     - run 17
   * - R6
     - The falling-edge register's offset holds only for fast board edges
       on ``spi_sclk``: the pad's falling arc grows by about 0.53 ns per
       nanosecond of input fall time.
     - minor
     - The integration notes state the edge that the figures assume and
       the fall time up to which the domain's skew holds.
     - ``doc/integration.rst``
   * - R7
     - A functional cycle is sized on the workload's mean power, while
       droop follows the heaviest cycles.
     - minor
     - None yet. No time-based power run is made, and the plan says so
       and gives the vectorless bound (120 mV).
     - open
   * - R8
     - The spare sites at each gap's end fit one ``sg13g2_buf_1`` only, and
       their sum is several times the 8% that hold buffers may take.
     - minor
     - The plan names ``sg13g2_buf_1`` as the ECO's usual hold buffer. The
       spares stay in every gap, because the ECO's buffers go beside
       registers anywhere in the core (4,161 on release 1.1, none left
       unplaced).
     - run 17
   * - R9
     - Utilisation reads 51.4% against the planned 52%, and the plan did
       not say whether decap counts.
     - minor
     - The plan gives the measured figure and leaves decap and fill out of
       it, as sign-off does.
     - plan, *Size*

Review of the production test plan
----------------------------------

The production test of release 1.2 (*Owyhee-RTR plan*, *Production test*,
with the scan protocol of *Owyhee-RTR integration notes*, *Scan test*) was
reviewed before the pattern tools were written. Faults on real instances
of release 1.1's final netlist (414,090 uncollapsed faults on 207,045
signal pins) were worked through the fault model, the classes, the STIL
protocol and the planned validation, and the counts below come from a
structural trace of that netlist, not from a fault simulation. Only
findings with a failing case were kept.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``rst_n`` is high for the whole test, so a stuck-at-1 on any
       register's ``RESET_B`` (for example
       ``u_core.u_corr_bank.g_close[0].stage_epoch[34]$_DFF_PN0_``) can
       never be seen, and the plan puts it among the tied or blocked
       faults outside the denominator. In release 1.1 that is 9,321
       ``RESET_B`` pins on the reset tree and 1,749 cells whose only loads
       are ``RESET_B`` pins, about 12,800 faults or 3.1% of all, three
       times what the 99% target leaves. A register that never resets
       would pass the test.
     - serious
     - In test mode every reset synchroniser is bypassed, so ``rst_n``
       reaches every ``RESET_B`` directly. The protocol gets a reset
       procedure: after a load, with ``scan_en`` low and every clock low,
       ``rst_n`` goes low for one period and high again at least one
       period before the next shift edge, and the unload expects 0 in
       every register with a reset. ``rst_n`` leaves the list of test
       constants, and the conventions and the integration notes say so.
     - make atpg, make patterns-check, make patterns-inject
   * - T2
     - A fault whose only load is an SRAM input can only be
       ATPG-untestable, and that class stays in the denominator. Release
       1.1 has 1,776 such macro pins (1,364 on tie cells) and 808 cells
       that feed nothing else, such as the hold delays ``hold16003``,
       ``hold16004``, ``hold16005`` and ``hold16051`` before ``B_DIN[5]`` of
       ``u_core.u_range_match.u_hist.g_half[0].u_ram.u_sram``. That is
       about 6,800 faults, 1.6% of all, so test coverage tops out near
       98.3% and 99% is met only if these faults are put in a class they
       do not belong to.
     - serious
     - The plan derives this ceiling and states the class: a fault that
       reaches nothing but SRAM pins is ATPG-untestable with the reason
       ``sram_blackbox``. The 99% target applies to the faults outside
       that group, and the total test coverage and the group's size are
       reported beside it for the later memory test.
     - make atpg (counts by class and reason), make atpg-selftest (a
       hand-counted case with a macro's input cone)
   * - T3
     - Some faults fit two classes whose coverage counting differs.
       ``A_DOUT[5]`` of the same macro drives only pin ``B2`` of
       ``u_core.u_range_match.u_hist._3309_`` (``sg13g2_a22oi_1``), whose
       ``B1`` is low while ``test_mode`` is high. That fault is blocked
       (outside the denominator) and is also behind the SRAM
       (ATPG-untestable, inside it). The 320 ``A_DOUT`` pins, about 190
       buffers and the bypass gates' array inputs give about 2,000 such
       faults, half a percent of coverage. A stuck-at-1 on a ``RESET_B``
       and a stuck-at-0 on the ``core_clk`` pad's output are likewise
       both tied and blocked.
     - moderate
     - The conventions give the classes an order of precedence (tied,
       unused, redundant, blocked, ATPG-untestable), limit blocked to
       faults that ``test_mode`` or the held functional clock pins
       decide, and class the array side of each wrapper's bypass as
       ATPG-untestable with the reason ``sram_blackbox``. The fault list
       carries the reason for each.
     - make atpg-selftest (one case of each overlap, counted by hand),
       make atpg
   * - T4
     - Detected by implication is granted by a list, and the list admits
       faults that no pattern detects. In 103 registers of release 1.1,
       ``D`` and ``SCD`` hang on one net, because the stitch followed a
       functional shift pair. In
       ``u_core.u_corr_bank.g_close[0].stage_epoch[34]$_DFF_PN0_`` both
       are on ``net19977`` (``last_epoch[34]`` through ``hold19990``).
       A stuck-at-0 on its ``SCE`` is scan enable in its shift polarity,
       yet the register then loads the same value in shift, and a
       stuck-at-1 changes nothing in capture. Both faults are redundant
       (206 in all). Elsewhere an ``SCE`` stuck-at-0 fails the chain test
       only at a shift edge where ``D`` differs from ``SCD``, and the
       stuck-at-1 needs a capture pattern. A clock gate's ``SCE``
       stuck-at-0 fails the chain test only where its ``GATE`` is low
       during the flush.
     - moderate
     - A fault is implied only if a fault simulation of the chain test
       with that fault detects it, and the list then gives only its
       reason. Scan enable faults on registers whose ``D`` and ``SCD``
       share a net are classed redundant by that structure. The plan
       states which polarity of a scan enable branch the chain test
       covers.
     - make atpg, make patterns-inject (implied faults against the chain
       test), make atpg-selftest (a shared-net pair and a gate held
       enabled by the flush)
   * - T5
     - A systematic error in the generator's fault simulator that touches
       1% of the detected faults (for example the clock gates' latches,
       or one capture group) escapes 100 random draws with a probability
       of 0.99 to the 100th power, 37%. The 206 faults of T4 are 0.05% of
       all and would be drawn with a probability of about 5%. The plan
       also does not say whether implied faults are drawn.
     - moderate
     - The draw is stratified. At least 20 faults are drawn per class and
       reason and 25 per capture group, and every fault is injected on
       the small structures that the protocol rests on: the 140 clock
       gates' ``GATE`` and ``SCE`` pins, the test clock and reset bypass
       muxes, the eight scan-out muxes with their paths to the pads, and
       the 16 scan-in and scan-out pads. Implied faults must fail the
       chain test. The planted error in the self-test touches one such
       small structure alone.
     - make patterns-inject, make patterns-selftest
   * - T6
     - The conventions place ``V1`` of each capture procedure at least one
       period after the last shift edge, but it begins 10 ns after group
       3's last edge, at 30 ns of the last shift vector. ``scan_en`` then
       falls with nothing timing it, since each mode's constraints hold
       it constant. The delay-annotated run, with two capture patterns,
       exercises at most two of the four capture procedures.
     - minor
     - An idle vector with every scan clock low and ``scan_en`` high
       follows the last shift vector, so the stated period exists.
       ``make patterns-sdf`` simulates one capture pattern of each group
       at the slow and the fast corner.
     - make patterns-sdf

Each fix went into the pattern tools before the patterns of release 1.2
were made, with these outcomes (run 20). T1: the reset pattern detects
15,014 faults, the clear pins and the reset tree stuck inactive among
them. T2: the 7,210 faults behind the SRAMs stay ATPG-untestable inside
the denominator, and the report gives the coverage outside them (99.9877%)
beside the official 98.2118%. T3: the order adopted is tied, unused,
blocked, redundant, ATPG-untestable, so the array side of each bypass,
which ``test_mode`` holds, is blocked rather than ATPG-untestable as the
finding proposed. T4: of 12,965 scan enable and scan path select faults,
a simulation of the chain test confirms 10,890 as implied; 204 on shared
``D`` and ``SCD`` nets are redundant, the loads after the reset pattern
detect most of the rest, and 33 stay undetected. The same simulation
found that the select of the ``res_data[1]`` and ``[2]`` test muxes stuck
at 0 passes the last cell of another chain, which the same flush in every
chain hides; those faults are now detected in capture. T5: the draw is
stratified and every fault on the listed structures is injected. T6: each
load ends with an idle vector, and the timed simulation runs one capture
pattern of each group and the reset pattern at both corners.

Review of the memory test plan
------------------------------

The memory test of release 1.3 (*Owyhee-RTR plan*, *Memory test*, and
*Owyhee-RTR interface*, *Memory test*) was reviewed before its RTL. We
worked the cases below through the controller, the collars, the fold, the
scan protocol and the SPI rules, using release 1.2's RTL of the wrappers,
the schedule, the histogram, the register file and the core, the kit's SRAM
models and netlists, and the slow-corner Liberty of the SRAMs and the
standard cells. Nothing was simulated, and every delay and energy below is
an estimate from those tables. Where a worked case needs a fix from the
first table, the fix is assumed in the second.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The compare registers sit in the wrappers, which are instantiated
       in ``sched_store`` and ``range_match``, and both units take
       ``core_rst_n``. The run holds that reset low from the cycle after
       the start until ``done``, so a wrapper's fail flag and failing bit
       are cleared in every cycle of the run. With a bit of bank 2 stuck
       in the array, ``MBIST_STATUS`` still reads 0x0002 at the end and
       every macro passes. Left without a reset, the flag takes the
       macro's unknown output at power-up, before any read.
     - serious
     - The wrapper's compare registers are cleared by the register
       file's reset (``rst_n`` alone, synchronised), never by the core
       reset, and load only in the cycle that follows a test read. The
       plan says so under *Collars and compare*.
     - bench run mbist with a bit forced in an array, four-state reset
       simulation
   * - M2
     - The compare is registered in the cycle after the read, so its path
       starts at the macro's clock-to-output (7.27 to 7.41 ns at the slow
       corner for the 1024x64 and 1024x32 macros at light load). The
       architecture allows only the bypass multiplexer in that cycle and
       leaves about 1.4 ns for skew and OCV. The compare adds an
       exclusive or and a 64-input reduction (``sg13g2_xor2_1``,
       ``nor4``, ``nand4``, ``nor4`` at 0.2 to 0.65 ns each at 23 fF),
       about 1.2 to 2.2 ns for the flag alone, and then the lowest-bit
       encoder, so the path fails setup by about 1 ns. The plan also does
       not say whether the comparator takes the array's output or the
       read data after the bypass. Taken from the array, it captures an
       unknown value into scan registers in every capture of group 0.
     - serious
     - The read word is registered at the macro's pins after the bypass
       multiplexer (320 new registers, since the functional pin registers
       are in core reset and hold only 60 of the schedule's 64 bits). The
       compare and the flag are registered in the next cycle, and the
       lowest failing bit in the one after, or in the controller. The
       latency from a read to the controller, the 20,485-cycle figure and
       the rule that ``done`` rises only after the last read's result is
       recorded are written down once in *Owyhee-RTR interface*.
     - sign-off timing (``func``, slow corner), bench run mbist with a
       fault at address 1023 of element 5 of the checkerboard, the last
       read
   * - M3
     - The release exists to lift test coverage to 99%, but the fold
       leaves most of run 20's SRAM-only faults where they are. Run 20
       counts 405,961 faults in the coverage and 7,259 not covered, and
       99% allows 4,059. Of the 7,210 SRAM-only faults, 2,188 are on
       macro pins and stay untestable by design, so at least 3,200 of the
       other 5,022 must become observable. Most are hold delays, and run
       20 shows where the hold repair puts them: the delays before
       ``B_DIN[5]`` (``hold16003`` to ``hold16005``, ``hold16051``) are
       behind the bypass's tap although the data pins have been observed
       since release 1.1. The fold's tap at the collar's output is a tap
       of the same kind, so it recovers the address and enable drivers,
       a few hundred faults, and coverage stays near 98.3%. The plan gives
       no figure for release 1.3.
     - serious
     - The plan derives the expected coverage from run 20's breakdown and
       picks one of two ways. Either the fold taps the macro's input nets
       after the hold delays and repair buffers (the fold's cells moved
       onto the net at the pin after each repair, which changes no logic
       because those cells only copy their input), or the faults that the
       memory test detects are counted in a class of their own, shown by
       injecting them into bench run mbist on the netlist, with the
       coverage rule changed to say so.
     - make atpg (coverage and class counts), make patterns-inject
   * - M4
     - The plan does not say what the data bus carries in a read cycle.
       If it carries the expected value, a schedule bank whose
       ``A_WEN`` pin is stuck at 1 turns every read into a write-through
       (``A_REN`` is high on reads), which writes the expected word and
       returns it. All six elements pass, while in function every search
       read overwrites the entry. The fault lies between the fold's tap
       and the pin, so scan does not see it either.
     - moderate
     - In a read cycle the controller drives the complement of the
       expected value, which in March C- is the element's write value
       (and 1 in element 5 with ``v`` = 0). The stuck write enable then
       fails in element 1 at address 0, bit 0 (``MBIST_FAIL`` high word
       0x000A, low word 0x0000 for bank 2). *What stays untested* adds
       the enables stuck at their active value (``A_MEN`` on every
       macro, ``A_REN`` of a bank), which neither the test nor the
       function shows.
     - bench run mbist with ``A_WEN`` of bank 2 forced to 1
   * - M5
     - The controller's clock gate opens only for an accepted start, a
       run and the reset. With ``intake_enable`` set and no run, a write
       of ``mbist_start`` is refused, but the gate stays closed and
       ``rejected``, a controller register, is never set, against
       *Requests that meet*.
     - moderate
     - The gate opens for every write of ``mbist_start`` and for the
       reset. The start's acceptance is decided inside the gated domain.
     - bench run mbist (a start with ``CTRL`` = 0x0001, then a second
       start during a run)
   * - M6
     - The checkerboard ``v ^ j[0] ^ a[0]`` is a logical pattern. The
       kit's netlists of both macros decode ``A_ADDR[9:2]`` into 256 word
       lines and ``A_ADDR[1:0]`` into the four bit-line pairs of each data
       bit (two columns, top and bottom half). Words ``a`` and ``a + 4``
       are then vertical neighbours and hold the same value in both
       backgrounds, and since each bit spans four columns, the ``j[0]``
       term does not alternate the physical columns. No cell has opposite
       values above and below it, which is what the background is for.
     - moderate
     - The background follows the physical row and column:
       ``v ^ a[2] ^ a[c]``, where ``a[c]`` is the address bit that picks
       the column, independent of ``j``. The plan cites the macro's
       netlist for the mapping, and the choice of ``c`` is checked
       against the macro's layout before the RTL is written.
     - bench run mbist (the written words against the model)
   * - M7
     - In the test every macro makes one access a cycle, half reads and
       half writes. The slow-corner Liberty gives 86.2 and 68.0 pJ a
       write and a read for the 1024x64 macro and 46.0 and 36.1 pJ for
       the 1024x32, so the six macros draw 391 pJ a cycle (39.1 mW),
       more than the workload's whole core (32.6 mW in run 14, clock tree
       included). With the clock tree (9.9 mW) a cycle draws about
       490 pJ, 453 pC, which droops the 4.90 nF of decap by about 93 mV
       against 62 mV for the workload and the 36 mV budget. The static IR
       check runs at 1.25 times the workload, 41.3 mW, below the test's
       own load. The plan names the load but gives no figure or check.
     - moderate
     - The plan gives this estimate, the static IR and current density
       checks take 1.25 times the memory test's load where it exceeds
       the workload's, from bench run mbist's activity, and the droop
       table gets a row for it. If the droop is not accepted, the test
       runs the schedule pair and the histograms on alternate cycles at
       twice the test time.
     - make ir-func, make current-density, bench run mbist (activity)
   * - M8
     - The enables are gated with ``~scan_en``, which holds them off in
       shift only. In a capture of group 0 every macro makes an access
       from the random load: up to 509 pJ on that edge (four writes and
       both histogram ports), beside the group's own 314 pJ of a shift
       edge. The gate's ``scan_en`` input stuck at its passing value is
       seen by no pattern, since shift observes no functional path, and
       the arrays are then accessed on every group 0 shift edge.
     - minor
     - Gate the enables with ``~test_mode``. The memory test runs with
       ``test_mode`` low, scan never reaches an array, and the gate's
       second input is held by ``test_mode`` (blocked) instead of
       undetected.
     - make atpg (class of the gate's faults), make test-power
   * - M9
     - The plan argues that a single stuck-at fault changes one input of
       each fold gate at most. If the controller forms the checkerboard
       data from its address bit 0, the net of that bit reaches both
       ``A_DIN[0]`` and ``A_ADDR[0]`` and cancels in fold bit 0 (and in
       bit 10 of a histogram through ``B_ADDR[0]``). The fault still
       shows in bits 2 to 8, so it is detected, but the stated rule is
       wrong.
     - minor
     - The plan states the rule as it holds: every net that reaches the
       fold changes exactly one input of at least one fold gate. The
       controller registers its data bits, so no net is shared between a
       data pin and the address bit folded into the same bit.
     - make atpg, make patterns-inject (that net)
   * - M10
     - A core soft reset written five cycles before ``done`` starts its
       16 cycles, so the datapath leaves reset 11 cycles after ``done``
       rises, while *Start and the core reset* says it restarts when
       ``done`` rises.
     - minor
     - The datapath leaves reset at the later of ``done`` rising and the
       end of the soft reset's 16 cycles.
     - bench run mbist (soft reset in the last 16 cycles)
   * - M11
     - ``rst_n`` low during a run switches the collars and clears the
       functional enables asynchronously, at any point of the macro's
       1 ns hold window, so the word accessed in that cycle may be
       corrupted. The interface says the macros keep what the run wrote,
       which no port can show and which is not assured.
     - minor
     - The interface says the contents are undefined after ``rst_n`` and
       unused, because the schedule's count restarts at 0 and both
       histogram halves are cleared before use.
     - bench run mbist (``rst_n`` in mid-run, then a marker ranged)
   * - M12
     - *Owyhee-RTR integration notes* still say that each wrapper hands its
       write data to the read side and that the arrays are not tested,
       and give the tester no memory test. The tester needs the clocks
       (``core_clk`` at 100 MHz, ``test_mode`` low, ``evt_clk`` not
       needed for the test), the SPI sequence, the wait and the passing
       value.
     - minor
     - *Scan test* and *Production test patterns* describe the fold, and a
       new section gives the sequence: release ``rst_n``, write 0x0001
       to ``MBIST_CTRL``, wait at least 205 us, read ``MBIST_STATUS``
       (0x0002 passes) and on a failure ``MBIST_FAIL``, low word first.
     - integration notes
   * - M13
     - *Production test* says that ``make atpg`` fails if any fault is
       left undetected, while run 20 ends with 33 undetected faults and
       the target's rule fails only on the coverage outside the
       SRAM-only faults.
     - minor
     - The plan states the rule that ``make atpg`` applies, and the
       memory test's effect on the counts (M3).
     - make atpg

Cases that hold
~~~~~~~~~~~~~~~

These cases give a defined outcome once the fixes above are made, and
they are the expectations that the testbench checks. Macro numbers and
the layout of ``MBIST_FAIL`` are those of *Owyhee-RTR interface*,
*Memory test*.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Covered by
   * - ``A_ADDR[3]`` of bank 2 stuck at 0 between the collar and the
       macro
     - Element 0 writes words 8 to 15 of every block of 16 into words 0
       to 7. Element 1 writes 1 at address 0, then reads address 8 from
       that word and gets 1. The first failure is background 0, element
       1, address 0x008, bit 0. ``MBIST_FAIL`` reads 0x0008 and 0x000A,
       and ``MBIST_STATUS`` reads 0x0406 after ``done``.
     - bench run mbist
   * - The same pin stuck at 1
     - Addresses 0 to 7 reach words 8 to 15, and element 1 writes 1 into
       word 8 at address 0, so the read of address 8 fails. The record is
       the same as for stuck at 0.
     - bench run mbist
   * - Histogram half 0, 0x011 and 0x111 on one row of the port B decoder
       (writes to 0x111 land in 0x011)
     - The cell of 0x111 is never written, and port A reads it. It fails
       in element 1 at 0x111 if it holds a 1 (``MBIST_FAIL`` 0x0111 and
       0x000C), otherwise in element 2 at 0x111, bit 0 (0x0111 and
       0x0014). With the other order (writes to 0x011 land in 0x111) it
       fails in element 1, at 0x011 or at 0x111. ``MBIST_STATUS`` reads
       0x1006.
     - bench run mbist
   * - The same pair on the port A decoder
     - Reading 0x111 from the row of 0x011 fails in element 1 at 0x111,
       bit 0. Reading 0x011 from the row of 0x111 fails in element 3 at
       0x011, bit 0 (``MBIST_FAIL`` 0x0011 and 0x001C).
     - bench run mbist
   * - ``A_MEN`` or a bank's ``A_REN`` stuck at 0, ``A_WEN`` stuck at 0
     - Reads return the output of the last read or nothing is written,
       so the word at address 0 fails in element 1 or, if it holds 0, in
       element 2.
     - bench run mbist
   * - A start while an event is offered every cycle, ``CTRL`` = 0
     - Accepted. From the next cycle events are held off and counted in
       ``EVENTS_HELD`` (about 20,485 in one run, modulo 2\ :sup:`16`).
       After the run the timeline restarts and events are discarded until
       ``timeline_valid``.
     - bench run mbist
   * - A second start during a run, a start with a ``CTRL`` enable
     - ``rejected`` is set, nothing else changes, and the run still ends
       20,485 cycles after its own start. A start in the cycle in which
       ``running`` reads 0 again is accepted.
     - bench run mbist
   * - ``rst_n`` low during a run
     - ``MBIST_STATUS`` and ``MBIST_FAIL`` read 0. After the restart the
       first marker is ranged against markers written after the reset
       only.
     - bench run mbist
   * - Core soft reset or ``evt_soft_reset`` during a run
     - The run goes on and its record is unchanged.
     - bench run mbist
   * - ``MBIST_STATUS`` read over SPI while the controller changes it
     - The register file samples the word in one core cycle, between the
       address byte and the ready flag, so ``running`` and ``done`` are
       never both 1. ``MBIST_FAIL`` changes once per run, and its low
       word takes the snapshot, so a read before the first failure gives
       0 in both words.
     - bench run mbist
   * - Scan capture with the controller's state random, the collars
       selecting it
     - ``core_soft_reset`` is masked by ``test_mode`` in the register
       file, so no loaded value reaches a reset. The macros may be
       written at the capture edge of group 0, and every read side takes
       the fold, so no unknown value is captured (M2 puts the comparator
       after the bypass). The power of that edge is M8.
     - make scan-sim, make patterns-check
   * - Stale contents after a run
     - The banks hold the checkerboard with ``v`` = 0. The write count
       restarts at 0 and masks every index not written since, so no
       stale word is read as a marker epoch. Both histogram halves are
       cleared (1,024 cycles) before a marker is accepted, and a marker
       during the clear is dropped and counted.
     - bench run mbist (a marker ranged after the run)
   * - The collar on the paths into the macros
     - The macros need no setup on address and data at the slow corner
       (-0.1 to -1.3 ns) and 0.4 to 1.2 ns of hold. A multiplexer of
       about 0.3 ns leaves about 8 ns of setup slack on a register to pin
       path, also with the controller's bus buffered across the core, and
       takes part of the hold delay.
     - sign-off timing
   * - The run time
     - March C- makes 10 operations an address, 10,240 a background and
       20,480 for both, 204.85 us with the five cycles of start and end.
       M2 adds the compare stages to the five cycles.
     - bench run mbist

Each fix went into the RTL, the flow and the tests of release 1.3, with
these outcomes (run 22 and its patterns). M1: the wrappers' fail registers
clear on the register file's reset alone, and the bench's planted faults
each report their macro. M2: the read word is registered after the bypass
and compared a cycle later, and the compare path meets setup at the slow
corner (functional setup +0.684 ns over the whole chip). M3: the ECO moves
every fold tap onto the net of the pin that it copies, 431 of 432 end
there, and the pattern set reaches 99.0530% test coverage with what scan
can't observe kept in the denominator. M4: a read drives the complement of
the expected word, and the bench's stuck write enable fails. M5: the
controller's clock gate opens for every start. M6: the checkerboard is
``v ^ a[0] ^ a[2]``. M7: the memory test's power (54.71 mW at the slow
corner in run 25, 39.14 mW of it in the SRAMs) is the largest load, and
static IR and current density are checked at 1.25 times it. Its droop on
the decap alone is 107 mV (8.9%), against 36 mV of budget, and stays open,
since the test has not been slowed to alternate cycles. M8 is not adopted: gating the
enables with ``test_mode`` would hold the enable pins at 0 in every
capture, so the fold would observe no enable logic; the enables are held
off in shift alone, and a capture of group 0 may access a macro once. M9:
the RTL keeps a combinational data bit, formed from the address and
element registers, so a fault on address bit 0 or 2 can cancel in fold
bit 0 of a checkerboard word and shows in the data bits that carry no
address; the fault injection of every fold and collar select cell passed. M10: the datapath
leaves reset at the later of ``done`` and the end of a soft reset. M11: the
interface says the arrays' contents are undefined after ``rst_n`` during a
run. M12: the integration notes give the tester the memory test's sequence.
M13: the plan states the rule that ``make atpg`` applies.

The review's case of a start in the run's last cycle was settled by the
interface: the controller decides a start one cycle after the register
file applies it, so a start applied in the cycle before ``done`` reads 1 is
accepted.
