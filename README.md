# Hessite-SCU

Hessite-SCU (top module `scu`) is the spectrum summing and centroiding unit of a
time-of-flight mass spectrometer acquisition chip. It adds four 10-bit ADC samples per
core cycle into a 16,384-bin spectrum held in eight 2048x39 SRAM banks, forwarding
sums that are still in flight so that records of eight bins can follow each other back
to back. After a programmed number of records it streams the spectrum out at four bins
per cycle, clearing it as it reads, subtracts a per-segment baseline, smooths it with a
binomial window, finds the runs above a per-segment threshold and sends one 128-bit
record (centroid, area, height, width) per peak on an AXI4-Stream master. Software sets
up each run and the noise map over AXI4-Lite. The block is flat on ASAP7 with nine SRAM
macros.

It comes in two grades with the same ports, outline and pins, so a chip places either
on the same site: release 1.2 at 800 MHz (3.2 GS/s) and release 2.2 at 900 MHz (3.6 GS/s). Release
2.2 is a new base-layer layout of the 900 MHz grade with the function of release 2.1 (the run's
quality flags in every peak record, FORMAT 1) that draws 12% less power on the workload and holds
half the hold cells. Its only RTL change gates the noise map's read and write clocks. Release 1.2
sends FORMAT 0, with the top byte zero.

![Layout of release 2.2](doc/img/g22.png)

The picture (made by `make g22-picture` from the layout of g22-04, trial g) shows the placed cells
of release 2.2: the eight banks stand in one row on the south edge, two to a pair around the
channel that holds the pair's lane logic, with the readout pipeline in the strip above and the
noise map at its west end. The 36 clusters of spare cells are blue. `doc/img/eco21.png` is the
layout of release 2.1, `doc/img/g900.png` that of 2.0 and `doc/img/eco12.png` that of release 1.2.

**Status: release 2.2 (900 MHz) at commit `673a9ff`, signed off; release 1.2 (800 MHz) at commit
`728c09a` is still built and signed off from the head.** `signoff run signoff/scu_900.toml` gives
SIGNOFF PASS on the 2.2 layout with every goal of the release met (signoff-29), and the frozen
table keeps ports, pins, pin order and outline against the 1.2 layout. From a clean checkout of
`673a9ff`, `make signoff` rebuilds the 1.0, 1.1 and 1.2 layouts bit for bit and gives SIGNOFF PASS
on `signoff/scu.toml` (release 1.2), builds the 2.2 layout to its checksum and gives SIGNOFF PASS
on `signoff/scu_900.toml` with the same figures, and every own check of both passes, in 56 minutes
at eight threads (signoff-30). `signoff run signoff/scu_900.toml --release` at `673a9ff` passes
the release bars on the build of signoff-29, whose layout has the same checksum (signoff-31).
`make signoff-21` rebuilds 2.0 and 2.1 to their checksums from the head and signs off 2.1 with
its configuration as released (signoff-28). An earlier candidate, commit `12c2aab`, missed the port
skew goal by 0.8 ps and failed its release run on it (signoff-25 to signoff-27); the fourth attempt
of g22-04 met it. The commits after `673a9ff` add the run records and this status. Release 2.1
is at commit `c63572e` (signoff-22 to signoff-24), release 2.0 at `719db0b` (signoff-19 to signoff-21), release
1.2 at `728c09a` (signoff-16 to signoff-18), release 1.1 at `e3619a1` (signoff-14, signoff-15) and
release 1.0 at `078fb2d` (signoff-11, signoff-12). Every one of them rebuilds bit for bit from the
head. The release notes are in [doc/release_notes.rst](doc/release_notes.rst).

The figures of the 900 MHz grade come from the layout of g22-04 (trial g), signed off in
signoff-29, unless the row names another run. The RTL was frozen at commit `8dfb3a7`, changed at
`a19795b` and `2ca68ce` for a case of the second design review (R11) and a STOP defect, at
`32ea95d` for ADC_CLIPS, at `bcd4b14` for the run-quality flags and at `81043f2` for the noise
map's clock gates. `eco/rtl21.patch` gives back the RTL of release 2.1, and `eco/rtl20.patch` on top
of it that of releases 1.2 and 2.0, which the builds of those releases read. The runs are recorded
in [runs/](runs/table.rst).

