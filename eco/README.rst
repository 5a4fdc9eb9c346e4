ECOs on the released layouts
============================

Three releases were made as ECOs on a routed layout. Release 1.1 added delay cells for 50 ps
between the clock pins, release 1.2 added the clipped-sample counter and spare cells, and release
2.1 puts the run-quality flags into the 900 MHz grade's layout in metal alone. Each starts from
the layout of the release before it, rebuilt by make and checked against its checksum.

The base
--------

At the head, ``rtl/`` holds the release 2.2 RTL. ``rtl21.patch`` gives back the RTL of release
2.1, and ``rtl20.patch`` after it the RTL of releases 1.2 and 2.0, which are the same. ``make
rtl20`` copies ``rtl/`` to ``build/rtl20`` and applies both, and the 800 MHz flow, the 1.2 ECO and
the 900 MHz grade's 2.0 flow read that copy. The 1.0 layout, on which the first two ECOs stand, is
built from the RTL of release 1.1, which ``base_rtl.patch`` then gives back: ``make base-rtl``
copies ``rtl/`` to ``build/base/rtl`` and applies all three patches, which take the 2.2, 2.1 and
1.2 changes out again. ``make
base-layout`` then runs the unchanged 1.0 flow on that copy into ``build/base/scu``, the release 1.1
ECO on it into ``build/base/eco/scu``, and checks the 1.1 layout's ``final.def`` against
``base.sha256`` (the checksum of the signed-off 1.1 layout). We keep the old RTL as a patch rather
than building an older commit from the checkout's history, because a checkout need not hold the
history (a shallow clone has none) and because the patch shows in one place what the 1.2 change
is. The flow reads only ``rtl/`` of the sources that changed, so the copy is enough. Synthesis of
the copy gives the same netlist, byte for byte, as synthesis of the 1.1 commit, and the whole base
rebuilds to the same checksums from a clean clone.

Release 1.1 ECO
---------------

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
router on it. At the head it runs inside ``make base-layout``. The release 1.1 sign-off
configuration left the head with the 1.1 RTL; its commit is named in the README.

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

Checks of release 1.1
~~~~~~~~~~~~~~~~~~~~~

Sign-off's frozen check held the ECO layout to the 1.0 layout's ports, pins, pin order, outline,
logic, clock tree and placement, and its figures ``cells_added``, ``cells_moved`` and
``nets_rerouted`` were recorded. A goal kept ``cells_moved`` at 0. Two own checks run after
sign-off. At the head they compare the 1.0 layout, on the flow's extracted parasitics, with the
release 1.2 layout on sign-off's parasitics:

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
session, and ``check_table.py`` writes the tables of both checks to ``build/eco12/checks``. The
release 1.1 results are in the run record eco-02.

Release 1.2 ECO
---------------

Release 1.2 adds ADC_CLIPS, the count of clipped ADC samples (specification, section Clipped
samples), and seeds spare cells for later metal-only changes. The RTL change is small and came
after the layout was released, so it is made on the routed 1.1 layout and no cell of it moves.

How it is built
~~~~~~~~~~~~~~~

The 1.2 RTL is synthesized with the 1.0 synthesis settings (``make synth``, into
``build/flow/scu/synth.v``); that netlist is the one that sign-off compares the layout with. No
tool computes the patch. ``make clip-layout`` runs two router sessions on the 1.1 layout of ``make
base-layout``, into ``build/eco12/scu``:

``clip_counter_eco.tcl``
  runs ``cone_patch.py``, which compares the 1.2 netlist with the netlist of the 1.1 layout. The
  registers and clock gates that the RTL change touches are named in ``clip_counter_settings.tcl``
  (the read data, read error, arready, write ready and both payload gates), and the new registers
  are found by name. Synthesis maps even unchanged logic a little differently (2,237 other
  endpoints have a cone of another structure), so the list names the endpoints whose function
  changed and the equivalence check proves the rest. For each changed endpoint the script copies
  the fan-in cone from the 1.2 netlist, down to registers, macros and ports, except where a net of
  the cone has the same structure, cell sizes aside, as a net of the 1.1 layout: the copy then
  connects to the gate that the layout already holds. Ports are joined behind their input buffers.
  The old cone of each endpoint is cut off at the endpoint, or at the first of the delay cells that
  release 1.1 put in front of it, which stay with the hold that they give. Every gate that then
  drives nothing is removed, one level after the other. New cells start at the mean position of
  the pins that they connect to, found again for 20 rounds, and the legalizer takes them to the
  nearest free site with every 1.1 cell locked. A new register is the scan twin of the synthesized
  flop and goes into the chain of its clock right after the nearest register of that chain. It
  joins the nearest leaf net of the core clock that no clock gate stands on, since the RTL gives the
  counter no gate, with at most three new registers on a leaf. The spare cells go in with the same
  legalization (below). Only the nets that the ECO touched lose their wires and are routed again.
  The script writes the chain map of the new layout, the list of added cells and the removed cells
  with the endpoint whose cone held them.

``clip_counter_repair.tcl``
  reads the extracted ECO layout and times it with the release 1.1 constraints, both corners in
  one session and the scan enable free so that shift paths are timed too. It repairs setup to
  20 ps and hold to 1 ps on the new cells and nets: the cells of the 1.1 layout are marked
  dont_touch during setup repair, and hold buffers go in front of the failing pins. The changed
  nets are then routed again.

``make clip-final`` and ``make clip-views`` run the 1.0 build's own extraction, final timing, GDS
merge and views on ``build/eco12/scu``, and ``make clip-checks`` its own checks (the floorplan check
on the shared placement, scan shift with the new chain map, the targets, the loop report, the views'
read-back, parent timing and the LEF pins). ``make frozen-except`` writes ``signoff/scu_frozen.toml``
(the cells removed and the new clock sinks) from the ECO's lists with ``frozen_except.py``.

Spare cells
~~~~~~~~~~~

A cluster of spare cells stands on every point of a 27.0 x 22.68 um grid over the core that is at
least 5 um clear of a macro. That leaves the readout strip, the side columns and the channels
between the bank pairs, and keeps them off the banks and out of the south margin. A cluster has two
``INVx1``, a ``NAND2x1``, a ``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, a ``BUFx2``, an ``AO22x1`` in
place of a 2:1 mux, which the kit lacks, and a ``DFFHQNx1``, with every input, the flop's clock and
data included, tied low by the cluster's own ``TIELOx1`` and the outputs left open. The cells are
marked dont_touch. The flow's endpoint check leaves out the clock pins of such flops (dont_touch,
driven by a tie cell), and the sign-off configuration lists them under the frozen clock tree's
exceptions, where they show as added sinks.

Checks of release 1.2
~~~~~~~~~~~~~~~~~~~~~

``signoff/scu.toml`` is the release 1.2 configuration. Its frozen table holds the 1.2 layout to the
1.1 layout's ports, pins, pin order, outline, placement and clock tree, with the removed cells, the
new registers and the spare flops under the exceptions, and records ``cells_added``,
``cells_removed`` and ``nets_rerouted``. A goal keeps ``cells_moved`` at 0. The crossing report and
the pin-skew run read the 1.2 layout as the ECO layout.

The 900 MHz grade beside the releases
-------------------------------------

Release 2.0, the 900 MHz grade, is a new layout and no ECO, but it shares ``rtl/``, the flow
scripts and ``make signoff`` with the releases above, so its work must leave their layouts where
they are. The 1.0 flow reads the head's ``rtl/`` and the constraints ``constraints/scu_*.sdc``,
and the 1.2 ECO reads the head's synthesized netlist (``build/flow/scu/synth.v``) and matches
cones by structure in it, so a change to either would move the 1.0 layout and the 1.2 ECO with
it. We keep them apart as follows.

- The grade needed no RTL change (run g900-01), so release 2.0 has the RTL of release 1.2. Release
  2.1 changes it, and ``rtl20.patch`` gives it back to the copy that the 1.0, 1.1, 1.2 and 2.0
  builds read.
- The grade has its own constraint set (``constraints/scu_900_func.sdc``, ``scu_900_shift.sdc``
  and ``scu_900_views.sdc``), which the 800 MHz builds never read. ``SDC_SET`` picks the set and
  takes it into the stages' checksums.
