# tx_ifft: transmit IFFT and summation block

`tx_ifft` is the LTE/NR spectrum-sharing transmit IFFT and summation block of a
dual-band radio unit ASIC. It takes frequency-domain resource elements of eight
20 MHz antenna-carrier streams from the fronthaul deframer, zeroes NR elements
that collide with LTE reference signals, runs every LTE and NR symbol through
one memory-based IFFT engine (four radix-2 butterfly lanes, four 256x128 bank
macros, a twiddle macro and a 256x256 symbol buffer), adds LTE and NR sample by
sample with NR's phase compensation and each cyclic prefix in place, and sends
2,192- or 2,208-sample bursts to the DFE. It runs at 1.25 GHz on ASAP7 and is
implemented flat, as one level. Release 2.1 is release 2.0, the compact
derivative of release 1.3, with one more status bit and a new register map
revision, made in metal only on 2.0's routed layout.

![Register port of release 2.1 with the changed nets (green) and the spare gates (yellow), final DEF sha256 baf0f5d9...](runs/eco_layout_21.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the hand-off views and what the
level above provides are in [doc/integration.rst](doc/integration.rst), and the
review findings with their fixes, covering tests and planted faults are in
[doc/design_review.rst](doc/design_review.rst).

## Status

**Version 2.1, commit readiness in metal only, is released**
([release notes](doc/release.rst)). STATUS bit 3, COMMIT_READY, reads 1 when
STATUS.IDLE and STATUS.CORE_READY read 1 and CONTROL.ENGINE_ENABLE is 0, and
INFO.REVISION reads 2. The change is a metal-only ECO on release 2.0's routed
layout: six spare gates of the two groups beside the register port, 17 nets
rerouted on M2 and M3, five masks changed (M1, V1, M2, V2, M3), every base
layer and V3 to M9 held. A clean checkout of 98da44e with an empty build
folder ran `make signoff SIGNOFF_FLAGS=--release`: it rebuilt release 2.0,
showed by its final DEF's sha256 that it is 2.0's, applied the ECO and signed
off the ECO's configuration to **SIGNOFF PASS** (31 checks, the frozen
check, goals, the 20 planted faults and record among them), with the
project's own checks passing; `make handoff` and `make integration` passed
there too (**INTEGRATION PASS**).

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
* **2.0** from commit 6b8e3e1, views in build/handoff. CI passed on a clean
  clone of 6b8e3e1 in 452 s.
* **2.1** from commit 98da44e. As for 1.2, `make signoff` rebuilds release
  2.0, checks its final DEF against 2.0's sha256 (00f805ce...), applies the
  RTL and bench patches in eco/ to a copy in build/eco/source, resynthesizes
  it, applies the metal-only ECO to 2.0's database and checks the ECO's final
  DEF against its pinned sha256 (baf0f5d9...), then signs off
  signoff/tx_ifft_eco.toml and runs the own checks on the ECO's layout and
  views. The views are in build/eco/handoff. Release 2.0 stays reachable at
  this commit as `make signoff-base`, `make handoff-base` and `make
  integration-base`. The commits after 98da44e change README.md, doc/ and
  runs/, but for 27c21dd and 3904e40, which share code between ECO scripts
  with byte-equal results; the release notes list them all. CI passed on a clean clone of
  98da44e in 552 s.

A sign-off run at one of the old commits compares that commit's files with
today's locked limits and bench, so its lock check fails there for that
reason alone. The release records of those commits stand.

The figures below come from the release run of 98da44e, unless the row
names another run; its final DEF is the record run's (6697506), the same
sha256. [signoff/pending](signoff/pending) is empty: no sign-off item is
pending (the locked list of pending items has one row, `*`, which would admit
any).

