g22-04: crossings, port skew and the static drop after g22-03
===============================================================

g22-03 missed three goals: crossing hold with the clock pins 50 ps apart (+9.4 ps for +15), port
skew (19.8 ps for 15) and the VDD drop (1.70% for 1.58%). Each trial below starts from g22-03's
settings, is built into a folder of its own at 8 or 6 threads, and is read with the flow's
clock report and, where it decided something, with sign-off (``--only power,ir,clocks``, own
``--out``). The clock tree's mean arrival must stay within 10 ps of 2.1's (``clk`` 243.8 ps,
``axi_clk`` 245.0 ps at SS), and it moves with any change of the placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change over g22-03
     - ``clk``, ``axi_clk`` mean at SS (flow)
     - Port skew
     - VDD drop (sign-off)
     - Kept
   * - x
     - 67 ps of inter-clock hold uncertainty in the stages that repair
     - 237.9, 240.4 ps
     - 19.6 ps (flow)
     -
     - yes
   * - y
     - x, and the cell density of the south-west corner capped at 40% at placement
     - 250.3, 264.2 ps
     - 12.2 ps (flow)
     -
     - no: ``axi_clk`` 19 ps late
   * - z1
     - x, and the ECO takes port registers over 12 ps late to a larger leaf buffer
     - 237.8, 240.4 ps
     - 15.8 ps
     - 1.75%
     - yes
   * - z2
     - z1, and the corner's cells padded by four sites at placement
     - 250.1, 238.4 ps
     - 22.5 ps (flow)
     - 1.16%
     - no: the tree moved
   * - w
     - z1, and one more pair of M8 straps low in the core
     - 243.2, 258.0 ps
     - 19.3 ps (flow)
     -
     - no: ``axi_clk`` 13 ps late
   * - f
     - z1, and the ECO spreads the corner's 43 logic cells with four sites of padding
     - 237.9, 240.4 ps
     - 15.8 ps
     - 1.28%
     - yes, replaced by g
   * - f2
     - f, with two more rounds of the port-skew step, which then takes the buffer ahead of the
       sum gate up to ``BUFx10``
     - 237.9, 240.4 ps
     - 20.4 ps (flow)
     -
     - no: later
   * - g
     - f, with a fourth round in which a late port register whose leaf buffer is at the largest
       size moves to the net ahead of that buffer
     - 237.9, 240.4 ps
     - 7.5 ps (flow)
     - as f
     - yes, the 2.2 layout

Crossings (x). The constraints carry 58 ps of inter-clock hold uncertainty (8 ps and the 50 ps of
pin skew), and every repair aims at 8 ps over it, so g22-03's crossings ended near +9 ps. The
stages that repair (tree, global route, routed wires, ECO) now read 67 ps between the two clocks,
while the extraction stage, the views and sign-off read the constraints as written. On the flow's
parasitics the crossing report (``make g22-crossing`` with x's SPEF for each corner) gives
+26.9 ps with ``axi_clk``'s pins 50 ps late and +23.6 ps with them 50 ps early; the crossing
class grows from 155 to 184 cells (goal 290), and 1,565 hold and delay cells in all.

Port skew (z1). Sign-off counts every register on a port path, which includes the last flop of
each scan chain. Chain 1 ends at ``g_pair[3].u_bank_pair.g_bank[1].sum_q[33]``, behind the pair
gate and the bank's sum gate. The ECO step ``flow/lib/port_skew.tcl`` times the port registers
on the extracted parasitics, and for each one more than ``port_skew_limit`` (12 ps) after its
clock's mean, takes the buffer that drives its clock pin one size up, for a few rounds. The first
version held ``scan_en`` as a signal, which made every scan flop a port register, and in y it
upsized 20 leaf buffers for registers that are not on a port path; it now holds ``scan_en`` low.
Sign-off read z1's port skew at 15.8 ps: ``sum_q[33]`` at 253.7 ps against a mean of 237.9 ps,
with its leaf buffer at ``BUFx12f``. The step's own rounds read the worst port register 19.6,
24.3 and 20.5 ps late, so its reading after a swap does not follow sign-off's, and only sign-off's
figure is used.

Static drop (z2, w, f). The worst VDD nodes are in the bottom rows of the core, most in the
south-west corner of the west column (11.9 mV in 10 um tiles, against 6 to 8 mV along the bottom of
the channels). Padding the corner's cells at placement (z2) spread them and took the drop to
1.16% VDD and 0.87% VSS, but moved the whole placement, and the tree with it. An extra pair of M8
straps (w) should have left placement and routing alone, since M8 carries no signal, but the vias
down to M7 changed the routing and the tree. f spreads the same cells in the ECO instead, on the
routed layout with every other cell locked, and routes their nets again.

Sign-off read f at 1.28% VDD (``rebuffer313`` at 15.7, 3.5 um, 8.9 mV) and 1.24% VSS, with the
clock means of z1, so the spread changed nothing in the tree. ``make g22-layout`` gives f's
``final.def`` (``0e2b9e94...``) from the settings of commit ``12c2aab``, whose 2.2 layout it was.

The fourth attempt (g). After f, the register still late was ``sum_q[33]``, the last flop of
scan chain 1, on a leaf buffer at the largest size behind the bank's sum gate. The port-skew
step's fourth round now moves such a register's clock pin to the net ahead of its leaf buffer,
here the sum gate's output (``_07255_``), so it skips one buffer of the branch; the ECO routes both
clock nets again. The flow's clock report then puts the latest ``clk`` port register 7.5 ps after
the mean at SS and 8.9 ps at FF, with setup +37.1 ps and hold +8.0 ps in the flow, and the same
means as f. Sign-off's reading is in signoff-29, and g's
``final.def`` (``5f79a02a...``) is the 2.2 layout.

Before g, f2's reading and the three attempts above (the flow as it was, 19.8 ps; the leaf buffers
taken up, 15.8 ps; the buffer ahead of the sum gate taken up as well, 20.4 ps in the flow) had left
the goal open, and release commit ``12c2aab`` was signed off with it in ``tb/pending`` (signoff-25
to signoff-27).
