flow-gates: stage checks against faulty inputs
===============================================

The layout stages now stop on four kinds of fault, as CI needs. The checks are in
``flow/lib/flow_checks.tcl`` and ``flow/lib/stage.tcl`` calls them:

.. list-table::
   :header-rows: 1

   * - Check
     - Stages
     - Fails when
   * - constraints
     - every stage, both modes
     - reading ``scu_shift.sdc`` or ``scu_func.sdc`` prints any warning or error, such as a name
       that matches nothing
   * - endpoints
     - the netlist as read, and every stage from global placement on
     - ``check_setup`` in the functional mode finds an unclocked register, a port without a delay,
       an unconstrained endpoint, a loop or a bad generated clock
   * - macros
     - every stage
     - a macro is not fixed, reaches outside the die, is off the manufacturing grid or overlaps
       another
   * - supplies
     - from the grid on
     - a supply pin is not on ``VDD`` or ``VSS``, or ``check_power_grid`` fails on either net

Between the scan swap in the floorplan and the stitch in global placement the flops' SI and SE
pins are open, and the endpoint check found 13,574 unconstrained endpoints there. So it runs on
the synthesized netlist and again once the chains are stitched. Before legalisation the cells are
off their rails, and ``check_power_grid`` reported every cell as cut off after global placement,
so the grid and global placement stages check the grid with ``-floorplanning`` and the pins by
net.

Faults
------

Each fault was made in a scratch copy of ``flow/`` and ``constraints/`` (``build/flow-gates/``)
and the stage that it breaks was run on the clean run's databases. The seven real faults each ended
the stage with exit 1::

    flow check constraints: scu_func.sdc: [WARNING STA-0366] port 'pk_tuser' not found.
    flow check constraints: scu_shift.sdc: [WARNING STA-0366] port 'scan_enable' not found.
    flow check endpoints: Warning: There are 256 output ports missing set_output_delay.
    flow check macros: g_pair\[0\].u_bank_pair.g_bank\[0\].u_ram.u_macro overlaps g_pair\[0\].u_bank_pair.g_bank\[1\].u_ram.u_macro
    flow check macros: g_pair\[0\].u_bank_pair.g_bank\[0\].u_ram.u_macro is PLACED, not fixed
    flow check macros: u_noise_map.u_macro reaches outside the die
    flow check supplies: _27504_/VSS is on no net, not VSS

.. list-table::
   :header-rows: 1

   * - Fault
     - Stage
     - Caught by
   * - ``set_output_delay`` on a missing port ``pk_tuser`` in ``scu_func.sdc``
     - grid
     - constraints
   * - ``set_case_analysis`` on a missing port ``scan_enable`` in ``scu_shift.sdc``
     - grid
     - constraints
   * - both output delays of ``raw_out*`` deleted
     - floorplan
     - endpoints (256 ports, 256 endpoints)
   * - bank 4 moved by 10 um onto bank 0
     - floorplan
     - macros
   * - every macro left ``PLACED``
     - floorplan
     - macros
   * - noise map moved past the east edge of the die
     - floorplan
     - macros
   * - the VSS connection rule made to match ``GND`` pins
     - grid
     - supplies (34,212 pins)
   * - the bare ``global_connect`` line deleted from the grid script
     - grid
     - nothing, correctly

A plain ``place_macro`` onto another bank stops in the placer itself (MPL-0041), and ``pdngen``
stops on a deleted VSS rule (PDN-1004), so these two faults were made with ``setLocation`` and
with a rule that matches no pin. Deleting the bare ``global_connect`` line is no fault, because
``pdngen`` applies the connection rules itself, and the check passed with every pin connected.

Not checked
-----------

An off-grid macro cannot be built in this database. One database unit is 1 nm, which is also the
manufacturing grid, so every location is on it. The branch is there for a kit with a coarser grid.
