Owyhee-RTR integration notes
============================

Owyhee-RTR is a flat IHP SG13G2 die of 3,046.74 um square with a ring of
68 pads: 48 signal pads, six core VDD and six core VSS pads, and four
IOVDD and four IOVSS pads. The core runs at 100 MHz from ``core_clk``. It
takes the TDC's event words on a source-synchronous port at the south-west
corner, sends its results with a forwarded clock on the east side, and is
set up over SPI from the north side, where the reset and test pins also
sit. These notes give what the board, the package and the tester need. The
behaviour at the ports and in the registers is specified in *Owyhee-RTR
interface*, and the design is explained in *Owyhee-RTR plan*.

Every figure taken from the layout names the run that gave it
(``runs/runs.rst``). The layout is that of release 1.1 (commit
``6bf4e56``), which the whole sign-off run 18 judged from a clean
checkout. It keeps release 1.0's pad ring, pinout and outline, so the
pad and pin figures of earlier runs still hold. Figures of runs 8 and 9
date from before each core supply pad got its own joint to the core ring
(run 11). Pad cell data come from the kit's pad Liberty.

Pinout
------

Every pad's pin is its 70 um bond pad on TopMetal2, placed outside the pad
cell with its centre 105 um in from the die edge. The tables give the bond
pad centres from the final DEF of run 8, with the origin at the die's
lower-left corner. North and south are numbered from west to east, east
and west from south to north, and the pads of a side are spaced evenly
between the corner cells (``flow/pad_ring.tcl``). A signal pad's instance
is ``u_pad_`` followed by the port name, with the bit index after an
underscore (``u_pad_evt_data_3``).

The kit's pad cells are used as they are:

=========================  =====  ========================================
Cell                       Pads   Use and Liberty data
=========================  =====  ========================================
``sg13g2_IOPadIn``         29     every input, 0.22 pF at the pad, input
                                  transition at most 3.5 ns
``sg13g2_IOPadOut16mA``    19     every output, 16 mA drive, delay tables
                                  up to 15 pF
``sg13g2_IOPadVdd``        6      core supply VDD
``sg13g2_IOPadVss``        6      core ground VSS
``sg13g2_IOPadIOVdd``      4      pad ring supply IOVDD
``sg13g2_IOPadIOVss``      4      pad ring ground IOVSS
=========================  =====  ========================================

South side, 13 pads at a pitch of about 185 um:

===  ===============  ===================  =========  =====  ===========
No.  Pad              Cell                 Direction  Drive  Centre (um)
===  ===============  ===================  =========  =====  ===========
1    ``core_clk``     ``sg13g2_IOPadIn``   in                413, 105
2    VDD              ``sg13g2_IOPadVdd``  supply            598, 105
3    VSS              ``sg13g2_IOPadVss``  supply            783, 105
4    ``evt_clk``      ``sg13g2_IOPadIn``   in                968, 105
5    ``evt_valid``    ``sg13g2_IOPadIn``   in                1153, 105
6    ``evt_data[0]``  ``sg13g2_IOPadIn``   in                1338, 105
7    ``evt_data[1]``  ``sg13g2_IOPadIn``   in                1523, 105
8    ``evt_data[2]``  ``sg13g2_IOPadIn``   in                1709, 105
9    VDD              ``sg13g2_IOPadVdd``  supply            1894, 105
10   VSS              ``sg13g2_IOPadVss``  supply            2079, 105
11   ``evt_data[3]``  ``sg13g2_IOPadIn``   in                2264, 105
12   ``evt_data[4]``  ``sg13g2_IOPadIn``   in                2449, 105
13   ``evt_data[5]``  ``sg13g2_IOPadIn``   in                2634, 105
===  ===============  ===================  =========  =====  ===========

West side, 16 pads at a pitch of about 150 um:

