signoff-22: release 2.1 signed off with the grade's configuration
===================================================================

``signoff run signoff/scu_900.toml --record -j 8`` on the layout of eco21-01 (third mapping,
``final.def`` ``d47c43b7...``), with ``files.synth`` the head's RTL synthesized for the grade
(``make eco21-synth``) and the frozen table against the 2.0 layout that ``make g900-layout``
rebuilt. Commit ``573400a``. It took 41 minutes.

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       14 of 14 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
          note: survivor 97 (control): rtl/scu_run_ctrl.sv:136: u_run_ctrl.map_lock stuck at 1 in 'map_lock & map_lock_ack', in the logic of u_run_ctrl.lock_granted
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 135 of the die's 672 windows; --seed draws others
    PASS  goals        8 of 8 items passed
          note: nets_rerouted = 36, with no bound
    PASS  faults       6 of 6 items passed
    SIGNOFF PASS scu_900: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen table shows 0 changes of the base layers (cells and fill), ports, pins, pin order,
outline and clock tree, and 0 changes on V5, M6, V6, M7, V7, M8, V8 and M9. Its figures:
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 36. The gate simulation runs all twelve bench runs, ``workload`` with peaks and
no flag among them, on the ECO's netlist from three random starts and from all ones. The new fault
(CLIPPED kept through a core reset) fails ``core_reset``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (signoff-19)
     - Release 2.1 (signoff-22)
   * - setup at SS, func (ps)
     - +32.8
     - +32.7
   * - hold at FF, func and shift (ps)
     - +8.0
     - +8.0
   * - worst slew at SS (limit 320 ps)
     - not recorded
     - 248.5 ps (``hold6210/Y``); the ECO's worst, ``spare_12_6/A``, is 180.5 ps at TT
   * - power at TT
     - 60.38 mW
     - 60.38 mW
   * - static drop VDD, VSS
     - 1.53%, 1.58%
     - 1.53%, 1.58%
   * - clock skew, port skew (ps)
     - 29.8 (registers), 11.2
     - 31.4, 11.6
   * - cells at synthesis (sign-off's count of ``files.synth``)
     - 25,991
     - 26,093 (the 2.1 RTL synthesized again; the layout keeps 2.0's cells)
   * - timed endpoints
     - 29,456
     - 29,466
   * - wire length
     - 298,021 um
     - 299,200 um
   * - mutants (all, control)
     - 100%, 95%
     - 100%, 95%; at a release, by the design's own bench, 100% and 90%

``runs/signoff.csv`` took the scu_900 figures of this run. The ECO's new paths at sign-off's
corners are in eco21-01; the crossings with the clock pins 50 ps apart are in the crossing report
of this run's parasitics (``make eco21-crossing``).
