Release 1.1 ECO
===============

Release 1.1 lets the chip deliver ``clk`` and ``axi_clk`` up to 50 ps apart, either one first,
in both modes. Release 1.0 needed them within 20 ps. The paths between the two domains sit inside
the block and do not show in its timing models, so the block itself must tolerate the skew. The
change is an ECO on the routed 1.0 layout. The RTL, the testbench and the 1.0 flow scripts are
unchanged, and there is no RTL or test patch here. The reasons for the 50 ps are given in the
specification, section Clocks and resets.

How it is built
---------------

``make eco-layout`` first checks that the 1.0 layout that make rebuilt is the released one
(``start.sha256`` holds the checksum of its ``final.def``), then runs ``crossing_eco.tcl`` in the
router on it. ``make eco-final`` and ``make eco-views`` then run the 1.0 build's own extraction,
final timing, GDS merge and views on the ECO folder, ``build/eco/scu``. ``make signoff`` builds
both layouts and signs off each with its own configuration: ``signoff/scu.toml`` for 1.0 and
``signoff/scu_eco.toml`` for 1.1.

The script times the 1.0 layout on its extracted parasitics with the constraints in
``constraints/``, which read the 1.0 constraints of each mode and add the skew as inter-clock
uncertainty. Every crossing endpoint under 4 ps of hold at FF then gets a delay cell in front of
its pin, one round at a time, until none is left. An ``HB4xp67`` adds about 30 ps at FF, and a
``BUFx2`` takes a shortfall of 12 ps or less. The fillers are taken out, every cell of the 1.0
layout is locked, and the new cells go to the nearest free sites. Only the nets of the new cells
lose their wires, and the router then routes them again incrementally. The script stops if a
crossing endpoint is still short, if setup at a served endpoint falls under 50 ps, if a 1.0 cell
has moved or if the router leaves a violation. Its settings are in ``settings.tcl`` and its
summary in ``build/eco/scu/reports/eco.rpt``.

Checks
------

Sign-off's frozen check holds the ECO layout to the 1.0 layout's ports, pins, pin order, outline,
logic, clock tree and placement, and its figures ``cells_added``, ``cells_moved`` and
``nets_rerouted`` are recorded. A goal keeps ``cells_moved`` at 0. Two own checks, both on
sign-off's parasitics of each layout, run after the two sign-off runs:

``make crossing-report``
  lists every crossing endpoint of the 1.0 and the ECO layout with the ECO constraints, setup at
  SS and hold at FF in both modes, by direction and unit, and fails if the ECO layout has a
  negative slack (``crossing_report.tcl``).

``make pin-skew``
  times both layouts on the 1.0 constraints with a source latency of +50 ps and then -50 ps on
  ``axi_clk`` (``pin_skew.tcl``). It passes only if the ECO layout passes every session and the
  1.0 layout fails hold at FF, and it first measures that the latency moves ``axi_clk`` by exactly
  50 ps and leaves ``clk`` alone.

Both read their layout, parasitics and constraints through ``timing_session.tcl``, one corner a
session, and ``check_table.py`` writes the tables of both checks to ``build/eco/checks``. The results are in
the run record eco-02.
