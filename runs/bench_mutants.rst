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
  record is the last of its group. The ingress never produces such a record,
  since every group with a loaded LTE part is followed by a record for each of
  its NR parts. The coverage report lists that branch as never reached, and a
  k-induction proof on the ingress alone with free inputs shows the record
  cannot occur. The proof is not part of the repository.

The bench also runs in the four-state simulator (``make bench-sim``), where all
eleven runs pass at commit 0a6c938.