- The grade's flow settings are in ``flow/scu/grade_900.tcl``, which ``setup.tcl`` sources only
  when ``GRADE_SETTINGS`` names it. The flow's additions for the grade (spare cells in
  ``flow/lib/spares.tcl``, the pin table in ``flow/scu/floorplan.tcl``, the macro clock lead in
  ``flow/lib/cts.tcl``) run only when a setting of that file asks for them, so the 800 MHz flow
  runs the same commands in the same order as before.
- The grade builds into ``build/scu900`` through ``grade900.mk``.
- ``eco12.sha256`` holds the checksum of the 1.2 layout's ``final.def``, beside ``start.sha256``
  (1.0) and ``base.sha256`` (1.1), and ``make clip-layout`` stops on any other 1.2 layout.

The grade takes the same site in the chip as release 1.2, so its floorplan places every signal pin
exactly as the 1.2 layout has it. ``make pin-table`` writes ``flow/scu/pins_release12.txt`` from
the 1.2 ``final.def`` with ``flow/lib/pin_table.tcl``, and the file is committed so that the grade
builds without the 1.2 layout. Sign-off's frozen table of ``signoff/scu_900.toml`` compares the
grade's ports, pins, pin order and outline with the 1.2 layout that make rebuilds.

Release 2.1 ECO
---------------

Release 2.1 sends the run's STATUS flags in the top byte of every peak record and adds
STATUS.CLIPPED (specification, section Run-quality flags). It is a metal-only ECO of the 2.0
layout: no cell is added, removed, moved or resized, the new logic is built from the spare
clusters that the 2.0 flow placed, and the masks from V5 up are those of 2.0. The 800 MHz grade
stays at release 1.2, whose spare flops have no clock and sit on no chain.

How it is built
~~~~~~~~~~~~~~~

``make eco21-synth`` synthesizes the release 2.1 RTL (``build/rtl21``, below) with the grade's
constraints into ``build/scu21/scu/synth.v``, the netlist that sign-off's equivalence holds the
ECO to. ``make g900-layout`` rebuilds the 2.0 layout and checks its ``final.def`` against
``eco20.sha256``. ``make eco21-layout`` then runs four steps into ``build/eco21/scu`` and checks
the result against ``eco21.sha256``:

``flags_edit.tcl``
  rewires the cells that ``flags_settings.tcl`` lists, one line a pin, on the 2.0 database. It
  stops if a named spare is not the cell that its cluster holds at that index, if its output is
  taken already, or if any cell is added, removed, moved, turned or resized. The nets whose pins
  changed lose their wires, and the spares used and those left are written to
  ``reports/spares.rpt``.

``flags_route.tcl``
  routes the changed nets in a scratch session read from the edited DEF. The router moves the
  wires of neighbouring nets of any type except special nets, so each of the other 34,974 nets
  becomes special there, with its wires and vias copied as special shapes. The changed nets are
  routed on M2 to M5 only.

``flags_splice.py``
  takes the changed nets' wires from the scratch DEF into the edited DEF, whose every other line
  stays as it is.

``flags_final.tcl``
  reads the spliced DEF back, checks that every net with two or more pins has wires, and writes the
  2.1 database and ``final.def``.

Two nets that gain a load, bits 0 and 1 of the clip increment, run on M6 in 2.0. The router
redraws a net whole once it gains a pin, which would have changed V5 and M6. These two keep their
wires instead: in the scratch session each new pin and an old load pin next to it form a net of
their own (a branch), and the splice adds the branch's wires to the net's old ones. The router
sees the branch and the held net meet on the old pin as a short and, there, a minimum area of the
held wire alone. The route step accepts only those, at the named pin and of those two nets, and
stops on any other violation. Sign-off's routing and drc checks then judge the joined layout.

The mapping
~~~~~~~~~~~