## Targets and results, 900 MHz grade (release 2.2)

| Target | Specification or goal | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 900 MHz (1.111 ns), at least +30 ps | setup slack +37.2 ps (2.1: +32.7 ps) | signoff-29 |
| AXI clock, divided from the core clock, 60 ps uncertainty | 450 MHz (2.222 ns) | met within the same worst setup slack | signoff-29 |
| Hold at FF, 8 ps uncertainty | met, at least +5 ps | +8.0 ps (func and shift), with the 50 ps between the clock pins in the constraints | signoff-29 |
| Clock pin skew that the crossings allow | 50 ps either way, SS and FF, both modes; at least +15 ps of hold | crossings +23.6 ps hold at FF and +210.3 ps setup at SS with the pins 50 ps apart (2.1: +22.7 ps); the 1.0 layout fails by 29.3 ps | signoff-29 (`make g22-crossing`) |
| Block power on the workload at TT without the macro allowance | at most 29.8 mW, no class or macro above 2.1's | 28.869 mW (`power_mw` 56.431 mW; 2.1: 32.820 mW); every class and macro view at or below 2.1's | signoff-29 (`make g22-power`) |
| Mean clock arrival, `clk` and `axi_clk`, SS and FF | within 10 ps of 2.1's (243.8/149.6, 245.0/145.4 ps) | 237.9/146.5 ps and 240.4/143.0 ps | signoff-29 |
| Port budgets from the mean clock arrival, port-register skew | as the specification lists; skew at most 15 ps (limit 55.6 ps) | sdc, constrained and clocks checks pass; port skew 7.5 ps at SS and 8.9 ps at FF (2.1: 11.6 ps) | signoff-29, g22-04 |
| Hold and delay cells by class: crossing, input port, macro input, other | at most 290, 800, 601, 1,001 | 184, 563, 417, 401 (1,565; 2.1: 3,127); a near-identical run gave 168, 492, 416, 380 | signoff-29 (`make g22-hold`), `make g22-near` |
| Delay cells, slew at SS | within 320 ps | 1,466 delay cells; the worst slew of the block, 261.3 ps, is at a delay cell's input | signoff-29 |
| Accumulate loop at SS and FF | at least +50 ps and +20 ps | +89.9 ps, +25.8 ps (2.1: +62.4, +28.7 ps) | g22-04 (loop report of the 2.2 layout) |
| Static IR drop per rail | 2%; goal 1.53% VDD, 1.58% VSS | 1.27% VDD, 1.25% VSS at TT with the 27.56 mW macro allowance (estimate: typical-only macro views) | signoff-29 |
| SLVT share of cells | at most 32% | 7.6% of 30,937 cells | g22-04 (`make g22-checks`) |
| Outline, pins | those of release 1.2 | die 276.912 x 231.660 um; no change of ports, pins, pin order or outline | signoff-29 |
| Peak record format | FORMAT 1 and the run's flags, as release 2.1 | the locked bench passes unchanged, and gate simulation of the routed netlist passes every run | signoff-29 |
| Scan shift | 100 MHz | 16 chains of 447, 448 and 149 flops shift back in simulation; timed in the shift mode by sign-off | g22-04 (`make g22-checks`), signoff-29 |
| Raw bus | two stages inside, at most 3 cycles pin to pin | two clk flops per bit, 2 cycles | g22-04 |
| Utilization | about 53% | 52.5% | signoff-29 |
| Views and parent timing | GDS, LEF, netlist, Liberty at SS, TT, FF, SPEF, SDC per mode | read back; models within 0.2 ps of the netlist at a parent; LEF's 852 pin shapes match the GDS; a parent built for 2.1 meets every port group with the 2.2 models (worst +53.4, +33.5, +20.5 ps at SS, TT, FF) | g22-04 (`make g22-checks`, `make parent-timing-21`) |
| Cells | at most 50,000 | 26,045 at synthesis, 30,937 placed and routed (2.1: 32,299) | signoff-29 |
| DRC, LVS, router violations | clean | drc and lvs pass, 0 router violations; the deck runs on 135 of 672 windows a draw, and two more draws passed, 244 windows together (drc-23) | signoff-29, drc-23 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the goals, the frozen table and the record; from a clean checkout with every own check, and at the release bars | signoff-29, signoff-30, signoff-31 |

