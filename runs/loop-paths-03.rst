loop-paths-03: bank pin paths, and why the accumulate loop is SLVT
===================================================================

The loop report now covers the whole round trip of a bank, because the 167 um banks stretch the
wires between their pins, the forwarding compare and the lane adders. Besides the loop it gives,
for each of the eight banks, the read path from the macro's clock pin to ``rd_q``, the write data,
address and enable paths into the macro, the forwarding compare into ``req_forward`` and the
bank's select registers through the loop mux into ``sum_q``. Every path carries its slack, its
LVT and SLVT count and the routed length of its nets. The own checks describe the classes
(section Accumulate loop and bank paths).

We ran ``make loop-report`` on the routed database of route-06 (``build/flow/scu/final.odb``)
with the parasitics of its final timing (``scu.spef``, extracted as sign-off extracts) for both
corners, each corner in a session of its own. Both sessions pass.

.. list-table:: Worst path of each class over the eight banks, route-06
   :header-rows: 1

   * - Class
     - Setup at SS (ps)
     - Bank
     - Gates (SLVT)
     - Wire (um)
     - Hold at FF (ps)
     - Bank
   * - loop
     - +138.8
     - 2
     - 35 (28)
     - 178.2
     - +26.6
     - 3
   * - read
     - +900.2
     - 2
     - 0
     - 90.2
     - +179.7
     - 3
   * - write data
     - +902.1
     - 2
     - 7 (0)
     - 22.1
     - +19.1
     - 2
   * - address
     - +934.0
     - 3
     - 5 (0)
     - 28.5
     - +19.6
     - 7
   * - enable
     - +950.2
     - 0
     - 5 (0)
     - 18.6
     - +23.0
     - 2
   * - compare
     - +570.3
     - 3
     - 7 (0)
     - 226.7
     - +40.6
     - 0
   * - select
     - +166.4
     - 7
     - 33 (24)
     - 133.6
     - +33.8
     - 3

The paths at the macro pins have about 900 ps of setup slack at SS, and the hold buffers in front
of the pins, most of their four to seven gates, hold them to 19 to 28 ps at FF. The read paths are
single nets. The compare has the longest wires, 221 to 227 um in pairs 1 to 3, because
``acc_addr`` comes from the input registers in the west column, and it still has 570 ps of slack.
Only the loop and its select are tight. The macro paths rest on the typical-only SRAM views, so
their slack is an estimate. The loop's setup is 15 ps better than in route-04 (+124.2 ps,
loop-paths-02), with the same RTL and a new placement.

Why the loop is SLVT
--------------------

This analysis was made on the route-04 layout, with the router's own extraction, before route-05
and route-06 changed the flow. Its figures are that layout's: the worst loop path there had +124.2
ps with 24 of 34 gates SLVT.

The 124 ps of setup slack is what the SLVT cells buy, and with the present sizes the loop would not
meet in LVT. The adder is a ripple structure. In the worst path (bank 7) the read word passes three
cells of the select mux, nine full-adder carries with an inverter after each of the first eight,
and a chain of 13 gates that carries into the upper 29 bits, 34 gates in all. Eight of the nine
full adders are LVT. The SLVT cells are the inverters between the carries and nearly all of the
upper chain.

::

    cells                      as built   all LVT
    rd_q to end of select mux   115.8 ps   130.2 ps
    nine carries                387.1 ps   436.9 ps
    upper chain and XNOR        439.3 ps   551.0 ps
    arrival at sum_q[38]/D     1334.7 ps  1510.5 ps
    required                   1458.9 ps  1458.9 ps
    slack                       +124.2 ps   -51.6 ps

The SLVT cells were chosen by synthesis, which is given them for logic on late paths. Its own
estimate of the loop is not in its reports (they list the 20 worst paths, none of them in the
loop), so we cannot say by how much it judged the loop late. Timed without wires, the synthesized
loop would have met in LVT by 103 ps. After placement the same swap misses by 54 ps, because the
wires in the channels, the scan flops that replace the plain flops after synthesis and the
buffering and sizing at placement together cost about 157 ps. The timing repair after the clock
trees changed the sizes and Vt of about 4,950 cells across the block although no setup end failed,
and took the loop cone from 132 to 121 SLVT cells. No later step returns a cell to LVT for slack
that it does not need, and nothing pushes it to, since the block's SLVT share is 6.5% against a
limit of 32%.

.. list-table:: Loop cone by stage (setup at SS, scratch sessions)
   :header-rows: 1

   * - Database
     - Timing
     - SLVT cells in the loop cone
     - Worst loop slack (ps)
     - Cone swapped to LVT (ps)
   * - synthesized netlist
     - ideal clocks, no wires
     - 102 of 677
     - +237.1
     - +103.2
   * - detailed placement
     - ideal clocks, placement estimate
     - 132 of 728
     - +133.6
     - -54.3
   * - clock trees
     - propagated clocks, placement estimate
     - 121 of 732
     - +113.5
     - not run
   * - routed
     - propagated clocks, extracted SPEF
     - 121 of 737
     - +124.2
     - -51.6

