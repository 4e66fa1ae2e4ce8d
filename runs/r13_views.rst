Run 13: hand-off views read back, and the SPEF corners
======================================================

Run 8's final layout (the DEF and GDS that run 9 judged, with the same
checksums) was turned into the hand-off views by ``make views`` and each
view was then read back by the new ``make views-check``, which ``make
views`` runs at its end. The check writes ``build/views/check.txt`` and
exits non-zero on any miss. The views of the functional mode now come
with their twins for the two test modes, and the SPEF of each corner now
carries the same capacitance as sign-off's.

Read-back
---------

Each view is read by the tool an integrator would use, beside the views
it is used with, and compared with the layout or with sign-off:

.. list-table::
   :header-rows: 1

   * - View
     - What is compared
     - Result
   * - GDS
     - checksum against the GDS named by ``[files] gds`` in the sign-off
       configuration, top cell, bounding box against the DEF's die
     - the same file that sign-off's DRC and LVS read, top cell
       ``owyhee_rtr``, 3,046.74 um square
   * - LEF abstract
     - read by OpenROAD beside the technology LEF and the final DEF: size,
       pin names, every pin shape and its layer, direction and use,
       obstructions on every routing layer and inside the die
     - 52 pins and 377 shapes on TopMetal1 and TopMetal2, all equal to the
       DEF's ports, obstructions on all seven routing layers
   * - plain netlist
     - equivalence with the RTL by the project's own route
       (``tools/equivalence.sh``)
     - equivalent (exit 0)
   * - power netlist
     - structural comparison with the plain one: ports, masters and every
       signal connection once the supply pins are taken off
     - 60,218 instances with the same masters and connections, 189,195 more
       that are all fillers, spacers, corners or bond pads
   * - SPEF, each corner
     - read by the timer with the plain netlist: warnings, drivers without
       parasitics, slacks of every mode against sign-off
     - no warning, no loaded net without parasitics
   * - SDC, each mode
     - sources against the sign-off configuration's ``[[mode]]`` lists, then
       read with the plain netlist
     - the same files, no unmatched object in any mode at either corner
   * - Liberty, each mode and corner
     - read back, cell name, pins and directions against the netlist's top,
       clock-to-output of the fast view against the slow one
     - 48 of 48 ports, fast arcs well under the slow ones

The timer finds 138 drivers without parasitics. 48 are the bond pad
nets, which join port and pad cell by abutment and have no wire. The
other 90 drive nothing: 80 read-data pins of SRAM ports that are not
used, 8 repair buffers (``rebuffer*``) left without a sink, and the core
side of the ``evt_data[12]`` and ``evt_data[13]`` pads. The check fails
on any driver of a loaded net without parasitics.

Slacks are compared with the figures of the sign-off report of the same
layout: the report's inputs must hold the final DEF's checksum, and with
no such report the check fails. ``make signoff`` therefore runs the
read-back after the whole sign-off run. The tolerance is 5 ps. The check
reads the same parasitics, cell views and constraints as sign-off and
differs only in taking the netlist from Verilog rather than the database,
so it should reproduce sign-off's figures to the picosecond, and any gap
beyond rounding means a view is not what sign-off timed. 5 ps leaves room
for rounding and stays far below the smallest margin we have (hold
+0.106 ns). On run 8's layout every figure matched to 0.1 ps:

=====================  ==============  ==============  ==============
Mode, corner           Setup (ns)      Hold (ns)       Sign-off
=====================  ==============  ==============  ==============
func, slow             +0.627          +0.364          +0.627, +0.364
func, fast             +3.620          +0.116          +3.620, +0.116
shift, slow            +0.976          +0.364          +0.976, +0.364
shift, fast            +6.131          +0.106          +6.131, +0.106
capture, slow          +12.517         +0.364          +12.517, +0.364
capture, fast          +18.969         +0.106          +18.969, +0.106
=====================  ==============  ==============  ==============