===  ================  =====================  =========  =====  ===========
No.  Pad               Cell                   Direction  Drive  Centre (um)
===  ================  =====================  =========  =====  ===========
1    ``evt_data[6]``   ``sg13g2_IOPadIn``     in                105, 395
2    ``evt_data[7]``   ``sg13g2_IOPadIn``     in                105, 546
3    VDD               ``sg13g2_IOPadVdd``    supply            105, 696
4    VSS               ``sg13g2_IOPadVss``    supply            105, 846
5    ``evt_data[8]``   ``sg13g2_IOPadIn``     in                105, 997
6    ``evt_data[9]``   ``sg13g2_IOPadIn``     in                105, 1147
7    ``evt_data[10]``  ``sg13g2_IOPadIn``     in                105, 1298
8    IOVDD             ``sg13g2_IOPadIOVdd``  supply            105, 1448
9    IOVSS             ``sg13g2_IOPadIOVss``  supply            105, 1599
10   ``evt_data[11]``  ``sg13g2_IOPadIn``     in                105, 1749
11   ``evt_data[12]``  ``sg13g2_IOPadIn``     in                105, 1899
12   VDD               ``sg13g2_IOPadVdd``    supply            105, 2050
13   VSS               ``sg13g2_IOPadVss``    supply            105, 2200
14   ``evt_data[13]``  ``sg13g2_IOPadIn``     in                105, 2351
15   ``evt_data[14]``  ``sg13g2_IOPadIn``     in                105, 2501
16   ``evt_data[15]``  ``sg13g2_IOPadIn``     in                105, 2652
===  ================  =====================  =========  =====  ===========

North side, 15 pads at a pitch of about 160 um:

===  =============  =======================  =========  =====  ===========
No.  Pad            Cell                     Direction  Drive  Centre (um)
===  =============  =======================  =========  =====  ===========
1    ``spi_sclk``   ``sg13g2_IOPadIn``       in                400, 2941
2    ``spi_csn``    ``sg13g2_IOPadIn``       in                561, 2941
3    ``spi_mosi``   ``sg13g2_IOPadIn``       in                721, 2941
4    ``spi_miso``   ``sg13g2_IOPadOut16mA``  out        16 mA  882, 2941
5    VDD            ``sg13g2_IOPadVdd``      supply            1042, 2941
6    VSS            ``sg13g2_IOPadVss``      supply            1202, 2941
7    ``rst_n``      ``sg13g2_IOPadIn``       in                1363, 2941
8    ``test_mode``  ``sg13g2_IOPadIn``       in                1523, 2941
9    ``scan_en``    ``sg13g2_IOPadIn``       in                1684, 2941
10   IOVDD          ``sg13g2_IOPadIOVdd``    supply            1844, 2941
11   IOVSS          ``sg13g2_IOPadIOVss``    supply            2005, 2941
12   ``scan_clk0``  ``sg13g2_IOPadIn``       in                2165, 2941
13   ``scan_clk1``  ``sg13g2_IOPadIn``       in                2326, 2941
14   ``scan_clk2``  ``sg13g2_IOPadIn``       in                2486, 2941
15   ``scan_clk3``  ``sg13g2_IOPadIn``       in                2647, 2941
===  =============  =======================  =========  =====  ===========

East side, 24 pads at a pitch of about 100 um:

===  ================  =======================  =========  =====  ===========
No.  Pad               Cell                     Direction  Drive  Centre (um)
===  ================  =======================  =========  =====  ===========
1    ``res_data[0]``   ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 370
2    ``res_data[1]``   ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 470
3    ``res_data[2]``   ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 571
4    ``res_data[3]``   ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 671
5    ``res_data[4]``   ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 771
6    ``res_data[5]``   ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 872
7    IOVDD             ``sg13g2_IOPadIOVdd``    supply            2941, 972
8    IOVSS             ``sg13g2_IOPadIOVss``    supply            2941, 1072
9    ``res_data[6]``   ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 1172
10   ``res_data[7]``   ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 1273
11   ``res_clk``       ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 1373
12   ``res_valid``     ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 1473
13   ``res_data[8]``   ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 1574
14   ``res_data[9]``   ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 1674
15   VDD               ``sg13g2_IOPadVdd``      supply            2941, 1774
16   VSS               ``sg13g2_IOPadVss``      supply            2941, 1874
17   ``res_data[10]``  ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 1975
18   ``res_data[11]``  ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 2075
19   ``res_data[12]``  ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 2175
20   ``res_data[13]``  ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 2275
21   ``res_data[14]``  ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 2376
22   ``res_data[15]``  ``sg13g2_IOPadOut16mA``  out        16 mA  2941, 2476
23   IOVDD             ``sg13g2_IOPadIOVdd``    supply            2941, 2576
24   IOVSS             ``sg13g2_IOPadIOVss``    supply            2941, 2677
===  ================  =======================  =========  =====  ===========

In the test modes ``evt_data[7:0]`` carry the scan inputs and
``res_data[7:0]`` the scan outputs, and ``res_clk`` carries group 3's scan
clock (see Scan test).

Board conditions
----------------

Clocks
~~~~~~

