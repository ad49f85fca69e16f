====
Runs
====

Each row is a run that decided something, with the commit it was made from.
Slacks are at the SS corner in ps. Area is the design area in um\ :sup:`2`
as the stage reports it, which counts the six memories (9,816 um\ :sup:`2`)
and the standard cells with taps, without fill.
Overflow is the global router's count of overflowing gcell edges, and a dash
means that the stage was not reached.

signoff.csv holds the figures of the last recorded whole sign-off, rows named
tx_ifft, written by ``signoff run signoff/tx_ifft.toml --record`` (or ``make
signoff SIGNOFF_FLAGS=--record``). Sign-off's record check holds every later
whole run to them. The rows are the record run's of commit e7d38eb (release
2.1.1's layout). The rows of the ECO configurations (tx_ifft_eco) are in the
file at commit c1c8f61 for release 1.2 and at 98da44e for release 2.1.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `synth_sizing <synth_sizing.rst>`_
     - 54807ff
     - synthesis, LANES 4 and 3
     - -417 (ideal, unbuffered)
     - -276,999
     - -
     - -
     - -
     - 18,522 (LANES 4)
   * - `place_first <place_first.rst>`_
     - 54807ff
     - placement
     - +35.9
     - 0
     - -7.8
     - 55 (estimate)
     - -
     - 20,016
   * - `bench_mutants <bench_mutants.rst>`_
     - 2ba633d
     - RTL: bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - `route_overflow <route_overflow.rst>`_
     - 2f8d96c
     - global route, stopped at overflow
     - +22.1 (global routes)
     - 0
     - +16.7 (FF +5.6)
     - 56
     - -
     - 20,657
   * - `route_first <route_first.rst>`_
     - 9866224
     - GDS, SIGNOFF PASS
     - +38.8
     - 0
     - +8.8 (FF +4.3)
     - 0
     - 0
     - 20,591
   * - `route_hold <route_hold.rst>`_
     - a9ec2a8
     - GDS, SIGNOFF PASS
     - +38.7
     - 0
     - +17.3 (FF +9.7)
     - 0
     - 0
     - 20,806
   * - `handoff_model <handoff_model.rst>`_
     - a9ec2a8
     - hand-off views, model against netlist
     - -
     - -
     - -
     - -
     - -
     - -
   * - `floorplan_strip <floorplan_strip.rst>`_
     - 3e013e1
     - global route, four macro rows against today's
     - +27.6 (summation, global routes)
     - 0
     - -
     - 0 (today's row), 4 to 10 (three of four trials)
     - -
     - -
   * - `memory_margin <memory_margin.rst>`_
     - 3e013e1
     - routed block, memory paths only
     - +139.2 (SRAM paths)
     - 0
     - +11.7 (FF, into the symbol buffer)
     - -
     - -
     - -
   * - `clock_gating <clock_gating.rst>`_
     - 3e013e1
     - routed netlist, clock gating per unit
     - -
     - -
     - -
     - -
     - -
     - -
   * - `hold_classes <hold_classes.rst>`_
     - 85ea7d8
     - GDS, hold buffers by class
     - +36.1
     - 0
     - +22.7 (FF +10.2)
     - 0
     - 0
     - 20,514
   * - `route_closure <route_closure.rst>`_
     - 85ea7d8, signed off at 5ce184c
     - GDS, SIGNOFF PASS
     - +36.1
     - 0
     - +22.7 (FF +10.2)
     - 0
     - 0
     - 20,514
   * - `integration_top <integration_top.rst>`_
     - 653f0b0
     - integration top from the hand-off views
     - +480.0 (top)
     - 0
     - +48.0 (top, FF +22.4)
     - -
     - 0 (router)
     - -
   * - `boundary_sdc <boundary_sdc.rst>`_
     - 675feb5
     - hand-off views, plain boundary SDC per mode and corner
     - -
     - -
     - -
     - -
     - -
     - -
   * - `supply_grid <supply_grid.rst>`_
     - cf45024
     - integration top with a supply grid on the block's M9 pins
     - -
     - -
     - -
     - -
     - 0 (router)
     - -
   * - `clock_skew <clock_skew.rst>`_
     - trials from 77306a0
     - detailed route, five tree and estimate trials
     - +23.7 (estimates from the extraction rules, flow's extraction)
     - 0
     - +31.3 (FF +13.8)
     - 0
     - 0 (router)
     - -
   * - `memory_hold <memory_hold.rst>`_
     - 9cf120b
     - routed block, memory paths only
     - +74.0 (SRAM paths)
     - 0
     - +36.7 (FF, into bank 0)
     - 0
     - -
     - -
   * - `output_hold <output_hold.rst>`_
     - 9cf120b
     - integration top on the respin's views, INTEGRATION PASS
     - -
     - -
     - +14.6 (least output budget left, SS)
     - -
     - 0 (router)
     - -
   * - `route_respin <route_respin.rst>`_
     - 9cf120b
     - GDS, SIGNOFF PASS
     - +27.4
     - 0
     - +30.4 (FF +13.4)
     - 0
     - 0
     - 20,659
   * - `eco_function <eco_function.rst>`_
     - fd15ffe
     - patched RTL, bench, coverage and mutants of 1.2
     - -
     - -
     - -
     - -
     - -
     - -
   * - `eco_function_21 <eco_function_21.rst>`_
     - 2b95e54
     - patched RTL, bench, coverage, mutants and faults of 2.1
     - -
     - -
     - -
     - -
     - -
     - -
   * - `eco_layout_21 <eco_layout_21.rst>`_
     - 3e41268, working-tree sign-off at 53a3ab9
     - ECO on 2.0's routed layout: 6 spare gates, 17 nets rerouted on M2 and
       M3, five masks; frozen check passes with V3 to M9 held
     - +33.0
     - 0
     - +33.2 (FF +12.7)
     - -
     - 0
     - 21,169
   * - `eco_layout <eco_layout.rst>`_ (first patch)
     - 926c33e
     - ECO on 1.1's routed layout, layout groups of sign-off pass, integration
       top fails the model comparison (12.66 ps pessimistic)
     - +27.4
     - 0
     - +13.4 (worst, at FF)
     - -
     - 0
     - 20,659
   * - `eco_layout <eco_layout.rst>`_
     - 63fa366, release check at c1c8f61
     - ECO on 1.1's routed layout, 44 nets rerouted, SIGNOFF PASS with the
       release bars, INTEGRATION PASS
     - +27.4
     - 0
     - +30.5 (FF +13.4)
     - -
     - 0
     - 20,659
   * - `ir_drop <ir_drop.rst>`_
     - 0f402a1 (grid trials), check at f76142d
     - 1.2's routed layout, grid trials at 800 ps power; VDD 1.488% on 1.2's
       grid and 1.092% with M7 every 10.8 um
     - -
     - -
     - -
     - -
     - -
     - -
   * - release 1.3 (release notes, section Release 1.3; picture release13.png)
     - record run at 214df58, release check at 101bd03
     - new layout at 800 ps, SIGNOFF PASS with the release bars, own checks
       and hand-off pass, INTEGRATION FAIL (models 11.24 ps pessimistic on two
       deframer input hold checks, bound 10)
     - +33.2
     - 0
     - +32.8 (FF +14.0)
     - -
     - 0
     - 21,157 (sign-off's cell and macro area)
   * - `hold_buffers_13 <hold_buffers_13.rst>`_
     - 40d3444, against 9a15a92 rebuilt to global route
     - global route of both layouts, hold buffers traced behind gates
     - -
     - -
     - -
     - -
     - -
     - -
   * - `release13 <release13.rst>`_ (release notes, section Release 1.3)
     - 40d3444
     - release check of the same layout with the models timed as sign-off:
       SIGNOFF PASS with the release bars, own checks, hand-off and
       INTEGRATION PASS (models within 0.41 ps optimistic, 0.97 ps
       pessimistic)
     - +33.2
     - 0
     - +32.8 (FF +14.0)
     - -
     - 0
     - 21,157 (sign-off's cell and macro area)
   * - `joined_inputs <joined_inputs.rst>`_
     - b552863, e81a247
     - synthesis of 1.3's RTL with gates on one net written again; the port
       readings check on 1.3's views
     - -
     - -
     - -
     - -
     - -
     - 19,137 (synthesis, +0.65%)
   * - `memory_paths_13 <memory_paths_13.rst>`_
     - 40d3444 and 6b8e3e1 final layouts
     - memory paths' margin on the typical-only view: setup scale at SS
       2.212 (1.3) and 2.263 (2.0), hold scale at FF 1.754 and 1.671
     - -
     - -
     - -
     - -
     - -
     - -
   * - `output_hold_side <output_hold_side.rst>`_
     - 40d3444 layout, tree stage replayed; 6b8e3e1 global route
     - why 1.3's repair padded DFE outputs in front of the egress
       multiplexers (setup of slice 7's select path), and 2.0's share
     - -
     - -
     - -
     - -
     - -
     - -
   * - `floorplan_20 <floorplan_20.rst>`_
     - d1b463f (trial settings), 96f9784 adopted
     - six 2.0 floorplans to global route; A to D stop on overflow after
       repair, E and F pass; F adopted
     - +24.8 (F; E +1.3)
     - 0
     - +34.1 (FF +14.9)
     - 1, 3, 68, 1, 0, 0
     - -
     - -
   * - `hold_buffers_20 <hold_buffers_20.rst>`_
     - 6b8e3e1 layout's global route, against 40d3444's
     - hold buffers by class: 4,659 against 5,612, with the cause of each
       class that grows
     - -
     - -
     - -
     - -
     - -
     - -
   * - `release20 <release20.rst>`_ (release notes, section Release 2.0)
     - record run of 8341855, release run of 6b8e3e1
     - 2.0 in a 37,623 um\ :sup:`2` die: SIGNOFF PASS with the release bars,
       own checks, hand-off and INTEGRATION PASS (models within 0.31 ps
       optimistic, 0.68 ps pessimistic)
     - +33.0
     - 0
     - +33.2 (FF +12.7)
     - 0
     - 0
     - 21,169 (sign-off's cell and macro area)
   * - `release21 <release21.rst>`_ (release notes, section Release 2.1)
     - record run of 6697506, release run of 98da44e
     - 2.1, the ECO on 2.0: SIGNOFF PASS with the release bars (frozen check,
       17 nets rerouted, five masks), own checks, hand-off and INTEGRATION PASS
       (models within 0.32 ps optimistic, 0.68 ps pessimistic)
     - +33.0
     - 0
     - +33.2 (FF +12.7)
     - 0
     - 0
     - 21,169 (sign-off's cell and macro area)
   * - `port_readings_causes <port_readings_causes.rst>`_
     - f11d72f to 59abce3, on 6b8e3e1's layout
     - port readings list by cause (82 differences, register-inverse and
       gate-inverse); four clean-ups of the own checks, verdicts unchanged
     - -
     - -
     - -
     - -
     - -
     - -
   * - `repairs_211 <repairs_211.rst>`_
     - 58abcd5 (fold) against 1896164 (repair)
     - disable inside a packet of an open group and the pass assertions after
       a short core reset: bench, model, ingress unit test and C5 fault
     - -
     - -
     - -
     - -
     - -
     - -
   * - `release211 <release211.rst>`_ (release notes, section Release 2.1.1)
     - record run of e7d38eb, release run of 32750af
     - 2.1.1, laid out anew in 2.0's outline: SIGNOFF PASS with the release
       bars, own checks, hand-off and INTEGRATION PASS; six DRC draws, 206 of
       392 windows
     - +32.6
     - 0
     - +31.6 (FF +13.7)
     - 0
     - 0
     - 21,198 (sign-off's cell and macro area)
