============================
First placement of the block
============================

``make place`` on the synthesized netlist of commit 54807ff (LANES 4), with
the committed functional-mode constraints, 5% OCV, the SRAMs derated 10%,
27 ps of setup uncertainty, scan flops swapped in and 16 chains stitched.
Clocks are ideal at this stage.

.. image:: place_first.png

=============================  ================================================
Item                           Result
=============================  ================================================
Outline                        (9,815 um2 of macros + 9,698 um2 of cells after
                               the scan swap) / 0.46 = 42,421 um2, so a core of
                               291.33 x 145.80 um
Utilization                    45.9% at the floorplan, 46.7% placed
Setup at SS                    WNS +35.9 ps, TNS 0
Hold at SS                     -7.8 ps, on scan_in to the first scan flop
Global route estimate          55 overflowing gcell edges (35 on M6, 12 on M4),
                               686,564 um of wire
Scan                           15 chains of 715 to 717 flops on clk, one of 359
                               on reg_clk
=============================  ================================================

The worst setup path runs from the bank multiplexer's read-data register
through the summation's phase rotator compression tree:

.. code-block:: text

   Startpoint: u_engine.u_bank_mux.read_data[76]$_DFF_P_
   Endpoint: u_summation.g_lane[2].u_rotator.real_sum_q[18]$_DFF_P_
     96.71   96.71 ^ u_engine.u_bank_mux.read_data[76]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     73.06  228.73 v rebuffer568/Y (BUFx2_ASAP7_75t_L)
    ...      788.85 ^ u_summation.g_lane[2].u_rotator.real_sum_q[18]$_DFF_P_/D
            824.75   data required time
             35.89   slack (MET)

The placed design meets the mark of -45 ps with 81 ps to spare, so no RTL
change was made for timing at this stage. Two items were left for later
stages. The hold miss on the scan inputs is repaired after the clock tree, and
the static drop estimate (5.8% at one clock gate that drives about 3,000 clock
pins with no tree yet) is measured again once the tree exists. The 55
overflowing edges are a congestion estimate only. The global router judges
them after the tree.
