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

![Routed layout](runs/route_hold.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the hand-off views and what the
level above provides are in [doc/integration.rst](doc/integration.rst), and the
review findings with their fixes and covering tests are in
[doc/design_review.rst](doc/design_review.rst).

## Status

`make signoff` from a clean checkout of commit 3beafaa rebuilt the block to
GDS and gave **SIGNOFF PASS** (29 checks passed, the record check among them),
and the project's own checks, the hand-off model check among them, pass on that
routed design. Its final DEF has the same checksum as the layout of the hold
record ([route_hold](runs/route_hold.rst)), whose whole sign-off with `--record`
gave the figures below unless the row names another.
[signoff/pending](signoff/pending) is empty.

The RTL is frozen at commit 0a6c938, with the outline that 46% starting
utilization gave: a core of 291.276 x 145.800 um in a die of 295.596 x
150.120 um (44,375 um2). Any later RTL change needs a reason from a report, a
review or a failing test.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps, setup slack at least 0 | +38.7 ps (TT +246.6, FF +302.9) | [route_hold](runs/route_hold.rst) |
| Hold at SS, TT and FF | at least 0 | +17.3 / +17.4 / +9.7 ps | [route_hold](runs/route_hold.rst) |
| Scan shift mode, 100 MHz | setup and hold at least 0 | setup +4.41 ns, hold +9.7 ps | [route_hold](runs/route_hold.rst) |
| Uncertainty, OCV | 27 ps setup, 8 ps hold, 5% (10% on the SRAMs) | in the SDC, sign-off sdc check passes | [route_hold](runs/route_hold.rst) |
| Port budgets | 355 ps, 400 ps, 5 ns | sign-off slack and clocks pass; port registers within 7.3 ps of the mean (limit 44.5 ps) | [route_hold](runs/route_hold.rst) |
| Sustained transforms, 12 back to back | 14,000 / LANES = 3,500 cycles | 3,341 cycles | bench workload run, [bench_mutants](runs/bench_mutants.rst) |
| Longest window of eight streams | 80,357 cycles | 56,131 cycles (30 kHz window) | bench workload run |
| Bank read to bank write | 10 cycles | 8 (LANES 4), 9 (LANES 3) | `make check-throughput` |
| Outline | 2:1, 46% at start | 291.276 x 145.800 um core, 45.9% at the floorplan, 48.6% routed | [place_first](runs/place_first.rst), [route_hold](runs/route_hold.rst) |
| Placed cells | about 50,000 | 57,979 synthesized, 70,192 routed (with hold and port buffers) | [synth_sizing](runs/synth_sizing.rst), [route_hold](runs/route_hold.rst) |
| SLVT share | at most 35% of cells | 6.2% routed | `make check-cell-mix` |
| Static IR drop | 3% per rail | 1.48% | [route_hold](runs/route_hold.rst) |
| Signal layers | M1 to M7 | nothing above M7; M8 and M9 carry the supply mesh | [route_hold](runs/route_hold.rst) |
| DRC, LVS, routing | no marker beyond a stock block's | 0 router violations, 0 DRC markers judged, LVS passes | [route_hold](runs/route_hold.rst) |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 11 of 11 runs; 99.6% lines, 98.7% branches; 29 of 30 and 19 of 20 | [bench_mutants](runs/bench_mutants.rst) |
| Clock skew and insertion | skew within the flow's 25 ps bound | clk 16.9 ps at SS, insertion 280 ps at SS, 170 ps at FF | `make check-clock-tree` |
| Power at the workload | none set | 63.1 mW, 39.3 mW of it in the SRAMs (typical-only view: an estimate) | [route_hold](runs/route_hold.rst) |

Timing and power that involve the SRAMs rest on their typical-only Liberty
view, derated by 10% at every corner, and are estimates for those paths.

Open and weak points, none of which fails a check today:

* Hold at FF passes by 9.7 ps, on a port path from `reg_wdata`; it is the
  thinnest margin of the block.
* The flow repairs timing at the slow and fast corners only; the typical corner
  is judged by sign-off and not repaired.
* Global routing has no overflow, but one earlier setting went from zero to
  three overflowing edges when port buffers were added.
* The layout depends on the router's thread count, which stays at 8.
* The hand-off timing models match the routed netlist at every port
  (`make check-handoff`), but no level above has read the views yet.
* Two mutants survive because no input reaches them (see
  [bench_mutants](runs/bench_mutants.rst)).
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
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF, scan-inserted netlist, SPEF, SDC and pin-order file in build/handoff |
| `make check-handoff` | the hand-off timing models against the routed netlist, port by port, at SS and FF |
| `make synth`, `make synth-sizing` | synthesis, and synthesis at LANES 3 and 4 with cell counts per unit |
| `make place`, `make cts`, `make route`, `make gds` | the layout stages, each restarting from the last one saved |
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