==================  ===============  =================================================
Clock               Frequency        Relationship
==================  ===============  =================================================
``core_clk``        100 MHz          the core's clock
``evt_clk``         100 MHz          forwarded by the TDC with the event words, from
                                     the same reference as ``core_clk`` at no known
                                     phase, and timed as asynchronous
``spi_sclk``        at most 10 MHz   asynchronous, low between frames
``scan_clk0..3``    25 MHz           test modes only, described under Scan test
``res_clk``, out    100 MHz          ``core_clk`` forwarded with the result port
==================  ===============  =================================================

``core_clk`` and ``evt_clk`` must come from one 100 MHz reference. The core
keeps its own copy of the event tick count and advances it once per
``core_clk`` cycle, and a difference of more than two ticks between the
copy and the event counter is taken as a timeline slip, which restarts the
timeline. Every register on these two clocks uses the rising edge only,
because the input pad's falling arc is up to 1 ns slower than its rising
one.

The SPI slave launches ``spi_miso`` on the falling edge of ``spi_sclk``,
so that edge's arc through the pad counts in the domain's skew. The
constraints drive every input through ``sg13g2_buf_4``, an edge of about
0.3 ns at the pad, and release 1.1 then has the falling-edge register 0.28
ns after the rising-edge ones (run 18). The pad's falling arc grows by
about 0.5 ns for each further nanosecond of input fall time at the slow
corner, so the domain keeps within its 0.6 ns of skew for a ``spi_sclk``
fall time of up to about 0.9 ns at the pad, and every ``spi_sclk`` register
within 2.5 ns of the pad up to about 1.8 ns.

Port budgets
~~~~~~~~~~~~

Budgets count from the clock's edge at its own pad, because the board sees
the pins. For an input the maximum is the latest the data may change after
the launching edge, and for an output it is how long before the capturing
edge the data must be valid. A minimum of 0 means that data never change
before the clock edge itself.

==============================  =============================  ===========  =====
Ports                           Clock edge                     Max          Min
==============================  =============================  ===========  =====
``evt_data``, ``evt_valid``     ``evt_clk`` rising             4.5 ns in    0
``spi_mosi``, ``spi_csn``       ``spi_sclk`` falling           20 ns in     0
``spi_miso``                    ``spi_sclk`` rising, capture   20 ns out    0
``res_data``, ``res_valid``     ``res_clk`` rising at its pin  4.0 ns out   0
every data pin, test modes      its group's scan clock         16 ns        0
==============================  =============================  ===========  =====

The constraints model every board driver as a ``sg13g2_buf_4``, which gives
edges of about 0.4 ns at the input pads at the slow corner. Every output
drives a 10 pF board load. The output pad's Liberty limit is 2.10 pF at
the slow corner and 6.50 pF at the fast one, so the 19 outputs are listed
in sign-off as pins facing the board, whose load is held to the range of
their delay tables instead.

SPI is mode 0. The master changes ``spi_mosi`` and ``spi_csn`` after the
falling edge of ``spi_sclk``, and we sample them on the rising edge.
``spi_miso`` leaves on our falling edge and is valid at most 30 ns after
it at 10 MHz, 20 ns ahead of the master's next rising edge. ``spi_csn``
must stay high for at least 100 ns between frames.

Result port
~~~~~~~~~~~

``res_clk`` is ``core_clk`` taken from shift group 3's clock tree and
driven out through its own output pad, next to ``res_valid`` on the east
side. The data leave on the same rising edge through like pads, and the
receiver takes each word on the next rising edge of ``res_clk``. The data
are valid at the pins at least 4.0 ns before that edge and do not change
before the edge itself.

At the fast corner into 10 pF the ``res_clk`` pad rises in 1.93 ns while a
data pad falls in 1.43 ns (sign-off run 9), so without help new data
would reach the pins before the edge that launched them reaches
``res_clk``. Every ``res_data`` and ``res_valid`` output therefore carries
three or four delay cells (``sg13g2_dlygate4sd*``) ahead of its pad, as
the final netlist of run 8 shows. On ``res_data[6]``, the port's
worst hold path, they add 0.90 ns at the fast corner. Sign-off run 18 meets
the port with 0.935 ns of setup slack at the slow corner and 0.296 ns of
hold slack at the fast corner (1.773 and 0.411 ns in release 1.0, whose
result formatter stood nearer the east edge).

Power
-----

=============  ========  ===========  ===========  ==============================
Supply         Nominal   Slow corner  Fast corner  Pads
=============  ========  ===========  ===========  ==============================
VDD, VSS       1.2 V     1.08 V       1.32 V       six each, on all four sides
IOVDD, IOVSS   3.3 V     3.0 V        3.6 V        four each, west, north and
                                                   twice east