CLIPPED is cluster ``spare_2``, beside the run controller. Its scan flop is twelfth on chain 6 and
on a leaf of ``clk`` already, so only its D input changes. The flop has QN alone, so the next state
is built from the inverted forms that the layout has: NAND2 gives ``acc0 | acc1`` from the clip
increment's QN nets, NOR2 adds ``acc2``, AOI21 (B on the tie) sets from the increment or holds, and
AO22 (B1 and B2 on the tie) clears with the inverted clear of the STATUS bits. An inverter gives
the true value. STATUS bit 9 is cluster ``spare_3`` by the read multiplexer: a NAND2 rebuilds the
STATUS select from the two halves of the word decode (the decoded net itself climbs to M6), and an
OAI21 and an inverter put the new term ahead of the inverter that drives the hold buffers of
``rdata`` bit 9, so the term passes through those buffers. SHORT's and FRAMING's true values come
from spare inverters beside their registers, and STOPPED's from the inverter that the layout has.
Each flag reaches its east pin through one spare ``BUFx2`` in the strip, and CLIPPED's own
cluster's ``BUFx2`` drives its 150 um run to that repeater, which an inverter alone drove past the
slew limit (run eco21-01).

The plan expected no port buffers on ``pk_tdata[127:120]``, which are constant in 2.0. The 2.0
layout has one ``BUFx2`` on each, driven by tie cells, so those buffers are the last stage of the
four flag pins and no spare buffer is spent there. FORMAT is a spare inverter on the tie cell that
held ``pk_tdata[120]`` low, which would otherwise drive nothing and count as removed.

Checks of release 2.1
~~~~~~~~~~~~~~~~~~~~~

``signoff/scu_900_21.toml`` is the release 2.1 configuration. Its frozen table holds the 2.1 layout
to the 2.0 layout's base layers (cells and fill), ports, pins, pin order, outline and clock tree,
and to its wires and vias on V5 and every layer above. Goals keep ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and record ``nets_rerouted``. ``make
eco21-checks`` runs the grade's own checks on the 2.1 layout, and ``make eco21-crossing`` the
crossing report and pin-skew run, with the 2.1 layout as the ECO layout. ``make eco21-picture``
draws the layout with the used spares in red and the changed nets' wires in orange.

The 1.2 configuration, ``signoff/scu.toml``, reads the RTL copy in ``build/rtl20``, so its faults
are the head's patches with their paths moved there (``make release12-faults`` writes
``tests/faults/release12/``), and its testbench runs with ``RECORD_FORMAT`` 0.

Releases 2.0 and 2.1 after release 2.2
--------------------------------------

Release 2.2 is a new layout of the 900 MHz grade, not an ECO (specification, section Power and
area recovery). It changes the RTL and ``make signoff``, so the older releases are now rebuilt in
their own way. ``rtl/`` holds the 2.2 RTL with the noise map's clock gates.
Release 2.1 reads the head's RTL with ``rtl21.patch`` applied (``make rtl21``, into
``build/rtl21``), and releases 2.0 and 1.2 the copy with ``rtl20.patch`` applied after it
(``build/rtl20``). A copy is rewritten only where its content changes, so the builds that read it
keep their checksums.

``make signoff`` builds and signs off the newest release of each grade. It rebuilds 1.0, 1.1 and
1.2 in turn, checked against ``start.sha256``, ``base.sha256`` and ``eco12.sha256``, and then the
2.2 layout, which is checked against ``scu22.sha256`` once release 2.2 is made (``make g22-sum``
writes it). Releases 2.0 and 2.1 are no longer part of it.

``make signoff-21`` rebuilds those two. It rebuilds the 2.0 layout and the 2.1 ECO on it, checked
against ``eco20.sha256`` and ``eco21.sha256``, and runs the 2.1 layout's own checks. It signs 2.1
off with its configuration as released, ``signoff/scu_900_21.toml``, into
``build/signoff/scu_900_21``, and runs the crossing report, the pin-skew run and the power
breakdown on it. Last, it times a parent built for 2.1 with the views of 2.2 (``make
parent-timing-21``, which builds the 2.2 views if ``make signoff`` has not), so that a chip's side
of the new release shows too. Every step runs even when one before it fails.

``make eco21-layout`` alone rebuilds 2.0 and 2.1 to their checksums, with no sign-off and no
checks.
