======================================================
Closure: scan enable, hold by class, spare cells, ECO
======================================================

The hold record's layout (`route_hold <route_hold.rst>`_) passed sign-off,
but no mode timed ``scan_en``, a scan port's clock fell back to ``clk``
whenever its walk failed, 11% of the cells were hold buffers, the SRAMs' checks
carried no derate, and the layout could not take a metal-only change. This
record is the layout that closes those, built by ``make gds`` at commit 85ea7d8
and signed off there (the run at 5ce184c differs only in the bench and the
configuration, see below).

.. image:: route_closure.png

Changes
=======

* **Scan enable.** In shift mode ``scan_en`` is an input of both clocks with
  4 ns of the 10 ns period outside the block, and no case analysis. The
  functional constraints still hold it at 0, so after each repair under them
  the flow reads the shift constraints and repairs the hold of ``scan_en``
  alone (``repair_scan_enable_hold``). On the unrepaired tree of the placed
  layout its hold missed by 8.2 ps at SS. The repair took 48 buffers at the
  clock tree and 56 at global route.
* **Scan port clocks.** Chain 0 runs on ``reg_clk`` and chains 1 to 15 on
  ``clk``, fixed in the settings (``scan_chain_clocks``) and written into the
  constraints. Once the chains are stitched, a scan port that reaches a flop of
  the other clock, or no flop while the other ports do, stops the constraints.
  The placement checks' self-test exchanges ``scan_in[0]`` and ``scan_in[1]``
  in the placed DEF and sees::

    FAIL constraints: Error: tx_ifft_func.sdc, 16 scan port scan_in[1] reaches a flop on reg_clk, and chain 1 runs on clk

  The walk from the port first had four levels, and repair had put five
  buffers and inverters between ``scan_out[3]`` and its last flop, so the
  first run stopped on a correct layout. It now passes buffers and inverters
  only, up to twelve. It also read the port's net by the port's name, which
  a DEF may not keep, and the self-test above was passing until it took the
  net connected to the port.
* **Hold by class.** The chains are stitched again right after the clock tree,
  in leaf order. Hold buffers went from 7,524 to 2,936 after global route, see
  `hold_classes <hold_classes.rst>`_.
* **SRAM checks.** The constraints derate the SRAMs' setup and hold checks by
  10% like their delays (`memory_margin <memory_margin.rst>`_ found them at
  their typical 50 ps). Hold into the symbol buffer at FF then had 6.7 ps on
  the older layout, and the repair now pads those paths too.
* **Spare cells.** 675 spare cells in 50 groups on a 10 x 5 grid below the
  memories, placed after global placement and legalized with the rest, with
  inputs tied low and kept from repair. Every second group holds a DFFHQNx1 on
  ``clk``, which the clock tree takes in (25 flops). The specification gives
  the mix.
* **ECO stage.** ``make eco`` (flow/eco.tcl) works on the routed database:
  every register input under 11 ps of hold at FF on the flow's extraction gets
  the nearest free spare buffer, the changed nets lose their wires, and the
  global and detailed router route those nets alone. Fill and the final views
  follow from the ECO's database.

ECO of this layout
==================

The ECO took five paths from ``reg_wdata`` into the register port's staging
registers::

  ECO: 5 register inputs under 11 ps of hold at any corner
  ECO: u_reg_port.staging[3].value[19]$_DFF_P_/D at 8.7 ps gets spare_40_bufx2_0, 85.7 um away
  ECO: u_reg_port.staging[2].value[19]$_DFF_P_/D at 9.4 ps gets spare_40_bufx2_1, 81.3 um away
  ECO: u_reg_port.staging[0].value[19]$_DFF_P_/D at 9.5 ps gets spare_30_bufx2_0, 91.0 um away
  ECO: u_reg_port.staging[1].value[19]$_DFF_P_/D at 9.6 ps gets spare_30_bufx2_1, 97.1 um away
  ECO: u_reg_port.staging[3].value[21]$_DFF_P_/D at 10.8 ps gets spare_20_bufx2_1, 101.1 um away
  ECO: detailed route leaves 0 violations
  Corner fast: setup worst slack 249.5 ps, TNS 0.0 ps, hold worst slack 11.0 ps, TNS 0.0 ps

The nearest free spares lie 80 to 100 um from the register port, which sits
at the west edge beside the lowest spare column. The detour is slack for hold
and costs nothing on ``reg_clk``'s 10 ns. Under the eco_max_changes bound of
40 the stage stops rather than scatter spares over a layout that needs a new
repair.

Figures
=======

Sign-off figures of the whole run at 85ea7d8 (SIGNOFF FAIL on the record check
alone, since the figures had moved) and of the ``--record`` run that
followed. Slacks in ps.

==============================  =================  =================
Item                            route_hold         this layout
==============================  =================  =================
Setup, func SS / TT / FF        +38.7 / +246.6 /   +36.1 / +226.0 /
                                +302.9             +270.8
Hold, func SS / TT / FF         +17.3 / +17.4 /    +22.7 / +20.8 /
                                +9.7               +10.2
Setup, shift SS                 +4,410             +4,371
Hold, shift SS / TT / FF        +17.3 / +17.4 /    +22.7 / +20.8 /
                                +9.7               +10.2
Placed cells (sign-off)         70,192             66,385
Hold buffers                    7,524              2,936 and 5 spares
Cell area, um2                  not recorded       10,520
Utilization                     48.57%             48.30%
Clock skew, SS                  16.9               23.0
Port registers off the mean,    7.3                10.6 (limit 44.45),
clk and reg_clk at SS                              2.9 (limit 500)
Static IR drop                  1.48%              1.18%
Power at the workload           63.1 mW, 39.3 in   63.2 mW, 39.3 in
                                the SRAMs          the SRAMs
DRC markers judged, LVS         0, pass            0, pass
==============================  =================  =================

Own checks
==========

``make checks checks-selftest`` on this layout (the same routed netlist and
DEFs as ``make signoff`` gives them), at commit 5ce184c. Every check passed and
each failed on its bad input.

=================  =============================================================
Check              Result
=================  =============================================================
check-scan         16 chains, 11,089 flops, chain 0 on ``reg_clk`` with 359,
                   chains 1 to 15 on ``clk`` with 677 to 755; the netlist
                   matches the scan description flop by flop
check-throughput   bank read to bank write 8 cycles at four lanes and 9 at
                   three (limit 10); 3,341 and 4,287 cycles a transform
check-clock-tree   at the tree stage: insertion 299.5 ps (SS) and 181.8 ps
                   (FF) on ``clk``, registers spread 11.4 and 15.5 ps
check-cell-mix     SLVT on 6.85% of the routed cells; utilization 47.88%
                   without taps and fill
check-reset-x      no control output unknown after reset, RTL and netlist
check-handoff      models within 0.01 ps optimistic and 0.71 ps pessimistic
                   of the routed netlist, both modes, SS and FF
check-lef          the abstract LEF agrees with the routed DEF and the GDS
=================  =============================================================

Hold is the same in both modes at every corner because it does not depend on
the period. The worst hold path at SS and TT runs from ``scan_in[11]`` to the
scan input of ``u_engine.u_bank_mux.read_data[2]``, and at FF from the
transpose's ``write_data[172]`` into the symbol buffer's ``wd_in[172]``, which
now carries the 10% check derate. The flow's own extraction, which the ECO
stage judges by, gave 11.0 ps at FF after the ECO, and sign-off's 10.2 ps.

The clock skew grew from 16.9 to 23.0 ps, still under the 25 ps bound that the
tree builder is given. Its cause was not analysed.