=============  ========  ===========  ===========  ==============================

VDD and VSS supply the core, IOVDD and IOVSS the pad ring, and the signal
pads switch at the pad ring's levels. The core ring and grid are on
TopMetal1 and TopMetal2 and are fed from the six VDD and six VSS pads.

Core power at the slow corner (1.08 V, 125 C):

====================================================  ==========  ========
Load                                                  Power       Run
====================================================  ==========  ========
functional, the bench's workload run, whole chip      43.61 mW    run 18
the same, core cells and SRAMs only                   33.05 mW    run 18
functional, estimated at 0.2 transitions per flop     64.42 mW    run 18
and cycle and 0.5 per event pin and tick
shift, random fill at 0.5 transitions per flop and    30.75 mW    run 18
40 ns period, every clock gate open
====================================================  ==========  ========

The workload figure is the sign-off power check's, from the simulated
activity of the ``workload`` run without cell delays, so glitch power is
left out; 10.56 mW of it is drawn by the 68 pad cells, whose output stages
run from IOVDD and not from the core grid. ``make ir-func`` takes the core
share of that run's table as the functional load, and ``make ir-shift``
the shift estimate. The functional estimate is the largest of the loads;
it comes from the same script with no workload table, on a build of the
same layout in a second folder (byte-identical, see
``runs/r18_release.rst``). The specification's 2% per rail applies at 1.25
times the larger of shift and functional power, and every load is checked
against it.

Static drop at the slow corner, with the supplies ideal at the core supply
pads:

==========================================  ========  ========  =====  ======
Load                                        VDD       VSS       Limit  Run
==========================================  ========  ========  =====  ======
1.25 times functional estimate, 80.5 mW     0.432%    0.377%    2%     run 18
1.25 times functional workload, 41.3 mW     0.269%    0.236%    2%     run 18
1.25 times shift, 38.4 mW                   0.219%    0.193%    2%     run 18
functional workload, 43.61 mW (sign-off)    0.179%    0.169%    1.6%   run 18
==========================================  ========  ========  =====  ======

The last row is the sign-off IR check, whose 1.6% is the 2% limit scaled
down by 1.25 to the workload's own power. Every row counts the core's
current only, and IOVDD and IOVSS are not analysed, because they feed no
core cell. The maps of both rails at both loads of ``make signoff`` are
drawn by ``make ir-maps``, on a colour scale that ends at the 2% limit
(21.6 mV):

=============================  ============================================
Map                            Load and rail
=============================  ============================================
``runs/r18_ir_func_vdd.png``   1.25 times the functional workload, VDD
``runs/r18_ir_func_vss.png``   1.25 times the functional workload, VSS
``runs/r18_ir_shift_vdd.png``  1.25 times the shift load, VDD
``runs/r18_ir_shift_vss.png``  1.25 times the shift load, VSS
=============================  ============================================

The core holds 4.72 nF of decap between VDD and VSS at the slow corner
(143,521 cells of ``sg13g2_decap_8`` and ``sg13g2_decap_4`` in the row gaps,
``reports/decap.txt`` of the build gives it by 500 um tile). Static drop
does not see it. Counted alone against one cycle's charge, it droops 65 mV
(5.5% of the nominal supply) in the functional workload and 107 mV (8.9%)
in the memory test, and the package and board decoupling come on top of
it.

Reset and start-up
------------------

``rst_n`` is the chip reset, active low and asynchronous. It asserts every
register at once. Each clocked domain releases it through its own two-flop
reset synchroniser, on the second edge of its clock, so ``core_clk`` and
``evt_clk`` must run for the release to take effect. The SPI slave has no
synchroniser and is released by the fall of ``spi_csn``.

=================  ==============  ==============================================
Domain             Clock           Reset by
=================  ==============  ==============================================
register file      ``core_clk``    ``rst_n``
core datapath      ``core_clk``    ``rst_n``, or ``core_soft_reset``
                                   (``COMMAND`` bit 0) for 16 cycles,
                                   which hold the datapath for 18
event domain       ``evt_clk``     ``rst_n``, or ``evt_soft_reset`` (``CTRL``
                                   bit 8) while it is 1
FIFO write side    ``evt_clk``     the event domain's reset or the core's
FIFO read side     ``core_clk``    the core's reset or the event domain's
SPI slave          ``spi_sclk``    ``spi_csn`` high or ``rst_n`` low, and after
                                   ``rst_n`` until the core has seen
                                   ``spi_csn`` high
