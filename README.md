# Hessite-SCU

Hessite-SCU (top module `scu`) is the spectrum summing and centroiding unit of a
time-of-flight mass spectrometer acquisition chip. It adds four 10-bit ADC samples per
800 MHz cycle into a 16,384-bin spectrum held in eight 2048x39 SRAM banks, forwarding
sums that are still in flight so that records of eight bins can follow each other back
to back. After a programmed number of records it streams the spectrum out at four bins
per cycle, clearing it as it reads, subtracts a per-segment baseline, smooths it with a
binomial window, finds the runs above a per-segment threshold and sends one 128-bit
record (centroid, area, height, width) per peak on an AXI4-Stream master. Software sets
up each run and the noise map over AXI4-Lite. The block is flat on ASAP7 with nine SRAM
macros.

![Routed layout](doc/img/routed.png)

The picture (made by `make doc-picture` from the routed layout of route-06, which also writes the
placed one to `doc/img/placed.png`) shows the block: the eight banks stand in one row on the south
edge, two to a pair around the channel that holds the pair's lane logic, with the readout pipeline
in the strip above and the noise map at its west end. The ECO of release 1.1 adds 101 small delay
cells to this layout, too few to see at this scale.

**Status: release 1.1 at commit `e3619a1`, signed off on the frozen outline.** Release 1.1 is a
timing ECO on the released 1.0 layout that lets the chip deliver the two clock pins up to 50 ps
apart, where 1.0 needed 20 ps ([eco/](eco/README.rst), eco-02). From a clean checkout of that
commit, `make signoff` rebuilds the 1.0 layout bit for bit, checks that it is the released one,
applies the ECO and gives SIGNOFF PASS on both configurations (`signoff/scu.toml` for 1.0,
`signoff/scu_eco.toml` for 1.1), against the locked limits, with the die area goal, the record
check and, for 1.1, a frozen table of the 1.0 layout and a goal of no moved cell, and every own
check passes (signoff-14). `signoff run signoff/scu_eco.toml --release` passes the release bars on
the same build (signoff-15). Nothing is pending, so there is no `signoff/pending`. Release 1.0
stays at commit `078fb2d` (signoff-11, signoff-12). The commits after `e3619a1` add run records
and notes, and move the crossing checks' common session into one file, which gives the same
tables on the clean build of signoff-14. The release notes are in [doc/release_notes.rst](doc/release_notes.rst).

