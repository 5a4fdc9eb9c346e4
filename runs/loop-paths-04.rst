loop-paths-04: accumulate loop and bank pins of the 900 MHz grade
=================================================================

``make loop-report`` on the grade's routed layout of g900-02 (``build/scu900/scu/final.odb``),
with sign-off's parasitics of signoff-19 for each corner, each corner in a session of its own,
beside loop-paths-03 (route-06, the layout that release 1.2 still carries for this logic). Both
sessions pass. The grade's figures are the same on the flow's own extraction.

.. list-table:: Worst path of each class over the eight banks
   :header-rows: 1

   * - Class
     - 1.2 setup at SS, 1.25 ns (ps)
     - 2.0 setup at SS, 1.111 ns (ps)
     - 2.0 bank
     - 2.0 gates (SLVT)
     - 2.0 wire (um)
     - 1.2 hold at FF (ps)
     - 2.0 hold at FF (ps)
   * - loop
     - +138.8
     - +62.4
     - 7
     - 29 (25)
     - 214.2
     - +26.6
     - +28.7
   * - read
     - +900.2
     - +826.7
     - 1
     - 0
     - 100.1
     - +179.7
     - +154.5
   * - write data
     - +902.1
     - +745.3
     - 0
     - 2 (0)
     - 206.7
     - +19.1
     - +15.2
   * - address
     - +934.0
     - +756.1
     - 7
     - 1 (0)
     - 133.8
     - +19.6
     - +15.1
   * - enable
     - +950.2
     - +792.6
     - 3
     - 1 (0)
     - 55.9
     - +23.0
     - +14.4
   * - compare
     - +570.3
     - +482.0
     - 2
     - 8 (0)
     - 178.0
     - +40.6
     - +37.1
   * - select
     - +166.4
     - +73.6
     - 3
     - 28 (25)
     - 178.9
     - +33.8
     - +42.4

The loop loses 76 ps of slack for a period 139 ps shorter. Synthesized for 1.111 ns it has 29
gates against 35 in 1.2, 25 of them SLVT against 28, with about the same wire, so synthesis gave
it a faster adder without an RTL change. The worst loop paths start at ``rd_q[0]`` of bank 7 and
``sel_read`` and end at ``sum_q[38]``, the carry into the top bit, as in 1.2.

The macro paths keep at least 745 ps of setup. They lost 74 to 178 ps: the period's 139 ps, and
the macro clocks' lead of g900-02, which moves the macros' edge earlier, so read data gains time
and the paths into the macros lose it. Hold at the macro inputs is 14.4 to 15.2 ps at FF with 601
hold buffers for all nine macros, against 19.1 to 23.0 ps with 2,133 in 1.0. The paths through
the macros rest on the typical-only SRAM views, so their slack is an estimate.

The ten worst loop paths at SS::

     slack ps  gates   LVT  SLVT  RVT  wire um  from -> to
         62.4     29     4    25    0    214.2  g_pair[3].g_bank[1].rd_q[0]/QN -> g_pair[3].g_bank[1].sum_q[38]/D
         64.2     29     4    25    0    214.2  g_pair[3].g_bank[1].rd_q[0]/QN -> g_pair[3].g_bank[0].sum_q[38]/D
         77.0     29     7    22    0    144.9  g_pair[2].sel_read[1]/QN -> g_pair[2].g_bank[0].sum_q[38]/D
         79.0     27     3    24    0    187.2  g_pair[1].sel_read[1]/QN -> g_pair[1].g_bank[1].sum_q[38]/D
         79.4     27     3    24    0    187.2  g_pair[1].sel_read[1]/QN -> g_pair[1].g_bank[0].sum_q[38]/D
         83.8     29     7    22    0    144.9  g_pair[2].sel_read[1]/QN -> g_pair[2].g_bank[1].sum_q[38]/D
         85.9     29     6    23    0    142.3  g_pair[2].sel_read[1]/QN -> g_pair[2].g_bank[0].sum_q[34]/D
         88.3     28     5    23    0    181.4  g_pair[0].sel_read[1]/QN -> g_pair[0].g_bank[1].sum_q[38]/D
         89.3     28     5    23    0    181.4  g_pair[0].sel_read[1]/QN -> g_pair[0].g_bank[0].sum_q[38]/D
         90.4     29     6    23    0    141.7  g_pair[2].sel_read[1]/QN -> g_pair[2].g_bank[0].sum_q[35]/D