=================  ==============  ==============================================

No port accepts a transfer while the logic behind it is in reset:

===============================  ================================================
Port                             While the logic behind it is in reset
===============================  ================================================
``evt_data``, ``evt_valid``      Ignored and not counted while the event domain
                                 is in reset. Held off and counted in
                                 ``EVENTS_HELD`` while only the core is in
                                 reset. Discarded and counted in
                                 ``EVENTS_DISCARDED`` until ``timeline_valid``
                                 is set.
``res_clk``                      Keeps running, since it is ``core_clk``.
``res_valid``, ``res_data``      Low while the core is in reset. A core reset
                                 cuts a packet in progress.
``spi_miso``                     Low while the slave is in reset.
``spi_sclk``, ``spi_csn``,       A frame that ``rst_n`` overlaps is ignored to
``spi_mosi``                     its end. A frame whose ``spi_csn`` falls less
                                 than 30 ns before ``rst_n`` rises may also be
                                 carried out. A partial frame ended by
                                 ``spi_csn`` is dropped.
===============================  ================================================

After ``rst_n`` rises, the register file leaves reset within three core
cycles and the timeline restarts. ``timeline_valid`` (``FLAGS`` bit 0) is
set once both domains are out of reset and the core's copy of the tick
count has agreed with the event counter for 16 cycles. Both histogram
halves are then cleared, which takes 1,024 cycles and ends with
``hist_cleared`` (``FLAGS`` bit 2). Software then writes the settings,
the enables in ``CTRL`` and the NCO load, as described in *Owyhee-RTR
interface*. The settings are reset by ``rst_n`` only and keep their values
through both soft resets. With ``test_mode`` high the synchronisers are bypassed and ``rst_n`` resets every domain
directly.

SPI
---

A frame starts when ``spi_csn`` falls and is sent MSB first. A write is 24
bits and a read 32:

======  =====  ============================================================
Frame   Bits   ``spi_mosi``
======  =====  ============================================================
write   24     ``0``, address[6:0], data[15:0]
read    32     ``1``, address[6:0], turnaround byte, data[15:0]
======  =====  ============================================================

A read request leaves for the core after the address byte.
``spi_miso`` is low through the address byte and the first seven
turnaround bits. The eighth turnaround bit is the ready flag, and the 16
data bits follow. A ready flag of 0 means that the core had not answered
in time, the data bits are then 0, and the read is repeated. The turnaround
byte exists because a request cannot cross into ``core_clk`` and back in
half an SPI clock.

The first frame may start as soon as ``rst_n`` rises, provided that
``spi_csn`` was high while ``rst_n`` was low. For example, a first access
that reads ``CHIP_ID`` at address 0x00 and then sets ``intake_enable`` in
``CTRL`` at 0x01 looks like this, byte by byte:

==================  ==========================  ==========================
Frame               ``spi_mosi``                ``spi_miso``
==================  ==========================  ==========================
read ``CHIP_ID``    0x80 0x00 0x00 0x00         0x00 0x01 0x52 0x54
write ``CTRL``      0x01 0x00 0x01              0x00 0x00 0x00
==================  ==========================  ==========================

The ``0x01`` in the second byte of the read's reply is the ready flag, and
0x5254 is the chip's identifier. ``spi_csn`` goes high for at least 100 ns
between the two frames.

Memory test
-----------

The memory test runs in the functional mode (``test_mode`` and ``scan_en``
low) with ``core_clk`` running at 100 MHz and ``rst_n`` high. ``evt_clk`` may
run, and events offered meanwhile are held off and counted. ``CTRL`` bits
4:0 must be 0, as they are after ``rst_n``, or the start is refused.

=====  ==================================  ===============================  ==============================
Step   Frame                               ``spi_mosi``                     ``spi_miso`` expected
=====  ==================================  ===============================  ==============================
1      read ``MBIST_STATUS`` (0x63)        0xE3 0x00 0x00 0x00              0x00 0x01 0x00 0x00
2      write ``MBIST_CTRL`` (0x0B) = 1     0x0B 0x00 0x01                   0x00 0x00 0x00
3      wait at least 205 us, or poll
       ``MBIST_STATUS`` until bit 1 is 1
4      read ``MBIST_STATUS``               0xE3 0x00 0x00 0x00              0x00 0x01 0x00 0x02 (pass)
5      read ``MBIST_FAIL`` low (0x64)      0xE4 0x00 0x00 0x00              0x00 0x01 0x00 0x00 (pass)
6      read ``MBIST_FAIL`` high (0x65)     0xE5 0x00 0x00 0x00              0x00 0x01 0x00 0x00 (pass)
=====  ==================================  ===============================  ==============================