The figures below come from the layout of route-06, built with the scripts of commit `b37e608` and
rebuilt identically from clean checkouts of commits `c314c54` (signoff-10) and `078fb2d`
(signoff-11, signoff-12), and from the ECO on it at commit `e99b72f` (eco-02, signoff-13), rebuilt
identically from a clean checkout of `e3619a1` (signoff-14, signoff-15). Those commits change no
RTL, 1.0 constraint or 1.0 layout script after `b37e608`. The RTL was frozen at commit `8dfb3a7`
and changed once after that, at `a19795b` and `2ca68ce`, for a case of the second design review
(R11) and a STOP defect that its test found. The runs are recorded in [runs/](runs/table.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 800 MHz (1.25 ns) | setup slack +64.9 ps | signoff-14 |
| AXI clock, divided from the core clock, 60 ps uncertainty | 400 MHz (2.5 ns) | met within the same +64.9 ps worst setup slack | signoff-14 |
| Hold at FF, 8 ps uncertainty | met | +5.3 ps (func and shift) on a crossing path with 50 ps of clock pin skew added; +7.3 ps on 1.0 | signoff-14 |
| Clock pin skew that the crossings allow (release 1.1) | 50 ps either way, SS and FF, both modes | crossings +4.4 ps hold at FF and +442 ps setup at SS with the pins 50 ps apart; the 1.0 layout fails by 29.3 ps | eco-02, signoff-14 |
| Scan shift | 100 MHz | 16 chains shift back in simulation; timed in the shift mode by sign-off | signoff-14 |
| Port budgets from the mean clock arrival | as the specification lists | sdc, constrained and clocks checks pass; port skew 10.5 ps | signoff-14 |
| Outline | about 1.2:1 at 53% utilization | die 276.912 x 231.660 um (64,149 um2, inside the locked 64,140 to 64,160), core 1.199:1; placed 52.0%, routed 52.6% | signoff-14 |
| Pin edges, macro row, keep-outs, chains | as the floorplan specifies | all nine floorplan checks pass (on the placed layout, which the ECO shares) | signoff-14 |
| Signal layers, supply layers | M1 to M7, M8 and M9 | routing check passes with top layer M7; no wire in the margins outside the core's south edge | signoff-14, route-05 |
| Static IR drop per rail | 2% with 3 mW a bank, 0.5 mW noise map | 1.21% VDD, 0.98% VSS at TT with 53.7 mW (estimate: typical-only macro views) | signoff-14 |
| SLVT share of cells | at most 32% | 8.4% of 31,977 cells | signoff-14 |
| Raw bus | two stages inside, at most 3 cycles pin to pin | two clk flops per bit, 2 cycles | signoff-14 |
| Readout throughput (bench_readout_cycles) | 4,000 to 4,096 cycles | 4,085 | signoff-14 |
| 2,000 back-to-back 8-bin records, bit-exact, forwarding on every bank | pass | pass; each of the 8 banks forwards 1,999 of its 2,000 record reads | forward-01, signoff-14 |
| Accumulate loop at SS and FF, with the bank pin paths | one cycle, not pipelined | loop setup +138.8 ps (SS, 28 of 35 gates SLVT), hold +26.6 ps (FF); bank pin paths at least +570 ps setup and +19.1 ps hold | loop-paths-03 |
| Cells | about 25,000 planned (limit 50,000) | 25,080 at synthesis, 31,977 placed and routed, 3,824 of them hold buffers of the flow and 101 delay cells of the ECO | signoff-14, route-06 |
| DRC, LVS, router violations | clean | drc and lvs pass, 0 router violations; DRC ran on 135 of the 672 windows | signoff-14 |
| Sign-off command | SIGNOFF PASS | release 1.1: SIGNOFF PASS, 31 checks, the frozen table included, and the release bars; release 1.0: SIGNOFF PASS and the release bars | signoff-14, signoff-15; signoff-11, signoff-12 |

## Building

The project needs the sign-off command `signoff` and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests and cases, bench and mutants, the flow through placement, equivalence, the early constraint check of both sign-off configurations and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stage by stage, into `build/flow/scu/`, to the routed layout, the ECO on it, GDS and SPEF |
| `make views`, `make check-views`, `make parent-timing`, `make check-lef-pins` | the hand-off views (GDS, abstract LEF, netlists with and without supplies, Liberty at SS, TT and FF, SPEF, the SDC of each mode), their read-back, their port timing at a parent against the routed netlist, and the LEF's pins against the GDS |
| `make eco-layout`, `make eco-final`, `make eco-views`, `make eco-checks` | the release 1.1 ECO on the 1.0 layout, into `build/eco/scu/`, then its GDS and SPEF, its views and its own checks |
| `make crossing-report`, `make pin-skew` | the crossing endpoints of both layouts by direction and unit, and both layouts timed with the clock pins 50 ps apart (after the sign-off runs, on their parasitics) |
| `make signoff` | the flow to GDS and the views, the ECO, the own checks, `signoff run` on both configurations, then the crossing report and the pin-skew run |
| `make scan-sim`, `make check-targets`, `make loop-report`, `make xcheck` | the own checks: scan shift, SLVT share and raw bus, accumulate-loop and bank pin report, four-state reset run |
| `make bench`, `make bench-one TEST=name`, `make bench-probes` | the testbench in both simulators, and the probe bench that counts forwarding per bank |
| `make cases`, `make cases-check`, `make model-test` | the reference model's cases and tests |
| `make model` | the two Murphi models (outside CI) |
| `make equivalence`, `make check-floorplan` | equivalence of the placed netlist, floorplan and scan targets |

A stage is redone when the content of its inputs changes, not their dates.

## Documents

- [Specification](doc/specification.rst), with the floorplan, clocking and derived margins
- [Interface](doc/interface.rst): ports, registers and what happens where requests meet
- [Integration notes](doc/integration.rst) and [release notes](doc/release_notes.rst)
- [Design review](doc/design_review.rst) and [model checking](doc/model_checking.rst)
- [Runs](runs/table.rst) and the [own checks](checks/README.rst)

## Closed since release 1.0

- The block tolerates 50 ps between its clock pins, either way and in both modes, through an ECO
  that adds 101 delay cells at 98 crossing endpoints and moves no cell (eco-02, signoff-13). Timed
  with the pins 50 ps apart, the 1.1 layout passes and the 1.0 layout fails hold by 29.3 ps.

## Closed from signoff-08 to release 1.0

- Hold is repaired at its causes: the flow reads routed timing on the extraction that sign-off
  uses (the 20 worst hold ends within 0.7 ps of sign-off's), the repair margin fell from 15 to 2 ps,
  and the scan chains are reordered by clock leaf after the clock tree. Hold buffers fell from 9,092
  to 3,824 (route-05, route-06).
- An ECO stage mends what remains on the routed database and reports what it changed; on route-06
  nothing was left (route-05, eco-01).
- No wire runs in the margin south of the core any more (route-05).
- The loop report covers the bank pin paths (loop-paths-03), and the back-to-back run shows
  forwarding on every bank (forward-01).
- The pair clock gate held open, which survived the mutant check, is now caught by the probe bench.

## Open and weak points

- The macros have typical-only views, so paths through them, their power and the static drop are
  estimates.
- Sign-off's DRC ran its deck on 135 of the die's 672 windows, a sample that it draws; the rest were
  not checked.
- The crossings between the clock domains lie inside the block and do not show in its timing
  models. With the pins 50 ps apart they keep 4.4 ps of hold at FF, so the chip must keep the two
  clock pins within 50 ps of each other itself (integration notes). The skew is modelled as one
  figure for both edges of a path.
- 2,133 hold buffers serve the macro inputs, against the plan's 1,700, and 922 serve paths from
  input ports, whose minimum budget is 0 ps (route-06).
- The hand-off views are read back against the RTL's ports, timed in a pass-through parent
  against the routed netlist (`make parent-timing`, within 0.5 ps at SS, TT and FF), and the
  LEF's 852 pin shapes match the GDS (`make check-lef-pins`), but no real parent has used them.
- The RTL check proves 20,608 of 21,368 compare points and leaves 760 to random cycles.
- Mutants survive on each draw; `tests/README.rst` gives the reason for each. At a release,
  sign-off counts only the design's own bench, so the pair clock gate held open, which the probe
  bench catches, survives there (18 of 20 control mutants caught, signoff-12 and signoff-15).
- The ECO's delay cells (`HB4xp67`) are among the cells that the flow keeps out of repair for their
  weak drive; each drives one flop pin within 1.35 um, and the router routed all of them (eco-02).
- Samples that arrive after a STOP write are checked only through STATUS and the counters, because
  the reference model cannot place the STOP's core edge exactly.
- Global routing leaves one gcell edge one track over the capacity that it keeps for itself; the
  detailed router finishes clean.
