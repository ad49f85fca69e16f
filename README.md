# tx_ifft: transmit IFFT and summation block

`tx_ifft` is the LTE/NR spectrum-sharing transmit IFFT and summation block of a
dual-band radio unit ASIC. It takes frequency-domain resource elements of eight
20 MHz antenna-carrier streams from the fronthaul deframer, zeroes NR elements
that collide with LTE reference signals, runs every LTE and NR symbol through
one memory-based IFFT engine (four radix-2 butterfly lanes, four 256x128 bank
macros, a twiddle macro and a 256x256 symbol buffer), adds LTE and NR sample by
sample with NR's phase compensation and each cyclic prefix in place, and sends
2,192- or 2,208-sample bursts to the DFE. It runs at 1.25 GHz (release 1.3;
1.125 GHz up to 1.2) on ASAP7 and is implemented flat, as one level.

![Routed layout of release 1.3 (final DEF sha256 42111f1c..., built alike by the release runs of 101bd03 and 40d3444)](runs/release13.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the hand-off views and what the
level above provides are in [doc/integration.rst](doc/integration.rst), and the
review findings with their fixes, covering tests and planted faults are in
[doc/design_review.rst](doc/design_review.rst).

## Status

**Version 1.3, the 1.25 GHz speed grade, is released**
([release notes](doc/release.rst)). It is release 1.2's function, ports,
outline, pin places and pin order with the core clock at 800 ps, laid out anew
on every layer. A clean checkout of 40d3444 with an empty build folder ran
`make signoff SIGNOFF_FLAGS=--release` to **SIGNOFF PASS** (30 checks, lock,
goals, the 20 planted faults and record among them) with the project's own
checks passing, `make handoff`, with an abstract LEF and pin-order file equal
to 1.2's by checksum, and `make integration` to **INTEGRATION PASS** with the
integration top's clock at 800 ps. A first release check at 101bd03 failed
only the integration: its timing models carried the router's reading of
gate inputs that share a net, and read two deframer input hold checks
11.24 ps pessimistic against the bound of 10 ps. 40d3444 writes the models
as sign-off times the block and changes nothing else that the layout or
sign-off reads.

Each release is built by `make signoff`, `make handoff` and `make
integration` at its commit:

* **1.0** from commit 653f0b0 and **1.1** from commit 9a15a92, views in
  build/handoff.
* **1.2** from commit c1c8f61. There `make signoff` rebuilds release 1.1,
  checks its final DEF against 1.1's sha256, applies the metal-only ECO to it
  and signs off the ECO's own configuration. The views are in
  build/eco/handoff.
* **1.3** from commit 40d3444 and the commits after it, which change
  documents only: release 1.2's register map folded into rtl/, tb/ and model/
  (commit cd0d56e), the RTL changes for 800 ps (147fde1), synthesized and laid
  out anew, views in build/handoff. The metal-only ECO stages (`make eco-*`)
  start from 1.3's final DEF.

A sign-off run at one of the old commits compares that commit's files with
today's locked limits and bench, so its lock check fails there for that
reason alone. The release records of those commits stand.

The figures below come from the release run of 40d3444, unless the row names
another run. Its layout and sign-off figures are the same as those of the
first release check at 101bd03 (the same final DEF, sha256 42111f1c...).
[signoff/pending](signoff/pending) is empty: no sign-off item is pending
(the locked list of pending items has one row, `*`, which would admit any).

The outline is frozen since commit 0a6c938: a core of 291.276 x 145.800 um
in a die of 295.596 x 150.120 um (44,375 um2, a locked goal). 1.3 starts at
47.33% utilization in it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 ps, setup slack at least 0 | +33.2 ps (TT +147.6, FF +199.5); 1.2: +27.4 at 889 ps | release run of 40d3444 |
| Hold, functional mode, SS / TT / FF | at least 0 | +32.8 / +21.7 / +14.0 ps | release run of 40d3444 |
| Scan shift mode at 100 MHz, from the shift-mode report | setup and hold at least 0 | setup +4.140 ns at SS, hold +32.8 / +21.7 / +14.0 ps at SS / TT / FF, `scan_en` timed | release run of 40d3444 |
| Uncertainty, OCV | 27 ps setup, 8 ps hold, 5% (10% on the SRAMs' delays and checks) | in the SDC, sign-off sdc check passes | release run of 40d3444 |
| Port budgets | 355 ps, 400 ps, 5 ns, scan pairs 355.6 ps on `clk`; minimum output delay at most 0 | budgets kept in time at 800 ps; every output at -45 ps, derived in the specification; sign-off slack and clocks pass | release run of 40d3444, [output_hold](runs/output_hold.rst) |
| Port registers against the mean clock arrival | 5% of the clock period, at least 30 ps (40 ps on `clk` at 800 ps, 500 ps on `reg_clk`) | 9.9 ps at worst | release run of 40d3444 |
| Sustained transforms, 12 back to back | 14,000 / LANES = 3,500 cycles | 3,342 cycles (4,288 at LANES 3, limit 4,667) | release run of 40d3444 |
| Longest window of eight streams | 80,357 cycles | 56,139 cycles (30 kHz window) | release run of 40d3444 |
| Bank read to bank write | 10 cycles | 8 (LANES 4), 9 (LANES 3) | own checks, release run of 40d3444 |
| Outline | 2:1, die at most 44,375 um2; 1.2's pins and pin order | 291.276 x 145.800 um core, 47.33% at the start, 49.82% routed; goal passes; abstract LEF and pin order equal 1.2's by checksum | release run of 40d3444 |
| Placed cells | about 50,000 | 59,599 synthesized, 70,795 routed, 5,612 of them hold buffers at global route | release run of 40d3444 |
| SLVT share | at most 35% of cells | 6.86% routed | own checks, release run of 40d3444 |
| Clock gating | none set | 74.4% of flops behind a clock gate on release 1.1's layout; not counted again on 1.3 | [clock_gating](runs/clock_gating.rst) |
| Static IR drop | 1.30% per rail in the block, 1.70% left to the level above | 1.02% (sign-off, locked full-rate macro power); 1.028% with the macros at 800 ps power (own check) | release run of 40d3444, [ir_drop](runs/ir_drop.rst) |
| Signal layers | M1 to M7 | no signal wire above M7 (0 um of signal wire on M8 and M9); M8 and M9 carry the supply mesh, M9 its pins | release run of 40d3444 |
| DRC, LVS, routing | no marker beyond a stock block's | 0 router violations, 0 DRC markers judged, LVS passes | release run of 40d3444 |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs (20.9 s); 99.6% lines, 98.5% branches; 29 of 30 and 19 of 20 | release run of 40d3444 |
| Planted faults (review findings) | each caught | 20 of 20, planted on 1.3's configuration | release run of 40d3444, [design_review](doc/design_review.rst) |
| Clock skew and insertion | skew within the tree builder's 25 ps bound | 17.8 ps at worst; mean insertion 292.5 ps at SS, 174.2 ps at FF | release run of 40d3444 |
| Memory paths, typical-only SRAM view | none set | meet at SS up to 2.58 times the macros' typical delays (the cells' ratio implies 1.52); writes hold at FF up to 1.83 times the typical 50 ps check, against an aim of 1.5 | release 1.1's layout, not run again on 1.3; [memory_hold](runs/memory_hold.rst) |
| Integration top from the views | none set | on the 1.3 views at 800 ps: places, routes, joins 28 of 28 supply pin shapes, every budget met in both modes at SS and FF (least +4.5 ps on a deframer input at FF); models within 0.41 ps optimistic (bound 1) and 0.97 ps pessimistic (bound 10), register port inputs 0.23 ps | release run of 40d3444 |
| Power at the workload | none set | 68.1 mW, 41.3 mW of it in the SRAMs; 10,853 nJ over the 159,353 ns workload (1.2: 63.2 mW at 889 ps) (typical-only SRAM view: an estimate) | release run of 40d3444 |
| Counters stop at 0xFFFF | DESCRIPTOR_COUNT in the bench, LENGTH_COUNT by an own check | saturation run passes; LENGTH_COUNT reaches 0xFFFF in the own check | release run of 40d3444, [eco_function](runs/eco_function.rst) |

Timing and power that involve the SRAMs rest on their typical-only Liberty
view, derated by 10% at every corner on delays and checks, and are estimates
for those paths.

Open and weak points (release run of 40d3444 unless named):

* The timing models time each input of a gate on its own, as sign-off does.
  The router counts inputs that share a net as switching together, and by
  that reading the deframer inputs' hold inside the block is up to 11.55 ps
  shorter at SS (6.56 ps at FF) than the models say; a level above whose
  timer does not count it should keep that margin there
  ([tools/README.rst](tools/README.rst), section "Timing of the hand-off
  views"). The block's own hold repair counts it.
* Hold buffers at global route grew from 5,289 (1.2) to 5,612: +51 scan
  links on 1,318 more flops, +71 at the output ports, where 687 now sit in
  front of the egress multiplexers instead of on the ports' nets (why the
  repair chose that side was not traced further), and +317 at the macro
  inputs, where the tree now clocks banks 0 and 1 with the registers instead
  of 8 ps early ([hold_buffers_13](runs/hold_buffers_13.rst)). None of the
  worst setup paths passes one.
* The least budget left at the integration top is +4.5 ps, on a deframer
  input at FF.
* One drawn mutant in the LENGTH_COUNT logic can only be caught after about
  six million cycles, which no bench run reaches; the LENGTH_COUNT check and
  a fault of the register port's unit test catch it.
* The release 1.2 points on the ECO (spare groups far from the logic, the
  gate list's derivation, faults not planted on the ECO's configuration)
  concern 1.2 only; 1.3 places spare groups beside the register port, the
  counters and the sequencer, and plants the 20 faults.
* The memory aim of 1.5 times the typical hold check is a margin on an
  estimate; the kit has no real FF view of these macros.
* The flow repairs timing at the slow and fast corners only; the typical corner
  is judged by sign-off and not repaired.
* The global route has little margin ([hold_classes](runs/hold_classes.rst),
  [floorplan_strip](runs/floorplan_strip.rst)).
* Clock skew is 15 to 18 ps at every corner; the transpose's gated registers
  are the latest ([clock_skew](runs/clock_skew.rst)).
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