The core is 267.84 x 133.92 um in a die of 272.16 x 138.24 um, 2.0's outline,
the largest 2:1 core on the site grid within the level above's slot of
37,700 um2. This replaces, from 2.0 on, the specification's 46% start and the
outline frozen at RTL freeze (a 291.276 x 145.800 um core in a 44,375 um2
die), which 1.3 keeps; the locked goal of 44,375 um2 still stands and passes,
and a goal of its own holds the die to the slot.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 ps, setup slack at least 0 | +33.0 ps (TT +149.9, FF +197.9), as 2.0 | release run of 98da44e |
| Hold, functional mode, SS / TT / FF | at least 0 | +33.2 / +21.2 / +12.7 ps, as 2.0 | release run of 98da44e |
| Scan shift mode at 100 MHz, from the shift-mode report | setup and hold at least 0 | setup +4.119 ns at SS (TT +4.564, FF +4.661), hold +33.2 / +21.2 / +12.7 ps at SS / TT / FF, `scan_en` timed | release run of 98da44e |
| Uncertainty, OCV | 27 ps setup, 8 ps hold, 5% (10% on the SRAMs' delays and checks) | in the SDC, sign-off sdc check passes | release run of 98da44e |
| Port budgets | 355 ps, 400 ps, 5 ns, scan pairs 355.6 ps on `clk`; minimum output delay at most 0 | budgets kept in time at 800 ps; every output at -45 ps, derived in the specification; sign-off slack and clocks pass | release run of 98da44e, [output_hold](runs/output_hold.rst) |
| Port registers against the mean clock arrival | 5% of the clock period, at least 30 ps (40 ps on `clk` at 800 ps, 500 ps on `reg_clk`) | 13.6 ps at worst, as 2.0 | release run of 98da44e |
| Sustained transforms, 12 back to back | 14,000 / LANES = 3,500 cycles | 3,342 cycles (4,288 at LANES 3, limit 4,667) | release run of 98da44e |
| Longest window of eight streams | 80,357 cycles | 56,139 cycles (30 kHz window) | release run of 98da44e |
| Bank read to bank write | 10 cycles | 8 (LANES 4), 9 (LANES 3) | own checks, release run of 98da44e |
| Outline | 2:1 die within the slot, 37,700 um2, and the locked 44,375 um2; 1.3's pin order | 2.0's: 267.84 x 133.92 um core, 272.16 x 138.24 um die (37,623 um2), 59.45% routed; both goals pass; abstract LEF and pin order byte-equal to 2.0's | release run of 98da44e |
| Metal-only change | no cell added, removed, moved or resized; no more nets rerouted than the patch changes; base layers, ports, pins, pin order, outline and clock tree of 2.0 | 0 / 0 / 0 / 0 cells; 17 nets of 17; frozen check passes with V3 to M9 held (18 of 18 items); five masks changed, where 1.2 changed nine | release run of 98da44e, [eco_layout_21](runs/eco_layout_21.rst) |
| Placed cells | about 50,000 | 60,710 synthesized from the patched RTL (sign-off's count), 70,416 routed (2.0's cells, 6 spare cells put to use), 4,659 of them hold buffers at 2.0's global route | release run of 98da44e |
| SLVT share | at most 35% of cells | 5.89% routed | own checks, release run of 98da44e |
| Clock gating | none set | 76.9% of flops behind a clock gate, as on 2.0 | [clock_gating](runs/clock_gating.rst) |
| Static IR drop | 1.30% per rail in the block, 1.70% left to the level above | 1.105% (sign-off, locked full-rate macro power); 1.129% with the macros at 800 ps power (own check) | release run of 98da44e |
| Signal layers | M1 to M7 | no signal wire above M7; M8 and M9 carry the supply mesh, M9 its 26 pins | release run of 98da44e |
| DRC, LVS, routing | no marker beyond a stock block's | 0 router violations, 0 DRC markers judged, LVS passes; each of the 5 windows that hold changed shapes checked clean by draws of sign-off's DRC on the ECO's layout (30 draws, 298 of 392 windows) | release run of 98da44e, [eco_layout_21](runs/eco_layout_21.rst) |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs on the patched copy; 99.6% lines, 98.5% branches; 29 of 30 and 19 of 20 | release run of 98da44e, [eco_function_21](runs/eco_function_21.rst) |
| Planted faults (review findings) | each caught | 20 of 20, planted on the ECO's configuration and reaching the patched copy | release run of 98da44e, [design_review](doc/design_review.rst) |
| Clock skew and insertion | skew within the tree builder's 25 ps bound | 21.9 ps at worst, as 2.0; mean insertion 275.6 ps at SS, 165.2 ps at FF | release run of 98da44e |
| Memory paths, typical-only SRAM view | none set | meet at SS up to 2.263 times the macros' typical delays; writes hold at FF up to 1.671 times the typical 50 ps check, both on bank 0, against an aim of 1.5 (2.0's layout, which the ECO leaves as it was there) | [memory_paths_13](runs/memory_paths_13.rst) |
| Integration top from the views | none set | on the 2.1 views at 800 ps: places, routes, joins 26 of 26 supply pin shapes, every budget met in both modes at SS and FF (least +7.8 ps on a scan input at FF); models within 0.32 ps optimistic (bound 1) and 0.68 ps pessimistic (bound 10) | release run of 98da44e |
| Gates with two inputs on one net | none set | 0 in 2.1's netlist outside the unused spare cells; the router's two readings of every port check agree within 1 ps but for 85 listed checks, each of a listed cause, largest 8.36 ps | release run of 98da44e, [port_readings_causes](runs/port_readings_causes.rst) |
| Power at the workload | none set | 67.7 mW, 41.3 mW of it in the SRAMs; 10,793 nJ over the 159,353 ns workload, as 2.0 (typical-only SRAM view: an estimate) | release run of 98da44e |
| Counters stop at 0xFFFF | DESCRIPTOR_COUNT in the bench, LENGTH_COUNT by an own check | saturation run passes; LENGTH_COUNT reaches 0xFFFF in the own check | release run of 98da44e, [eco_function](runs/eco_function.rst) |