A run takes 20,485 core cycles, 204.85 us at 100 MHz, counted from the core
cycle in which the register file applies the write to the cycle in which
``done`` reads 1. In the netlist simulation ``done`` rose 204.875 us after
the rising ``spi_sclk`` edge of the write's 24th bit, so a tester that reads
once waits at least 205 us after that edge. While the test runs,
``MBIST_STATUS`` reads 0x0001.

A failing macro sets ``fail`` (bit 2) and its flag in bits 13:8, so the
status reads 0x0006 with bit ``8 + m`` set for each failing macro ``m``
(0 to 3 for schedule banks 0 to 3, 4 and 5 for histogram halves 0 and 1).
``MBIST_FAIL`` then gives the first failure: bits 9:0 of the low word are
the address and bits 15:10 the failing bit, bits 2:0 of the high word the
macro, bits 5:3 the March element and bit 6 the background (0 solid,
1 checkerboard). For example, a cell of schedule bank 2 at address 677,
bit 37, stuck at 0, reads ``MBIST_STATUS`` 0x0406, ``MBIST_FAIL`` low
0x96A5 and high 0x0012: macro 2, address 677, bit 37, element 2 (the first
read of 1), solid background. A cell stuck at 1 fails in element 1.

The test finds stuck and transition faults of the cells, the coupling
faults that March C- detects, address decoder faults, and stuck pins
between each collar and its macro. It does not find data retention faults,
faults that need another background, or faults of the macros' tied-off BIST
ports and their internal BIST multiplexers. A macro's enable stuck at its
active value (``A_MEN`` of every macro, ``A_REN`` of a schedule bank) is
seen neither by the memory test nor by scan. After a run the core datapath
restarts as after a core soft reset, so no other reset is needed before
functional use (*Owyhee-RTR interface*, *Memory test*).

Scan test
---------

Every register is on one of eight scan chains in four shift groups of two
chains each. Chain ``k`` shifts in on ``evt_data[k]`` and out on
``res_data[k]``, and belongs to group ``k / 2``, clocked by
``scan_clk[k / 2]``. Each group is spread over the whole core, so that
every shift edge draws on every supply pad. The chain description
``doc/scan_chains.txt`` lists every register in shift order, and the
lengths of release 1.3's layout (run 24) are:

=====  =============  ======  ===============  =========
Group  Clock          Chains  Chain lengths    Registers
=====  =============  ======  ===============  =========
0      ``scan_clk0``  0, 1    1,252 and 1,253  2,505
1      ``scan_clk1``  2, 3    1,252 and 1,253  2,505
2      ``scan_clk2``  4, 5    1,252 and 1,253  2,505
3      ``scan_clk3``  6, 7    1,252 and 1,252  2,504
=====  =============  ======  ===============  =========

That is 10,019 registers, so a load or unload takes 1,253 shift cycles.

==========  =============  ===========  =========  ======================================
Mode        ``test_mode``  ``scan_en``  ``rst_n``  Constraints
==========  =============  ===========  =========  ======================================
functional  0              0            any        ``owyhee_rtr_func.sdc`` and
                                                   ``owyhee_rtr_func_layout.sdc``
shift       1              1            1          ``owyhee_rtr_shift.sdc``
capture     1              0            1          ``owyhee_rtr_capture.sdc``
==========  =============  ===========  =========  ======================================

Each mode's file reads ``owyhee_rtr_common.sdc`` for the board conditions
(0.3 ns setup and 50 ps hold uncertainty, 5% derates, the 10 pF load and
the board driver). ``test_mode`` stays high through a whole test, and
``rst_n`` stays high except in the reset pattern, since a reset clears the
chains. In
functional use ``test_mode`` and ``scan_en`` must be low, and the scan
clocks are not used.

Shift runs at 25 MHz. The four scan clocks rise at 0, 10, 20 and 30 ns of
each 40 ns period, so that no edge clocks more than a quarter of the core.
Scan-in of a chain may change up to 16 ns after its group's rising edge,
and scan-out is valid from 16 ns before the group's next rising edge. The
tester compares only the eight scan outputs during shift and masks the
other outputs until capture. The constraints bound the functional data
paths in shift to one test period.

