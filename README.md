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

![Routed layout](runs/route_closure.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the hand-off views and what the
level above provides are in [doc/integration.rst](doc/integration.rst), and the
review findings with their fixes, covering tests and planted faults are in
[doc/design_review.rst](doc/design_review.rst).

## Status

**Version 1.0 is released from commit 653f0b0** ([release notes](doc/release.rst)).
A clean checkout of that commit ran `make signoff SIGNOFF_FLAGS=--release`:
the block was rebuilt to the same final DEF as the closure layout, sign-off
gave **SIGNOFF PASS** with the release bars (30 checks, the record check among
them), and the project's own checks, the hand-off checks among them, passed;
`make handoff` there wrote views equal to the working tree's.

The closure layout ([route_closure](runs/route_closure.rst)) was built at
commit 85ea7d8. Its whole sign-off with `--record` at commit 5ce184c, which
adds the planted faults and a sharper resets run to the same layout, gave the
figures below unless the row names another run, and wrote
[runs/signoff.csv](runs/signoff.csv). That run gave **SIGNOFF PASS** (29 checks
passed, the goals with the locked die area and the 20 planted faults among
them), and the project's own checks pass on the same routed design.
[signoff/pending](signoff/pending) is empty.

The RTL is frozen at commit 0a6c938, with the outline that 46% starting
utilization gave: a core of 291.276 x 145.800 um in a die of 295.596 x
150.120 um (44,375 um2, now a locked goal). Any later RTL change needs a reason
from a report, a review or a failing test.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps, setup slack at least 0 | +36.1 ps (TT +226.0, FF +270.8) | [route_closure](runs/route_closure.rst) |
| Hold, functional mode, SS / TT / FF | at least 0 | +22.7 / +20.8 / +10.2 ps | [route_closure](runs/route_closure.rst) |
| Scan shift mode at 100 MHz, from the shift-mode report | setup and hold at least 0 | setup +4.371 ns at SS, hold +22.7 / +20.8 / +10.2 ps at SS / TT / FF, `scan_en` timed | [route_closure](runs/route_closure.rst) |
| Uncertainty, OCV | 27 ps setup, 8 ps hold, 5% (10% on the SRAMs' delays and checks) | in the SDC, sign-off sdc check passes | [route_closure](runs/route_closure.rst) |
| Port budgets | 355 ps, 400 ps, 5 ns | sign-off slack and clocks pass | [route_closure](runs/route_closure.rst) |
| Port registers against the mean clock arrival | 5% of the clock period, at least 30 ps (44.45 ps on `clk`, 500 ps on `reg_clk`) | 10.6 ps on `clk` at SS, 2.9 ps on `reg_clk` | [route_closure](runs/route_closure.rst) |
| Sustained transforms, 12 back to back | 14,000 / LANES = 3,500 cycles | 3,341 cycles | sign-off bench, [route_closure](runs/route_closure.rst) |
| Longest window of eight streams | 80,357 cycles | 56,131 cycles (30 kHz window) | sign-off bench, [route_closure](runs/route_closure.rst) |
| Bank read to bank write | 10 cycles | 8 (LANES 4), 9 (LANES 3) | own checks, [route_closure](runs/route_closure.rst) |
| Outline | 2:1, 46% at start, die at most 44,375 um2 | 291.276 x 145.800 um core, 45.9% at the floorplan, 48.3% routed; goal passes | [route_closure](runs/route_closure.rst) |
| Placed cells | about 50,000 | 57,977 synthesized, 66,385 routed, 2,936 of them hold buffers | [route_closure](runs/route_closure.rst), [hold_classes](runs/hold_classes.rst) |
| SLVT share | at most 35% of cells | 6.85% routed | own checks, [route_closure](runs/route_closure.rst) |
| Clock gating | none set | 74.4% of flops behind a clock gate | [clock_gating](runs/clock_gating.rst) |
| Static IR drop | 3% per rail | 1.18% | [route_closure](runs/route_closure.rst) |
| Signal layers | M1 to M7 | nothing above M7; M8 and M9 carry the supply mesh | [route_closure](runs/route_closure.rst) |
| DRC, LVS, routing | no marker beyond a stock block's | 0 router violations, 0 DRC markers judged, LVS passes | [route_closure](runs/route_closure.rst) |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 11 of 11 runs; 99.6% lines, 98.7% branches; 29 of 30 and 19 of 20 | [route_closure](runs/route_closure.rst), [bench_mutants](runs/bench_mutants.rst) |
| Planted faults (review findings) | each caught | 20 of 20 | [route_closure](runs/route_closure.rst), [design_review](doc/design_review.rst) |
| Clock skew and insertion | skew within the tree builder's 25 ps bound | 23.0 ps at SS; insertion 282 ps at SS, 171 ps at FF | [route_closure](runs/route_closure.rst) |
| Memory paths, typical-only SRAM view | none set | meet at SS up to 2.80 times the macros' typical delays (the cells' ratio implies 1.52); writes hold at FF up to 1.34 times the typical 50 ps check | [memory_margin](runs/memory_margin.rst) |
| Power at the workload | none set | 63.2 mW, 39.3 mW of it in the SRAMs (typical-only view: an estimate) | [route_closure](runs/route_closure.rst) |

Timing and power that involve the SRAMs rest on their typical-only Liberty
view, derated by 10% at every corner on delays and checks, and are estimates
for those paths.

Open and weak points, none of which fails a check today:

* Hold at FF passes by 10.2 ps, on the transpose's write into the symbol
  buffer. That path's 50 ps hold check comes from the typical-only view; the
  writes fail once a real FF view asks more than 1.34 times it (67 ps).
* The flow repairs timing at the slow and fast corners only; the typical corner
  is judged by sign-off and not repaired.
* The global route has little margin: a scan hold aim of 12 ps overflowed one
  gcell edge ([hold_classes](runs/hold_classes.rst)), and three of four macro
  rows that used the strip beside the symbol buffer overflowed too
  ([floorplan_strip](runs/floorplan_strip.rst)), which found no better row.
* Clock skew grew from 16.9 to 23.0 ps with this layout, close to the tree
  builder's 25 ps bound; the cause was not analysed.
* The ECO stage judges hold on the flow's extraction, which gave 11.0 ps at FF
  where sign-off's gives 10.2 ps. The register port's nearest free spare
  buffers lie 80 to 100 um away.
* The floorplan trials gave the same layouts at 4 and 8 router threads, but an
  earlier record saw the overflow count change with the thread count, so the
  flow keeps 8.
* A scratch integration top reads the views ([integration_top](runs/integration_top.rst)).
  The models agree with the routed block within 0.22 ps optimistic there,
  but the specification's minimum output budgets of 0 ps leave the receiving
  register no hold time in the budget, so the top's budget check fails on the
  outputs although its own hold slack through the block is +22.4 ps or more. The abstract LEF blocks M1 to M9 over the whole
  block, pins included, so only pins on the edge are reachable. The models
  cannot follow the resets' `set_max_delay -ignore_clock_latency` bounds,
  which the block's sign-off holds. The top has no supply grid, so the merged
  GDS was not checked for DRC or LVS.
* Two mutants survive because no input reaches them (see
  [bench_mutants](runs/bench_mutants.rst)). The planted fault of review row R7
  is caught only at three lanes, and the rule of C4 is for the level above, so
  it has no fault.
* Group tracking loses more than one window after two losses in a row, as the
  specification states.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the sign-off command on the lock, the
design description, the bench, mutants and coverage, then synthesis and the
layout flow through placement, the equivalence proof of the placed netlist,
the early sign-off on the placed DEF, the floorplan and scan target checks and
the project's own checks that need no clock tree, each also on a bad input.

| Target | What it does |
|---|---|
| `make signoff` | rebuilds the block to GDS, runs the whole sign-off and the own checks on the routed design |
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF in both modes, boundary SDC per mode, scan-inserted netlist, SPEF, scan description and pin-order file in build/handoff |
| `make check-handoff`, `make check-lef` | the hand-off timing models against the routed netlist, port by port, at SS and FF in both modes; the abstract LEF against the routed DEF and GDS |
| `make report-hold-buffers`, `make report-memory-paths`, `make report-clock-gating` | hold buffers by endpoint class, the memory paths and their margin, clock gating per unit |
| `make synth`, `make synth-sizing` | synthesis, and synthesis at LANES 3 and 4 with cell counts per unit |
| `make place`, `make cts`, `make route`, `make eco`, `make gds` | the layout stages, each restarting from the last one saved; `make eco` is the metal-only hold ECO on spare cells |
| `make bench`, `make bench-lanes3`, `make bench-sim` | the testbench at LANES 4 and 3, and in the four-state simulator |
| `make checks`, `make checks-selftest` | the project's own checks, and each on a bad input |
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
