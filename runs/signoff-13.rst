signoff-13: sign-off of the release 1.1 layout, figures recorded
================================================================

``signoff run signoff/scu_eco.toml --record`` judged the ECO layout of eco-02 in the working tree
of commit ``3596482``, which differed from it only in documents and a CI target. The build folder held the route-06 layout (``final.def`` ``dde20e29...``) and the ECO's layout and
GDS made from it by ``make eco-final``. The run took 33 minutes with eight jobs and ended::

    PASS  frozen       7 of 7 items passed, 304 s
    PASS  slack        36 of 36 items passed, 546 s
    PASS  sdc          21 of 21 items passed, 974 s
    PASS  mutants      2 of 2 items passed, 1242 s
    PASS  drc          3 of 3 items passed, 1616 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 177 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scu_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The lock passed with the locked limits included, as did the goals on the die area and on
``cells_moved`` (0). The sdc check accepted the inter-clock uncertainty as no easier than the
specification's figures. The frozen check found every kept item unchanged and gave
``cells_added`` 101, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 199.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-10 (route-06, 1.0 constraints)
     - signoff-13 (ECO, 1.1 constraints)
   * - setup at SS, func
     - +64.9 ps
     - +64.9 ps
   * - hold at FF, func / shift
     - +7.3 / +7.3 ps
     - +5.3 / +5.3 ps
   * - clock skew, port skew
     - 20.9, 10.5 ps
     - 20.9, 10.5 ps
   * - cells, cell area
     - 31,876, 4,960.6 um2
     - 31,977, 4,970.5 um2
   * - utilization
     - 52.6%
     - 52.6%
   * - static drop VDD / VSS, power at TT
     - 1.21% / 0.98%, 53.7 mW
     - 1.21% / 0.98%, 53.7 mW
   * - wire length
     - 294,317 um
     - 294,408 um

Hold at FF is now set by the crossing paths, with the 50 ps of clock pin skew in. The mutant check
caught 30 of 30 and 19 of 20 in control logic with the probe bench, the same draw as signoff-11,
and the map lock survivor stays. The DRC deck ran on 135 of the die's 672 windows. The RTL check
proves 20,608 of 21,368 compare points and leaves 760 to 20,000 random cycles, as for 1.0.

The own checks of the ECO layout passed in the same working tree (``make eco-checks``): the scan
shift through all 16 chains, the SLVT share (2,673 of 31,977 cells, 8.4%) and the raw bus, the loop
report (loop +138.8 ps at SS and +26.6 ps at FF, unchanged), the views' read-back, their port
timing at a parent (model within 0.2 ps of the netlist) and their 852 pin shapes against the GDS.
The crossing report and the pin-skew run on the parasitics of this run are in eco-02.
