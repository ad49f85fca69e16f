==========================
Release 2.1 ECO: function
==========================

Release 2.1 adds STATUS.COMMIT_READY (bit 3) and raises INFO.REVISION to 2.
The bit reads 1 when STATUS.IDLE and STATUS.CORE_READY read 1 and
CONTROL.ENGINE_ENABLE is 0. It is formed from the same crossed status as IDLE
and CORE_READY, so it is a hint: the core still decides each commit when it
arrives. The RTL change is eco/rtl.patch and the bench and model change is
eco/bench.patch, which ``make eco-source`` applies in that order to a copy of
rtl/, tb/, model/ and design.json in build/eco/source. The project's own rtl/,
tb/, model/ and tests/cases stay as release 2.0 signed them off, and
``signoff lock`` passes in the working tree.

The bench runs below were made at commit 70eec32 (the bench patch) and
2b95e54 (coverage and mutants), the bench faults and the unit test's faults at
ea928d5 and the planted faults at 25cecb4, all with -j 4 on a machine busy
with other runs. The notes that commit 54a9e9e adds to the patch change no
check.

Checks of the new bit
=====================

Every read of STATUS in the bench now holds COMMIT_READY to IDLE, CORE_READY
and ENGINE_ENABLE as the bench last wrote it, and STATUS bits 31:4 to 0. The
bench clears its copy of ENGINE_ENABLE when ``reg_rst_n`` rises, since the port
can still answer an access in the first cycles of its reset. On top of this,
the existing runs check the cases at the limit:

======================================  ==========  ============================================
Case                                    Run         What is checked
======================================  ==========  ============================================
(a) register reset, before the first    saturation  a read of STATUS raised during the reset is
status has crossed                                  the first access after it and reads 0; once
                                                    IDLE is back STATUS reads 0xB
(b) core reset until CORE_READY         resets      with the engine idle, STATUS reads 0xB, then
                                                    0x1 in the reset (IDLE from the last status,
                                                    CORE_READY and COMMIT_READY 0), COMMIT_READY 0
                                                    in every read after it until CORE_READY, and
                                                    0xB then
(c) ENGINE_ENABLE written 1 and then 0  twiddle     from 0xB, the two writes back to back, and
within one status crossing                          once with a read between, which gives 0x3
                                                    (IDLE still 1, COMMIT_READY 0); STATUS is 0xB
                                                    again over eight ``reg_clk`` cycles, and a
                                                    commit after it is accepted
(d) drain after a disable               disable     after the disable inside a group, every read
                                                    until IDLE (100 here) has COMMIT_READY 0, and
                                                    STATUS is 0xB once IDLE rises
(e) commit refused while the bit reads  twiddle,    COMMIT_READY 1, then ENGINE_ENABLE written 1
1                                       resets      and the commit one access later: refused,
                                                    TWIDDLE_ADDRESS unchanged; the same with the
                                                    commit right after the write: refused or
                                                    accepted, either consistent. COMMIT_READY 1,
                                                    then a core reset of four ``clk`` cycles
                                                    that has ended before the commit: CORE_IN_RESET,
                                                    TWIDDLE_ADDRESS unchanged
======================================  ==========  ============================================

The commits use the standard table's own words, so an accepted one leaves the
table as it was. The bench also prints what it saw: 100 reads while the engine
drained, three reads in the core reset and six after it before CORE_READY, and
COMMIT_READY back in the first read after either enable pulse.

Amended checks
==============

========================================  =============================  =====================================
Check                                     Release 2.0                    Release 2.1
========================================  =============================  =====================================
bench, INFO at the start of every run     REVISION reads 1               REVISION reads 2
and after each register reset
bench, STATUS wherever ERRORS is read     bits 31:3 read 0               bit 3 is COMMIT_READY by its rule,
(``expect_errors``)                                                      bits 31:4 read 0
bench, every other read of STATUS         not checked beyond the bits    COMMIT_READY by its rule, bits 31:4
(``wait_status`` and the read in the      waited for                     read 0
first cycle after a core reset)
unit test, INFO                           0x10 plus LANES                0x20 plus LANES
unit test, STATUS with the engine         0x3, and 0x7 with an ERRORS    0xB and 0xF (nine and three checks)
disabled and idle                         bit set
unit test, every read of STATUS           not checked                    COMMIT_READY by its rule
unit test fault ``no STATUS.ERROR``       replaces ``read_value[2:0]``   replaces the ERROR term of
                                                                         ``read_value[3:0]``
model, INFO                               0x10 plus LANES                0x20 plus LANES
model, STATUS in five tests               3, 7                           0xB, 0xF; ``test_commit_refused_``
                                                                         ``until_the_open_group_is_closed``
                                                                         reads bits 3 and 0 together
