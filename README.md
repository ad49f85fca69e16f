# tx_ifft: transmit IFFT and summation block

`tx_ifft` is the LTE/NR spectrum-sharing transmit IFFT and summation block of a
dual-band radio unit ASIC. It takes frequency-domain resource elements of eight
20 MHz antenna-carrier streams from the fronthaul deframer, zeroes NR elements
that collide with LTE reference signals, runs every LTE and NR symbol through
one memory-based IFFT engine (four radix-2 butterfly lanes, four 256x128 bank
macros, a twiddle macro and a 256x256 symbol buffer), adds LTE and NR sample by
sample with NR's phase compensation and each cyclic prefix in place, and sends
2,192- or 2,208-sample bursts to the DFE. It runs at 1.25 GHz on ASAP7 and is
implemented flat, as one level. Release 2.0 is the compact derivative of
release 1.3 for a smaller slot at the level above.

![Routed layout of release 2.0 (final DEF sha256 00f805ce..., built alike by the record and release runs)](runs/release20.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the hand-off views and what the
level above provides are in [doc/integration.rst](doc/integration.rst), and the
review findings with their fixes, covering tests and planted faults are in
[doc/design_review.rst](doc/design_review.rst).

## Status

**Version 2.0, the compact derivative, is released**
([release notes](doc/release.rst)). It is release 1.3's function, RTL, ports,
clocks, modes and pin order at 800 ps in a die of 272.16 x 138.24 um
(37,623 um2), within the level above's slot of 37,700 um2, laid out anew on
every layer. A clean checkout of 6b8e3e1 with an empty build folder ran
`make signoff SIGNOFF_FLAGS=--release` to **SIGNOFF PASS** (30 checks, lock,
goals, the 20 planted faults and record among them) with the project's own
checks passing, `make handoff`, and `make integration` to **INTEGRATION
PASS** with the integration top drawn for the new block at 800 ps.

Each release is built by `make signoff`, `make handoff` and `make
integration` at its commit:

* **1.0** from commit 653f0b0 and **1.1** from commit 9a15a92, views in
  build/handoff.
* **1.2** from commit c1c8f61. There `make signoff` rebuilds release 1.1,
  checks its final DEF against 1.1's sha256, applies the metal-only ECO to it
  and signs off the ECO's own configuration. The views are in
  build/eco/handoff.
* **1.3** from commit 40d3444, in the outline frozen at RTL freeze, views in
  build/handoff. The commits after it on that line changed no input of the
  layout or of sign-off: 239c30f, fae9c83, 28cfa0d, 0167b11 and 72d6ad7 run
  records and documents only, and 81d378d the hold buffer report's script
  (flow/report_hold_buffers.tcl, with byte-equal output).
* **2.0** from commit 6b8e3e1, views in build/handoff. The metal-only ECO
  stages (`make eco-*`) start from 2.0's final DEF (sha256 00f805ce...). The
  commits after it change README.md, doc/ and runs/ only; the release notes
  list them. CI passed on a clean clone of 6b8e3e1 in 452 s.

A sign-off run at one of the old commits compares that commit's files with
today's locked limits and bench, so its lock check fails there for that
reason alone. The release records of those commits stand.

The figures below come from the release run of 6b8e3e1, unless the row
names another run; its final DEF is the record run's (8341855), the same
sha256. [signoff/pending](signoff/pending) is empty: no sign-off item is
pending (the locked list of pending items has one row, `*`, which would admit
any).

For 2.0 the core is 267.84 x 133.92 um in a die of 272.16 x 138.24 um, the
largest 2:1 core on the site grid within 37,700 um2. This replaces, for 2.0
alone, the specification's 46% start and the outline frozen at RTL freeze
(a 291.276 x 145.800 um core in a 44,375 um2 die), which 1.3 keeps; the
locked goal of 44,375 um2 still stands and passes, and a goal of its own
holds the die to the slot's 37,700 um2.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 ps, setup slack at least 0 | +33.0 ps (TT +149.9, FF +197.9); 1.3: +33.2 | release run of 6b8e3e1 |
| Hold, functional mode, SS / TT / FF | at least 0 | +33.2 / +21.2 / +12.7 ps (1.3: +32.8 / +21.7 / +14.0) | release run of 6b8e3e1 |
| Scan shift mode at 100 MHz, from the shift-mode report | setup and hold at least 0 | setup +4.117 ns at SS (TT +4.564, FF +4.661), hold +33.2 / +21.2 / +12.7 ps at SS / TT / FF, `scan_en` timed | release run of 6b8e3e1 |
| Uncertainty, OCV | 27 ps setup, 8 ps hold, 5% (10% on the SRAMs' delays and checks) | in the SDC, sign-off sdc check passes | release run of 6b8e3e1 |
| Port budgets | 355 ps, 400 ps, 5 ns, scan pairs 355.6 ps on `clk`; minimum output delay at most 0 | budgets kept in time at 800 ps; every output at -45 ps, derived in the specification; sign-off slack and clocks pass | release run of 6b8e3e1, [output_hold](runs/output_hold.rst) |
| Port registers against the mean clock arrival | 5% of the clock period, at least 30 ps (40 ps on `clk` at 800 ps, 500 ps on `reg_clk`) | 13.6 ps at worst (1.3: 9.9) | release run of 6b8e3e1 |
| Sustained transforms, 12 back to back | 14,000 / LANES = 3,500 cycles | 3,342 cycles (4,288 at LANES 3, limit 4,667) | release run of 6b8e3e1 |
| Longest window of eight streams | 80,357 cycles | 56,139 cycles (30 kHz window) | release run of 6b8e3e1 |
| Bank read to bank write | 10 cycles | 8 (LANES 4), 9 (LANES 3) | own checks, release run of 6b8e3e1 |
| Outline | 2:1 die within the slot, 37,700 um2 (2.0), and the locked 44,375 um2; 1.3's pin order | 267.84 x 133.92 um core, 272.16 x 138.24 um die (37,623 um2); 56.39% at the start (ceiling 57%), 59.45% routed; both goals pass; pin order equal to 1.3's | release run of 6b8e3e1, [floorplan_20](runs/floorplan_20.rst) |
| Placed cells | about 50,000 | 60,716 synthesized, 70,416 routed, 4,659 of them hold buffers at global route (1.3: 5,612) | release run of 6b8e3e1, [hold_buffers_20](runs/hold_buffers_20.rst) |
| SLVT share | at most 35% of cells | 5.89% routed | own checks, release run of 6b8e3e1 |
| Clock gating | none set | 76.9% of flops behind a clock gate, as on 1.3 (74.4% on 1.1) | [clock_gating](runs/clock_gating.rst) |
| Static IR drop | 1.30% per rail in the block, 1.70% left to the level above | 1.105% (sign-off, locked full-rate macro power); 1.129% with the macros at 800 ps power (own check) | release run of 6b8e3e1 |
| Signal layers | M1 to M7 | no signal wire above M7 (0 um of signal wire on M8 and M9); M8 and M9 carry the supply mesh, M9 its 26 pins | release run of 6b8e3e1 |
| DRC, LVS, routing | no marker beyond a stock block's | 0 router violations, 0 DRC markers judged, LVS passes | release run of 6b8e3e1 |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; 99.6% lines, 98.5% branches; 29 of 30 and 19 of 20 | release run of 6b8e3e1 |
| Planted faults (review findings) | each caught | 20 of 20, planted on 2.0's configuration | release run of 6b8e3e1, [design_review](doc/design_review.rst) |
| Clock skew and insertion | skew within the tree builder's 25 ps bound | 21.9 ps at worst; mean insertion 275.6 ps at SS, 165.2 ps at FF | release run of 6b8e3e1 |
| Memory paths, typical-only SRAM view | none set | meet at SS up to 2.263 times the macros' typical delays (1.3: 2.212); writes hold at FF up to 1.671 times the typical 50 ps check (1.3: 1.754), both on bank 0, against an aim of 1.5 | 2.0's and 1.3's final layouts, [memory_paths_13](runs/memory_paths_13.rst) |
| Integration top from the views | none set | on the 2.0 views at 800 ps: places, routes, joins 26 of 26 supply pin shapes, every budget met in both modes at SS and FF (least +7.8 ps on a scan input at FF); models within 0.31 ps optimistic (bound 1) and 0.68 ps pessimistic (bound 10) | release run of 6b8e3e1 |
| Gates with two inputs on one net | none set | 0 in 2.0's netlist (1.3: 5,339 routed); the router's two readings of every port check agree within 1 ps but for 82 listed checks, largest 8.36 ps | release run of 6b8e3e1, [joined_inputs](runs/joined_inputs.rst) |
| Power at the workload | none set | 67.7 mW, 41.3 mW of it in the SRAMs; 10,793 nJ over the 159,353 ns workload (1.3: 68.1 mW, 10,853 nJ) (typical-only SRAM view: an estimate) | release run of 6b8e3e1 |
| Counters stop at 0xFFFF | DESCRIPTOR_COUNT in the bench, LENGTH_COUNT by an own check | saturation run passes; LENGTH_COUNT reaches 0xFFFF in the own check | release run of 6b8e3e1, [eco_function](runs/eco_function.rst) |

Timing and power that involve the SRAMs rest on their typical-only Liberty
view, derated by 10% at every corner on delays and checks, and are estimates
for those paths.

Open and weak points (release run of 6b8e3e1 unless named):

* The router counts gate inputs on one signal as switching together, the
  sign-off timer each on its own. Synthesis now leaves no gate with two
  inputs on one net, but 82 port hold checks still read 1 to 8.36 ps apart,
  where a gate takes a register's output and its inverse (the egress output
  multiplexers, the ingress ready gate, one register port decode gate); they
  are listed with their cause in checks/port_readings_list.txt. The models
  carry sign-off's reading.
* The block's least hold slack is +12.7 ps at FF (1.3: +14.0), and clock skew
  is 21.9 ps against the tree builder's 25 ps bound (1.3: 17.8), with the
  cells denser in the smaller core.
* The worst static drop node lies at the top of the channel between banks 0
  and 1, where the rails are cut by the macros on both sides; the drop is
  1.105% of the 1.30% that the block keeps. The level above joins 13 pins a
  net instead of 14 and must keep its own share within 1.70% with them.
* The least budget left at the integration top is +7.8 ps, on a scan input at
  FF (deframer inputs +9.0 ps).
* One drawn mutant in the LENGTH_COUNT logic can only be caught after about
  six million cycles, which no bench run reaches; the LENGTH_COUNT check and
  a fault of the register port's unit test catch it. Survivor 98 is unreachable
  by a k-induction proof on the ingress alone (`make check-ingress-records`);
  that the sequencer reaches its branch through nothing but such a record is
  read from its RTL, not proven.
* The release 1.2 points on the ECO (spare groups far from the logic, the
  gate list's derivation, faults not planted on the ECO's configuration)
  concern 1.2 only; 1.3 and 2.0 place spare groups beside the register port,
  the counters and the sequencer, and plant the 20 faults.
* The memory aim of 1.5 times the typical hold check is a margin on an
  estimate; the kit has no real FF view of these macros.
* The flow repairs timing at the slow and fast corners only; the typical corner
  is judged by sign-off and not repaired.
* The global route has little margin: 2.0's floorplan leaves no overflow after
  repair, but two of its six trials stopped on one edge
  ([floorplan_20](runs/floorplan_20.rst)), and each trial ran one seed at one
  thread count.
* The -45 ps minimum output delay assumes LVT or SLVT receiving registers and
  15 ps of clock spread at the level above.
* The models cannot follow the resets' `set_max_delay -ignore_clock_latency`
  bounds, which the block's sign-off holds. There is no typical-corner model.
* The integration top's own drop was not analysed (it has no supply sources),
  and DRC and LVS of its merged GDS were not run.
* Two mutants of release 1.1's RTL survive because no input reaches them (see
  [bench_mutants](runs/bench_mutants.rst)). The planted fault of review row R7
  is caught only at three lanes, and the rule of C4 is for the level above, so
  it has no fault.