The functional Liberty views were already written one corner a session
(one make rule a view). Their clock-to-output from ``core_clk`` to
``res_valid`` (first table entry) is 8.008 ns in the slow view and
3.337 ns in the fast one, so the fast view does not carry the slow
corner's delays.

Two fixes came out of the read-back. The plain netlist left out the 20
antenna diodes that the SPEF names, so the timer warned 60 times on the
pair and lost the diodes' pin capacitance. The plain netlist now keeps
them, and its equivalence with the RTL still holds. The functional
Liberty views were written without ``owyhee_rtr_func_layout.sdc``, which
sign-off reads for that mode, and now read it too.

The check was seen to fail on bad input: with the LEF cut after 300 lines
and the fast SPEF put in the place of the slow one, it ended
``VIEWS FAIL: 33 passed, 4 failed`` (make exit 2)::

  FAIL  lef                        session ended with 1, see build/views_bad/check/lef.log
  FAIL  slack setup func slow      +0.793 ns, sign-off +0.627 ns, within 0.005 ns
  FAIL  slack setup shift slow     +1.173 ns, sign-off +0.976 ns, within 0.005 ns
  FAIL  slack setup capture slow   +12.821 ns, sign-off +12.517 ns, within 0.005 ns

The LEF session stopped on the parser's error at line 301. Hold at the
slow corner moved by only 1 ps with the wrong SPEF, so it is the setup
figures that catch a swapped corner.

Test-mode timing models
-----------------------

Shift and capture now have Liberty views at both corners
(``owyhee_rtr_shift_slow.lib``, ``owyhee_rtr_capture_fast.lib`` and so
on), written like the functional ones from the mode's own constraints,
one corner a session. Their arcs refer to the four scan clocks, and each
has 48 of 48 ports. From ``scan_clk0`` to ``res_data[0]`` the first table
entry is 8.406 ns slow and 3.483 ns fast in shift, and the same to 0.1 ps
in capture. The tester itself works from the shift and capture
constraints and the chain description, and the models serve timing of
the test modes at the board.

SPEF corners
------------

The views used to take the kit's reference rule set for both corners,
because its minimum and maximum sets gave 2.3 and 2.9 times the
capacitance on this layout. The kit has four rule sets in
``libs.tech/librelane/openrcx``:

==================================  ============
File                                Size (bytes)
==================================  ============
``IHP_rcx_patterns.rules``          50,282
``ihp-sg13g2.min.magic.rules``      63,647
``ihp-sg13g2.nom.magic.rules``      63,559
``ihp-sg13g2.max.magic.rules``      63,715
==================================  ============

All four open with the same header (``Extraction Rules for OpenRCX``,
``DIAGMODEL ON``, ``LayerCount 7``, ``DensityRate 1 0``,
``DensityModel 0``) and have the same sections in the same order, with the
same layer numbers, widths and spacings. The resistance column agrees
between the reference set and the nominal one (0.00022 and 0.000222 for
Metal2 at 0.2 um width). Layer map and units are therefore the same. The
sets differ in how the capacitance is split. The lines of Metal2 over
Metal1 at 0.21 and 0.42 um spacing (spacing, coupling, ground capacitance
and resistance per micron) read::

  reference  0.21 0.000117057 1.80866e-05 0.00022
             0.42 0          8.77992e-05 0.00022
  nominal    0.21 0.000459943 2.26036e-05 0.000222222
             0.42 0.000212282 3.06374e-05 0.000222222
  minimum    0.21 0.000411257 1.90565e-05 0.000184343
             0.42 0.000189811 2.57586e-05 0.000184343
  maximum    0.21 0.000508496 2.64224e-05 0.000260101
             0.42 0.000234691 3.58433e-05 0.000260101

