# tx_ifft: transmit IFFT and summation block

`tx_ifft` is the LTE/NR spectrum-sharing transmit IFFT and summation block of a
dual-band radio unit ASIC. It takes frequency-domain resource elements of eight
20 MHz antenna-carrier streams from the fronthaul deframer, zeroes NR elements
that collide with LTE reference signals, runs every LTE and NR symbol through
one memory-based IFFT engine (four radix-2 butterfly lanes, four 256x128 bank
macros, a twiddle macro and a 256x256 symbol buffer), adds LTE and NR sample by
sample with NR's phase compensation and each cyclic prefix in place, and sends
2,192- or 2,208-sample bursts to the DFE. It runs at 1.25 GHz on ASAP7 and is
implemented flat, as one level. Release 2.1.1 is release 2.1's function with
two repairs, laid out anew in release 2.0's outline: a disable now completes
when the deframer stops inside a packet of an open group, and the engine's
pass assertions hold over a legal core reset shorter than the pass pipeline.

![Routed layout of release 2.1.1, final DEF sha256 b9e844b4...](runs/release211.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the hand-off views and what the
level above provides are in [doc/integration.rst](doc/integration.rst), and the
review findings with their fixes, covering tests and planted faults are in
[doc/design_review.rst](doc/design_review.rst).

## Status

**Version 2.1.1, the repairs of 2.1, is released**
([release notes](doc/release.rst)). A disable now completes wherever the
deframer stops: the engine enable is taken inside a packet too, the packet in
progress counts its part as zero, and the open group closes and sends its
burst, with no error counted. The engine's pass assertions hold over a core
reset of any legal length. The function is otherwise 2.1's (COMMIT_READY,
INFO.REVISION = 2), laid out anew in 2.0's outline at 800 ps with 2.0's
scripts; the abstract LEF and pin order are byte-equal to 2.1's. A clean
checkout of 32750af with an empty build folder ran `make signoff
SIGNOFF_FLAGS=--release` to **SIGNOFF PASS** (30 checks, the 20 planted
faults and the record among them), with the project's own checks passing;
`make handoff` and `make integration` passed there too (**INTEGRATION PASS**). CI
(`.ci/run`, empty HOME) passed on a clean clone of 32750af in 1,802 s. The
commits after 32750af change README.md, doc/ and runs/, but for one that
shares a step between the ingress unit test's disable cases (tb/unit, outside
the layout and sign-off), with the same results.

Each release is built by `make signoff`, `make handoff` and `make
integration` at its commit:

* **1.0** from commit 653f0b0 and **1.1** from commit 9a15a92, views in
  build/handoff.
* **1.2** from commit c1c8f61. There `make signoff` rebuilds release 1.1,
  checks its final DEF against 1.1's sha256, applies the metal-only ECO to it
  and signs off the ECO's own configuration. The views are in
  build/eco/handoff.
* **1.3** from commit 40d3444, in the outline frozen at RTL freeze, views in
  build/handoff.
* **2.0** from commit 6b8e3e1, views in build/handoff.
* **2.1** from commit 98da44e. There `make signoff` rebuilds release 2.0,
  checks its final DEF against 2.0's sha256, applies the RTL and bench
  patches in eco/ to a copy, applies the metal-only ECO and signs off
  signoff/tx_ifft_eco.toml. The views are in build/eco/handoff. The ECO's
  scripts, patches and configuration stay in eco/ and signoff/, outside the
  build and CI, and run at that commit only.
* **2.1.1** from commit 32750af, views in build/handoff.

A sign-off run at one of the old commits compares that commit's files with
today's locked limits and bench, so its lock check fails there for that
reason alone. The release records of those commits stand.

The figures below come from the release run of 32750af, unless the row
names another run; its final DEF is the record run's (e7d38eb), the same
sha256. [signoff/pending](signoff/pending) is empty: no sign-off item is
pending.