* Group tracking loses more than one window after two losses in a row, as the
  specification states.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the sign-off command on the lock, the
design description, the bench, mutants and coverage, the register port's unit
test and the LENGTH_COUNT check, then synthesis and the layout flow through
placement, the equivalence proof of the placed netlist,
the early sign-off on the placed DEF, the floorplan and scan target checks and
the project's own checks that need no clock tree, each also on a bad input.

| Target | What it does |
|---|---|
| `make signoff` | builds the layout to GDS, runs the whole sign-off of signoff/tx_ifft.toml (`SIGNOFF_FLAGS=--release` for the release bars), then the own checks and their self-tests on the routed layout; fails if either fails |
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF in both modes, plain boundary SDC per mode and corner, scan-inserted netlist, SPEF, scan description and pin-order file in build/handoff |
| `make integration`, `make selftest-integration` | a scratch integration top from the hand-off views alone: placement, supply grid, clock trees, routing, timing at SS and FF in both modes against the boundary SDCs, GDS merge and pictures; each of its checks on a bad input |
| `make check-handoff`, `make check-lef` | the hand-off timing models against the routed netlist, port by port, at SS and FF in both modes; the abstract LEF against the routed DEF and GDS |
| `make report-hold-buffers`, `make report-memory-paths`, `make report-clock-gating` | hold buffers by endpoint class, with the runs that end at gates traced to the registers, macros or ports behind them, and the macros' clock arrival at FF; the memory paths and their margin; clock gating per unit |
| `make synth`, `make synth-sizing` | synthesis, and synthesis at LANES 3 and 4 with cell counts per unit |
| `make place`, `make cts`, `make route`, `make eco`, `make gds` | the layout stages, each restarting from the last one saved; `make eco` is the metal-only hold ECO on spare cells |
| `make bench`, `make bench-lanes3`, `make bench-sim` | the testbench at LANES 4 and 3, and in the four-state simulator |
| `make bench-unit-reg-port`, `make bench-unit-reg-port-faults` | the register port's unit test on three seeds, and each of its seeded faults, which the test must catch |
| `make checks`, `make checks-selftest` | the project's own checks, LENGTH_COUNT at 0xFFFF among them, and each on a bad input |
| `make eco-start`, `make eco-layout`, `make eco-equiv`, `make eco-report`, `make eco-masks` | a metal-only change of function on spare cells of the routed layout: the start's sha256 check (`ECO_START_DEF`, `ECO_START_SHA256` in eco/eco.mk), the patch and held-wire route of eco/settings.tcl, equivalence with the RTL, the changed endpoints' timing before and after, and the changed wire shapes per layer |
| `make equiv-synth`, `make equiv-place` | equivalence of the synthesized and placed netlists with the RTL |
| `make check-floorplan` | the placed design against the floorplan and scan targets |

`build/` holds every generated file and is never committed. Synthesis and
each layout stage are redone only when the content of their inputs changes;
a stage whose DEF comes out the same leaves the stages behind it alone.

## Tools

The project needs the sign-off command `signoff` (its configuration is
signoff/tx_ifft.toml, with the specification's limits in
signoff/tx_ifft.limits.toml), OpenROAD, Verilator, KLayout, Python 3 and GNU
make. The synthesis, layout, simulation and equivalence tools, the versions
used and the step that each runs are named in [tools/README.rst](tools/README.rst),
and only tools/ names them.