========================================  =============================  =====================================

The unit test's STATUS checks that read 0x2 (engine disabled, not drained) and
0x0 or 0x1 (core in reset) keep their values, and now also hold COMMIT_READY at
0 in those states. No case file changes, since the case files hold no register
reads.

New checks on release 2.0's RTL
===============================

``make eco-bench-unpatched`` applies eco/bench.patch alone to a copy of
release 2.0's rtl/, tb/ and model/ (build/eco/unpatched) and runs the twelve
runs at the design's 0.8 ns. Every run fails, first at the rule in
``wait_status`` during the reset at the start::

  BENCH FAIL workload: STATUS reads 0x00000003 while waiting for CORE_READY and IDLE after reset: COMMIT_READY is 0 with ENGINE_ENABLE 0, expected 1

with 4 to 22 lines of BENCH FAIL a run, and 221 in the twiddle run, whose wait
for the bit after the enable pulses runs out. These new checks printed their own
messages there:

============================================  =================================================================================
Check                                         Message on release 2.0's RTL
============================================  =================================================================================
INFO, every run                               ``INFO reads REVISION = 1, expected 2``
(a) after the register reset                  ``STATUS reads 0x00000003 once IDLE is back after the register reset, expected 0x0000000b``
(b) before the core reset                     ``STATUS reads 0x00000003 before a core reset with the engine idle, expected 0x0000000b``
(b) after the core reset                      ``STATUS reads 0x00000003 once CORE_READY is back after a core reset, expected 0x0000000b``
(c) around the enable pulses                  ``STATUS reads 0x00000003 before an enable pulse, expected 0x0000000b`` and
                                              ``... over the status crossings after an enable pulse, expected 0x0000000b``
(d) at the end of the drain                   ``STATUS reads 0x00000003 when IDLE rises after the disable inside a group, expected 0x0000000b``
(e) before each commit                        ``STATUS reads 0x00000003 before a commit that an enable meets, expected COMMIT_READY``
                                              and ``... before a commit that a core reset meets, expected COMMIT_READY``
============================================  =================================================================================

Release 2.0 reads bit 3 as 0, so the checks that expect the bit at 0 pass
there. ``make eco-bench-faults`` shows each of them failing instead, on a copy
of the patched RTL with one term of ``commit_ready`` changed, each in the run
that holds the case:

======================================  ==========  ==========================================================================================================
Fault                                   Run         First message
======================================  ==========  ==========================================================================================================
without ``!engine_enable``              twiddle     ``STATUS reads 0x0000000b after ENGINE_ENABLE is written 1, expected 0x00000003 (IDLE from the last status, COMMIT_READY 0)``
without ``status.idle``                 disable     ``STATUS reads 0x0000000a while the engine drains after the disable inside a group, with COMMIT_READY set``
``status.ready`` for ``core_ready``     resets      ``STATUS reads 0x00000009 in a core reset with the engine idle, expected 0x00000001 (COMMIT_READY 0)``
set until the first status has crossed  saturation  ``STATUS reads 0x00000008 in the first access after a register reset, expected 0 before the first status has crossed``
======================================  ==========  ==========================================================================================================

The commit outcomes of (c) and (e) are release 2.0's own behaviour, so those
checks pass on release 2.0's RTL as well. What is new in them is the read of
COMMIT_READY ahead of the commit, which fails there as listed above. They were
not seen to fail on a fault of their own.

Unit test and its faults
========================

The register port's unit test gains a test of the bit. It drives the port at
its fastest, an access every two cycles, and steps the writes over the three
phases of the configuration handshake. It checks 0x3 right after a write of 1
and 0x2 once the core has taken it, twelve enable pulses (the core took 10 of
the 12), twelve commits after an enable, and STATUS at 0x1 through a core reset
with the engine idle and 0xB after it. A register reset with a read of STATUS
in its first cycle reads 0, and 0xB once settled.

``make eco-bench-unit-reg-port`` builds the copy's unit test and passes on
seeds 1, 2 and 3 (5,050, 5,051 and 5,056 checks). ``make
eco-bench-unit-reg-port-faults`` runs its 23 faults on the copy, six of them
new, and each failed on all three seeds (5 min 16 s):

