# Monza-DDP

Monza-DDP is the delay-Doppler azimuth processor of a SAR radar altimeter
payload ASIC, hardened as one flat IHP SG13G2 block, `monza_ddp`, at 103 MHz.
It stores each burst of 64 pulses of 128 complex samples in a corner-turn
buffer of eight 1024x32 SRAMs, reads it column by column, steers each column
with a CORDIC, transforms it with a 64-point delay-feedback FFT and corrects
the slant range with a second CORDIC. Six coefficients per burst arrive over
a 25 MHz register ring, which also reads the block's status counters. The
block is described in doc/specification.rst, its ports and registers in
doc/interface.rst, and its use in the chip in doc/integration.rst.

<img src="runs/monza_ddp_final.png" alt="Routed monza_ddp, SRAM rows north and south, pipeline across the channel" width="480">

The current release is **1.3** (commit 991638b). It mends two faults of
the ring node that releases 1.0, 1.1 and 1.2 carry: a shadow write during a
ring reset could load a shadow register that a burst start then copied, and
a status read at the ring edge where `rst_n` falls could be acknowledged
with a torn value. The shadow clock gates now open only while the node is
out of reset, and the node reads the core-in-reset flag only through one
ring-clock register (Monza-DDP specification, sections 3.3 and 5). Release
1.3 is a functional ECO on release 1.2's routed layout: the RTL and bench
changes are patches in eco/release-1.3/ that make applies after release
1.2's, and eco/ring_node_reset.tcl adds six gates, moves one gate input and
removes two cells in the routed database. The ports, pins, outline, register
map and IDENT (0xDD0002) are those of release 1.2.

Run F12, `make signoff` with the release bars (`SIGNOFF_ARGS=--release`)
on a clean checkout of 991638b with an empty build folder, rebuilt
releases 1.0 to 1.3 from synthesis on in 4,539 s, every database byte for
byte as the working build's. The sign-off command printed SIGNOFF PASS for
releases 1.0, 1.1 and 1.2 (SO33 to SO35). For release 1.3 (SO36) it
failed only `record`, against a row written on a trial layout with two
more cells, so make exited with 2. With the row renewed from F12's layout,
release 1.3's release run SO38 on that layout printed **SIGNOFF PASS**.
Every project check of the four releases passed in F12
(runs/signoff_f11.rst). The build repeats byte for byte: make puts the
synthesis netlist's last block of pass-through buffers in a canonical
order, and the committed views were written from that build.

## Targets

The table holds each target of the specification against its figure for
release 1.3 from run F12 (runs/signoff_f11.rst): the sign-off run SO36 and
the project's checks of that run.