For capture, ``scan_en`` goes low and exactly one group's clock is pulsed
once, at least one test period (40 ns) after group 3's last shift edge.
The other three clocks stay low. Shifting resumes at least one period
after the capture pulse. The period on each side lets ``scan_en`` settle,
since it is a constant in each mode's timing. The capture constraints time
all four clocks in phase, which covers any single group and hold between
the groups. In the test modes each SRAM wrapper replaces the array's output
with its data pins, with the address and enable pins folded in, so no
unknown value reaches a register in capture. Each macro's enables are held
off while ``scan_en`` is high, so a load accesses no array. The arrays are
tested by the memory test, not by scan. The SPI slave is
clocked by ``scan_clk0`` and reset by ``rst_n`` alone, and ``spi_miso``
then changes on the rising edge.

``make scan-sim`` simulates shift through all eight chains and one capture
per group on the newest netlist, and checks the unloaded values against a
model of one capture.

Production test patterns
~~~~~~~~~~~~~~~~~~~~~~~~

``make atpg`` writes the stuck-at patterns of the final netlist as STIL
(IEEE 1450), ``build/atpg/owyhee_rtr.stil``, with the fault list
``faults.txt`` and the report ``report.txt`` beside it. The file is built,
not kept in the repository, and the same netlist, seed (1) and thread
count (8) give the same file byte for byte. ``make signoff`` builds it from
the release layout's final netlist and checks it (``make patterns-check``,
``patterns-inject``, ``test-power`` and, with the layout's delays,
``patterns-sdf``).

The file holds the signals and groups, the eight chains with their cells in
order from scan-in, two waveform tables and three kinds of procedure. In
the ``shift`` table (40 ns) each scan clock is an 8 ns pulse that rises at
0, 10, 20 or 30 ns by group, each scan-in pin changes 4 ns after its
group's edge, and each scan-out pin is strobed 4 ns before its group's next
edge (36, 6, 16 and 26 ns into the vector), inside the 16 ns budgets. In
the ``capture`` table the inputs change at 0 ns, the outputs are strobed at
36 ns and the pulsed clock is high from 10 to 30 ns.

==================  ===========================================================
Procedure           Vectors
==================  ===========================================================
``load_unload``     one with ``scan_en`` high and the clocks low, 1,253 shift
                    vectors, one more with the clocks low (1,255 in all)
``capture_0`` to    inputs forced and outputs measured with ``scan_en`` low,
``capture_3``       then one pulse of that group's clock
``reset_pulse``     ``rst_n`` low for one period with every clock low, then
                    high for one period
==================  ===========================================================

The first pattern is the chain test, a flush of ``0011`` through every
chain that the next load unloads. Pattern 1 loads ones and pulses
``rst_n``, so that every register with a clear must unload 0. Every other
pattern is a capture pattern of one group, named in its annotation. The
tester compares only the eight scan outputs in shift, and the measured
outputs in capture. The functional clock pins stay low throughout, and
``test_mode`` high.

On release 1.3's layout (run 24) the set holds 3,281 patterns: the chain
test, the reset pattern and 3,279 capture patterns, some of them loads of
their own for scan enable faults. That is 4,125,470 vectors, 165.0 ms at
25 MHz (release 1.2: 2,923 patterns, 140.0 ms). Faults are
single stuck-at-0 and stuck-at-1 on every signal pin of every cell, pads
and SRAM pins included:

=======================  =========  ===============================================
Class                    Faults     Examples and reasons
=======================  =========  ===============================================
detected                 335,857    14,003 of them by the chain test, 15,386
                                    by the reset pattern, the rest in capture
detected by implication  85,200     shift clocks, the scan path, and scan enable
                                    faults that a simulation of the chain test shows
tied                     4,110      tie cells and nets that the test holds
blocked                  1,890      held by ``test_mode``, ``scan_en`` in capture or
                                    the functional clock pins
unused                   164        open outputs and antenna diodes
redundant                1,069      proven by SAT on the fault's cone
ATPG-untestable          444        430 whose test needs a known SRAM output, 14
                                    out of reach of one capture pulse
scan can't observe       3,576      840 on the pins that the memory test drives
                                    and reads, 2,696 tied macro pins and their
                                    tie cells, 40 clock pins and their last
                                    buffers
undetected               136        132 scan enable faults that no pattern was
                                    found for, 4 whose search stopped at its
                                    conflict limit
all                      432,446
=======================  =========  ===============================================

Test coverage, the detected faults over all but the tied, blocked, unused
and redundant ones, is 99.0226%, and fault coverage 97.3663%. The target is
99%. The SRAM arrays are tested by the memory test (*Memory test*), not by
these patterns, and the faults that scan can't observe stay in the
denominator. Faults that only show at speed (each capture is one pulse at
the test period) and the pads' analog parts are not tested either.

