# Monza-DDP

Monza-DDP is the delay-Doppler azimuth processor of a SAR radar altimeter
payload ASIC, hardened as one flat IHP SG13G2 block, `monza_ddp`, at 103 MHz.
It stores each burst of 64 pulses of 128 complex samples in a corner-turn
buffer of eight 1024x32 SRAMs, reads it column by column, steers each column
with a CORDIC, transforms it with a 64-point delay-feedback FFT and corrects
the slant range with a second CORDIC. Six coefficients per burst arrive over a
25 MHz register ring. The block is described in doc/specification.rst, its
ports and registers in doc/interface.rst, and its use in the chip in
doc/integration.rst.

![Routed monza_ddp of release 1.0 (run F4), SRAM rows north and south, pipeline across the channel](runs/monza_ddp_final.png)

**Release 1.1** is commit 4e785c9, the block to integrate. It is release
1.0's routed layout with a buffer beside each of the three input pins whose
first cell lay far inside the block (`smp_first`, `smp_valid` and
`ring_in_addr[2]`), made by a scripted ECO on release 1.0's final database
(`make eco`: eco/port_buffers.tcl and mk/eco.mk). The ECO kept every cell of
release 1.0 in place and routed again only the six nets that the buffers
split. Its sign-off configuration, signoff/monza_ddp_eco.toml, holds the
same locked limits, a `[frozen]` table against release 1.0's final database
(ports, pins, pin order, outline, logic, placement and clock tree kept) and
its own goals for the cells added and the nets rerouted. Its release run,
F6, is `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` on a clean clone of
commit 84f97fd with an empty build folder and an empty HOME, on an
otherwise idle machine. It rebuilt release 1.0 from synthesis to GDS, ran
the ECO, and the sign-off command printed **SIGNOFF PASS** for both
configurations (31 checks for release 1.0, 32 for release 1.1); every
project check passed, and make exited with 0 after 5,989 s. The sign-off
command's release runs then ran on the same layouts in that clone, with the
record that F6 renewed: `signoff run signoff/monza_ddp_eco.toml --release`
(SO15) and `signoff run signoff/monza_ddp.toml --release` (SO16)
both printed SIGNOFF PASS, with 33 and 32 checks, their record checks
passing 21 of 21 items each. Commit 84f97fd differs from 4e785c9 in run records,
documents and one check's guard: the idle power check's time-out against a
hung tool is 1,800 s, not 900 s, since in the earlier whole run F5 it
stopped at 900 s on a machine loaded with an extra DRC run beside both
sign-off runs (runs/signoff_f5.rst, section 4). No design file, flow
script, constraint, configuration or view changed. The run is written up in
runs/signoff_f6.rst, and the ECO and its per-port table in
runs/signoff_f5.rst.

