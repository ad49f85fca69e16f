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

![Placed layout](runs/place_first.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
fixes are in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. The RTL, testbench, reference model,
constraints and the layout flow through placement are in place; the clock
tree, routing, GDS and whole sign-off runs are in progress. Every open
sign-off item is listed, with its reason, in [signoff/pending](signoff/pending).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps | placed WNS +35.9 ps, ideal clocks | [place_first](runs/place_first.rst), commit 54807ff |
| Hold at SS and FF | 0 ps | placed -7.8 ps at SS before hold repair | [place_first](runs/place_first.rst), commit 54807ff |
| Sustained transforms, 12 back to back | 14,000 / LANES = 3,500 cycles | 3,341 cycles | bench workload run, commit 2db7534 |
| Longest window of eight streams | 80,357 cycles | 56,131 cycles (30 kHz window) | bench workload run, commit 2db7534 |
| Bank read to bank write | 10 cycles | 8 (LANES 4), 9 (LANES 3) | `make check-throughput`, commit e341fc7 |
| Outline | 2:1 at 46% start | 291.33 x 145.80 um core, 45.9% at the floorplan | [place_first](runs/place_first.rst), commit 54807ff |
| Placed cells | about 50,000 | 58,287 synthesized | [synth_sizing](runs/synth_sizing.rst), commit 54807ff |
| SLVT share | at most 35% of cells | 5.9% placed | `make check-cell-mix`, commit e341fc7 |
| Static IR drop | 3% per rail | not measured on a routed design yet | open |
| Signal layers | M1 to M7 | not routed yet | open |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 10 of 10 runs pass; coverage passes; 29 of 30 and 18 of 20 caught | sign-off `--only lock,design,bench,coverage,mutants`, commit 2db7534 |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description and the
bench, synthesizes, runs the layout flow through placement, proves the placed
netlist equal to the RTL, runs the early sign-off on the placed DEF and checks
the placed design against the floorplan and scan targets. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis into build/synth |
| `make synth-sizing` | synthesis at LANES 3 and 4 with cell counts per unit |
| `make place` | floorplan, power grid, scan swap, global placement, scan stitch, placement |
| `make bench`, `make bench-lanes3` | the testbench at LANES 4 and 3 in Verilator |
| `make checks`, `make checks-selftest` | the project's own checks, and each on a bad input |
| `make eqcheck-synth`, `make eqcheck-place` | equivalence of the synthesized and placed netlists with the RTL |
| `make check-floorplan` | the placed design against the floorplan and scan targets |

`build/` holds every generated file and is never committed.

## Tools

The project needs the sign-off command `signoff` (its configuration is
signoff/tx_ifft.toml, with the specification's limits in
signoff/tx_ifft.limits.toml), OpenROAD, Verilator, KLayout, Python 3 and GNU
make. The synthesis, layout, simulation and equivalence tools and the versions
used are named in [tools/README.rst](tools/README.rst), and only tools/ names
them.