The loop cone is every cell that lies on a path from a loop register (``rd_q``, ``sum_q`` or a
select) to the D pin of a ``sum_q``, taken from the fan-out of the one and the fan-in of the other.

LVT in the routed loop
----------------------

In a scratch session on the routed database, never saved, we replaced each of the 121 SLVT cells
of the loop cone by its LVT twin with the same drive, kept placement, wires and SPEF, and timed
again at SS and, in a session of its own, at FF. Nothing in the flow was changed.

.. list-table::
   :header-rows: 1

   * - Bank
     - SS setup as built (ps)
     - SS setup, cone LVT (ps)
     - FF hold as built (ps)
     - FF hold, cone LVT (ps)
   * - 0
     - +166.1
     - -5.2
     - +31.2
     - +31.3
   * - 1
     - +201.7
     - +29.9
     - +27.8
     - +27.8
   * - 2
     - +194.1
     - +37.8
     - +26.7
     - +28.3
   * - 3
     - +130.8
     - -45.0
     - +29.4
     - +29.4
   * - 4
     - +163.9
     - -7.4
     - +35.4
     - +35.4
   * - 5
     - +199.7
     - +27.9
     - +33.3
     - +33.3
   * - 6
     - +192.9
     - +36.6
     - +27.0
     - +28.6
   * - 7
     - +124.2
     - -51.6
     - +26.2
     - +26.2

Pairs 1 and 2 would hold in LVT with 28 to 38 ps, and pairs 0 and 3 would not. Hold gains a little
or stays. Outside the loop the worst setup path is still the one in the smoothing stage at +27.2
ps, as before the swap. The report, run on a copy of its script that turns every SLVT cell of the
block to LVT, gives the same picture (bank 7 at -52.3 ps) and fails as it should.

Most of the SLVT is still more than the loop needs. Going through the 121 cells from the highest
slack down, and putting a cell back to SLVT whenever the swap takes the loop below a target, we
kept:

.. list-table::
   :header-rows: 1

   * - Target
     - SLVT kept (pairs 0, 1, 2, 3)
     - Worst loop slack (ps)
   * - 0 ps
     - 8 (1, 0, 0, 7)
     - +0.3 (bank 4)
   * - 50 ps
     - 25 (6, 3, 2, 14)
     - +50.1 (bank 6)

So 96 of the 121 cells could go back to LVT with 50 ps left, and 113 with the loop just met, which
a Vt recovery step after routing would do. We have not added one, because the block meets its SLVT
limit by a wide margin and the leakage was not measured.

Not checked
-----------

The swaps were timed in the layout tool's timer on the router's extraction, not by sign-off. LVT
and SLVT twins share their footprint and pins, so placement and wires stand, but nothing was
legalised or extracted again. The greedy order is one of many, so 8 and 25 are upper bounds for
this placement and these sizes. Leakage, TT and the shift mode were not looked at.

Report
------

The output of ``make loop-report`` on route-06, both corners, is written to
``build/checks/loop_paths.rpt`` by ``make signoff``; the tables above are taken from it.

Excerpt, setup at SS then hold at FF::

    Worst path of each class over the eight banks
    bank  class       slack ps  gates   LVT  SLVT  RVT  wire um  from -> to
    2     loop           138.8     35     7    28    0    178.2  g_pair[2].g_bank[1].rd_q[0]/QN -> g_pair[2].g_bank[0].sum_q[35]/D
    2     read           900.2      0     0     0    0     90.2  g_pair[2].g_bank[0].macro/rd_out[33] -> g_pair[2].g_bank[0].rd_q[33]/D
    2     write_data     902.1      7     7     0    0     22.1  g_pair[2].g_bank[0].sum_q[38]/QN -> g_pair[2].g_bank[0].macro/wd_in[38]
    3     address        934.0      5     5     0    0     28.5  g_pair[3].ram_addr[0][2]/QN -> g_pair[3].g_bank[0].macro/addr_in[2]
    0     enable         950.2      5     5     0    0     18.6  g_pair[0].ram_ce[0]/QN -> g_pair[0].g_bank[0].macro/ce_in
    3     compare        570.3      7     7     0    0    226.7  u_adc_in.acc_addr[4]/QN -> g_pair[3].req_forward/D
    7     select         166.4     33     9    24    0    133.6  g_pair[3].sel_read[1]/QN -> g_pair[3].g_bank[1].sum_q[38]/D

    Worst path of each class over the eight banks
    bank  class       slack ps  gates   LVT  SLVT  RVT  wire um  from -> to
    3     loop            26.6      2     2     0    0      3.4  g_pair[3].g_bank[1].sum_q[18]/QN -> g_pair[3].g_bank[0].sum_q[18]/D
    3     read           179.7      0     0     0    0      3.9  g_pair[3].g_bank[0].macro/rd_out[37] -> g_pair[3].g_bank[0].rd_q[37]/D
    2     write_data      19.1      6     6     0    0     21.0  g_pair[2].g_bank[0].sum_q[1]/QN -> g_pair[2].g_bank[0].macro/wd_in[1]
    7     address         19.6      4     4     0    0     42.0  g_pair[3].ram_addr[1][1]/QN -> g_pair[3].g_bank[1].macro/addr_in[1]
    2     enable          23.0      5     5     0    0      8.5  g_pair[2].ram_ce[0]/QN -> g_pair[2].g_bank[0].macro/ce_in
    0     compare         40.6      2     2     0    0      8.5  g_pair[0].mem_valid/QN -> g_pair[0].req_forward/D
    3     select          33.8      3     3     0    0      9.7  g_pair[3].sel_sum_high[0]/QN -> g_pair[3].g_bank[0].sum_q[22]/D

