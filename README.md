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

The picture (made by `make doc-picture` from the routed layout of route-04, which also writes the
placed one to `doc/img/placed.png`) shows the block: the eight banks stand in one row on the south
edge, two to a pair around the channel that holds the pair's lane logic, with the readout pipeline
in the strip above and the noise map at its west end.

**Status: signed off on the frozen outline.** `signoff run signoff/scu.toml` gives SIGNOFF PASS
on the layout of the frozen outline, 276.912 x 231.660 um (run signoff-06). `make signoff`
rebuilds the same layout from a clean checkout and passes again with the record check and every
own check, the views' port timing at a parent and their pins against the GDS included
(signoff-08). Nothing is pending, so there is no `signoff/pending`. The outline is derived in the
specification and set in the floorplan script. It is not among the limits that sign-off compares,
so the own floorplan check holds the placed design to 53% and 1.2:1.

The RTL was frozen at commit `8dfb3a7` and changed once after that, at commits `a19795b` and
`2ca68ce`, for a case of the second design review (records of different lengths in one run, R11)
and a STOP defect that the new test of that case found. The figures below come from the layout
built at commit `b077872` (the same RTL and flow as every later commit, rebuilt identically at
`2d5b55f` in signoff-08) and judged at commit `bd8c0e0` unless a row names another run; the runs
are recorded in [runs/](runs/table.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 800 MHz (1.25 ns) | setup slack +37.2 ps | signoff-06 |
| AXI clock, divided from the core clock, 60 ps uncertainty | 400 MHz (2.5 ns) | met within the same +37.2 ps worst setup slack | signoff-06 |
| Hold at FF, 8 ps uncertainty | met | +15.3 ps (func and shift) | signoff-06 |
| Scan shift | 100 MHz | 16 chains shift back in simulation; timed in the shift mode by sign-off | signoff-05, signoff-06 |
| Port budgets from the mean clock arrival | as the specification lists | sdc, constrained and clocks checks pass | signoff-06 |
| Outline | about 1.2:1 at 53% utilization | core 272.592 x 227.340 um (1.199:1), frozen at 52.9% of the signoff-03 routed area; the routed block fills 53.3%, placed 52.0% | route-04, signoff-05 |
| Pin edges, macro row, keep-outs, chains | as the floorplan specifies | all nine floorplan checks pass | signoff-05 |
| Signal layers, supply layers | M1 to M7, M8 and M9 | routing check passes with top layer M7 | signoff-06 |
| Static IR drop per rail | 2% with 3 mW a bank, 0.5 mW noise map | 1.23% VDD, 1.00% VSS at TT with 53.8 mW (estimate: typical-only macro views) | signoff-06 |
| SLVT share of cells | at most 32% | 6.5% of 37,001 cells | signoff-05 |
| Raw bus | two stages inside, at most 3 cycles pin to pin | two clk flops per bit, 2 cycles | signoff-05 |
| Readout throughput (bench_readout_cycles) | 4,000 to 4,096 cycles | 4,085 | signoff-06 |
| 2,000 back-to-back 8-bin records, bit-exact | pass | pass (forward2000) | signoff-06 |
| Accumulate loop at SS and FF | one cycle, not pipelined | worst setup +124.2 ps (SS), hold +26.2 ps (FF) | loop-paths-02 |
| Cells | about 48,000 (limit 96,000) | 25,080 at synthesis, 37,001 routed (9,092 hold buffers) | signoff-06, route-04 |
| DRC, LVS, router violations | clean | drc and lvs pass, 0 router violations | signoff-06, route-04 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks | signoff-06 |

## Building

The project needs the sign-off command `signoff` and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests and cases, bench and mutants, the flow through placement, equivalence, the early constraint check and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stage by stage, into `build/flow/scu/`, to the routed layout, GDS and SPEF |
| `make views`, `make check-views`, `make parent-timing`, `make check-lef-pins` | the hand-off views (abstract LEF, netlists, Liberty at SS, TT and FF, SDC), their read-back, their port timing at a parent against the routed netlist, and the LEF's pins against the GDS |
| `make signoff` | the flow to GDS and the views, the own checks and `signoff run signoff/scu.toml` |
| `make scan-sim`, `make check-targets`, `make loop-report`, `make xcheck` | the own checks: scan shift, SLVT share and raw bus, accumulate-loop report, four-state reset run |
| `make bench`, `make bench-one TEST=name` | the testbench in both simulators |
| `make cases`, `make cases-check`, `make model-test` | the reference model's cases and tests |
| `make model` | the two Murphi models (outside CI) |
| `make equivalence`, `make check-floorplan` | equivalence of the placed netlist, floorplan and scan targets |

A stage is redone when the content of its inputs changes, not their dates.

## Documents

- [Specification](doc/specification.rst), with the floorplan, clocking and derived margins
- [Interface](doc/interface.rst): ports, registers and what happens where requests meet
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst) and [model checking](doc/model_checking.rst)
- [Runs](runs/table.rst) and the [own checks](checks/README.rst)

## Open and weak points

- The routed block fills 53.3% of the core, 0.3 points over the 52.9% that the outline was sized
  for, because hold is now repaired to 15 ps (9,092 hold buffers, half of them on scan hops).
- The macros have typical-only views, so paths through them, their power and the static drop are
  estimates.
- The block has about half the planned 48,000 cells at every smoothing window (25,080 at nine
  taps), so the cell estimate of the plan does not hold.
- 133 nets run in the 2.16 um strip between the core and the die edge on the south side (route-04).
- The hand-off views are read back against the RTL's ports, timed in a pass-through parent
  against the routed netlist (`make parent-timing`, within 0.5 ps at SS, TT and FF), and the
  LEF's 852 pin shapes match the GDS (`make check-lef-pins`), but no real parent has used them.
- The RTL check proves 20,596 of 21,368 compare points and leaves 772 to random cycles.
- Mutants survive on each draw; `tests/README.rst` gives the reason each is unreachable.
- Samples that arrive after a STOP write are checked only through STATUS and the counters, because
  the reference model cannot place the STOP's core edge exactly.
