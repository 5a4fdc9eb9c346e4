g900-02: the grade on the 1.2 pins, with spares and an early macro clock
========================================================================

This run mends the two faults of g900-01 and adds the spare cells that the plan puts into the
flow. ``make g900-final`` into ``build/scu900``.

What changed
------------

- Pins. The floorplan places every signal pin from ``flow/scu/pins_release12.txt``, written from
  the 1.2 ``final.def`` by ``make pin-table``. The placed DEF's 827 signal pins now equal the
  1.2 layout's, shape, layer, position and status. A table without its last line stops the
  floorplan ("pin table has no entry for scan_out[9]"), as does a misspelt port.
- Spares. Global placement starts with 36 fixed clusters of ten cells (``flow/lib/spares.tcl``):
  18 in the readout strip, 12 in the four channels and 6 in the two side columns, one for every
  30 x 30 um of each area, at least 4 um beyond every macro halo. Each cluster's ``SDFHx1`` has D
  tied low and its clock on the ``clk`` port's net, so the stitch put the 36 flops on chains 0,
  1, 2, 6 and 15 and the tree builder gave each a leaf. The flow's endpoint check, the floorplan
  check (16 chains hold all 6,860 flops) and the scan shift pass. A spare flop taken off its chain
  fails the floorplan check ("1 flops on no chain, such as spare_0_8").
- Macro clock lead. Each macro's clock buffer climbs its branch, a level at a time and never past
  a clock gate, until the macro leads the registers that drive its pins by up to 40 ps at FF. A
  climb that delays those registers' own branch by more than 3 ps is taken back. The branches
  gave the banks 11.6 to 29.7 ps and the noise map 20.6 ps (``rclk``) and 10.4 ps (``wclk``),
  from 7 to 18 ps behind before.

Why the hold count was high
---------------------------

We timed the hold-buffered paths of g900-01 at FF with the clocks expanded.

- Macro inputs. Every bank input needs about 50 ps of hold, and with the macro clocked on its
  registers' leaf all of it came from buffers (2,106).
- Other data inputs (1,433 in 1.0, 1,916 here). Almost all of the growth is the 50 ps between the
  clock pins, which this grade's constraints carry from the first run: crossing endpoints with
  buffers went from 24 to 95 and their buffers from 28 to 477, at a mean crossing skew of 1.7 ps.
  On ``record_count_q[21]`` to ``records_left[21]`` the launch arrives at 140.4 ps (early) and the
  capture at 161.8 ps (late), and 58 ps of inter-clock hold uncertainty comes on top. Eight
  ``BUFx2`` and ``BUFx4`` of 9.5 to 13.5 ps each serve it. Release 1.1 served such endpoints
  with one ``HB4xp67`` (34 ps) each, which the flow's don't-use list bars. The other data-input
  buffers fell from 528 to 476.
- Input ports (922 in 1.0, 1,046 here). After the clock tree there were fewer than in 1.0 (755
  against 879). The growth comes at global route, where the router's repair pads paths that meet
  hold only narrowly (43 buffers on port paths in 1.0, 291 here), and the routed port endpoints
  keep a median of 28.0 ps of hold slack at FF against 17.4 ps in 1.0.
- Tree skew. The 55.1 ps of g900-01 counts the nine macro clock pins, which the timer does not
  mark as macros. Over registers alone the skew at SS is 29.8 ps (19.7 ps in 1.0), and the
  hold-buffered register paths see a mean capture-minus-launch skew of 2.5 ps at FF. The tree
  builder is not spending skew on setup. A skew bound of 10, 20 or 30 ps gave no clear gain and
  40 to 70 ps more insertion delay.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Same placement, no macro lead
     - g900-02
   * - hold buffers
     - 4,950
     - 3,127
   * - at macro inputs
     - 2,110
     - 601
   * - at other data inputs
     - 2,467
     - 2,198
   * - behind input ports (part of the above)
     - 1,428
     - 1,053
   * - setup at SS, global route
     - +31.1 ps
     - +22.0 ps
   * - setup and hold, routed and extracted
     - +39.7 / +7.5 ps
     - +32.4 / +8.0 ps

The 3,127 hold buffers are 804 fewer than release 1.2's 3,931 hold and delay cells. Between
near-identical runs the count moved by 250 to 370, so the figure holds to a few hundred. Global
route left no edge over capacity and the router no violation. The loop report gives the macro
paths (worst of the eight banks): read +826.7 ps setup at SS (+765.0 without the lead) and
+154.5 ps hold at FF, write data +745.3 ps and +15.2 ps, address +756.1 ps and +15.1 ps, enable
+792.6 ps and +14.4 ps. The loop itself is +62.4 ps at SS (29 gates, 25 of them SLVT, 214 um) and
+28.7 ps at FF.

The tree's report now gives ``clk`` a skew of 74.3 ps at SS, because the macros, counted among the
sinks, are early on purpose. Over registers alone it is 31.5 ps, and the port registers stay
within 11.2 ps of the tree's mean. Weak points: the lead is bounded by the geometry (the bank
clock pins sit about 100 um below their pair gates, so an earlier branch pays that wire), and 5
of the 25 leaves that clock spare flops clock nothing else (11 of the 36 flops, counted on the
routed database), in the channels and side columns where the nearby registers sit behind gates.
All spare flops are on ``clk``.