## Power and hold recovery by cause, 900 MHz grade

Each recovery was judged at global route against the baseline g22-01 (the 2.0 flow on release
2.1's RTL) with the workload simulated on each run's own netlist (`make grt-power`), and the
result on sign-off's figures of the routed layout.

| Cause | Recovery | At global route | At sign-off, 2.2 against 2.1 | Run |
|---|---|---|---|---|
| Noise map clocked on every edge (the views charge about 1.35 pJ an edge) | read and write clocks behind clock gates that open for a read or a write (RTL) | -3.346 mW | noise map's view 3.766 to 0.300 mW | power-01, g22-02, signoff-29 |
| Crossing endpoints served by 10 to 14 ps buffers | delay cells allowed for hold repair | -0.389 mW; 2,027 to 1,049 cells added after the tree | crossing class 479 to 184 cells (the same count on 2.1) | g22-02, signoff-29 |
| Port endpoints padded at global route | the repairs pad no end that meets the margin, and the margin on the routed wires is set from the extraction's difference (8 ps) | -0.017 mW; 1,032 padding buffers gone at global route, 620 on the routed wires | port class 1,046 to 563 cells | g22-01, g22-02, g22-03, signoff-29 |
| Macro clock lead | the noise map's gates taken with the macro, with their own lead; no branch ahead of a pair gate | | macro class 601 to 417 cells | g22-02, signoff-29 |
| SLVT cells on paths with slack | set back to LVT on the routed database where their paths keep 100 ps | | 971 cells; leakage 1.242 to 1.232 mW, SLVT 8.7% to 7.6% | g22-04, signoff-29 |
| In all | | 32.898 to 29.032 mW (the 2.2 layout's global route) | 32.820 to 28.869 mW; hold and delay cells 0.409 to 0.282 mW, clock tree 2.054 to 1.874 mW | signoff-29 |

## Targets and results, 900 MHz grade (release 2.1)

These are the figures of release 2.1 as released, from the layout of eco21-01 signed off in
signoff-22 and rebuilt identically from a clean checkout of `c63572e` (signoff-23, signoff-24).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 900 MHz (1.111 ns) | setup slack +32.7 ps, in the divider (2.0: +32.8 ps) | signoff-22 |
| AXI clock, divided from the core clock, 60 ps uncertainty | 450 MHz (2.222 ns) | met within the same worst setup slack | signoff-22 |
| Hold at FF, 8 ps uncertainty | met | +8.0 ps (func and shift), with the 50 ps between the clock pins in the constraints | signoff-22 |
| Clock pin skew that the crossings allow | 50 ps either way, SS and FF, both modes | crossings +22.7 ps hold at FF and +253.9 ps setup at SS with the pins 50 ps apart, STATUS bit 9 +43.6 ps of hold; the 1.0 layout fails by 29.3 ps | signoff-22 |
| Peak record format (release 2.1) | FORMAT 1 and the run's STATUS flags in bits 127:120 | the model gives every bit; the bench checks the flags of every record (each alone, all four, none), CLIPPED's clipped samples in and out of summed records, the record held while stalled, a core reset mid-readout, and the landing edges of CLIPPED and ADC_CLIPS; gate simulation of the ECO's netlist passes every run | signoff-22 |
| Metal-only change (release 2.1) | no cell added, removed, moved or resized; masks from V5 up unchanged | frozen table against 2.0: 0 changes of base layers, ports, pins, pin order, outline, clock tree and V5 to M9; 0 cells added, removed, moved, resized; 36 nets routed again on M2 to M5, 17 spare cells used | eco21-01, signoff-22 |
| Flag pins | peak stream's 550 ps output budget | setup at least +146.5 ps at SS; worst slew of the new nets 236 ps (limit 320) | eco21-01 |
| Scan shift | 100 MHz | 16 chains of 447, 448 and 145 flops shift back in simulation, the CLIPPED flop included; timed in the shift mode by sign-off | signoff-22, eco21-01 |
| Port budgets from the mean clock arrival | as the specification lists, in ps | sdc, constrained and clocks checks pass; port skew 11.6 ps | signoff-22 |
| Outline, pins | those of release 1.2 | die 276.912 x 231.660 um (64,149 um2, inside the locked 64,140 to 64,160); no change of ports, pins, pin order or outline | signoff-22 |
| Utilization | about 53% | placed 52.2%, routed 52.8% | g900-02, signoff-19 |
| Pin edges, macro row, keep-outs, chains | as the floorplan specifies | all nine floorplan checks pass | g900-02 |
| Signal layers, supply layers | M1 to M7, M8 and M9 | routing check passes with top layer M7; 0 router violations | signoff-22 |
| Static IR drop per rail | 2% with 3.375 mW a bank, 0.5625 mW noise map | 1.53% VDD, 1.58% VSS at TT with 60.38 mW: 8.60 mW of logic, 24.22 mW of macro views and the 27.56 mW macro allowance (estimate: typical-only macro views) | signoff-22 |
| SLVT share of cells | at most 32% | 8.7% of 32,299 cells | signoff-22 |
| Raw bus | two stages inside, at most 3 cycles pin to pin | two clk flops per bit, 2 cycles | signoff-22 |
| Readout throughput (bench_readout_cycles) | 4,000 to 4,096 cycles | 4,085 | signoff-22 |
| 2,000 back-to-back 8-bin records, bit-exact, forwarding on every bank | pass | pass at 1.111 ns, with the probe bench counting forwarding on every bank | signoff-22 |
| Accumulate loop at SS and FF, with the bank pin paths | one cycle, not pipelined | loop setup +62.4 ps (SS, 25 of 29 gates SLVT), hold +28.7 ps (FF); bank pin paths at least +482 ps setup and +14.4 ps hold | eco21-01 (loop report of the 2.1 layout) |
| Hold and delay cells | read against release 1.2's 3,931 | 3,127, as in 2.0 | g900-02 |
| Spare cells | about 1% in clusters over the logic area, flop on a chain and a leaf | 360 in 36 clusters; 17 used by release 2.1, 307 gates and flops left | eco21-01 |
| Cells | at most 50,000 | 26,093 at synthesis of the 2.1 RTL, 32,299 placed and routed (2.0's cells) | signoff-22 |
| DRC, LVS, router violations | clean | drc and lvs pass, 0 router violations; the deck runs on 135 of 672 windows a draw, and three draws passed, together 246 windows holding 88% of the ECO's changed wire, every spare it uses and both branch taps | signoff-22, drc-21 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the frozen table, goals, faults and the record, and the release bars | signoff-22, signoff-23, signoff-24 |

## Targets and results, 800 MHz grade (release 1.2)

These are the figures of release 1.2 as released, from the layout of eco-03 signed off in signoff-16
and rebuilt identically from a clean checkout of `728c09a` (signoff-17, signoff-18).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 800 MHz (1.25 ns) | setup slack +35.7 ps, on the new counter's carry path | signoff-16 |
| AXI clock, divided from the core clock, 60 ps uncertainty | 400 MHz (2.5 ns) | met within the same worst setup slack; crossings at least +442.7 ps with the pins 50 ps apart | signoff-16 |
| Hold at FF, 8 ps uncertainty | met | +3.2 ps (func and shift) on a crossing path with 50 ps of clock pin skew added | signoff-16 |
| Clock pin skew that the crossings allow (since release 1.1) | 50 ps either way, SS and FF, both modes | crossings +3.0 ps hold at FF and +442.7 ps setup at SS with the pins 50 ps apart; the 1.0 layout fails by 29.3 ps | signoff-16 |
| Scan shift | 100 MHz | 16 chains shift back in simulation with the ECO's chain map; timed in the shift mode by sign-off | eco-03, signoff-16 |
| Port budgets from the mean clock arrival | as the specification lists | sdc, constrained and clocks checks pass; port skew 10.1 ps | signoff-16 |
| Outline | about 1.2:1 at 53% utilization | die 276.912 x 231.660 um (64,149 um2, inside the locked 64,140 to 64,160), core 1.199:1; placed 52.0%, routed 52.7% | signoff-16 |
| Pin edges, macro row, keep-outs, chains | as the floorplan specifies | all nine floorplan checks pass (on the placed layout that every release shares) | eco-03 |
| Signal layers, supply layers | M1 to M7, M8 and M9 | routing check passes with top layer M7; no wire in the margins outside the core's south edge | signoff-16, route-05 |
| Static IR drop per rail | 2% with 3 mW a bank, 0.5 mW noise map | 1.21% VDD, 0.98% VSS at TT with 53.76 mW: 7.59 mW of logic, 21.68 mW of macro views and the 24.50 mW macro allowance (estimate: typical-only macro views) | signoff-16 |
| SLVT share of cells | at most 32% | 8.1% of 32,640 cells | eco-03 |
| Raw bus | two stages inside, at most 3 cycles pin to pin | two clk flops per bit, 2 cycles | eco-03 |
| Readout throughput (bench_readout_cycles) | 4,000 to 4,096 cycles | 4,085 | signoff-16 |
| 2,000 back-to-back 8-bin records, bit-exact, forwarding on every bank | pass | pass; each of the 8 banks forwards 1,999 of its 2,000 record reads | forward-01, signoff-16 |
| Accumulate loop at SS and FF, with the bank pin paths | one cycle, not pipelined | loop setup +138.8 ps (SS, 28 of 35 gates SLVT), hold +26.6 ps (FF); bank pin paths at least +570 ps setup and +19.1 ps hold | eco-03, loop-paths-03 |
| Cells | about 25,000 planned (limit 50,000) | 25,294 at synthesis, 32,640 placed and routed, with 3,824 hold buffers of the flow, 101 delay cells of release 1.1 and 861 cells of release 1.2 (360 of them spares) | signoff-16, eco-03 |
| ADC_CLIPS (release 1.2) | counts the clipped samples of summed records | bench checks it from the model in mixed, core_reset, axi_reset and registers; equal to the 1.2 synthesis and matched to the 1.2 RTL at sign-off | signoff-16 |
| ECO of release 1.2 | no cell of the 1.1 layout moved | 0 moved, 198 removed (old cones), 1,271 nets routed again; frozen table passes | signoff-16 |
| DRC, LVS, router violations | clean | drc and lvs pass, 0 router violations; DRC ran on 135 of the 672 windows | signoff-16 |
| Sign-off command | SIGNOFF PASS | release 1.2: SIGNOFF PASS, 31 checks with the frozen table and the record check, and the release bars | signoff-16, signoff-17, signoff-18 |

## Building

The project needs the sign-off command `signoff` and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests and cases and the run-controller proof; lock, design, bench, coverage and mutants of the head's RTL (release 2.2) at the 900 MHz clocks; the release 1.2 and 2.1 benches on those releases' RTL; the 800 MHz flow through placement, equivalence, the early constraint check of the 1.2 configuration and the floorplan check; the 2.2 flow of the 900 MHz grade through placement, its floorplan check and the early check of its configuration |
| `make rtl21`, `make rtl20` | the RTL of release 2.1, which `eco/rtl21.patch` gives back from the head's, into `build/rtl21`, and that of releases 1.2 and 2.0 (`eco/rtl20.patch` on top) into `build/rtl20`; every build of those releases reads them |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the 800 MHz flow stage by stage, into `build/flow/scu/`: synthesis of the 1.2 RTL (the netlist that sign-off compares the 1.2 layout with), and a new layout of it, as the next base-layer release would be made |
| `make base-layout` | the 1.0 layout and the release 1.1 ECO from the 1.1 RTL (the head's with `eco/rtl20.patch` and `eco/base_rtl.patch`), into `build/base/`, checked against the 1.1 layout's checksum |
| `make clip-layout`, `make clip-final`, `make clip-views`, `make clip-checks` | the release 1.2 ECO on the 1.1 layout, into `build/eco12/scu/`, then its GDS and SPEF, its views and its own checks |
| `make frozen-except`, `make clip-picture` | the frozen table's exceptions and the layout picture, from the ECO's lists (both committed) |
| `make views`, `make check-views`, `make parent-timing`, `make check-lef-pins` | the hand-off views (GDS, abstract LEF, netlists with and without supplies, Liberty at SS, TT and FF, SPEF, the SDC of each mode) of a layout folder, their read-back, their port timing at a parent against the routed netlist, and the LEF's pins against the GDS |
| `make crossing-report`, `make pin-skew` | the crossing endpoints of the 1.0 and 1.2 layouts by direction and unit, and both timed with the clock pins 50 ps apart (after sign-off, on its parasitics) |
| `make power-breakdown` | sign-off's power by clock tree, registers, hold buffers, other logic, macro views and macro allowance |
| `make signoff` | the base, both ECOs, the 1.2 views, the own checks, `signoff run signoff/scu.toml`, the crossing report, the pin-skew run and the power breakdown of release 1.2; then the 2.2 layout checked against `eco/scu22.sha256`, its views and own checks, `signoff run signoff/scu_900.toml`, its crossing report and pin-skew run, its power against 2.1's and its hold and delay cells by class |
| `make signoff-21` | the 2.0 and 2.1 layouts to their checksums, the 2.1 views and own checks, `signoff run signoff/scu_900_21.toml` (release 2.1 as released) into `build/signoff/scu_900_21`, its crossing report and power breakdown, and then a parent built for 2.1 timed with the 2.2 views (`make parent-timing-21`) |
| `make g22-synth`, `make g22-place`, ... `make g22-final`, `make g22-views`, `make g22-layout` | the 2.2 layout stage by stage into `build/scu22/scu/`, with the grade's constraints and the settings of `flow/scu/grade_22.tcl`; `g22-layout` checks `final.def` against `eco/scu22.sha256` |
| `make g22-checks`, `make g22-crossing`, `make g22-power`, `make g22-hold`, `make g22-picture` | the own checks of the 2.2 layout (floorplan, scan shift, SLVT share and raw bus, loop report, views, parent timing at the grade's periods, LEF pins); on sign-off's parasitics its crossings with the pins 50 ps apart, its power against release 2.1's class by class, its hold and delay cells by class against the goals and the delay cells' slew; the picture (committed) |
| `make g22base-final`, `make g22-near`, `make grt-power POWER_DB=...` | the baseline run (the 2.0 flow on release 2.1's RTL, into `build/scu22-base`), a second near-identical 2.2 run for the spread of the hold count, and the workload's power at global route of any layout |
| `make power-breakdown-21`, `make power-against-21 AGAINST21_SIGNOFF=...`, `make power-selftest`, `make hold-classes`, `make delay-cells` | release 2.1's power by class, unit and macro clock edge (from its sign-off folder), any sign-off folder against it, the damaged inputs that the power scripts must reject, and hold and delay cells by class and their slew |
| `make g900-layout`, `make eco21-synth`, `make eco21-layout`, `make eco21-final`, `make eco21-views` | the 2.0 layout checked against `eco/eco20.sha256`; the head's RTL synthesized for the grade into `build/scu21/` (the netlist that sign-off compares 2.1 with); the release 2.1 ECO on the 2.0 layout into `build/eco21/scu/`, checked against `eco/eco21.sha256`; its GDS and SPEF; its views |
| `make eco21-checks`, `make eco21-crossing`, `make eco21-power`, `make eco21-picture` | the own checks of the 2.1 layout, its crossing report and pin-skew run on sign-off's parasitics, its power breakdown, and its layout picture (committed) |
| `make release12-faults`, `make run-ctrl-proof` | the 1.2 configuration's fault patches on its RTL copy (committed), and the proof of the run controller's counter, sticky flag and lock |
| `make g900-synth`, `make g900-place`, ... `make g900-final`, `make g900-views` | the 900 MHz grade's 2.0 layout stage by stage into `build/scu900/scu/`, with its own constraints (`constraints/scu_900_*.sdc`) and settings (`flow/scu/grade_900.tcl`) |
| `make g900-checks`, `make g900-crossing`, `make g900-power` | the same own checks, crossing report and power breakdown on the 2.0 layout |
| `make g900-screen`, `make pin-table`, `make g900-picture` | the setup screen of the 1.2 layout at the grade's periods, the table of the 1.2 pins that the grade's floorplan places (committed), and the grade's layout picture |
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

## Closed in release 2.2

- The 900 MHz grade draws 28.869 mW on the workload without the macro allowance, against 32.820 mW
  in release 2.1, with no class of the breakdown and no macro view above 2.1's (signoff-29). The
  noise map's clocks are gated (3.766 to 0.300 mW), and every recovery was measured at global
  route against a baseline before it was kept (power-01, g22-01 to g22-04).
- Hold and delay cells fall from 3,127 to 1,565, each class within its goal: delay cells serve the
  crossings, no repair pads an end that meets its margin, and the macros keep their lead.
- The crossings keep +23.6 ps of hold with the clock pins 50 ps apart, from the repairs' own
  inter-clock margin rather than from over-repair.
- The static drop falls to 1.27% VDD and 1.25% VSS: the ECO spreads the cells packed into the
  south-west corner of the west column, which is the farthest corner from the mesh.
- The mean clock arrival stays within 6 ps of release 2.1's at SS and FF, the port registers lie
  within 8.9 ps of it, and a parent built for 2.1 meets every port group with the 2.2 views at the
  grade's periods. The ECO takes a late port register's leaf buffer up, and at the largest size
  moves the register one level up its branch (g22-04).
- Spare flops on `axi_clk` sit beside the register port, and no clock leaf clocks spare flops alone.
- The parent timing check takes the grade's periods from its constraints (it timed the 900 MHz
  views at 800 MHz before).
- Releases 1.0 to 2.1 still rebuild bit for bit from the head (`make signoff`, `make
  signoff-21`).

## Closed in release 2.1

- The peak record carries FORMAT 1 and the run's SHORT, FRAMING, STOPPED and CLIPPED, and STATUS
  has CLIPPED, in the 900 MHz grade as a metal-only ECO of 2.0: 17 spare cells, 36 nets on M2 to
  M5, no cell added, removed, moved or resized and no mask from V5 up changed (eco21-01,
  signoff-22).
- The bench pins the landing edge of ADC_CLIPS and CLIPPED on both paths, and a proof reaches the
  counter's top bits and its wrap (previously only the model's tests did).
- The grade's shift-mode SDC view leaves out the 50 ps between the clock pins, as the functional
  one does.
- Releases 1.2 and 2.0 still rebuild bit for bit from the head, from a copy of their RTL that
  `eco/rtl20.patch` gives back.

## Closed in release 2.0

- The 900 MHz grade signs off at 1.111 and 2.222 ns on the outline and pins of release 1.2 with
  the locked bench unchanged, and needed no RTL change (screen-01, g900-01, signoff-19).
- The 50 ps between the clock pins is in the grade's constraints from the first run, and its
  crossings keep +22.8 ps of hold with the pins 50 ps apart (signoff-19).
- Spare cells come from the flow, in the side columns too, and their flops are on a chain and a
  clock leaf (g900-02).
- The macros are clocked ahead of their pin registers, and the grade needs 3,127 hold and delay
  cells against release 1.2's 3,931 (g900-02).
- Release 1.2 still rebuilds bit for bit and signs off from the head, and its layout now has a
  checksum too (`eco/eco12.sha256`).

## Closed in release 1.2

- ADC_CLIPS (0x02C) counts the clipped samples of each run, specified, modelled bit-exactly and
  checked by the bench; it went into the routed 1.1 layout as an ECO with 460 gates and 35
  registers added, 198 gates removed and no cell moved (eco-03), proved equal to the 1.2
  synthesis and matched to the 1.2 RTL at sign-off.
- 360 spare cells in 36 clusters over the readout strip and the four channels, a flop among them
  in every cluster (eco-03).
- The power that the notes gave, 53.7 mW, counted the macros twice; the integration notes now
  break sign-off's total into 7.59 mW of logic, 21.68 mW of macro views and the 24.50 mW macro
  allowance that sign-off adds for the drop (signoff-16).

## Closed in release 1.1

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

The points of the 900 MHz grade come first, for release 2.2 unless they name another release.
Those after them were found on release 1.2 and hold for both grades unless they name the 1.2 ECO.

- The ECO's port-skew step reads the latest port register up to 8 ps later than sign-off after
  it swaps a buffer, so its rounds are only a guide (g22-04).
- The clock tree's mean arrival moves with any change of the placement: a density cap, padding
  at placement and an extra M8 strap each moved one of the two means by 12 to 24 ps (g22-04), so
  2.2's recoveries after placement work on the routed layout.
- The run controller keeps 403 ungated registers that change in 0.4% of cycles (0.456 mW in
  2.1). Finer gating there was not done, since the power goal was met with 0.9 mW to spare and
  the controller's proof is on the ungated RTL. The router's power recovery at global route
  resized nothing (g22-02).
- The own parent timing checks of releases 2.0 and 2.1 (`make g900-checks`, `make eco21-checks`)
  still time the 900 MHz views at the 800 MHz periods; only 2.2's checks pass the grade's
  constraints.
- Sign-off's DRC runs its deck on a sample of windows. On the 2.2 layout its default draw and two
  more covered 244 of the 672 windows, the spread south-west corner among them (drc-23); on the
  2.1 layout 246 windows and 88% of the ECO's changed wire (drc-21). The rest of the die was
  checked by the router and sign-off's routing check, not by the deck.
- The `map_lock` mutant (stuck at 1 in the lock grant) survives every draw. The proof of the run
  controller shows that the acknowledge never meets DRAINING without the lock, so no port can
  show it, but sign-off cannot decide that and counts it. The `bank_clock_on` mutant (a pair
  clock that runs in IDLE) shows at no port either; the probe bench catches it, and at a release,
  where only the design's own bench counts, it survives.
- The project's own equivalence tool gave no answer on the 2.1 ECO's netlist in four attempts;
  sign-off's equivalence and RTL checks prove it (eco21-01, `tools/README.rst`).
- FRAMING never shows alone in a record, since the first framing error after an accepted strobe
  always cuts that strobe's record short and sets SHORT too, so the bench has FRAMING only with
  SHORT.
- The grade's setup margin is +37.2 ps at SS, and the loop's +89.9 ps (signoff-29, g22-04).
- The hold cell count moves between near-identical runs: 1,565 in the 2.2 layout and 1,456 with
  the placement density one point higher, most of it at the input ports (563 and 492).
- The banks' clock lead is bounded by the tree's geometry (11.6 to 29.7 ps of the 40 ps set in
  2.0), since no branch may leave ahead of a pair gate.
- In release 2.1, 5 of the 25 clock leaves that clock spare flops clock nothing else, and every
  spare flop is on `clk`. Cluster `spare_2` has only an OAI21 and its tie left, and `spare_3` a
  NOR2, AOI21, AO22, BUFx2 and its flop. Release 2.2 has fresh spares, and those of 2.1 are not
  carried over.
- The macros have typical-only views, so paths through them, their power and the static drop are
  estimates.
- The crossings between the clock domains lie inside the block and do not show in its timing
  models. With the pins 50 ps apart they keep 3.0 ps of hold at FF in release 1.2 and 23.6 ps in
  release 2.2, so the chip must keep
  the two clock pins within 50 ps of each other itself (integration notes). The skew is modelled
  as one figure for both edges of a path.
- The 1.2 ECO's setup margin is thinner than the 1.1 layout's: the new counter's carry path from the
  ADC side to the register block is the worst setup path, at +35.7 ps at SS (signoff-16),
  against +64.9 ps in release 1.1.
- The ECO names the endpoints whose function changed in its settings. Synthesis mapped 2,237
  other endpoints to cones of another structure, which keep their 1.1 logic; only the
  equivalence check at sign-off shows that the list was complete.
- Chain 9 took 27 of the 35 new registers and is now the longest, 470 flops against 443, which
  lengthens the scan load by 6%.
- In release 1.2, 2,133 hold buffers serve the macro inputs, against the plan's 1,700, and 922
  serve paths from input ports, whose minimum budget is 0 ps (route-06).
- The hand-off views are read back against the RTL's ports, timed in a pass-through parent
  against the routed netlist (`make parent-timing`, within 0.2 ps at SS, TT and FF), and the
  LEF's 852 pin shapes match the GDS (`make check-lef-pins`), but no real parent has used them.
- The RTL check proves 20,703 of 21,473 compare points and leaves 770 to random cycles.
- Mutants survive on each draw; `tests/README.rst` gives the reason for each. With another draw,
  bit 25 of ADC_CLIPS held at 0 survives the bench, because reaching it takes 2^25 clipped
  samples; the proof of the run controller covers it.
- The spare cells of release 1.2 are unclocked and on no chain, so the 800 MHz grade cannot take
  the run-quality flags in metal and stays at FORMAT 0.
- The ECO's delay cells of release 1.1 (`HB4xp67`) are among the cells that the flow keeps out of
  repair for their weak drive; each drives one flop pin within 1.35 um (eco-02).
- Samples that arrive after a STOP write are checked only through STATUS and the counters, because
  the reference model cannot place the STOP's core edge exactly.
- Global routing of the 1.0 layout leaves one gcell edge one track over the capacity that it keeps
  for itself; the detailed router finishes clean.
