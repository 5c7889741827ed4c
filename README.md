# Monza-DDP

Monza-DDP is the delay-Doppler azimuth processor of a SAR radar altimeter
payload ASIC, hardened as one flat IHP SG13G2 block, `monza_ddp`, at 103 MHz.
It stores each burst of 64 pulses of 128 complex samples in a corner-turn
buffer of eight 1024x32 SRAMs, reads it column by column, steers each column
with a CORDIC, transforms it with a 64-point delay-feedback FFT and corrects
the slant range with a second CORDIC. Six coefficients per burst arrive over a
25 MHz register ring. The block is described in doc/specification.rst, its
ports and registers in doc/interface.rst.

![Placed monza_ddp, SRAM rows north and south, pipeline across the channel](runs/monza_ddp_place.png)

**Status.** The whole sign-off run has been made from a clean checkout (run
F2: `make gds` on commit 4e81b58, then `make signoff` with the pending list
of commit 49fcd47; runs/signoff_f2.rst). It ended
with **SIGNOFF PASS**: 29 checks passed in `func` and `shift` at the slow,
typical and fast corners, DRC and LVS among them, with an empty pending
list, and every project check passed (floorplan and scan targets,
four-state, scan shift on the final netlist, idle power, clock tree, views).
Setup keeps 1.300 ns at slow and hold 0.031 ns at fast. The placement that
closed it spreads the pipeline region over the whole channel
(runs/placement_p6.rst); F1, with the pipeline packed into the channel's
east end, had missed setup by 1.385 ns. The release run of the sign-off
command (`signoff run signoff/monza_ddp.toml --release`, run SO4) also
passed on the same layout; its record check, which holds the figures to
runs/signoff.csv within 2%, passed 21 of 21 items.

The kit's extra DRC rules (its maximal deck) are left out of the design's
sign-off configuration by `decks.extra_rules = false`, which is what the
sign-off command's release run does above 10,000 cells: on F1 two of their
six parts ran more than two and a half hours without finishing. They are
run on their own by `make signoff-extra-rules`, which passed on F2's
layout: all six parts and the main deck without a marker, in 4,568 s
(runs/signoff_f2.rst, section 5). The kit's
density rules are not part of the configuration either (`decks.density` is
off), and the layout has no metal fill.

**RTL freeze.** The RTL is frozen at the content of rtl/ in commit d816140.
At 53% starting utilization of the frozen, scan-replaced netlist and 1.5:1,
the die is 2313.12 x 1542.24 um (3,567,386 um2) and the core 2292.96 x
1519.56 um (3,484,290 um2), as doc/specification.rst (section 6.1) records.
Later RTL changes need a reason from a report, a review or a failing test.

## Targets

The table holds each target of the specification against its figure and the
run that measured it. F2 is `make signoff` on a clean checkout (runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C) | 9.71 ns, WNS >= 0 | +1.300 ns | F2 |
| Hold at every corner, both modes | >= 0 | +0.031 ns worst (fast corner) | F2 |
| Ring clock, 25 MHz, and shift at 25 MHz | met | met | F2 |
| Port budgets, port register skew | 0.5 ns at slow | 0.388 ns on clk, 0.069 ns on ring_clk | F2 |
| Burst to last beam (`bench_burst_cycles`) | <= 8,320 cycles | 8,296 | F2, bench |
| Latency, read issue to beam (`bench_latency_cycles`) | <= 113, fixed | 102 on every column | F2, bench |
| Outline aspect | 1.5:1 | 1.4998 (2313.12 x 1542.24 um die) | F2 |
| Starting utilization | 53% | 53.00% | F2 |
| Cells | about 32,000 (ceiling 64,000) | 41,918 without buffers and ties | F2 |
| Routing layers | Metal1 to TopMetal1 | Metal2 to TopMetal1, none above | F2 |
| Routing, antennas | clean | 0 opens, 0 shorts, 0 rule violations, 0 antenna nets | F2 |
| Slew, capacitance, fanout | Liberty limits | all met; nearest an SRAM output at 60.51 fF against 64 fF | F2 |
| Crossings | every one listed and bounded | all listed and bounded | F2 |
| Scan | four chains, full scan | four chains of 1,337 to 1,338 flops, shift simulation passes | F2 |
| Static IR drop | <= 3% per rail | 0.059% VSS, 0.075% VDD | F2 |
| Idle power | <= 15% of full load | 6.54% (2.693 mW idle, 41.156 mW busy) | F2 |
| Clock tree budget | skew <= 0.971 ns, insertion <= 4.855 ns | skew 0.652 ns clk, 0.101 ns ring_clk; insertion 3.885 ns | F2 |
| DRC (kit deck, no waiver) | clean | 0 markers of 590 rules of the main deck; 0 markers of the extra rules in their own run | F2 |
| LVS | clean | 0 opens, 0 shorts, 0 port faults; 207,814 instances, 55,278 nets, 170 ports compared | F2 |

