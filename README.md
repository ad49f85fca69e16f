# tx_ifft: transmit IFFT and summation block

`tx_ifft` is the LTE/NR spectrum-sharing transmit IFFT and summation block of a
dual-band radio unit ASIC. It takes frequency-domain resource elements of eight
20 MHz antenna-carrier streams from the fronthaul deframer, zeroes NR elements
that collide with LTE reference signals, runs every LTE and NR symbol through
one memory-based IFFT engine (four radix-2 butterfly lanes, four 256x128 bank
macros, a twiddle macro and a 256x256 symbol buffer), adds LTE and NR sample by
sample with NR's phase compensation and each cyclic prefix in place, and sends
2,192- or 2,208-sample bursts to the DFE. It runs at 1.125 GHz on ASAP7 and is
implemented flat, as one level.

![Routed layout](runs/route_respin.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the hand-off views and what the
level above provides are in [doc/integration.rst](doc/integration.rst), and the
review findings with their fixes, covering tests and planted faults are in
[doc/design_review.rst](doc/design_review.rst).

## Status

**Version 1.2 is released from commit c1c8f61** ([release notes](doc/release.rst)).
It changes what the register port reports, as a metal-only ECO on release
1.1's routed layout: STATUS bit 2 (ERROR) reads 1 while any bit of ERRORS is
set, INFO bits 7:4 (REVISION) read 1, and DESCRIPTOR_COUNT and LENGTH_COUNT
stop at 0xFFFF instead of wrapping. Nineteen spare gates carry the change; no
cell was added, removed, moved or resized, the clock tree and every base layer
are release 1.1's, and only M1 to M5 and V1 to V4 change
([eco_layout](runs/eco_layout.rst), [eco_function](runs/eco_function.rst)).

Each release is built by `make signoff`, `make handoff` and `make
integration` at its commit:

* **1.0** from commit 653f0b0 and **1.1** from commit 9a15a92, views in
  build/handoff.
* **1.2** from commit c1c8f61. There `make signoff` rebuilds release 1.1,
  checks its final DEF against 1.1's sha256, applies the metal-only ECO to it
  and signs off the ECO's own configuration. The views are in
  build/eco/handoff.
* The current commit builds the next release, 1.3, with the same targets and
  no ECO. Release 1.2's register map is folded into rtl/, tb/ and model/
  (commit cd0d56e), and the block is synthesized and laid out anew, with its
  views in build/handoff.

A sign-off run at one of the old commits compares that commit's files with
today's locked limits and bench, so its lock check fails there for that
reason alone. The release records of those commits stand.

A clean checkout of c1c8f61 with an empty build folder ran `make signoff
SIGNOFF_FLAGS=--release`: release 1.1 was rebuilt to its final DEF (sha256
2d52ab85fa071196..., 1.1's), the ECO gave the same final DEF as the working
tree, sign-off of the ECO's configuration gave **SIGNOFF PASS** with the
release bars (30 checks, frozen, goals and record among them), and the
project's own checks passed, the ECO's LENGTH_COUNT check among them. `make
handoff` there gave views equal to the working tree's (the abstract, pin order
and scan description equal 1.1's), and `make integration` on them gave
**INTEGRATION PASS**. The figures below are that run's, unless the row names
another run. [signoff/pending](signoff/pending) is empty.

The RTL was frozen at commit 0a6c938 for releases 1.0 to 1.2, with the
outline that 46% starting utilization gave: a core of 291.276 x 145.800 um in
a die of 295.596 x 150.120 um (44,375 um2, now a locked goal). Release 1.2's
function change stood as patches in eco/ on that RTL and is folded into it
since commit cd0d56e.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps, setup slack at least 0 | +27.4 ps (TT +177.6, FF +238.0) | release run, [eco_layout](runs/eco_layout.rst) |
| Hold, functional mode, SS / TT / FF | at least 0 | +30.5 / +21.4 / +13.4 ps | release run, [eco_layout](runs/eco_layout.rst) |
| Scan shift mode at 100 MHz, from the shift-mode report | setup and hold at least 0 | setup +3.873 ns at SS, hold +30.5 / +21.4 / +13.4 ps at SS / TT / FF, `scan_en` timed | release run |
| Uncertainty, OCV | 27 ps setup, 8 ps hold, 5% (10% on the SRAMs' delays and checks) | in the SDC, sign-off sdc check passes | [route_respin](runs/route_respin.rst) |
| Port budgets | 355 ps, 400 ps, 5 ns; minimum output delay at most 0 | budgets as given; every output at -45 ps, derived in the specification; sign-off slack and clocks pass | [route_respin](runs/route_respin.rst), [output_hold](runs/output_hold.rst) |
| Port registers against the mean clock arrival | 5% of the clock period, at least 30 ps (44.45 ps on `clk`, 500 ps on `reg_clk`) | 10.5 ps at worst | release run |
| Sustained transforms, 12 back to back | 14,000 / LANES = 3,500 cycles | 3,341 cycles | sign-off bench, [route_respin](runs/route_respin.rst) |
| Longest window of eight streams | 80,357 cycles | 56,131 cycles (30 kHz window) | sign-off bench, [route_respin](runs/route_respin.rst) |
| Bank read to bank write | 10 cycles | 8 (LANES 4), 9 (LANES 3) | own checks, [route_respin](runs/route_respin.rst) |
| Outline | 2:1, 46% at start, die at most 44,375 um2 | 291.276 x 145.800 um core, 45.9% at the floorplan, 48.6% routed; goal passes | [route_respin](runs/route_respin.rst) |
| Placed cells | about 50,000 | 57,977 synthesized for 1.1 (58,183 from the patched RTL), 68,238 routed, 5,289 of them hold buffers; the ECO adds none | release run, [eco_layout](runs/eco_layout.rst) |
| SLVT share | at most 35% of cells | 5.60% routed | own checks, [route_respin](runs/route_respin.rst) |
| Clock gating | none set | 74.4% of flops behind a clock gate | [clock_gating](runs/clock_gating.rst) |
| Static IR drop | 3% per rail, shared with the level above | 1.30% in the block, 1.70% left to the level above | release run, [supply_grid](runs/supply_grid.rst) |
| Signal layers | M1 to M7 | nothing above M7; M8 and M9 carry the supply mesh, M9 its pins | [route_respin](runs/route_respin.rst) |
| DRC, LVS, routing | no marker beyond a stock block's | 0 router violations, 0 DRC markers judged, LVS passes | release run, [eco_layout](runs/eco_layout.rst) |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs on the patched copy (35.6 s); 99.6% lines, 98.7% branches; 29 of 30 and 18 of 20 | release run, [eco_function](runs/eco_function.rst) |
| Planted faults (review findings) | each caught | 20 of 20 on release 1.1's configuration; not planted on the ECO's (see below) | [route_respin](runs/route_respin.rst), [design_review](doc/design_review.rst) |
| Clock skew and insertion | skew within the tree builder's 25 ps bound | 17.5 ps at worst; mean insertion 277.5 ps at SS, 165.9 ps at FF; the ECO leaves the tree as it was | release run, [clock_skew](runs/clock_skew.rst) |
| Memory paths, typical-only SRAM view | none set | meet at SS up to 2.58 times the macros' typical delays (the cells' ratio implies 1.52); writes hold at FF up to 1.83 times the typical 50 ps check, against an aim of 1.5 | [memory_hold](runs/memory_hold.rst) |
| Integration top from the views | none set | on the 1.2 views: places, routes with 0 violations, joins all 28 supply pins, every budget met in both modes at SS and FF (least +14.4 ps output, +8.1 ps input), models within 0.30 / 9.15 ps of the routed block | release run, [supply_grid](runs/supply_grid.rst) |
| Power at the workload | none set | 63.2 mW, 39.3 mW of it in the SRAMs (typical-only view: an estimate) | release run |
| ECO: metal only (1.2) | no cell added, removed, moved or resized; clock tree, base layers, ports, pins, pin order and outline as 1.1's; no more nets rerouted than the patch changes | 0 / 0 / 0 / 0 cells; 44 nets rerouted (the patch's 44); frozen check passes with V5 to M9 held; M1 to M5 and V1 to V4 change | release run, [eco_layout](runs/eco_layout.rst) |
| Counters stop at 0xFFFF | DESCRIPTOR_COUNT in the bench, LENGTH_COUNT by an own check | saturation run passes; LENGTH_COUNT reaches 0xFFFF after about 6.27 million cycles in the own check | release run, [eco_function](runs/eco_function.rst) |

Timing and power that involve the SRAMs rest on their typical-only Liberty
view, derated by 10% at every corner on delays and checks, and are estimates
for those paths.

Open and weak points, none of which fails a check today:

* The ECO's spare groups lie 45 to 70 um from the logic they join, below the
  memory row. The counters' setup slack at SS fell from +266 to +83 ps and
  the register port's from 4.39 to 4.37 ns; neither is the block's worst.
* The router's timer, which writes the timing models, reads the register
  port's input paths 9.1 ps slower than the open timer of the integration
  top, against a bound of 10 ps on the models' pessimism there. A first
  version of the ECO that lengthened those paths failed on it
  ([eco_layout](runs/eco_layout.rst)).
* Release 1.1's planted faults (review findings R and C) were planted by its
  own configuration, not by the ECO's, whose copy of the sources they did not
  patch. The ECO's own cases are covered by the bench, the register port's
  unit test with its fault script and the LENGTH_COUNT check.
* One drawn mutant in the new logic survives sign-off's mutant check: it holds
  the LENGTH_COUNT all-ones test at 0, which no bench run can reach in its
  time (about six million cycles). The LENGTH_COUNT check and a fault of the
  unit test catch it.
* The twelve bench runs take about 30 s on a quiet machine and 35.6 s in the
  release run, against sign-off's 40 s; one reading under other load was
  40.5 s.
* The ECO's gates were worked out with scripts that are not kept in the
  repository; the equivalence proofs of the routed netlist against the
  patched RTL are what shows the patch right.
* The setup slack at SS is +27.4 ps (+36.1 before the respin), and at TT the
  worst path is the DFE output `m_axis_tdest[2]`, lengthened by the hold
  buffers of the -45 ps minimum output delay.
* Hold buffers went from 2,936 to 5,289 with the respin: 1,459 for the memory
  aim, and more on the outputs and functional paths.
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
| `make report-hold-buffers`, `make report-memory-paths`, `make report-clock-gating` | hold buffers by endpoint class, the memory paths and their margin, clock gating per unit |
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