The ten worst loop paths, setup at SS then hold at FF::

    10 worst loop paths
     slack ps  gates   LVT  SLVT  RVT  wire um  from -> to
        138.8     35     7    28    0    178.2  g_pair[2].g_bank[1].rd_q[0]/QN -> g_pair[2].g_bank[0].sum_q[35]/D
        140.3     35     7    28    0    178.2  g_pair[2].g_bank[1].rd_q[0]/QN -> g_pair[2].g_bank[1].sum_q[35]/D
        144.5     35     7    28    0    212.6  g_pair[2].g_bank[1].rd_q[0]/QN -> g_pair[2].g_bank[0].sum_q[34]/D
        145.3     35     7    28    0    212.6  g_pair[2].g_bank[1].rd_q[0]/QN -> g_pair[2].g_bank[1].sum_q[34]/D
        145.9     34     7    27    0    177.1  g_pair[2].g_bank[1].rd_q[0]/QN -> g_pair[2].g_bank[0].sum_q[36]/D
        146.3     34     7    27    0    177.1  g_pair[2].g_bank[1].rd_q[0]/QN -> g_pair[2].g_bank[1].sum_q[36]/D
        151.4     34     7    27    0    143.9  g_pair[3].g_bank[0].rd_q[0]/QN -> g_pair[3].g_bank[1].sum_q[38]/D
        156.9     34     7    27    0    143.9  g_pair[3].g_bank[0].rd_q[0]/QN -> g_pair[3].g_bank[0].sum_q[38]/D
        159.9     33     7    26    0    177.5  g_pair[2].g_bank[1].rd_q[0]/QN -> g_pair[2].g_bank[0].sum_q[38]/D
        160.5     33     7    26    0    177.5  g_pair[2].g_bank[1].rd_q[0]/QN -> g_pair[2].g_bank[1].sum_q[38]/D

    10 worst loop paths
     slack ps  gates   LVT  SLVT  RVT  wire um  from -> to
         26.6      2     2     0    0      3.4  g_pair[3].g_bank[1].sum_q[18]/QN -> g_pair[3].g_bank[0].sum_q[18]/D
         26.6      2     2     0    0      7.4  g_pair[3].g_bank[1].sum_q[30]/QN -> g_pair[3].g_bank[0].sum_q[30]/D
         27.4      2     2     0    0      4.9  g_pair[3].g_bank[1].sum_q[37]/QN -> g_pair[3].g_bank[0].sum_q[37]/D
         30.8      2     2     0    0      5.7  g_pair[3].g_bank[0].sum_q[18]/QN -> g_pair[3].g_bank[1].sum_q[18]/D
         30.9      2     2     0    0      5.3  g_pair[2].g_bank[1].sum_q[13]/QN -> g_pair[2].g_bank[0].sum_q[13]/D
         31.0      2     2     0    0      4.9  g_pair[3].g_bank[0].sum_q[30]/QN -> g_pair[3].g_bank[1].sum_q[30]/D
         31.5      2     1     1    0      5.8  g_pair[3].g_bank[1].sum_q[9]/QN -> g_pair[3].g_bank[0].sum_q[9]/D
         31.6      2     2     0    0      4.6  g_pair[2].g_bank[1].sum_q[16]/QN -> g_pair[2].g_bank[0].sum_q[16]/D
         31.7      3     3     0    0      4.9  g_pair[3].g_bank[1].sum_q[12]/QN -> g_pair[3].g_bank[0].sum_q[12]/D
         31.7      3     3     0    0      6.9  g_pair[3].g_bank[1].sum_q[28]/QN -> g_pair[3].g_bank[0].sum_q[28]/D