Hand-off views
--------------

``make views`` writes the views of the finished chip into ``build/views``
(``flow/views.mk``, ``flow/views.tcl``), each in a session of its own and
each corner's timing view in a session of its own, and then reads every
view back (``make views-check``). ``build/views/check.txt`` lists what was
compared, and the target fails on any miss. The slacks are compared with
the sign-off report of the same layout, so ``make signoff`` runs the
read-back after the whole sign-off run. Every Liberty view's port arcs
(input setup and hold, clock-to-output and combinational arcs) are also
compared with flat timing of the same layout under the mode's flat
constraints, within 10 ps, with the delay arcs taken at the constraints'
5% derates (run 16). The models hold no ``-to`` or ``-ignore_clock_latency``
exception, so the scan-in pins, ``spi_csn`` and ``rst_n`` in the
functional mode and the data pins in shift keep plain setup and hold arcs
where flat timing has a path bound (up to 111 ps more setup in shift), and
the models come from the router's timer, whose test clock mux edge at the
slow corner differs from sign-off's timer by up to 30 ps at the ports.
Each of these is listed in ``flow/views_check.py`` with its reason and
bound. The board drivers do not enter the models. On release 1.1 (run 18)
all 97 comparisons passed, and every mode's and corner's worst setup
and hold from the SPEF views equalled sign-off's within 5 ps.

==================================  ==========================================  ==========================================
View                                Made by                                     Read back
==================================  ==========================================  ==========================================
``owyhee_rtr.gds``, with seal ring  copy of the final GDS                       checksum equal to the GDS that sign-off's
and fill                                                                        DRC and LVS read, top cell, die size
``owyhee_rtr.lef``                  the router, abstract of the final           read beside the technology LEF: size, pin
                                    database with occupied layers bloated       names, shapes, layers and directions
                                                                                against the final DEF, obstructions
``owyhee_rtr.v``                    the router, netlist without fillers, pad    equivalent to the RTL
                                    spacers, corners and bond pads
``owyhee_rtr_power.v``              the router, netlist of every cell with      same masters and signal connections as
                                    supply pins                                 the plain netlist, the rest physical
``owyhee_rtr_slow.spef``,           OpenROAD, extraction of the final DEF       read with the plain netlist, no warning,
``owyhee_rtr_fast.spef``            with the kit's reference rules, scaled      no loaded net without parasitics, and
                                    by 1.12 and 0.88 as sign-off scales them    the worst setup and hold of every mode
                                                                                within 5 ps of sign-off's
``owyhee_rtr_func.sdc``,            the router, each mode's constraints read    the files that sign-off reads, no
``owyhee_rtr_shift.sdc``,           on the final database and written flat      unmatched object with the netlist
``owyhee_rtr_capture.sdc``          with propagated clocks
``owyhee_rtr_slow.lib``,            the router, timing model of the chip in     cell name, every port and direction, and
``owyhee_rtr_fast.lib``, and        each mode from that corner's SPEF and       the fast view's clock-to-output below
``_shift_`` and ``_capture_``       cell Liberty                                the slow view's
twins of both
==================================  ==========================================  ==========================================

The test modes' timing models serve timing at the board. The tester works
from the shift and capture constraints and the chain description.
``doc/scan_chains.txt`` is written by ``make scan-chains`` from the
layout, and ``make check-scan-chains`` fails if it differs from the
layout's chains. The IR maps are drawn by ``make ir-maps``, whatever the
verdict, while ``make ir-func`` and ``make ir-shift`` fail when a rail
drops by more than 2%.

Open items
----------

* The chip is not signed off. Run 18 ends ``SIGNOFF OPEN`` on the routing
  check's count of the 48 signal ports as nets above Metal5, because their
  only pins are the bond pads' TopMetal2 shapes, and the release run ends
  ``SIGNOFF FAIL`` on the same item, since it allows nothing open. It is
  listed as a fault of the check in ``signoff/pending``.
* The decap droops by 4.5% for one shift edge's charge, 5.5% for one
  functional cycle's and 8.9% for one memory test cycle's, counted against
  the decap alone, which is as much as the row gaps hold (see *Power*).
  The memory test's droop can take the cells about 30 mV under the timing
  corner's 1.08 V for part of a cycle.
* The LEF abstract's TopMetal2 obstruction covers the die and with it the
  bond pad pins; a router that had to reach those pins would need it cut
  back.