![West pin edge of release 1.1 (run E3, the same cells and placement as F6's): the new buffers of smp_valid (upper) and smp_first (lower) and their nets highlighted](runs/monza_ddp_eco_west.png)

**Release 1.0** is commit 93165e0. The frozen flow still builds it (`make
gds`, into build/monza_ddp), and `make signoff` signs it off beside release
1.1 with signoff/monza_ddp.toml. Its release run, F4, is `make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record` on a clean clone of that commit with an
empty build folder, which rebuilt the block from synthesis to GDS and ended
with **SIGNOFF PASS**: 31 checks passed in `func` and `shift` at
the slow, typical and fast corners, with the die-area goal of the locked
limits, DRC, LVS, the planted review faults and the committed views among
them, and with an empty pending list. The sign-off command's release run
(SO7) then passed on the same layout with 32 checks (runs/signoff_f4.rst).
F5 rebuilt the same final database and its release 1.0 figures equal F4's.
F6 rebuilt a database with the same cells, connections and placement, but
not byte for byte: Yosys numbered eight interchangeable buffers in another
order, which changed the order of a few nets and so the routing, by 1.8 um
of wire and at most 0.2 ps of timing (runs/signoff_f6.rst, section 2).
To rebuild release 1.0 as released, check out 93165e0 and run `make
signoff`; on release 1.1's commit, `make gds` builds release 1.0's layout
into build/monza_ddp, and `make signoff` signs it off as well.

**RTL freeze.** The RTL is frozen at the content of rtl/ in commit d816140,
and no change has been made since; the ECO needs no RTL change. The outline
is fixed at that freeze: die 2313.12 x 1542.24 um (3,567,386 um2), core
2292.96 x 1519.56 um, as doc/specification.rst (section 6.1) records. The
floorplan stage takes it as fixed settings, and both the floorplan check
and the locked die-area goal hold every layout to it.

## Targets

The table holds each target of the specification against its figure for
release 1.1 from its release run F6 (runs/signoff_f6.rst; the ECO's
per-port figures in runs/signoff_f5.rst). Release 1.0's figures are in
runs/signoff_f4.rst and runs/signoff_f6.rst.

| Target | Limit | Measured (release 1.1, F6) |
|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C) | 9.71 ns, WNS >= 0 | +1.243 ns |
| Hold at every corner, both modes | >= 0 | +0.030 ns worst (fast corner) |
| Ring clock, 25 MHz, and shift at 25 MHz | met | met |
| Port budgets, port register skew | 0.5 ns at slow | 0.431 ns on clk, 0.070 ns on ring_clk |
| Input pins (ECO target) | at most 20 fF at slow, first cell within 50 um | at most 13.0 fF (smp_first); first cell within 41.0 um |
| Output pins (ECO target) | driver within 50 um | within 49.4 um |
| Hold from every input at fast, without a driver | >= 0 | +0.064 ns (with the sign-off driver +0.072 ns) |
| Burst to last beam (`bench_burst_cycles`) | <= 8,320 cycles | 8,296 |
| Latency, read issue to beam (`bench_latency_cycles`) | <= 113, fixed | 102 on every column |
| Outline | frozen at RTL freeze | die 2313.12 x 1542.24 um, 3,567,386 um2 (locked goal met) |
| Outline aspect, starting utilization | 1.5:1, 53% | 1.4998, 53.00% |
| Cells | about 32,000 (ceiling 64,000) | 41,902 without buffers and ties |
| Routing layers | Metal1 to TopMetal1 | Metal2 to TopMetal1, none above |
| Routing, antennas | clean | 0 opens, 0 shorts, 0 rule violations, 0 antenna nets |
| Slew, capacitance, fanout | Liberty limits | all met; worst SRAM output 10.44 fF against 64 fF |
| Crossings | every one listed and bounded | all listed and bounded |
| Scan | four chains, full scan | four chains of 1,337 to 1,338 flops, shift simulation and chain file pass |
| Static IR drop | <= 3% per rail | 0.058% VSS, 0.065% VDD |
| Idle power | <= 15% of full load | 6.85% (2.851 mW idle, 41.614 mW busy) |
| Clock tree budget | skew <= 0.971 ns, insertion <= 4.855 ns | skew 0.736 ns clk, 0.103 ns ring_clk; insertion at most 4.198 ns |
| DRC (kit deck, no waiver) | clean | 0 markers of the main deck; the extra rules in their own run on F6's GDS: 0 markers of 862 rules |
| LVS | clean | 0 opens, 0 shorts, 0 port faults; 207,844 instances, 55,310 nets, 170 ports compared |
| ECO: cells added, nets rerouted | goals 9 and 6, derived from the plan | 3 and 6 |

Bench, coverage (99.8% of lines, 99.0% of branches) and mutants come from
the same run. The power figure of the sign-off command is 40.15 mW over the
whole workload at the typical corner.

## What is closed and what is open

Closed in release 1.1:
- Every input other than the clocks meets one cell within 50 um of its
  pin, and presents at most 13.0 fF at slow. In release 1.0, `smp_first`,
  `smp_valid` and `ring_in_addr[2]` loaded the chip with 203.4 fF, 88.3 fF
  and 56.0 fF of the block's own wire, since their first cells lay 1,228,
  793 and 292 um inside. Hold from every input at fast without a driving
  cell rose from +0.006 ns to at least +0.064 ns. `make check-ports`
  measures both on the final database and the slow model, and rejects
  release 1.0 (`make check-ports-fails`).
- The ECO spent none of release 1.0's margin: setup +1.243 ns and hold
  +0.030 ns, as in release 1.0.

Closed in release 1.0:
- Every SRAM data output drives its capture register from beside the pin.
  The worst output load fell from 60.51 fF (run F2) to 10.44 fF, because
  placement moves each capture register to its pin after global placement
  (runs/capture_p12.rst).
- The outline is fixed in the flow and in the locked limits.
- The design review's serious findings R1 to R4, and S1 to S3, are planted
  as faults that the bench must catch (doc/design_review.rst), and the
  sign-off command's faults check catches all eight in both releases'
  configurations.
- Standalone hand-off constraints, a scan chain file and committed release
  views (below).

Open, each written up in runs/signoff_f6.rst (section 6),
runs/signoff_f5.rst (section 7), runs/signoff_f4.rst (section 6) and
doc/verification.rst:
- Synthesis is not repeatable byte for byte: Yosys numbers eight
  interchangeable buffers in a different order from run to run. The layout
  that follows has the same cells, connections and placement, but its
  database and its routing differ a little (at most 0.2 ps of timing in
  F6), so a rebuilt database can't be compared with an earlier one by its
  hash. Release 1.0's flow is frozen, so this stays as it is.
- Hold at the fast corner keeps +0.030 ns, the margin that the repair
  after routing aims at.
- The kit's density rules are not part of the configuration, and the block
  has no metal fill, so the chip's fill must cover it. The kit's extra DRC
  rules are left out of both configurations too, as the release bars leave
  them out above 10,000 cells. They ran on their own with `make
  signoff-extra-rules` on release 1.0's GDS (F3) and found no marker
  (runs/signoff_f4.rst, section 5), on release 1.1's GDS of run E3
  (runs/signoff_f5.rst, section 6), and on both GDS files of F6, each
  with 0 markers of 862 rules (runs/signoff_f6.rst, section 6).
- The cell count is 41,902 against the planning estimate of about 32,000.
- The equivalence and RTL checks compare with scan held off. Scan is covered
  by the scan shift simulation.
- The clk port registers lie within 0.431 ns of the mean clock arrival,
  against 0.5 ns, up from 0.388 ns in F2, because the capture registers'
  branch made the whole clk tree later (runs/signoff_f4.rst, section 3).
- `beam_q[13]`'s driver lies 49.4 um from its pin, the nearest of all ports
  to the 50 um target; the ECO did not touch outputs.
- The sign-off command starts only for the root user on this machine,
  because its interpreter lies in a folder that other users can't enter,
  so .ci/run passes only as root. It stops with a plain message otherwise.

## Hand-off views

`make views-eco` writes release 1.1's views below into
build/monza_ddp_eco/views, and `make views` release 1.0's into
build/monza_ddp/views, each from its final database and GDS, with one
OpenROAD session for the layout, one for each mode's constraints and one
for each corner's timing model. `make views-check-eco` and `make
views-check` hold them to their database, read the netlist, the SPEF, the
Liberty and the hand-off SDC in a bare OpenSTA session without any tool
file, time both modes at slow and fast, and require setup and hold within
25 ps of the sign-off command's. `make views-release-eco` copies release
1.1's LEF and timing models into views/, and `make views-release-1.0`
release 1.0's into views/release-1.0/, both committed; the sign-off check
`rebuilt` of each configuration holds them equal to those of its own
build.

| File | Contents |
|---|---|
| `monza_ddp.lef` | Abstract with pins and obstructions (committed in views/) |
| `monza_ddp_slow.lib`, `monza_ddp_fast.lib` | Functional timing models at slow and fast (committed in views/) |
| `monza_ddp.v`, `monza_ddp.pg.v` | Scan-inserted netlist, without and with supply connections |
| `monza_ddp.spef`, `monza_ddp_slow.spef`, `monza_ddp_fast.spef` | Parasitics, nominal and scaled for each corner |
| `monza_ddp_func.sdc`, `monza_ddp_shift.sdc` | Standalone constraints with each port budget referenced to a register clock pin |
| `monza_ddp_scan_chains.txt` | The four chains in shift order, lockup latches and shift pin values |
| `monza_ddp.gds` | Layout |

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, list in rtl/files.f |
| tb/ | Self-checking block testbench (twelve runs) |
| model/ | Bit-exact Python reference model, its tests and the case generator |
| tests/cases/ | Bench stimulus and expected beams, generated by model/make_cases.py |
| tests/faults/ | The design review's findings as patches that the faults check plants |
| constraints/ | SDC for the `func` and `shift` modes, and the flow's copy |
| flow/ | Synthesis settings and the project's own Tcl stages (release 1.0's flow) |
| eco/ | Release 1.1's ECO stage on release 1.0's routed database, and its west edge picture |
| mk/ | Make fragments for the hand-off views, the clock tree check, the idle power check and the ECO |
| scripts/ | The project's own checks: floorplan and scan targets, scan shift, four-state, idle power, clock tree, views, port pins |
| signoff/ | Sign-off configurations of both releases, the locked limits and the pending list |
| views/ | Release 1.1 views (LEF, slow and fast Liberty), generated by `make views-release-eco`; release 1.0's in views/release-1.0/ |
| doc/ | Specification, interface, design review, verification and integration notes |
| runs/ | Run table, run records, the sign-off record and the layout pictures |

## Tools

The project needs the installed tools: `signoff` (the sign-off command, which
judges the design and is required), Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, KLayout, Verilator, Icarus
Verilog, Python 3 with numpy, and pytest (installed by .ci/run from
model/requirements.txt into a Python environment of the build folder).
.ci/run installs Icarus Verilog and Verilator from Debian's packages where
the PATH has neither.

## Building

`build/` holds every result. Make it a link to a cache folder first if the
checkout is temporary. `make signoff` builds everything from synthesis on:
release 1.0 in build/monza_ddp and release 1.1 in build/monza_ddp_eco.

| Command | Result |
|---|---|
| `make ci` | The landing checks: model tests, bench, coverage and mutants, a four-state simulation, the flow through placement, the floorplan check (and its failure on a bad input), the flow guards on bad inputs, and `signoff run --early` |
| `make synth`, `make floorplan`, `make place` | The flow stages, each saving a database under build/monza_ddp |
| `make stitch`, `make cts`, `make route`, `make gds` | Scan stitching with the scan chain file, clock tree, routing with timing repair on the extracted routes, and the GDS |
| `make signoff` | Both releases side by side once release 1.0's GDS is built: for each, the hand-off views, then the sign-off command beside the project's own checks, then the views check; release 1.1's part runs the ECO first (`SIGNOFF_ARGS=--record` renews both releases' rows of runs/signoff.csv) |
| `make eco`, `make eco-gds` | Release 1.1's ECO on release 1.0's final database, and its GDS, in build/monza_ddp_eco |
| `make check-ports`, `make check-ports-fails` | Input pin capacitance, first cell and output driver distance, and hold from every input with and without a driver, on release 1.1; and its rejection of release 1.0 |
| `make signoff-extra-rules` | The kit's extra DRC rules (its maximal deck), which the sign-off configurations leave out, on release 1.0's layout; single-threaded parts that take over an hour |
| `make views`, `make views-check` | Release 1.0's hand-off views in build/monza_ddp/views, and their check |
| `make views-eco`, `make views-check-eco` | Release 1.1's hand-off views in build/monza_ddp_eco/views, and their check |
| `make views-release-eco`, `make views-release-1.0` | Copy the LEF and the timing models of a clean checkout's build into views/ (release 1.1) or views/release-1.0/ |
| `make idle-power` | Idle-to-busy standard-cell power from a gate-level run of the workload |
| `make clock-tree` | Insertion delay, skew and root gate enable slack at slow and fast |
| `make scan-shift`, `make four-state` | The own scan shift (with the scan chain file) and four-state simulations |
| `make check-floorplan` | Floorplan, outline and scan targets on a placed or final database |
| `make picture`, `make picture-final`, `make picture-west` | runs/monza_ddp_place.png, runs/monza_ddp_final.png, and release 1.1's west pin edge, runs/monza_ddp_eco_west.png |
| `python3 model/make_cases.py` | Regenerates tests/cases |

Each own check has a `-fails` twin that runs it on a generated bad input and
passes only if the check rejects it.

The test command is `make ci`, which `.ci/run` calls.
