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

The picture (made by `make doc-picture` from the routed layout of route-03, which also writes the placed one to `doc/img/placed.png`) shows the block: the eight banks stand in one row on the south edge,
two to a pair around the channel that holds the pair's lane logic, with the readout
pipeline in the strip above and the noise map at its west end.

**Status: the sign-off command passes; the outline is not frozen yet.** `signoff run
signoff/scu.toml` gives SIGNOFF PASS on the routed layout (run signoff-03), and `make signoff`
rebuilds the same layout from a clean checkout and passes again with the own checks
(signoff-04), but the layout still uses the outline sized from the synthesized area, at 55.7%
utilization against the specification's 53%. The outline that gives 53% at 1.2:1 from the routed
area (core 272.592 x 227.340 um, die 276.912 x 231.660 um, 64,149 um2) is derived in the
specification and applies once it is locked, so the block is not signed off on its frozen
outline. Item open in `signoff/pending`: utilization.

The RTL is frozen at commit `8dfb3a7`, the last one that changed `rtl/`; later RTL changes need a
reason from a report, a review or a failing test. The figures below come from the layout built at
commit `8af62d2` and judged at commit `e126546` unless a row names another run; the runs are
recorded in [runs/](runs/table.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 800 MHz (1.25 ns) | setup slack +59.9 ps | signoff-03 |
| AXI clock, divided from the core clock, 60 ps uncertainty | 400 MHz (2.5 ns) | met within the same +59.9 ps worst setup slack | signoff-03 |
| Hold at FF, 8 ps uncertainty | met | +5.1 ps (func and shift) | signoff-03 |
| Scan shift | 100 MHz | setup +7.2 ns, hold +5.1 ps; 16 chains shift back in simulation | signoff-03, scan-sim |
| Port budgets from the mean clock arrival | as the specification lists | sdc and constrained checks pass; port skew 14.5 ps | signoff-03 |
| Outline | about 1.2:1 at 53% utilization | 265.95 x 221.67 um core (1.200:1), 55.7% after routing; open, see below | signoff-03 |
| Pin edges, macro row, keep-outs, chains | as the floorplan specifies | all nine floorplan checks pass | check-floorplan |
| Signal layers, supply layers | M1 to M7, M8 and M9 | routing check passes with top layer M7 | signoff-03 |
| Static IR drop per rail | 2% with 3 mW a bank, 0.5 mW noise map | 1.31% VDD, 0.95% VSS (estimate: typical-only macro views) | signoff-03, route-03 |
| SLVT share of cells | at most 32% | 7.2% | check-targets on route-03 |
| Raw bus | two stages inside, at most 3 cycles pin to pin | two clk flops per bit, 2 cycles | check-targets on route-03 |
| Readout throughput (bench_readout_cycles) | 4,000 to 4,096 cycles | 4,085 | signoff-03 |
| 2,000 back-to-back 8-bin records, bit-exact | pass | pass (forward2000) | signoff-03 |
| Accumulate loop at SS and FF | one cycle, not pipelined | worst setup +85.7 ps (SS), hold +30.4 ps (FF) | loop-paths-01 |
| Cells | about 48,000 (limit 96,000) | 25,100 logic cells at synthesis, 34,061 placed | synth-taps, signoff-03 |
| DRC, LVS, router violations | clean | 0, pass, 0 | signoff-03 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks | signoff-03 |

## Building

The project needs the sign-off command `signoff` and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests and cases, bench and mutants, the flow through placement, equivalence, the early constraint check and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stage by stage, into `build/flow/scu/`, to the routed layout, GDS and SPEF |
| `make views`, `make check-views` | the hand-off views: abstract LEF, netlists, Liberty at SS, TT and FF, SDC |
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

- Utilization is 55.7% of the core, not 53%, until the derived outline is applied (pending).
- Hold at FF has 5.1 ps of margin, on input paths from `raw_in`; 6,105 hold buffers were needed,
  mostly at the macros' inputs.
- The macros have typical-only views, so paths through them, their power and the static drop are
  estimates.
- The block has about half the planned 48,000 cells at every smoothing window (25,100 at nine
  taps), so the cell estimate of the plan does not hold.
- 139 nets run in the 2.16 um strip between the core and the die edge on the south side.
- The hand-off views are read back and checked against the RTL's ports, but no parent has been
  timed on them, and the LEF's pin shapes were not compared with the GDS.
- The RTL check proves 20,584 of 21,362 compare points and leaves 778 to random cycles.
- Mutants survive on each draw (two of seed 1, four of seed 2); `tests/README.rst` gives the reason each is
  unreachable.
