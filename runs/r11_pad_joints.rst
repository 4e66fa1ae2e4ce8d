Run 11: joints from the core supply pads to the core ring
=========================================================

The core ring (TopMetal1 sides on west and east, TopMetal2 sides on north
and south, VDD outside VSS) is meant to be fed by six VDD and six VSS pads.
Each pad cell carries the core supplies along the pad ring in a TopMetal1
bus, VDD at 140 to 158 um and VSS at 160 to 178 um in from the cell's outer
edge. ``add_pdn_ring -connect_to_pads`` is what joins that bus to the ring.
We looked at where it actually does so in run 8's final DEF, and found that
most supply pads reach the ring only along the bus.

Joints in run 8
---------------

The ring's pad connection strikes TopMetal2 straps across the gap on the
west and east sides only, one or two per pad or filler cell, each with a
TopVia2 array on the bus and another on the ring. On the north and south
sides no VDD or VSS shape lies between the pad row and the ring: nothing
reaches below y = 352.6 um or above y = 2,693.96 um. The VSS pads on west
and east have a strap on their own stretch of the bus, for example
``u_pad_vss_west0`` (DEF lines 990619, 991835 and 991784)::

  NEW TopMetal2 13330 + SHAPE STRIPE ( 300000 852655 ) ( 375600 852655 )
  NEW TopMetal1 0 + SHAPE STRIPE ( 309000 852655 ) via6_7_18000_13330_6_9_1960_1960
  NEW TopMetal1 0 + SHAPE STRIPE ( 370600 852655 ) via6_7_10000_13330_6_5_1960_1960

No VDD pad has one. On those sides the nearest VDD straps sit on the
fillers beside the pad. The table gives the distance along the bus from
the pad's centre to the centre of the nearest strap of its net.

.. list-table::
   :header-rows: 1

   * - Pad
     - Side
     - Net
     - Joint in run 8
     - Joint added (layer, um)
   * - ``u_pad_vdd_west0``
     - west
     - VDD
     - bus only, 52.5 um to a filler's strap (y 744.33 to 752.66)
     - TopMetal2 (281.50 710.08) (362.60 728.50)
   * - ``u_pad_vss_west0``
     - west
     - VSS
     - TopMetal2 (300.00 845.99) (375.60 859.32), vias on bus and ring
     - none needed
   * - ``u_pad_vdd_west1``
     - west
     - VDD
     - bus only, 52.5 um to a filler's strap (y 2,098.33 to 2,106.66)
     - TopMetal2 (281.50 2070.88) (362.60 2082.50)
   * - ``u_pad_vss_west1``
     - west
     - VSS
     - TopMetal2 (300.00 2199.99) (375.60 2213.32), vias on bus and ring
     - none needed
   * - ``u_pad_vdd_south0``
     - south
     - VDD
     - bus only, 395 um to the first west strap
     - TopMetal2 (565.50 281.50) (630.50 362.78)
   * - ``u_pad_vss_south0``
     - south
     - VSS
     - bus only, 567 um to the first west strap
     - TopMetal1 (747.70 300.00) (809.30 375.78)
   * - ``u_pad_vdd_south1``
     - south
     - VDD
     - bus only, 990 um to the first east strap
     - TopMetal2 (1861.50 281.50) (1926.50 362.78)
   * - ``u_pad_vss_south1``
     - south
     - VSS
     - bus only, 737 um to the first east strap
     - TopMetal1 (2039.00 300.00) (2094.50 375.78)
   * - ``u_pad_vdd_north0``
     - north
     - VDD
     - bus only, 879 um to the last west strap
     - TopMetal2 (1009.50 2683.90) (1074.50 2764.50)
   * - ``u_pad_vss_north0``
     - north
     - VSS
     - bus only, 972 um to the last west strap
     - TopMetal1 (1201.30 2670.90) (1242.00 2746.00)
   * - ``u_pad_vdd_east0``
     - east
     - VDD
     - bus only, 45 um to a filler's strap (y 1,817.33 to 1,820.66)
     - TopMetal2 (2683.96 1779.00) (2764.50 1806.50)
   * - ``u_pad_vss_east0``
     - east
     - VSS
     - TopMetal2 (2670.96 1873.99) (2746.00 1887.32), vias on bus and ring
     - none needed

