Runs
====

One row per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) in the functional mode unless the row says otherwise, and
hold at the fast corner. Area is the cell count after synthesis and the
utilisation of the core by cells and SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - 1, first synthesis (``r01_first_synthesis.rst``)
     - ``d5f2643``, 16 lanes, correlator in progress
     - placement
     - -0.405, ideal clocks
     - -0.405
     - not timed
     - 6 tracks
     - not run
     - 49,184 cells, 49.5%
   * - 2, CI flow from a clean clone (``r02_placement.rst``)
     - ``aa56dde`` and the stitcher of ``1ff6ed7``, 8 lanes
     - placement
     - -0.329, ideal clocks
     - -0.923
     - not timed
     - 0
     - not run
     - 44,054 cells, 49.4%
   * - 3, trial route and whole sign-off (``r03_trial_signoff.rst``)
     - working tree of 20:47, netlist of 18:12 (8 lanes)
     - GDS with fill and seal ring
     - +0.292
     - 0
     - -0.031 (flow), none in sign-off
     - 0
     - not finished
     - trial netlist, 3.79% hold buffers
   * - 4, CI from a clean clone and scan simulation (``r04_ci_scan.rst``)
     - ``e488900``
     - placement
     - as run 2
     - as run 2
     - not timed
     - 0
     - not run
     - as run 2
   * - 5, first layout from the current RTL (``r05_layout_current_rtl.rst``)
     - ``bdf8478``
     - GDS with fill and seal ring
     - -0.257
     - -0.593
     - +0.049 (shift and capture)
     - 0
     - not run
     - 44,285 cells after synthesis, hold buffers 8.31%
   * - 6, repair margins and a trial sign-off run (``r06_trial_signoff.rst``)
     - ``5225ea7``, judged at ``975df52``
     - GDS, whole sign-off outside the project folder
     - +0.024 (flow), -0.072 (sign-off)
     - 0 (flow)
     - +0.002
     - 0
     - M2Fil.a1 and M2Fil.b only
     - hold buffers 6.85%
   * - 7, matched scan trunks and the whole sign-off run (``r07_signoff.rst``)
     - ``6462599``, judged at ``68981cf``
     - GDS, whole sign-off
     - +0.496 (flow), slack check passed
     - 0
     - +0.006
     - 0
     - see the record
     - 51.6% utilisation, hold buffers 5.28%
   * - 8, slow-corner ECO session and the whole sign-off run (``r08_signoff.rst``)
     - ``63c0fad``, judged at ``057d7a1``
     - GDS, whole sign-off
     - +0.496 (flow), slack check passed
     - 0
     - +0.006
     - 0
     - see the record
     - 51.6% utilisation, hold buffers 5.28%
   * - 9, the whole sign-off run with every rule set finished (``r09_signoff.rst``)
     - ``63c0fad``, judged at ``7d918ac``
     - GDS, whole sign-off, ``SIGNOFF OPEN`` on the listed routing item only
     - +0.627 (sign-off)
     - 0
     - +0.106 (sign-off, shift and capture)
     - 0
     - 0 markers, 863 rules and density
     - 51.6% utilisation, hold buffers 5.28%
   * - 10, the flow's final hold report against sign-off (``r10_hold_correlation.rst``)
     - run 8's layout, report of ``76a3bd3``
     - timing of the final DEF only
     - +0.627 (flow, now equal to sign-off)
     - 0
     - +0.106 (flow, now equal to sign-off)
     - not run
     - not run
     - as run 8
   * - 11, joints from the core supply pads to the ring (``r11_pad_joints.rst``)
     - ``165a409`` with the joints, and run 8's database with them added
     - placement; static IR on run 8's database
     - as run 8
     - as run 8
     - as run 8
     - not run
     - not run
     - placed cells identical to run 8
   * - 12, a revised macro placement against the current floorplan (``r12_floorplan.rst``)
     - ``165a409``, revised ``flow/macro_place.tcl``
     - final DEF (revision), global route (current)
     - +0.416 (revision), +0.496 (current)
     - 0
     - +0.076 shift (revision), +0.006 (current, old report)
     - 1 track (revision), 312 tracks (current), main pass
     - 0 routing violations in both
     - hold buffers 5.12% (revision), 5.28% (current)
   * - 13, hand-off views read back (``r13_views.rst``)
     - ``8864cc6``, run 8's final layout
     - views of the final layout
     - +0.627, from the SPEF views, equal to sign-off
     - 0
     - +0.106 shift, equal to sign-off
     - not run
     - not run
     - as run 8
   * - 14, release 1.0: whole sign-off run from a clean checkout, release
       run (``r14_release.rst``)
     - ``30b617d``
     - GDS with fill and seal ring; ``SIGNOFF OPEN``, release run
       ``SIGNOFF FAIL`` (the ``tool:`` row)
     - +0.627
     - 0
     - +0.106 shift and capture, +0.116 functional
     - 312 tracks after GRT's main pass, 0 after detailed routing
     - 0 markers, 863 rules and density
     - 44,259 cells, 51.4%, hold buffers 5.28%
   * - 15, placement density target 0.45 through routing
       (``r15_density_probe.rst``)
     - ``090a4c7`` with ``PLACE_DENSITY`` 0.45
     - GDS with fill and seal ring; not signed off
     - +0.412
     - 0
     - +0.108 shift, +0.125 functional
     - 127 tracks after GRT's main pass
     - not run; 0 routing violations
     - 44,259 cells, 51.3%, hold buffers 4.80%

   * - 16, Liberty views against flat timing (``r16_views_flat.rst``)
     - ``4491029`` and the views check of ``2775b40``, on run 14's layout
     - views of the final layout, read back
     - as run 14
     - as run 14
     - as run 14
     - as run 14
     - not run
     - as run 14
   * - 17, release 1.1's layout, steps B to F (``r17_layout_11.rst``)
     - working trees between ``07cb759`` and ``7d137a2``
     - final DEF; GDS for C, E and E2
     - +0.479 (E2)
     - 0
     - +0.098 in every mode (E2)
     - 2,100 tracks (B), 13 tracks (E2) after GRT's main pass
     - not run; 0 routing violations
     - 44,316 cells, 51.2%, hold buffers 3.95% (E2)
   * - 18, release 1.1: whole sign-off run from a clean checkout, release
       run (``r18_release.rst``)
     - ``6bf4e56`` (layout equal to ``2d0082a``'s)
     - GDS with fill, seal ring and decap; ``SIGNOFF OPEN``, release run
       ``SIGNOFF FAIL`` (the ``tool:`` row)
     - +0.479
     - 0
     - +0.098 in every mode
     - 13 tracks after GRT's main pass, 0 after detailed routing
     - 0 markers, 863 rules and density
     - 44,316 cells, 51.2%, hold buffers 3.95%
   * - 19, the flow's timing against sign-off (``r19_correlation.rst``)
     - branch from ``dc41aa5``, merged as ``f50e352`` to ``934f7a6``
     - final DEF; ``--only timing``
     - +0.480
     - 0
     - +0.127 in every mode
     - as run 18 (same route up to the ECO)
     - not run; 0 routing violations
     - 44,316 cells, 51.2%, hold buffers 4.03%
   * - 20, release 1.2: whole sign-off run from a clean checkout, scan
       patterns, current density, release run (``r20_release.rst``)
     - ``c176250``, then ``a9df77f`` for the patterns and the release run
       (same layout)
     - GDS with fill, seal ring and decap; ``SIGNOFF OPEN``, release run
       ``SIGNOFF FAIL`` (the ``tool:`` row)
     - +0.480
     - 0
     - +0.127 in every mode
     - 13 tracks after GRT's main pass, 0 after detailed routing
     - 0 markers, 863 rules and density
     - 44,316 cells, 51.2%, hold buffers 4.03%
   * - 22, layout of the memory test RTL, fold taps at the SRAM pins
       (``r22_memory_test_layout.rst``)
     - memory test RTL of ``6332abd`` with the ECO of ``171aea8`` and
       ``05185e6``
     - final DEF; ``--only slack,electrical,clocks`` and
       ``equiv,structure``
     - +0.684
     - 0
     - +0.087
     - 2 tracks after GRT, 0 after detailed routing
     - not run; 0 routing violations
     - 46,399 cells, 52.5%, hold buffers 5.21%
   * - 23, whole sign-off run of the memory test from a clean checkout
       (``r23_memory_test_signoff.rst``)
     - ``574659c``, then ``ea547eb`` for the own checks and the sign-off
       run (same layout)
     - GDS with fill, seal ring and decap; ``SIGNOFF OPEN`` (the
       ``tool:`` row)
     - +0.610 (shift), +0.684 functional
     - 0
     - +0.087
     - 2 tracks after GRT, 0 after detailed routing
     - 0 markers
     - 46,373 cells by sign-off, 52.5%, hold buffers 5.21%
   * - 24, release 1.3, the mended RTL from a clean checkout
       (``r24_release.rst``)
     - ``060ee98``, then ``e5977c0`` for the pictures and the sign-off
       run (same layout); release commit ``f2360c9``
     - GDS with fill, seal ring and decap; ``SIGNOFF FAIL`` on one
       gate-level simulation item (a bench check, mended in ``bf3be91``)
       and the ``tool:`` row; release run ``SIGNOFF FAIL`` (the ``tool:`` row)
     - +0.773
     - 0
     - +0.128
     - 0 tracks after GRT, 0 after detailed routing
     - 0 markers
     - 46,801 cells by sign-off, 52.2%, hold buffers 3.50%
   * - 25, whole run from a clean checkout on a new machine
       (``r25_whole_run.rst``)
     - ``b04f95d``, release 1.3 with corrected documents
     - GDS with fill, seal ring and decap, the same final DEF as run 24;
       ``SIGNOFF OPEN`` (the ``tool:`` row alone)
     - +0.773
     - 0
     - +0.128
     - 0 tracks after GRT, 0 after detailed routing
     - 0 markers
     - 46,801 cells by sign-off, 52.2%, hold buffers 3.50%

``signoff.csv`` holds the main figures of run 9 as ``signoff run --record``
wrote them; run 14 wrote the same figures again, and the first clean run of
release 1.1 (``2d0082a``) wrote its own, which run 18 repeats. The sign-off command's
record check holds every later whole run to within 2% of them, so the file is written again by such a run after a
change that moves them. Run 23 wrote them again for the memory test, and
run 24 for the mended RTL's layout.