The core is 267.84 x 133.92 um in a die of 272.16 x 138.24 um, 2.0's outline,
the largest 2:1 core on the site grid within the level above's slot of
37,700 um2. This replaces, from 2.0 on, the specification's 46% start and the
outline frozen at RTL freeze (a 291.276 x 145.800 um core in a 44,375 um2
die), which 1.3 keeps; the locked goal of 44,375 um2 still stands and passes,
and a goal of its own holds the die to the slot.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 ps, setup slack at least 0 | +32.6 ps (TT +141.3, FF +193.0) | release run of 32750af |
| Hold, functional mode, SS / TT / FF | at least 0 | +31.6 / +21.8 / +13.7 ps | release run of 32750af |
| Scan shift mode at 100 MHz, from the shift-mode report | setup and hold at least 0 | setup +4.222 ns at SS (TT +4.595, FF +4.681), hold +31.6 / +20.4 / +13.7 ps at SS / TT / FF, `scan_en` timed | release run of 32750af |
| Uncertainty, OCV | 27 ps setup, 8 ps hold, 5% (10% on the SRAMs' delays and checks) | in the SDC, sign-off sdc check passes | release run of 32750af |
| Port budgets | 355 ps, 400 ps, 5 ns, scan pairs 355.6 ps on `clk`; minimum output delay at most 0 | budgets kept in time at 800 ps; every output at -45 ps, derived in the specification; sign-off slack and clocks pass | release run of 32750af, [output_hold](runs/output_hold.rst) |
| Port registers against the mean clock arrival | 5% of the clock period, at least 30 ps (40 ps on `clk` at 800 ps, 500 ps on `reg_clk`) | 9.3 ps at worst | release run of 32750af |
| Sustained transforms, 12 back to back | 14,000 / LANES = 3,500 cycles | 3,342 cycles (4,288 at LANES 3, limit 4,667) | release run of 32750af |
| Longest window of eight streams | 80,357 cycles | 56,139 cycles (30 kHz window) | release run of 32750af |
| Bank read to bank write | 10 cycles | 8 (LANES 4), 9 (LANES 3) | own checks, release run of 32750af |
| Outline | 2:1 die within the slot, 37,700 um2, and the locked 44,375 um2; 1.3's pin order | 2.0's: 267.84 x 133.92 um core, 272.16 x 138.24 um die (37,623 um2), 59.54% routed; both goals pass; abstract LEF and pin order byte-equal to 2.1's and 2.0's | release run of 32750af |
| Disable and short core resets (review row C5, the resets run) | a disable completes wherever the deframer stops; no assertion fires for any legal input | the bench's disable run (deframer stopped 40 beats into a packet of an open group) and resets run (core resets of 4 to 8 cycles in the passes) pass at both lane counts; they failed on 2.1's RTL | release run of 32750af, [repairs_211](runs/repairs_211.rst) |
| Placed cells | about 50,000 | 60,772 synthesized (sign-off's count), 70,928 routed, 4,658 of them hold buffers at global route | release run of 32750af; hold buffers from `make report-hold-buffers` on the working tree's build of the same final DEF |
| SLVT share | at most 35% of cells | 7.95% routed | own checks, release run of 32750af |
| Clock gating | none set | 9,562 of 12,432 flops (76.9%) behind a clock gate | `make report-clock-gating` on the working tree's build of the same final DEF |
| Static IR drop | 1.30% per rail in the block, 1.70% left to the level above | 1.184% (sign-off, locked full-rate macro power); 1.193% with the macros at 800 ps power (own check) | release run of 32750af |
| Signal layers | M1 to M7 | no signal wire above M7; M8 and M9 carry the supply mesh, M9 its 26 pins | release run of 32750af |
| DRC, LVS, routing | no marker beyond a stock block's | 0 router violations, 0 DRC markers judged, LVS passes; every draw of sign-off's DRC passes: the default draw and seeds 2 to 6 (6 draws) took 206 of 392 windows together | release run of 32750af; seeds 2 to 6 on the working tree's build of the same final DEF, [release211](runs/release211.rst) |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; 99.6% lines, 98.5% branches; 29 of 30 and 18 of 20 | release run of 32750af, [repairs_211](runs/repairs_211.rst) |
| Planted faults (review findings) | each caught | 20 of 20 | release run of 32750af, [design_review](doc/design_review.rst) |
| Clock skew and insertion | skew within the tree builder's 25 ps bound | 16.1 ps at worst; mean insertion 229.4 ps at SS, 146.2 ps at FF | release run of 32750af |
| Memory paths, typical-only SRAM view | none set | meet at SS up to 2.298 times the macros' typical delays; writes hold at FF up to 1.751 times the typical 50 ps check, both on bank 0, against an aim of 1.5 | `make report-memory-paths` on the working tree's build of the same final DEF |
| Integration top from the views | none set | on the 2.1.1 views at 800 ps: places, routes, joins 26 of 26 supply pin shapes, every budget met in both modes at SS and FF (least +7.7 ps on a scan input at FF (deframer inputs +10.4 ps)); models within 0.30 ps optimistic (bound 1) and 0.71 ps pessimistic (bound 10) | release run of 32750af |
| Gates with two inputs on one net | none set | 0 in the netlist; the router's two readings of every port check agree within 1 ps but for 102 listed checks, each of a listed cause, largest 8.62 ps | release run of 32750af |
| Power at the workload | none set | 67.7 mW, 41.3 mW of it in the SRAMs; 10,786 nJ over the 159,353 ns workload (typical-only SRAM view: an estimate) | release run of 32750af |
| Counters stop at 0xFFFF | DESCRIPTOR_COUNT in the bench, LENGTH_COUNT by an own check | saturation run passes; LENGTH_COUNT reaches 0xFFFF in the own check | release run of 32750af, [eco_function](runs/eco_function.rst) |

Timing and power that involve the SRAMs rest on their typical-only Liberty
view, derated by 10% at every corner on delays and checks, and are estimates
for those paths.

Open and weak points (release run of 32750af unless named):

* COMMIT_READY is a hint. A commit raised in the access right after
  ENGINE_ENABLE is written 1 can meet the enable in the core in the same
  `clk` cycle and is then carried out, as in every earlier release (the
  engine has not read the table yet then); the specification states it and
  the bench accepts either outcome for that commit.
* Sign-off's mutant draw leaves three survivors. Two are unreachable from the
  ports, as before (bench_mutants). The third, new, lies in the repaired
  ingress: the disable's branch stuck on for the load's overrun flag. No bench
  run catches it; the ingress unit test catches the same change in two cases
  (repairs_211). The LENGTH_COUNT mutant that only some six million cycles
  reach is caught by the LENGTH_COUNT check and a fault of the register
  port's unit test.
* Sign-off's DRC draws about a fifth of the die's windows at a time, weighted
  by their standard cells. The default draw took 79 of the 392
  windows; six draws (the default and seeds 2 to 6) took 206 together, each
  clean, and the other 186 windows were not drawn. The window count rests on the extents of
  sign-off's window clips, since sign-off writes no list of the windows it
  draws.
* The router counts gate inputs on one signal as switching together, the
  sign-off timer each on its own. 102 port hold checks read 1 to 8.62 ps
  apart, where a gate takes a register's output and its inverse or a gate's
  output and its inverse; each is listed with its cause in
  checks/port_readings_list.txt, and the check passes a difference only at
  gates of that cause. The models carry sign-off's reading.
* The block's least hold slack is +13.7 ps at FF and clock skew is 16.1 ps
  against the tree builder's 25 ps bound.
* The worst static drop is 1.184% of the 1.30% that the block keeps. The
  level above joins 13 pins a net and must keep its own share within 1.70%
  with them.
* The least budget left at the integration top is +7.7 ps, on a scan input
  at FF (deframer inputs +10.4 ps).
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
* Left as they were, since 2.1.1 repairs two faults and does no other work:
  each of 2.0's six floorplan trials ran one seed at one thread count, and
  two of them stopped on one overflowing edge ([floorplan_20](runs/floorplan_20.rst));
  flow/setup.tcl keeps its own reading of the Liberty groups, which the
  checks share in checks/liberty.tcl; flow/settings.tcl's `frozen_core`
  holds 2.0's outline, which is not frozen; and 2.1's ECO route, now
  outside the build, starts a new branch at a net's nearest pin rather than
  its nearest wire.
* The planted fault of review row R7 is caught only at three lanes, and the
  rule of C4 is for the level above, so it has no fault.
* Group tracking loses more than one window after two losses in a row, as the
  specification states.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the sign-off command on the lock,
the design description, the bench, mutants and coverage, the register port's
unit test, the LENGTH_COUNT check and the unit tests of the ingress, CRS mask
and summation; then synthesis and the layout flow through
placement, the equivalence proof of the placed netlist, the early sign-off on
the placed DEF, the floorplan and scan target checks and the project's own
checks that need no clock tree, each also on a bad input.

| Target | What it does |
|---|---|
| `make signoff` | builds the layout to GDS, runs the whole sign-off of signoff/tx_ifft.toml (`SIGNOFF_FLAGS=--release` for the release bars), then the own checks and their self-tests on the routed layout and views; fails if either fails |
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF in both modes, plain boundary SDC per mode and corner, scan-inserted netlist, SPEF, scan description and pin-order file in build/handoff |
| `make integration`, `make selftest-integration` | a scratch integration top from the hand-off views alone: placement, supply grid, clock trees, routing, timing at SS and FF in both modes against the boundary SDCs, GDS merge and pictures; each of its checks on a bad input |
| `make check-handoff`, `make check-lef` | the hand-off timing models against the routed netlist, port by port, at SS and FF in both modes; the abstract LEF against the routed DEF and GDS |
| `make report-hold-buffers`, `make report-memory-paths`, `make report-clock-gating` | hold buffers by endpoint class, with the runs that end at gates traced to the registers, macros or ports behind them, and the macros' clock arrival at FF; the memory paths and their margin; clock gating per unit |
| `make synth`, `make synth-sizing` | synthesis, and synthesis at LANES 3 and 4 with cell counts per unit |
| `make place`, `make cts`, `make route`, `make eco`, `make gds` | the layout stages, each restarting from the last one saved; `make eco` is the layout flow's metal-only hold ECO on spare cells |
| `make bench`, `make bench-lanes3`, `make bench-sim` | the testbench at LANES 4 and 3, and in the four-state simulator |
| `make bench-unit-reg-port`, `make bench-unit-reg-port-faults` | the register port's unit test on three seeds, and each of its seeded faults, which the test must catch |
| `make unit-periphery` | the unit tests of the ingress (its disable cases among them), the CRS mask and the summation |
| `make checks`, `make checks-selftest` | the project's own checks, LENGTH_COUNT at 0xFFFF among them, and each on a bad input |
| `make equiv-synth`, `make equiv-place` | equivalence of the synthesized and placed netlists with the RTL |
| `make check-floorplan` | the placed design against the floorplan and scan targets |

`build/` holds every generated file and is never committed. Synthesis and
each layout stage are redone only when the content of their inputs changes;
a stage whose DEF comes out the same leaves the stages behind it alone.

## Tools

The project needs the sign-off command `signoff` (its configuration is
signoff/tx_ifft.toml, with the specification's limits in
signoff/tx_ifft.limits.toml; signoff/tx_ifft_eco.toml is release 2.1's ECO
configuration, which runs at 98da44e), OpenROAD, Verilator, KLayout,
Python 3, Tcl, GNU patch and GNU make. The synthesis, layout, simulation and equivalence tools, the versions
used and the step that each runs are named in [tools/README.rst](tools/README.rst),
and only tools/ names them.