Change
------

``flow/pad_joints.tcl`` gives every VDD and VSS pad without a strap on its
own stretch of the bus a strap straight in to its ring side. It finds the
pads by master, the side from the pad's position, the ring side from the
net's ring shapes and the start from the pad's own pin shapes. A VDD strap
runs on TopMetal2 from the pad's TopMetal2 pin, which the cell joins to its
TopMetal1 bus with its own TopVia2 array (228 cuts in the cell's top 50 um,
seen in the kit's GDS), so no via is placed over the pad. A VSS strap runs
on TopMetal1 from the bus where the VDD ring side is TopMetal2 (north and
south). Where a strap meets a ring side on the other top layer it gets a
TopVia2EWNS array at 1.96 um pitch. Each strap is narrowed to the widest
stretch that keeps 5 um from the other net's shapes on its layer, which on
the west and east VDD pads are the ring's VSS strap across the pad and the
stubs of the VSS grid stripes, so those three straps are 11.6 to 27.5 um
wide.

The script runs as ``POST_PDN_TCL`` after the grid is built, because the
grid generator cuts its ring around any supply shape that is already there
(a strap drawn before the grid split the south VDD ring side in two), and a second ``pdngen`` in one run stops with ``PDN-0179
Unable to repair all channels``. ``flow/config.mk`` names the script,
``flow/flow.mk`` adds it to the floorplan stage's inputs, and a comment in
``flow/pdn.tcl`` points to it. The floorplan log lists each joint::

  Pad joint: u_pad_vdd_south1 VDD TopMetal2 (1861.50 281.50) (1926.50 362.78)
  Pad joint: u_pad_vss_south1 VSS TopMetal1 (2039.00 300.00) (2094.50 375.78)
  Pad joint: u_pad_vss_west0 has a strap already

The floorplan and placement were rebuilt from run 8's synthesized netlist
on commit ``165a409``, once as it is and once with the change, at four
threads. The placed cells are the same in both (the
COMPONENTS sections of the two placed DEFs are identical), and ``make
check-floorplan`` passes all 42 checks with the change.

Static IR drop
--------------

``make ir-func ir-shift`` was run on both placed databases. The sign-off
workload table does not fit a placed database (``FAIL the workload table
does not fit this database (5 instances without a row)``), so the
functional load there is the script's estimate. To see the change under the
measured load, the same script was also run on run 8's final database and
on a copy of it with ``flow/pad_joints.tcl`` applied, which placed exactly
the joints listed above. Drops are at 1.25 times the load, in mV and as a
share of 1.08 V, against the 2% limit. The solver reports every shape of
both nets connected in all eight runs.

.. list-table::
   :header-rows: 1

   * - Database and load
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - placed, functional estimate (65.98 mW)
     - 8.99 (0.833%)
     - 4.85 (0.449%)
     - 7.40 (0.685%)
     - 4.68 (0.433%)
   * - placed, shift (33.34 mW)
     - 4.87 (0.451%)
     - 2.68 (0.248%)
     - 4.09 (0.379%)
     - 2.64 (0.244%)
   * - run 8 final, functional workload (32.60 mW)
     - 4.58 (0.424%)
     - 3.28 (0.303%)
     - 3.50 (0.324%)
     - 2.46 (0.228%)
   * - run 8 final, shift (31.40 mW)
     - 4.55 (0.421%)
     - 2.50 (0.231%)
     - 3.84 (0.356%)
     - 2.47 (0.229%)

The functional workload figure is the core's share of sign-off run 9's
43.16 mW; the other 10.56 mW is drawn by the 68 pad cells, whose output
stages run from IOVDD and are not part of this grid.

On the placed databases, and in shift on run 8's, the worst cells stay in
the lanes above the south pads, for example VDD at
``u_core.u_corr_bank.rxm_epoch[22]`` (1840, 763). The new joint of
``u_pad_vdd_south1`` lies about 400 um below that cell, where before that
pad's current first ran 990 um along the bus to the east side. Under the
functional workload on run 8's database the worst VSS cell moves from a
clock buffer at (1908, 480) to one at (1528, 1425) near the core's centre.
Every figure passes before and after, so the change adds margin and fixes
no failure.

Pictures
--------

``r11_joints_south1_before.png`` and ``r11_joints_south1_after.png`` show
TopMetal1, TopMetal2 and TopVia2 around the second pair of south supply
pads, with VDD drawn green and VSS cyan and the pad buses as pins. The
same views of the other five pairs and the functional IR maps of both
databases were looked at and are not kept.

DRC of the joints
-----------------

The first version of the joints was taken through the whole flow to the
final GDS (``f4aeda5``). The kit's DRC deck (``run_drc.py``, density left
out) was then run on nine windows of that GDS, each joint with 40 um
around it, and on the same windows of run 8's GDS. Markers that lie more
than 3 um inside a window and are not in run 8's window are the joints'
own. There were 150 of them:

* ``Slt.c.TM1`` and ``Slt.c.TM2`` on every north and south strap, which
  were 55 to 65 um wide: top metal wider than 30 um needs slits.
* ``TV2.a`` and ``TV2.b`` on five joints, where the new cut arrays
  overlapped the arrays that the grid already has where its stripes meet
  the ring.

``flow/pad_joints.tcl`` now keeps each strap at 20 um, centred on the
stretch that it may use, and places no cut within the cut spacing
(1.06 um) of an existing via array of either supply net. On the rebuilt
GDS (``bc81c26``) the same windows show no marker of their own (0 of
9 windows). The floorplan log lists the joints as built::

  Pad joint: u_pad_vdd_east0 VDD TopMetal2 (2683.96 1782.75) (2764.50 1802.75), 10 cuts to the ring
  Pad joint: u_pad_vdd_north0 VDD TopMetal2 (1032.00 2683.90) (1052.00 2764.50), 0 cuts to the ring
  Pad joint: u_pad_vss_south0 VSS TopMetal1 (768.50 300.00) (788.50 375.78), 30 cuts to the ring

A VDD joint on the north and south sides needs no cut, since strap and
ring side are both TopMetal2. The IR figures above are of the first,
wider joints. On the joints as built, in release 1.0's layout (run 14),
the same script reads, at 1.25 times each load:

==========================================  ===============  ===============
Load                                        VDD              VSS
==========================================  ===============  ===============
functional workload, core share (32.60 mW)  3.40 (0.315%)    2.56 (0.237%)
shift (31.40 mW)                            2.70 (0.250%)    2.66 (0.247%)
functional estimate (64.36 mW)              5.07 (0.469%)    4.87 (0.451%)
==========================================  ===============  ===============

against 4.58 and 3.50 mV (workload) and 4.55 and 3.84 mV (shift) on run
8's database without joints. The narrower joints give back a little of the
first ones' gain (3.28 and 2.46 mV, 2.50 and 2.47 mV). Sign-off's own IR
check reads 0.230% on VDD and 0.179% on VSS at the workload's whole
43.16 mW in run 14, against 0.315% and 0.244% in run 9.

Not run or not checked
----------------------

* The windowed DRC leaves out density, and a marker within 3 um of a
  window's edge is taken as an effect of the cut. The whole-chip DRC of
  the final run covers both.
* The routed figures in the IR table come from run 8's database with the
  first joints added to a copy, not from a rebuilt layout.
* The project's IR script models the pad ring's bus as one TopMetal1
  wire per side, about 1.6 times as resistive as the cells' bus, and leaves
  out each pad's path from bond pad to bus, as its comments say.