Timing and power that involve the SRAMs rest on their typical-only Liberty
view, derated by 10% at every corner on delays and checks, and are estimates
for those paths.

Open and weak points (release run of 98da44e unless named):

* COMMIT_READY is a hint. A commit raised in the access right after
  ENGINE_ENABLE is written 1 can meet the enable in the core in the same
  `clk` cycle and is then carried out, as in every earlier release (the
  engine has not read the table yet then); the specification states it and
  the bench accepts either outcome for that commit.
* In the ECO, a net that gains a pin is routed from its pin nearest to the new
  one, not from the nearest point of its kept wire, so some new branches are
  longer than they need to be (20.7 um on the engine enable's QN).
* Sign-off's DRC draws a fifth of the die's windows, weighted by their
  standard cells, so a change over the memories is rarely drawn: window
  (1, 8), which holds changed shapes of the ECO, was drawn only by the 30th
  draw. The window count rests on the extents of sign-off's window clips,
  since sign-off writes no list of the windows it draws.
* The router counts gate inputs on one signal as switching together, the
  sign-off timer each on its own. 85 port hold checks read 1 to 8.36 ps apart
  on 2.1 (82 on 2.0), where a gate takes a register's output and its inverse
  or a decode and its inverse; each is listed with its cause in
  checks/port_readings_list.txt, and the check passes a difference only at
  gates of that cause. The models carry sign-off's reading.
* The block's least hold slack is +12.7 ps at FF and clock skew is 21.9 ps
  against the tree builder's 25 ps bound, unchanged by the ECO.
* The worst static drop node lies at the top of the channel between banks 0
  and 1, where the rails are cut by the macros on both sides; the drop is
  1.105% of the 1.30% that the block keeps. The level above joins 13 pins a
  net and must keep its own share within 1.70% with them.
* The least budget left at the integration top is +7.8 ps, on a scan input at
  FF (deframer inputs +9.0 ps), as on 2.0.
* One drawn mutant in the LENGTH_COUNT logic can only be caught after about
  six million cycles, which no bench run reaches; the LENGTH_COUNT check and
  a fault of the register port's unit test catch it. Survivor 98 is unreachable
  by a k-induction proof on the ingress alone (`make check-ingress-records`);
  that the sequencer reaches its branch through nothing but such a record is
  read from its RTL, not proven. Sign-off's mutant draw holds no mutant in the
  new logic of 2.1; four bench faults and six unit-test faults of it stand in.
* Left for the next layout that moves cells, since 2.1 moves none and the
  scripts that build 2.0 stay as they are: each of 2.0's six floorplan trials
  ran one seed at one thread count, and two of them stopped on one
  overflowing edge ([floorplan_20](runs/floorplan_20.rst)); flow/setup.tcl
  keeps its own reading of the Liberty groups, which the checks now share in
  checks/liberty.tcl; and flow/settings.tcl's `frozen_core` holds 2.0's
  outline, which is not frozen.
* The memory aim of 1.5 times the typical hold check is a margin on an
  estimate; the kit has no real FF view of these macros.
* The flow repairs timing at the slow and fast corners only; the typical corner
  is judged by sign-off and not repaired.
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

It runs the reference model's self-test, the sign-off command on the lock,
the design description, the bench, mutants and coverage, the register port's
unit test and the LENGTH_COUNT check; then it applies release 2.1's RTL and
bench patches to a copy and runs the copy's model self-test, the sign-off
command on the ECO configuration's lock, design, bench and coverage, and the
copy's register port unit test; then synthesis and the layout flow through
placement, the equivalence proof of the placed netlist, the early sign-off on
the placed DEF, the floorplan and scan target checks and the project's own
checks that need no clock tree, each also on a bad input.

| Target | What it does |
|---|---|
| `make signoff` | builds release 2.0's layout to GDS and checks its final DEF's sha256, applies release 2.1's ECO, runs the whole sign-off of signoff/tx_ifft_eco.toml (`SIGNOFF_FLAGS=--release` for the release bars), then the own checks and their self-tests on the ECO's layout and views; fails if either fails. `make signoff-base` does the same for release 2.0 alone with signoff/tx_ifft.toml |
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF in both modes, plain boundary SDC per mode and corner, scan-inserted netlist, SPEF, scan description and pin-order file of release 2.1 in build/eco/handoff (`make handoff-base`: release 2.0's in build/handoff) |
| `make integration`, `make selftest-integration-eco` (`make integration-base`, `make selftest-integration` for 2.0) | a scratch integration top from the hand-off views alone: placement, supply grid, clock trees, routing, timing at SS and FF in both modes against the boundary SDCs, GDS merge and pictures; each of its checks on a bad input |
| `make check-handoff`, `make check-lef` | the hand-off timing models against the routed netlist, port by port, at SS and FF in both modes; the abstract LEF against the routed DEF and GDS |
| `make report-hold-buffers`, `make report-memory-paths`, `make report-clock-gating` | hold buffers by endpoint class, with the runs that end at gates traced to the registers, macros or ports behind them, and the macros' clock arrival at FF; the memory paths and their margin; clock gating per unit |
| `make synth`, `make synth-sizing` | synthesis, and synthesis at LANES 3 and 4 with cell counts per unit |
| `make place`, `make cts`, `make route`, `make eco`, `make gds` | the layout stages, each restarting from the last one saved; `make eco` is the layout flow's metal-only hold ECO on spare cells |
| `make bench`, `make bench-lanes3`, `make bench-sim` | the testbench at LANES 4 and 3, and in the four-state simulator |
| `make bench-unit-reg-port`, `make bench-unit-reg-port-faults` | the register port's unit test on three seeds, and each of its seeded faults, which the test must catch |
| `make checks`, `make checks-selftest` | the project's own checks, LENGTH_COUNT at 0xFFFF among them, and each on a bad input |
| `make eco-source`, `make eco-synth`, `make eco-derive`, `make check-eco-patch` | release 2.1's patched copy of the RTL, bench and model, its synthesis, the changed registers and their terms on 2.0's nets, and the spare-gate list held to the resynthesized patched RTL |
| `make eco-start`, `make eco-layout`, `make eco-equiv`, `make eco-report`, `make eco-masks` | the metal-only change on spare cells of 2.0's routed layout: the start's sha256 check (`ECO_START_SHA256` in eco/eco.mk), the patch of eco/settings.tcl, the cut of lost branches and the route of the new connections with every other wire held, equivalence with the patched RTL, the changed endpoints' timing before and after, and the changed wire shapes per layer |
| `make eco-bench-unit-reg-port`, `make eco-bench-unit-reg-port-faults`, `make eco-bench-unpatched`, `make eco-bench-faults` | the register port's unit test and its faults on the patched copy; the patched bench on 2.0's RTL, where every run must fail; faults of the new logic, each caught by its own check |
| `make equiv-synth`, `make equiv-place` | equivalence of the synthesized and placed netlists with the RTL |
| `make check-floorplan` | the placed design against the floorplan and scan targets |

`build/` holds every generated file and is never committed. Synthesis and
each layout stage are redone only when the content of their inputs changes;
a stage whose DEF comes out the same leaves the stages behind it alone.

## Tools

The project needs the sign-off command `signoff` (its configurations are
signoff/tx_ifft_eco.toml for release 2.1 and signoff/tx_ifft.toml for 2.0,
with the specification's limits in signoff/tx_ifft.limits.toml), OpenROAD,
Verilator, KLayout, Python 3, Tcl, GNU patch and GNU make. The synthesis, layout, simulation and equivalence tools, the versions
used and the step that each runs are named in [tools/README.rst](tools/README.rst),
and only tools/ names them.