====================================  ====================================================================
Fault                                 First miss
====================================  ====================================================================
REVISION 1                            ``read 000 gave 00000014, expected 00000024``
no STATUS.COMMIT_READY                ``STATUS 00000003 has COMMIT_READY 0 with ENGINE_ENABLE 0``
COMMIT_READY ignores ENGINE_ENABLE    ``STATUS 0000000b has COMMIT_READY 1 with ENGINE_ENABLE 1``
COMMIT_READY ignores IDLE             ``STATUS 0000000a has COMMIT_READY 1 with ENGINE_ENABLE 0``
COMMIT_READY ignores the core reset   ``STATUS 00000009 has COMMIT_READY 1 with ENGINE_ENABLE 0``
COMMIT_READY before the first status  ``STATUS 00000008 has COMMIT_READY 1 with ENGINE_ENABLE 0``
====================================  ====================================================================

On release 2.0's RTL (the copy that ``make eco-bench-unpatched`` makes, with
the unit test built from it by hand) the amended unit test fails on every
seed, with 465, 465 and 463 misses, first ``read 000 gave 00000014, expected
00000024``.

A commit right after the enable
-------------------------------

Of the twelve commits raised right after a write of ENGINE_ENABLE = 1, two were
carried out on each seed, and all six with one access between the write and
the commit were refused. When the commit is raised in the access right after
the write, and the configuration handshake loads the enable in the same
``reg_clk`` cycle as the commit request, both cross in the same ``clk`` cycle.
The core then decides on the idle that it registered before the snapshot took
the enable, and writes the word. The unit test checks that such a write comes within two
``clk`` cycles of the snapshot. This is release 2.0's behaviour, which the
comment in core_sync allows for, since the enable starts only the ingress; it
is not new with the bit. The specification and the port description now state
it, and the bench takes either outcome for that commit and a refusal for the
one an access later. At the bench's phase both were refused.

Model
=====

The model gives bit 3 from its idle, its ready and CONTROL, and REVISION 2.
``python3 build/eco/source/model/run_model.py selftest`` gave ``82 passed, 0
failed``. Two tests are new: ``test_commit_ready_follows_idle_ready_and_enable``
(the enable, a CONTROL write and a core reset before a commit, and a register
reset) and ``test_commit_ready_clear_while_draining``. With release 2.0's
block.py both fail, as do five amended tests (75 passed, 7 failed). The model
answers a read from its present state and has no status crossing, so case (a)
and the few cycles of a stale IDLE in (c) are outside it.

Run times
=========

Sign-off's bench check gives ``rtl_simulation_s``, the runs' time together.
Release 2.0's configuration and the ECO's were run one after the other with
``--only lock,design,bench -j 4``, at a load average of 2 to 10:

==========================  ================  ==============  ================  ==============
Run                         Release 2.0 (s)   cycles          patched copy (s)  cycles
==========================  ================  ==============  ================  ==============
workload                    1.48              199,191         1.67              199,191
crs                         3.82              430,229         3.58              430,229
absent                      0.70              109,704         0.83              109,704
frames                      0.76              85,441          0.57              85,441
backpressure, seed 1        1.28              185,791         1.55              185,791
backpressure, seed 2        1.40              184,429         1.30              184,429
stalls                      2.05              256,441         2.04              256,441
errors                      3.30              397,179         2.99              397,179
resets                      1.79              222,591         1.66              223,391
twiddle                     0.85              113,762         0.90              115,991
disable                     1.63              207,741         1.49              207,704
saturation                  1.13              193,054         1.01              193,129
all twelve                  20.2                              19.6
==========================  ================  ==============  ================  ==============

The new checks add 2,229 cycles to the twiddle run and 800 to the resets run,
and the seconds move with the machine's load more than with them. The function
run below, at a load average of about 20, gave 21.6 s. Both stay well under
the 40 s that sign-off allows.

Coverage and mutants
====================

``signoff run signoff/tx_ifft_eco.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/signoff-eco-function`` passed (bench 126 s, coverage 129 s,
mutants 356 s on the loaded machine):

===================  =====================================  ===============================
Item                 Release 2.0 (release run of 6b8e3e1)   Patched copy
===================  =====================================  ===============================
bench                12 of 12 runs pass                     12 of 12 runs pass
coverage             99.6% lines, 98.5% branches            99.6% lines (1,555 of 1,561),
                                                            98.5% branches (598 of 607)
mutants, all         29 of 30                               29 of 30
mutants, control     19 of 20                               19 of 20
===================  =====================================  ===============================

The survivors are release 2.0's two: butterfly bit 13 and the sequencer's
``|nr_pending`` (see the testbench notes, Status). No mutant of the draw lies in
the new logic, so the four bench faults and the unit test's six new faults
above stand in for mutants there. The lines of ``commit_ready`` and its read
are covered.

Planted faults
==============