Bench, coverage (over 90% of lines and branches) and mutants come from the
same run. The power figure of the sign-off command is 39.73 mW over the whole
workload at the typical corner.

Known weaknesses, each written up in runs/signoff_f2.rst (section 6): the
SRAM data outputs are within 6% of their load limit, hold at the fast
corner keeps 31 ps, and the clock tree stage's leaf lift reaches only
nets whose loads are all register clock pins (run L1, runs/lift_l1.rst).

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, list in rtl/files.f |
| tb/ | Self-checking block testbench (twelve runs) |
| model/ | Bit-exact Python reference model, its tests and the case generator |
| tests/cases/ | Bench stimulus and expected beams, generated by model/make_cases.py |
| constraints/ | SDC for the `func` and `shift` modes, and the flow's copy |
| flow/ | Synthesis settings and the project's own Tcl stages |
| mk/ | Make fragments for the hand-off views, the clock tree check and the idle power check |
| scripts/ | The project's own checks: floorplan and scan targets, scan shift, four-state, idle power, clock tree, views |
| signoff/ | Sign-off configuration, the locked limits and the pending list |
| doc/ | Specification, interface, design review, verification |
| doc/integration.rst | Integration notes for the chip: views, pins, power, clocks, resets, test and layout |
| runs/ | Run table, run records, the sign-off record and the layout picture |

## Tools

The project needs the installed tools: `signoff` (the sign-off command, which
judges the design and is required), Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, KLayout, Verilator, Icarus
Verilog, Python 3 with numpy, and pytest (installed by .ci/run from
model/requirements.txt).

## Building

`build/` holds every result. Make it a link to a cache folder first if the
checkout is temporary. `make signoff` builds everything from synthesis on.

| Command | Result |
|---|---|
| `make ci` | The landing checks: model tests, bench, coverage and mutants, a four-state simulation, the flow through placement, the floorplan check (and its failure on a bad input), the flow guards on bad inputs, and `signoff run --early` |
| `make synth`, `make floorplan`, `make place` | The flow stages, each saving a database under build/monza_ddp |
| `make stitch`, `make cts`, `make route`, `make gds` | Scan stitching, clock tree, routing with timing repair on the extracted routes, and the GDS |
| `make signoff` | The sign-off command on the final layout, the project's own checks and the hand-off views (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make signoff-extra-rules` | The kit's extra DRC rules (its maximal deck), which the design's sign-off configuration leaves out, on the same layout; single-threaded parts that take hours |
| `make views`, `make views-check` | LEF, Liberty at slow and fast (one session a corner), netlists, SPEF, SDC and GDS in build/monza_ddp/views, and their agreement check |
| `make idle-power` | Idle-to-busy standard-cell power from a gate-level run of the workload |
| `make clock-tree` | Insertion delay, skew and root gate enable slack at slow and fast |
| `make scan-shift`, `make four-state` | The own scan shift and four-state simulations |
| `make check-floorplan` | Floorplan and scan targets on a placed or final database |
| `make picture` | runs/monza_ddp_place.png from the placed database |
| `python3 model/make_cases.py` | Regenerates tests/cases |

Each own check has a `-fails` twin that runs it on a generated bad input and
passes only if the check rejects it.

The test command is `make ci`, which `.ci/run` calls.