The reference set puts nearly all capacitance to ground and gives coupling
only at the minimum spacing. The other three give a large coupling at
every spacing, and the minimum and maximum sets are 0.89 and 1.11 times
the nominal one. The kit's own configuration for the open flow takes the
reference set for its nominal corners and leaves the other three
commented out as an alternative to try.

Extraction of the final DEF with each set, in OpenROAD as the views do it,
gives the following for the net that the worst setup path crosses
(``u_core.u_sched_store._0511_``, from schedule bank 3's ``A_DOUT[36]``)
and for the whole layout:

========================  ================  ==============  ==============  ==============
Parasitics                Net cap (fF)      Net res (ohm)   Layout (pF)     Layout (Mohm)
========================  ================  ==============  ==============  ==============
reference                 4.907             81.38           586.1           10.746
nominal set               8.367             81.60           1,543.2         10.770
minimum set               7.285             77.92           1,367.4         10.469
maximum set               9.397             85.28           1,718.1         11.071
sign-off, slow            5.496             81.38           656.4           10.746
sign-off, fast            4.318             81.38           515.8           10.746
views, slow (now)         5.496             81.38           656.4           10.746
========================  ================  ==============  ==============  ==============

So the factors of 2.3 and 2.9 are not a spread between corners. The
minimum and maximum sets lie 11% either side of a nominal set of their
own, and that nominal set already gives 2.63 times the reference set's
capacitance, because it models the neighbours as coupling at every
spacing. Which of the two nominal sets is right for this process is not
settled here. It cannot be read from the files, and the flow, its final
report and sign-off all take the reference set.

Sign-off extracts once, with the reference set, in a session of its own
(``parasitics/slow_1p08V_125C.tcl``: ``read_db``, the via resistances,
``define_process_corner -ext_model_index 0 X``, ``extract_parasitics
-ext_model_file .../IHP_rcx_patterns.rules``, ``write_spef``), and writes
each corner's SPEF from it with the capacitance unit scaled::

  slow_1p08V_125C.spef  *C_UNIT 1.12 PF
  typ_1p20V_25C.spef    *C_UNIT 1 PF
  fast_1p32V_m40C.spef  *C_UNIT 0.88 PF

Below the header the three files are byte for byte the same, and the same
as the views' SPEF of before. The views' SPEF thus had the typical
capacitance at both corners, 12% under sign-off's at the slow corner and
12% over at the fast one.

Decision
--------

The views now take sign-off's corners: the reference set for both, with
``adjust_rc`` scaling coupling and ground capacitance by 1.12 for the slow
SPEF and 0.88 for the fast one (``VIEW_CAP_FACTOR_slow`` and
``VIEW_CAP_FACTOR_fast`` in ``flow/views.mk``). The minimum and maximum
sets stay unused. The views' slow SPEF now gives the net and layout totals
of sign-off's, and the slacks moved onto sign-off's:

=====================  ========================  ===========  ===========
Figure                 Typical at both corners   Now          Sign-off
=====================  ========================  ===========  ===========
func setup, slow       +0.708                    +0.627       +0.627
func hold, slow        +0.369                    +0.364       +0.364
func setup, fast       +3.635                    +3.620       +3.620
func hold, fast        +0.111                    +0.116       +0.116
shift hold, fast       +0.103                    +0.106       +0.106
=====================  ========================  ===========  ===========

Not run or not judged
---------------------

* The flow's final report takes the same scaling and the platform's cell
  Liberty since run 10, which traced its shift hold figure (+0.006 ns
  against sign-off's +0.106 ns) to the kit's newer cell Liberty.
* The Liberty views are written from constraints that keep the board
  drivers' ``set_driving_cell`` lines, and the timing model leaves out
  path exceptions with ``-through`` or ``-to``. Neither was measured
  against flat timing.
* The LEF abstract's TopMetal2 obstruction covers the die and with it the
  bond pad pins, as the abstract writer draws it. It suits a bonded die,
  and a router that had to reach those pins would need the obstruction cut
  back.