signoff/tx_ifft_eco.faults.toml plants the twenty faults of
signoff/tx_ifft.faults.toml with the same patches. Each build is ``make
eco-source``, which makes the copy again from the planted rtl/ or model/, and
the own tests run on the copy: its model's self-test, ``make eco-bench-unit``
(the copy's memory wrappers with the project's macro models, which the copy
does not hold) and ``make eco-check-throughput`` (the copy's RTL and bench in
the throughput check).

One fault cannot take that path. eco/rtl.patch meets config_sent_on_write in
reg_port.sv and applies only with an offset of 12 lines, which eco-source
refuses. Its build takes the fault out of rtl/ again, makes the copy and then
plants the same patch in the copy, on top of the ECO's change, where it applies
with an offset of 5 lines.

``signoff run signoff/tx_ifft_eco.toml --only faults -j 4 --out
build/signoff-eco-faults`` (after ``make eco-source``) passed with every fault
caught, 20 of 20, in 382 s:

====================================  ====================================  ===============================================================
Fault                                 Caught by                             First message
====================================  ====================================  ===============================================================
old_bank_rule                         bench, workload                       ``burst 16 (stream 0) beat 0: sample 0 is (-279, -135)``
model_old_bank_rule                   the copy's model self-test            ``FAIL test_banks.test_pairs_fall_in_different_banks``
full_rate_1024_passes                 bench, workload                       ``burst 16 (stream 0) beat 0: sample 1 is (418, -405)``
model_full_rate_1024_passes           the copy's model self-test            ``FAIL bank check``
macro_model_or_write                  bench, workload                       ``burst 0 (stream 0) beat 0: sample 0 is (-6214, -260)``
macro_model_or_write_unit             ``make eco-bench-unit``               ``zero over one``
parts_by_arrival_order                bench, errors                         ``3 bursts of 6 after 40001 quiet cycles``
config_sent_on_write                  bench, resets                         ``1 bursts of 9 after 40001 quiet cycles``
ready_before_snapshot                 bench, resets                         ``s_axis_tready high in 196 of 200 cycles after a core reset``
commit_while_running                  bench, twiddle                        the RTL assertion on the twiddle port
two_wire_stages                       ``make eco-check-throughput``         ``bank read to bank write takes 11 cycles``
crs_over_all_bins                     bench, crs                            ``burst 0 (stream 0) beat 0: sample 0 is (-443, -659)``
model_crs_over_all_bins               the copy's model self-test            ``FAIL test_crs.test_bin_603_beyond_the_band_is_kept``
crs_30khz_at_15khz_bins               bench, crs                            ``burst 24 (stream 0) beat 0: sample 0 is (205, 340)``
model_crs_30khz_at_15khz_bins         the copy's model self-test            ``FAIL test_crs.test_example_30_khz_mbsfn_two_ports``
skipped_groups_not_closed             bench, errors                         ``burst 40 has stream 5, expected 4``
model_skipped_groups_not_closed       the copy's model self-test            ``FAIL test_block.test_groups_3_and_4_lost``
disabled_stream_errors                bench, errors                         ``DESCRIPTOR_COUNT reads 5, expected 1``
model_disabled_stream_errors          the copy's model self-test            ``FAIL test_block.test_disabled_stream_consumed_silently``
disable_waits_for_group_end           bench, disable                        ``2 bursts of 3 after 40001 quiet cycles``
====================================  ====================================  ===============================================================

Each run's build log shows the copy made again with both patches, and the
bench commands name the copy's files. The build of config_sent_on_write shows
the fault taken out of rtl/ and applied to build/eco/source/rtl/reg_port.sv
with its offset.

Not covered here
================

* ``--only gatesim`` was not run. It needs build/eco/synth/tx_ifft.v and the
  ECO's routed netlist, which this record does not build, and it repeats the
  twelve runs from four starts on each netlist at gate level, far past the
  time of these runs.
* CI runs the patched model's self-test, the ECO configuration's lock,
  design, bench and coverage, and the copy's unit test, 120 s together here
  (release 2.0's CI took 452 s). Mutants, the planted faults, the unit test's
  faults, ``make eco-bench-unpatched`` and ``make eco-bench-faults`` stay out
  of CI; together they took about 21 minutes here.
* The checks of (c) and (e) on the commit's outcome were not seen to fail on
  a fault of their own. Their outcome is release 2.0's.
* Sign-off's mutant draw has no mutant in the new logic.
* At three lanes the twelve runs were built from the copy by hand, with
  tx_ifft_tb_lanes3 as the top (Verilator, the copy's tb first on the include
  path), and all passed. There is no make target for it. The four-state
  simulator ran only the workload run, in the throughput check, at both lane
  counts.
* ``make bench-negative`` and ``make check-length-saturation`` were not run on
  the copy; neither touches the register map's new bits.
