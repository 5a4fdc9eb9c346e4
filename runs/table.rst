Runs
====

The runs up to place-03 are on the ``SMOOTH_TAPS = 5`` netlist and those from flow-gates on are on
``SMOOTH_TAPS = 9``, unless a record says otherwise. Setup slack is at the slow corner with 5% OCV
and the SDC's uncertainty. Up to placement the clocks are ideal, so hold, global-route overflow
and DRC are not measured yet. Hold is at the fast corner where the record says so, and otherwise
the worse of the two corners. Overflow counts the gcell edges over the capacity that global
routing keeps for itself, and DRC the detailed router's violations. Area is the design area that
the placer reports (cells, taps and macros), with its share of the core, and cells leave out taps
and fillers.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `synth-taps <synth-taps.rst>`_
     - synthesis
     - +6 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 3,533 cells
   * - `place-01 <place-01.rst>`_
     - detailed placement
     - +16.6
     - 0
     - n/a
     - n/a
     - n/a
     - 31,875 (55%)
   * - `place-02 <place-02.rst>`_
     - detailed placement
     - +45.0
     - 0
     - n/a
     - n/a
     - n/a
     - 31,902 (55%)
   * - `place-03 <place-03.rst>`_
     - detailed placement
     - +34.5
     - 0
     - n/a
     - n/a
     - n/a
     - 31,892 (55%)
   * - `flow-gates <flow-gates.rst>`_
     - detailed placement, and seven faults stopped
     - +46.9
     - 0
     - n/a
     - n/a
     - n/a
     - 32,297 (55%)
   * - `cts-01 <cts-01.rst>`_
     - clock trees
     - +46.4
     - 0
     - +10.0 (estimate)
     - n/a
     - n/a
     - 32,688 (55%)
   * - `grt-01 <grt-01.rst>`_
     - global route
     - +62.4
     - 0
     - +10.1 (estimate)
     - 50 (35 after repair)
     - n/a
     - 32,812 (56%)
   * - `route-01 <route-01.rst>`_
     - extracted layout, GDS
     - +52.6
     - 0
     - +9.1
     - 0
     - 0
     - 32,834 (56%)
   * - `route-02 <route-02.rst>`_
     - extracted layout, GDS
     - +63.4
     - 0
     - +8.6
     - 0
     - 0
     - 32,727 (56%), 33,069 cells
   * - `signoff-01 <signoff-01.rst>`_
     - sign-off, failed on clock slew and drop
     - +70.0
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 33,069 cells
   * - `route-03 <route-03.rst>`_
     - extracted layout, GDS (reference)
     - +40.3
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 32,807 (56%), 34,061 cells
   * - `signoff-02 <signoff-02.rst>`_
     - sign-off, layout and timing passed
     - +59.9
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 34,061 cells (55.7%)
   * - `signoff-03 <signoff-03.rst>`_
     - sign-off, SIGNOFF PASS
     - +59.9
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 34,061 cells (55.7%)
   * - `signoff-04 <signoff-04.rst>`_
     - make signoff from a clean checkout, SIGNOFF PASS
     - +59.9
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 34,061 cells (55.7%)
   * - `route-04 <route-04.rst>`_
     - extracted layout, GDS, frozen outline
     - +27.2
     - 0
     - +15.4 (FF)
     - 1
     - 0
     - 33,017 (53.3%), 37,001 cells
   * - `signoff-05 <signoff-05.rst>`_
     - make signoff, SIGNOFF FAIL (13 bench runs, record)
     - +37.2
     - 0
     - +15.3 (FF)
     - 1
     - 0
     - 37,001 cells (53.3%)
   * - `signoff-06 <signoff-06.rst>`_
     - sign-off, SIGNOFF PASS
     - +37.2
     - 0
     - +15.3 (FF)
     - 1
     - 0
     - 37,001 cells (53.3%)
   * - `signoff-07 <signoff-07.rst>`_
     - make signoff from a clean checkout, SIGNOFF PASS
     - +37.2
     - 0
     - +15.3 (FF)
     - 1
     - 0
     - 37,001 cells (53.3%)
   * - `signoff-08 <signoff-08.rst>`_
     - make signoff from a clean checkout, SIGNOFF PASS
     - +37.2
     - 0
     - +15.3 (FF)
     - 1
     - 0
     - 37,001 cells (53.3%)
   * - `route-05 <route-05.rst>`_
     - extracted layout, GDS, sign-off's extraction, ECO stage
     - +103.0
     - 0
     - +6.9 (FF)
     - 1
     - 0
     - 32,680 (52.7%)
   * - `eco-01 <eco-01.rst>`_
     - ECO stage with raised targets, scratch copy of route-05
     - +105.2
     - 0
     - +12.0 (FF)
     - n/a
     - 0
     - 552 cells added
   * - `route-06 <route-06.rst>`_
     - extracted layout, GDS, scan chains reordered by leaf
     - +64.9
     - 0
     - +7.3 (FF)
     - 1
     - 0
     - 32,606 (52.6%), 31,885 cells
   * - `loop-paths-03 <loop-paths-03.rst>`_
     - loop and bank pin report on route-06
     - +138.8 (loop)
     - 0
     - +19.1 (FF, write data)
     - n/a
     - n/a
     - n/a
   * - `forward-01 <forward-01.rst>`_
     - probe bench, forwarding counted on every bank
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,999 forwards on each bank
   * - `signoff-09 <signoff-09.rst>`_
     - sign-off on route-06, SIGNOFF FAIL (record only)
     - +64.9
     - 0
     - +7.3 (FF)
     - 1
     - 0
     - 31,876 cells (52.6%)
   * - `signoff-10 <signoff-10.rst>`_
     - clean checkout, sign-off with --record, SIGNOFF PASS
     - +64.9
     - 0
     - +7.3 (FF)
     - 1
     - 0
     - 31,876 cells (52.6%)
   * - `signoff-11 <signoff-11.rst>`_
     - make signoff from a clean checkout of the release commit, SIGNOFF PASS
     - +64.9
     - 0
     - +7.3 (FF)
     - 1
     - 0
     - 31,876 cells (52.6%)
   * - `signoff-12 <signoff-12.rst>`_
     - release run on signoff-11's build, SIGNOFF PASS
     - +64.9
     - 0
     - +7.3 (FF)
     - 1
     - 0
     - 31,876 cells (52.6%)
   * - `eco-02 <eco-02.rst>`_
     - release 1.1 ECO on route-06: delay cells at the crossing endpoints for 50 ps of clock pin skew
     - +64.9
     - 0
     - +5.3 (FF, 1.1 constraints)
     - 0 new
     - 0
     - 31,977 cells, 101 added
   * - `signoff-13 <signoff-13.rst>`_
     - sign-off of the release 1.1 layout with --record, SIGNOFF PASS
     - +64.9
     - 0
     - +5.3 (FF)
     - 1
     - 0
     - 31,977 cells (52.6%)
   * - `signoff-14 <signoff-14.rst>`_
     - make signoff from a clean checkout of the release 1.1 commit, both layouts, SIGNOFF PASS
     - +64.9
     - 0
     - +7.3 (1.0), +5.3 (1.1, FF)
     - 1
     - 0
     - 31,876 and 31,977 cells (52.6%)
   * - `signoff-15 <signoff-15.rst>`_
     - release run of release 1.1 on signoff-14's build, SIGNOFF PASS
     - +64.9
     - 0
     - +5.3 (FF)
     - 1
     - 0
     - 31,977 cells (52.6%)
   * - `eco-03 <eco-03.rst>`_
     - release 1.2 ECO on the 1.1 layout: clip counter cones and 360 spare cells, routed
     - +21.4 (ECO session), +35.5 (final, 1.0 constraints)
     - 0
     - +4.6 (FF, 1.0 constraints)
     - 0 new
     - 0
     - 32,640 cells, 861 added, 198 removed
   * - `signoff-16 <signoff-16.rst>`_
     - sign-off of the release 1.2 layout with --record, SIGNOFF PASS
     - +35.7
     - 0
     - +3.2 (FF)
     - 1
     - 0
     - 32,640 cells (52.7%)
   * - `signoff-17 <signoff-17.rst>`_
     - make signoff from a clean checkout of the release 1.2 commit, SIGNOFF PASS with the record check
     - +35.7
     - 0
     - +3.2 (FF)
     - 1
     - 0
     - 32,640 cells (52.7%)
   * - `signoff-18 <signoff-18.rst>`_
     - release run of release 1.2 on signoff-17's build, SIGNOFF PASS
     - +35.7
     - 0
     - +3.2 (FF)
     - 1
     - 0
     - 32,640 cells (52.7%)
   * - `screen-01 <screen-01.rst>`_
     - setup screen of the 1.2 layout at the 900 MHz grade's periods (139 ps core, 278 ps AXI)
     - +35.7 (1.25 ns); 395 endpoints under the cut
     - 0
     - n/a
     - n/a
     - n/a
     - 32,640 cells
   * - `g900-01 <g900-01.rst>`_
     - first 900 MHz layout of the head's RTL, routed and extracted; pins not those of 1.2
     - +34.8
     - 0
     - +7.3 (FF)
     - 2 at global route
     - 0
     - 32,741 um2 (53%), 4,310 hold buffers
   * - `g900-02 <g900-02.rst>`_
     - 900 MHz layout on the 1.2 pins, with spares and the macro clock lead, routed and extracted
     - +32.4
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 32,693 um2 (53%), 32,299 cells, 3,127 hold buffers
   * - `loop-paths-04 <loop-paths-04.rst>`_
     - loop and bank pin report of g900-02 on sign-off's parasitics
     - +62.4 (loop)
     - 0
     - +28.7 (loop, FF)
     - n/a
     - n/a
     - n/a
   * - `signoff-19 <signoff-19.rst>`_
     - sign-off of the 900 MHz grade (g900-02) with --record, SIGNOFF PASS
     - +32.8
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 32,299 cells (52.8%)
   * - `signoff-20 <signoff-20.rst>`_
     - make signoff from a clean checkout of ``719db0b``: 1.0, 1.1 and 1.2 to their checksums, SIGNOFF PASS of release 1.2 and of the 900 MHz grade, with the record check
     - +35.7 (1.2), +32.8 (2.0)
     - 0
     - +3.2, +8.0 (FF)
     - 1 (1.0), 0 (2.0)
     - 0
     - 32,640 and 32,299 cells
   * - `signoff-21 <signoff-21.rst>`_
     - release run of the 900 MHz grade on signoff-20's build, SIGNOFF PASS
     - +32.8
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 32,299 cells (52.8%)
   * - `eco21-01 <eco21-01.rst>`_
     - release 2.1 metal-only ECO of the 2.0 layout, three mappings: the last with 17 spares, 36 nets on M2 to M5, V5 and up held
     - +32.3
     - 0
     - +8.0 (FF)
     - n/a
     - 0
     - 32,299 cells (2.0's), 0 added
   * - `signoff-22 <signoff-22.rst>`_
     - sign-off of release 2.1 with --record, SIGNOFF PASS, frozen table against 2.0
     - +32.7
     - 0
     - +8.0 (FF)
     - n/a
     - 0
     - 32,299 cells (52.8%)
   * - `drc-21 <drc-21.rst>`_
     - two more draws of sign-off's DRC windows on the 2.1 layout; with signoff-22's, 246 of 672 windows and 88% of the changed wire
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - `signoff-23 <signoff-23.rst>`_
     - make signoff from a clean checkout of ``c63572e``: 1.0, 1.1, 1.2, 2.0 and 2.1 to their checksums, SIGNOFF PASS of release 1.2 and of release 2.1, with the record check
     - +35.7 (1.2), +32.7 (2.1)
     - 0
     - +3.2, +8.0 (FF)
     - n/a
     - 0
     - 32,640 and 32,299 cells
   * - `signoff-24 <signoff-24.rst>`_
     - release run of 2.1 on the build of signoff-22 from a checkout of ``c63572e``, SIGNOFF PASS
     - +32.7
     - 0
     - +8.0 (FF)
     - n/a
     - 0
     - 32,299 cells (52.8%)
   * - `power-01 <power-01.rst>`_
     - sign-off's power of release 2.1 by class, unit and macro clock edge (signoff-22's table)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 32.820 mW without the allowance
   * - `g22-01 <g22-01.rst>`_
     - baseline of 2.2: the 2.0 flow on release 2.1's RTL, routed
     - +39.2
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 32.898 mW at global route, 3,252 hold buffers
   * - `g22-02 <g22-02.rst>`_
     - the recoveries one at a time at global route (r1 to r6), and sign-off's reading of r4
     - +31.65 (r4, sign-off)
     - 0
     - +5.13 (r4, sign-off)
     - 0
     - 0
     - 29.552 to 28.906 mW at global route
   * - `g22-03 <g22-03.rst>`_
     - first routed 2.2 layout with every recovery, full sign-off: goals missed (port skew, drop), crossings at +9.4 ps
     - +36.9
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 30,881 cells, 1,512 hold and delay cells, 28.842 mW
   * - `g22-04 <g22-04.rst>`_
     - crossings, port skew and static drop: six trials; f is the 2.2 layout
     - +37.2 (f)
     - 0
     - +8.0 (f, FF)
     - 0
     - 0
     - 30,937 cells, 1,565 hold and delay cells
   * - `signoff-25 <signoff-25.rst>`_
     - sign-off of release 2.2 with --record: SIGNOFF OPEN, the port skew goal (15.8 ps for 15) pending
     - +37.2
     - 0
     - +8.0 (FF)
     - n/a
     - 0
     - 30,937 cells (52.5%), 28.870 mW
   * - `drc-22 <drc-22.rst>`_
     - two more draws of sign-off's DRC windows on the 2.2 layout; with signoff-25's, 245 of 672 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - `signoff-26 <signoff-26.rst>`_
     - make signoff from a clean checkout of ``12c2aab``: 1.0, 1.1, 1.2 and 2.2 to their checksums, SIGNOFF PASS of 1.2, SIGNOFF OPEN of 2.2 (port skew goal)
     - +35.7 (1.2), +37.2 (2.2)
     - 0
     - +3.2, +8.0 (FF)
     - n/a
     - 0
     - 32,640 and 30,937 cells
   * - `signoff-27 <signoff-27.rst>`_
     - release run of 2.2 at ``12c2aab``: SIGNOFF FAIL on the open port skew goal alone
     - +37.2
     - 0
     - +8.0 (FF)
     - n/a
     - 0
     - 30,937 cells
   * - `signoff-28 <signoff-28.rst>`_
     - make signoff-21 from the head: 2.0 and 2.1 to their checksums; 2.1 as released with --record, SIGNOFF PASS
     - +32.7
     - 0
     - +8.0 (FF)
     - n/a
     - 0
     - 32,299 cells
   * - `signoff-29 <signoff-29.rst>`_
     - sign-off of release 2.2 (g22-04 trial g) with --record, SIGNOFF PASS, port skew 8.9 ps
     - +37.2
     - 0
     - +8.0 (FF)
     - n/a
     - 0
     - 30,937 cells (52.5%), 28.869 mW
   * - `signoff-30 <signoff-30.rst>`_
     - make signoff from a clean checkout of ``673a9ff``: 1.0, 1.1, 1.2 and 2.2 to their checksums, SIGNOFF PASS of both
     - +35.7 (1.2), +37.2 (2.2)
     - 0
     - +3.2, +8.0 (FF)
     - n/a
     - 0
     - 32,640 and 30,937 cells
   * - `signoff-31 <signoff-31.rst>`_
     - release run of 2.2 at ``673a9ff`` on signoff-29's build, SIGNOFF PASS
     - +37.2
     - 0
     - +8.0 (FF)
     - n/a
     - 0
     - 30,937 cells (52.5%)
   * - `drc-23 <drc-23.rst>`_
     - two more draws of sign-off's DRC windows on the released 2.2 layout; with signoff-29's, 244 of 672 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
