====
Runs
====

Each row is a run that decided something, with the commit it was made from.
Slacks are at the SS corner in ps, area is standard-cell area in um\ :sup:`2`.
Overflow is the global router's count of overflowing gcell edges, and a dash
means that the stage was not reached.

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
