==========================================
Testbench, coverage and mutants on the RTL
==========================================

``signoff run signoff/tx_ifft.toml --only lock,design,bench,coverage,mutants``
on commit 2db7534 passed the bars with three surviving mutants. Each survivor
got a closer look, and the frames run was added for one of them.

=====================  ==============================  ==============================
Item                   Commit 2db7534 (ten runs)       Commit 2ba633d (eleven runs)
=====================  ==============================  ==============================
bench                  10 of 10 runs pass              11 of 11 runs pass, 29.8 s
coverage               99.5% lines, 98.5% branches     99.6% lines, 98.7% branches
mutants, all           29 of 30                        29 of 30
mutants, control       18 of 20                        19 of 20
=====================  ==============================  ==============================

Survivor 91 let a 1,024-point part take a free half of a frame whose other half
still held reordered NR data that a burst was reading. No run reached that
state, because every window arrived without pauses. The frames run sends a
30 kHz window in three pieces and holds the last six groups back until
stream 1's burst has started. Stream 2's NR1 part then asks for a half while
that burst reads frame A. The design grants frame B, and the mutated design
grants the other half of frame A, whose loads collide with the burst's reads
from beat 18 on.

Two survivors change no output, and the design was left as it is:

* Survivor 3 inverts bit 13 of the butterfly's rounded sum ahead of its
  saturation test. The rounded half of a sum of two 16-bit values lies between
  -32,768 and 32,767, so bits 16 and 15 of its 17-bit form are always equal and
  stay equal when bit 13 is inverted. The test against 32,767 is false in both
  designs.
* Survivor 98 forces a sequencer branch that runs only when a loaded LTE part's
  record is the last of its group. The coverage report lists that branch as
  never reached, and ``make check-ingress-records`` proves that the ingress
  never sends such a record.

The proof for survivor 98 runs on the ingress alone, with every input free and
a reset in the first cycle only. Its property is wider than the branch needs:
no record of a granted LTE part, loaded or cut short by an early last beat, is
the last of its group. A granted record takes its group end from the part
step, which never sets it at the LTE position. The property alone is not
inductive, because the ingress can wait in REQUEST or LOAD for any number of
cycles, so three invariants on the state that carries an LTE descriptor to its
record are proven with it. They close the induction in one step, and the check
runs it at depth 16, where the base case also covers the shortest granted LTE
record (a one-beat load, valid 10 cycles after reset). A loaded record needs a
whole 256-beat load, about 265 cycles, which a bounded search cannot reach in
minutes: on a broken ingress it had covered 29 cycles after four minutes.

The check and its self-test ran at commit 5d12ec4 on a clean clone, whose
ingress is that of commit 147fde1. The check took 13 to 16 s and the self-test
19 to 21 s for its three cases. The mutant is the same one in the mutants
report of the release 1.3 check run (``rtl/sequencer.sv:429``, ``|nr_pending``
stuck at 1). From the check's output, trace paths left out:

.. code-block:: text

   INGRESS RECORDS PASS: no granted LTE record closes its group, k-induction at depth 16 in 13 s
   check-ingress-records fails on ingress_record_end, as it must: INGRESS RECORDS FAIL: counterexample to lte_record_not_last at step 10
   check-ingress-records fails on ingress_lte_end, as it must: INGRESS RECORDS FAIL: counterexample to invariant_load at step 6
   check-ingress-records fails on ingress_no_invariants, as it must: INGRESS RECORDS FAIL: undecided, the induction does not close at depth 16

=====================  ===============================================  ================================
Case                   Input                                            Result
=====================  ===============================================  ================================
check                  the ingress as committed                         proven at depth 16
ingress_record_end     every granted record marked as its group's last  bad record 10 cycles after reset
ingress_lte_end        a 15 kHz group that ends at its LTE part         load invariant fails 6 cycles
                                                                        after reset, bad record at 10
ingress_no_invariants  the checker without its three invariants         undecided at depth 16
=====================  ===============================================  ================================

The proof covers the ingress's records only. That the sequencer enters the
branch through nothing but such a record is read from its RTL and is not
proven.

The bench also runs in the four-state simulator (``make bench-sim``), where all
eleven runs pass at commit 0a6c938.