| Target | Limit | Measured (release 1.3, F12) |
|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C) | 9.71 ns, WNS >= 0 | +1.265 ns |
| Hold at every corner, both modes | >= 0 | +0.033 ns worst (fast corner) |
| Ring clock, 25 MHz, and shift at 25 MHz | met | met |
| Port budgets, port register skew | 0.5 ns at slow | 0.432 ns on clk |
| Input pins | at most 20 fF at slow, first cell within 50 um | at most 13.0 fF (smp_first); first cells within 49.4 um (worst of inputs and outputs) |
| Output pins | driver within 50 um | within 49.4 um (`beam_q[13]`) |
| Hold from every input at fast, without a driver | >= 0 | +0.056 ns (with the sign-off driver +0.061 ns) |
| Burst to last beam (`bench_burst_cycles`) | <= 8,320 cycles | 8,296 |
| Latency, read issue to beam (`bench_latency_cycles`) | <= 113, fixed | 102 on every column |
| Outline | frozen at RTL freeze | die 2313.12 x 1542.24 um, 3,567,386 um2 (locked goal met) |
| Cells | about 32,000 (ceiling 64,000) | 42,115 without buffers and ties (release 1.3's synthesis netlist) |
| Routing, antennas | clean | 0 opens, 0 shorts, 0 rule violations, 0 antenna nets |
| Slew, capacitance, fanout | Liberty limits | all met, fanout at most 8 |
| Crossings | every one listed and bounded | all listed; the core-in-reset flag reaches the ring node only through one register (`make flag-fanout-1.3`) |
| Scan | four chains, full scan | four chains of 1,348 to 1,349 flops, shift simulation and chain file pass |
| Static IR drop | <= 3% per rail | 0.065% |
| Idle power | <= 15% of full load | 7.20% (3.010 mW idle, 41.790 mW busy) |
| Clock tree budget | skew <= 0.971 ns, insertion <= 4.855 ns | skew 0.728 ns clk, 0.103 ns ring_clk; insertion at most 4.198 ns |
| DRC (kit deck, no waiver) | clean | 0 markers of the main deck |
| LVS | clean | 0 opens, 0 shorts, 0 port faults; 207,442 instances, 55,491 nets |
| ECO goals | derived from the edits | cells added 6 (at most 27), removed 2 (4), nets rerouted 28 (40) |
| Frozen against release 1.2 | ports, pins, pin order, outline, placement, clock tree | kept, with the 2 removed cells excepted |

Bench, gate-level simulation, coverage (99.79% of lines, 99.0% of
branches), mutants (30 of 30, control 19 of 20), equivalence with the
patched synthesis netlist and RTL, and the twelve planted faults come from
the same run. The power figure of the sign-off command is 40.31 mW over
the whole workload at the typical corner.

## Releases

Each release is signed off by its own configuration in signoff/, and `make
signoff` rebuilds and signs off all of them.

| Release | Commit | Change | Ring node faults | Sign-off run |
|---|---|---|---|---|
| 1.0 | 93165e0 | The design, from the frozen RTL (d816140) and flow | Both | F4, SO7 (runs/signoff_f4.rst); rebuilt in F12, SO33 |
| 1.1 | 4e785c9 | Port buffer ECO: a buffer beside each of the three inputs whose first cell lay far inside | Both | F6, SO15 (runs/signoff_f6.rst, runs/signoff_f5.rst); rebuilt in F12, SO34 |
| 1.2 | 59ff45e | Functional ECO: SATURATION_COUNT at ring offset 0xD, IDENT 0xDD0002 | Both | F10, SO25 (runs/signoff_f10.rst); rebuilt in F12, SO35 |
| 1.3 | 991638b | Functional ECO: the shadow clock gates shut while the ring node is in reset, and the status guard reads the core-in-reset flag through one register | Mended | F12, SO36 and SO38 (runs/signoff_f11.rst) |

The two ring node faults are a shadow write during a ring reset that a
burst start can copy, and a status read torn at the assertion of `rst_n`
(Monza-DDP integration, section 1). A chip that holds release 1.0, 1.1 or
1.2 avoids the first by sending no shadow write while it asserts
`ring_rst_n` and in the two ring cycles after its release, and the second
by reading no status register while it asserts `rst_n`.

Release views (LEF, slow and fast Liberty) are committed in views/ for the
current release and in views/release-1.2/, views/release-1.1/ and
views/release-1.0/ for the earlier ones. Release 1.3's were written from
the working build at commit 2e0acdc, and the earlier three from the
repeatable build at commit 59ff45e (run V3), since the first builds of
releases 1.0 and 1.1 can't be rebuilt byte for byte. The run table is
runs/runs.rst.

## Open points

Each is written up in runs/signoff_f11.rst (section 9),
runs/signoff_f10.rst (section 9) and the earlier run records they name.

- Yosys names its last pass-through buffers in an order that changes from
  run to run, and the cause was not found. make puts that block of the
  synthesis netlist in a canonical order (scripts/canonical_netlist.py),
  so the layouts repeat. The first builds of releases 1.0 and 1.1 (F3,
  E3) came before it and can't be rebuilt byte for byte, so the views of
  releases 1.0 to 1.2 were written again from the repeatable build.
- The patched synthesis names one FFT delay line's flops differently from
  release 1.0's (four words of 36 bits there, two of 72 here).
  eco/cone_patch.py pairs them by their input functions, and the sign-off
  command's equivalence check proves the result.
- Release 1.2's ECO copies each new cone whole, down to register outputs
  and ports, so it adds its own copy of each domain's reset bypass
  multiplexer rather than joining the existing reset net. Release 1.3's
  ECO removed the copy of the core-in-reset flag's bypass, which no longer
  had a load.
- With no commit pending, a shadow write beat at the ring edge at which
  `ring_rst_n` is asserted can still load its shadow register, in part if
  the gate's latch is caught. ARM needs six new writes after a ring reset,
  so such a value is never committed. With a commit pending, the reset
  shuts the gates at least 0.404 ns before the cleared request can open
  them (fast corner, ECO stage of run F12).
- IDENT is 0xDD0002 in releases 1.2 and 1.3, so a controller cannot tell
  them apart by it.
- The torn status read of releases 1.0 to 1.2 cannot be shown in a
  zero-delay simulation. `make flag-fanout-1.3` shows instead that the
  flag reaches only `core_running_delayed` in release 1.3, and
  `make flag-fanout-fails` that it reaches `ring_out_ack` and all 24
  `ring_out_data` flops in release 1.2.
- No bench run reaches the count's wrap at 256 (4.2 million core cycles)
  or a core reset in the three cycles between a burst's last beam and its
  count step, and +32,767 cannot leave unclipped at the default data width,
  so only -32,768 is covered as an unclipped full-scale part.
- Hold at the fast corner is +0.033 ns in all four releases. The
  release 1.0 flow's repair aims at +0.030 ns, and a rebuild can end a
  little under it, so the ECOs of releases 1.2 and 1.3 close hold on their
  extracted layouts.
- The kit's density rules are not part of the configuration and the block
  has no metal fill, so the chip's fill must cover it. The kit's extra DRC
  rules are left out of the configurations and run on their own
  (`make signoff-extra-rules`); they have not run on the GDS of release
  1.2 or 1.3 of the repeatable build.
- The cell count is 42,115 against the planning estimate of about
  32,000.
- The equivalence and RTL checks compare with scan held off. Scan is
  covered by the scan shift simulation.
- The clk port registers lie within 0.432 ns of the mean clock
  arrival, against 0.5 ns.
- `beam_q[13]`'s driver lies 49.4 um from its pin, the nearest of all
  ports to the 50 um target.
- The sign-off command starts only for the root user on this machine, so
  .ci/run passes only as root.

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
checkout is temporary. The test command is `make ci`, which `.ci/run`
calls.

| Command | Result |
|---|---|
| `make ci` | The landing checks: model tests of releases 1.0, 1.2 and 1.3, the benches of all three RTLs, coverage and mutants, a four-state simulation, the flow through placement, the floorplan check and its failure on a bad input, the flow guards, the canonical netlist check on Yosys's own netlist, and `signoff run --early` |
| `make signoff` | With HOME set: releases 1.0 to 1.3 from synthesis on (build/monza_ddp, build/monza_ddp_eco, build/release-1.2, build/release-1.3), each signed off with its hand-off views and the project's own checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make gds` | Release 1.0's flow, stage by stage (`synth`, `floorplan`, `place`, `stitch`, `cts`, `route`, `gds`) |
| `make eco`, `make eco-gds` | Release 1.1's port buffer ECO and its GDS |
| `make release-1.2-src`, `make synth-1.2`, `make cone-patch-1.2`, `make eco-1.2`, `make eco-gds-1.2` | Release 1.2: the patched copy, its synthesis, the netlist comparison, the ECO and its GDS |
| `make release-1.3-src`, `make synth-1.3`, `make eco-1.3`, `make eco-gds-1.3` | Release 1.3: the patched copy, its synthesis (for the equivalence check), the ECO and its GDS |
| `make views`, `make views-eco`, `make views-1.2`, `make views-1.3` | Hand-off views of each release, with `views-check*` twins and `views-release*` to commit them |
| `make signoff-1.2-checks` | Release 1.2's own checks: floorplan, four-state, scan shift, idle power, clock tree, port pins and the frozen table |
| `make signoff-1.3-checks` | Release 1.3's own checks: the same, and the core-in-reset flag's fan-out on releases 1.3 and 1.2 |
| `make check-ports`, `make check-ports-1.2`, `make check-ports-1.3` | Pin capacitance, first cell and driver distance, and hold from every input |
| `make signoff-extra-rules` | The kit's extra DRC rules, which the configurations leave out |
| `make picture-final`, `make picture-west`, `make picture-1.2`, `make picture-1.3` | The layout pictures in runs/ |

Each own check has a `-fails` twin that runs it on a generated bad input and
passes only if the check rejects it.
