=============
Design review
=============

The plan was reviewed against the requirements alone before design work began,
by working concrete cases through it, and a second reading of the plan added
cases C1 to C5. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. The status column says
whether that test or run passes, as run at commit 0a6c938 (sign-off bench,
coverage and mutants, the model self-test and the own checks), and for the
last step of the resets run at commit 1ac6dfd. The fault column names the
faults that undo the row's fix for sign-off's faults check, described under
Planted faults.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 7 27 24 19 12 6

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Fault
     - Status
   * - R1
     - high
     - With bank = w[0] ^ w[8], both read words of a 1,024-point cycle (m and
       m + 128 differ only in w[7]) fall in one bank, on every cycle of every
       30 kHz pass, and so do all eight words of a reorder group. Serialized,
       a three-lane 30 kHz window overruns the 80,357 cycles of an LTE symbol.
     - Bank = w[0] ^ w[7] ^ w[8], row = w[8:1], at both sizes.
     - The model's bank check over every access of both sizes; the bench's
       30 kHz windows (workload, frames, crs runs), bit-exact; an RTL
       assertion that no bank takes two accesses in a cycle.
     - ``old_bank_rule``, ``model_old_bank_rule``
     - passes
   * - R2
     - high
     - In passes 0 and 1 of a 1,024-point transform, four butterflies need
       twiddles from two table words, and the single-port macro gives one word
       a cycle.
     - Those two passes run at two cycles per group; the schedule counts it.
     - Bench 30 kHz windows, bit-exact; ``symbol_cycles`` on a 30 kHz window
       (56,131 cycles at four lanes).
     - ``full_rate_1024_passes``, ``model_full_rate_1024_passes``
     - passes
   * - R3
     - high
     - The kit's models of both macro types OR each write into the old word, so
       a bit-exact bench fails on RTL and netlists.
     - The project's own model of each macro type replaces the word, and is
       named as the macro's model for sign-off. The design never relies on read
       data held past a cycle without a read.
     - Unit test writing a 0 over a 1 through each wrapper (it fails with the
       kit's models); gate-level runs of the bench on the synthesized netlist.
     - ``macro_model_or_write``, ``macro_model_or_write_unit``
     - passes
   * - R4
     - high
     - A stream's role known only from arrival order: one lost NR packet makes
       the next stream's LTE packet the NR part, and every later burst is wrong.
     - The descriptor carries stream, part and a window-start flag, checked
       against the expected position (see the specification's Group tracking).
     - Bench errors run (dropped, cut and malformed packets) and resets run
       (core reset inside an LTE packet), each followed by a bit-exact window.
     - ``parts_by_arrival_order``
     - passes
   * - R5
     - high
     - After a core reset alone the core's configuration returns to defaults
       while the registers keep what software wrote. After a register reset
       alone the registers read disabled while bursts still go out.
     - The registers are the only master copy; a continuous handshake keeps a
       snapshot in the core, taken at group boundaries; ``s_axis_tready`` stays
       low after a core reset until the first snapshot.
     - Bench resets run: each domain alone in mid-traffic, with a register
       access and a stream beat in the first cycle after each reset, then both
       domains with the core released first, where ``s_axis_tready`` must stay
       low until the register port's reset ends.
     - ``config_sent_on_write``, ``ready_before_snapshot``
     - passes
   * - R6
     - medium
     - Software disables the engine and commits a twiddle word while the engine
       still finishes its group, and nothing says when a commit is safe.
     - An IDLE status bit; a commit while not idle is refused and sets a sticky
       error bit.
     - Bench twiddle run: a commit while the engine runs (refused, table
       unchanged) and after idle (accepted).
     - ``commit_while_running``
     - passes
   * - R7
     - medium
     - At three lanes the gearbox adds a cycle, so two reserve wire stages would
       take read-to-write to 11 cycles, over the limit of 10.
     - Nine edges at three lanes, one wire stage at most, every bank channel
       within about 100 um of the lanes.
     - RTL assertion of read-to-write at most 10 cycles, run at both lane
       counts (8 and 9 measured by the throughput check); routed timing of the
       channel-to-lane paths.
     - ``two_wire_stages``
     - passes
   * - R8
     - medium
     - NR's 1,272 subcarriers reach past LTE's 1,200. A modulo-6 counter over
       all bins zeroes NR elements outside LTE's band (one port, shift 2,
       bin 603).
     - Only bins 1 to 600 and 1,448 to 2,047 can be zeroed; the counter is
       reloaded at each band edge.
     - Bench crs run with elements at both band edges and around DC, for each
       port count and several shifts; the model's CRS tests.
     - ``crs_over_all_bins``, ``model_crs_over_all_bins``
     - passes
   * - C1
     - high
     - 30 kHz packets masked with 15 kHz bin positions: in symbol 0 of an MBSFN
       subframe with two ports and shift 0, bin 2 (LTE k = 603, a CRS) is kept,
       bin 1 (k = 601) is zeroed, and the negative bins are never masked.
     - 30 kHz bin n lies at LTE frequency 2b (b the signed bin); a collision is
       a CRS at that frequency; both symbols of the pair are masked in the
       window's rule.
     - Bench crs run with the 30 kHz MBSFN control window of the example; the
       model's CRS tests.
     - ``crs_30khz_at_15khz_bins``, ``model_crs_30khz_at_15khz_bins``
     - passes
   * - C2
     - high
     - One lost packet can give a stream two bursts (LTE lost, the NR part
       starts a second group) or none (two groups lost, only one closed).
     - One burst per enabled stream per window: a later part of the same group
       zeroes only the skipped parts, a later group first closes every skipped
       group with a zero burst, an earlier group is dropped.
     - Bench errors run: a lost LTE packet (one burst, LTE as zero) and two
       lost groups (two zero bursts); the model's tracking tests.
     - ``skipped_groups_not_closed``, ``model_skipped_groups_not_closed``
     - passes
   * - C3
     - medium
     - Per-stream enable left open whether a disabled stream's packets still
       arrive, so a disabled stream either doubles a later burst or counts an
       error every window.
     - The deframer always sends all eight groups, window start on stream 0; the
       block consumes a disabled stream's packets without a transform, burst or
       error.
     - Bench twiddle run, in which five of the eight streams are disabled and
       their packets still arrive; the model's tracking tests.
     - ``disabled_stream_errors``, ``model_disabled_stream_errors``
     - passes
   * - C4
     - medium
     - A core reset cuts a DFE burst without ``m_axis_tlast``, and nothing
       resynchronizes the DFE.
     - Integration rule: ``rst_n`` also resets the DFE's stream receiver. The
       block starts a fresh burst at the next window.
     - Bench resets run: the DFE monitor drops the open burst at the reset, and
       the next window's bursts are whole and bit-exact.
     - None, since the fix is a rule for the level above (see Planted
       faults).
     - passes
   * - C5
     - medium
     - A disable never completes if the deframer stops inside a group, between
       packets or inside a packet, since the core takes a snapshot only at a
       group boundary.
     - The engine enable is taken in every state in which the ingress waits on
       the deframer. A packet cut by the disable counts its part as zero, the
       open group closes with its missing parts as zero, and the engine drains
       and reports idle. No error is counted.
     - Bench disable run, with the deframer stopped between packets of an open
       group and 40 beats into a packet of an open group. Model tests of a
       disable inside a loaded part, a zero part, a length overrun, a disabled
       stream's part and outside a group. Ingress unit test's disable cases.
     - ``disable_waits_for_group_end``
     - passes

Planted faults
==============

Each fault is a patch under tests/faults that undoes the fix of its row and
still builds and runs. Sign-off's faults check applies it to a copy of the
project and passes only when the named bench run or test, which passes on the
copy without it, fails with it. Where the model carries the fix as well, the
model gets a fault of its own, caught by its self-test
(``python3 model/run_model.py selftest``). The table gives what each run or
test printed when the check was run at commit 735b244.

.. list-table::
   :header-rows: 1
   :widths: 22 5 35 38

   * - Fault
     - Row
     - What the patch does
     - Caught by
   * - ``old_bank_rule``
     - R1
     - Bank = w[0] ^ w[8] in the read issue, the loads, the summation reads
       and both write paths.
     - Bench workload run: the first 30 kHz burst (burst 16) differs from
       its first sample.
   * - ``model_old_bank_rule``
     - R1
     - The model's bank rule is w[0] ^ w[8].
     - Model self-test: the pairs test and the bank check fail.
   * - ``full_rate_1024_passes``
     - R2
     - 1,024-point passes 0 and 1 run at one cycle a group and read one twiddle
       word.
     - Bench workload run: burst 16 differs in its second sample.
   * - ``model_full_rate_1024_passes``
     - R2
     - The model's schedule runs those passes at one cycle a group.
     - Model self-test: the bank check finds 1,524 conflicts at four lanes.
   * - ``macro_model_or_write``
     - R3
     - Both own macro models OR each write into the old word.
     - Bench workload run, and every other run: the first burst differs.
   * - ``macro_model_or_write_unit``
     - R3
     - The same patch.
     - Macro model check (``make bench-unit``): zero over one reads all ones.
   * - ``parts_by_arrival_order``
     - R4
     - Every descriptor is taken at the expected position, whatever stream and
       part it names.
     - Bench errors run: three bursts of six, then 40,000 quiet cycles.
   * - ``config_sent_on_write``
     - R5
     - The register port sends the configuration only after a register write
       or its own reset.
     - Bench resets run: the window after the first core reset stops after
       one burst of nine.
   * - ``ready_before_snapshot``
     - R5
     - The ingress raises ``s_axis_tready`` after a core reset whether or not
       a snapshot has arrived.
     - Bench resets run: ``s_axis_tready`` is high in 197 of the 200 cycles
       after a core reset while the register port is still held in reset.
   * - ``commit_while_running``
     - R6
     - A commit is accepted and written whether or not the engine is idle.
     - Bench twiddle run: the RTL assertion that a table write never meets an
       engine twiddle read fails.
   * - ``two_wire_stages``
     - R7
     - Two register stages on the pass write channel, so read to write takes
       10 cycles at four lanes and 11 at three.
     - Throughput check (``make check-throughput``): bank read to bank write
       takes 11 cycles at three lanes.
   * - ``crs_over_all_bins``
     - R8
     - The CRS counter runs modulo 6 over every bin, with no band edges.
     - Bench crs run: the first burst differs.
   * - ``model_crs_over_all_bins``
     - R8
     - The model maps every 15 kHz bin to an LTE subcarrier.
     - Model self-test: the bin 603 test, the band edge test and the per-port
       reference fail.
   * - ``crs_30khz_at_15khz_bins``
     - C1
     - 30 kHz packets are masked at 15 kHz bin positions.
     - Bench crs run: the first 30 kHz burst (burst 24) differs.
   * - ``model_crs_30khz_at_15khz_bins``
     - C1
     - The model masks 30 kHz bins at 15 kHz positions.
     - Model self-test: the specification's 30 kHz MBSFN example fails.
   * - ``skipped_groups_not_closed``
     - C2
     - A later group closes only the open group, and the wholly missing groups
       between get no burst.
     - Bench errors run: burst 40 has stream 5, where 4 is expected.
   * - ``model_skipped_groups_not_closed``
     - C2
     - The model gives a wholly missing group no zero burst.
     - Model self-test: the test of groups 3 and 4 lost fails.
   * - ``disabled_stream_errors``
     - C3
     - Each packet of a disabled stream counts a descriptor error.
     - Bench errors run: DESCRIPTOR_COUNT reads 5 where 1 is expected.
   * - ``model_disabled_stream_errors``
     - C3
     - The model counts the same errors.
     - Model self-test: the test of a disabled stream consumed silently fails.
   * - ``disable_waits_for_group_end``
     - C5
     - The engine enable reads 1 while a group is open, so a disable waits for
       the rest of the open group.
     - Bench disable run: two bursts of three, then 40,000 quiet cycles.

The check plants all 20 faults in 466 s of wall-clock time with
``signoff run signoff/tx_ifft.toml --only faults -j 6`` (commit 735b244), several
side by side on a loaded machine. Each of the 12 bench faults takes 99 to 172 s,
most of it the bench build of its patched RTL, and the longest are the C5, R6,
C3 and C2 faults at 162 to 172 s. The eight faults caught by a command take 12
to 23 s each.

Each half of the R8 fix was also undone alone, once, outside the faults
check. Either half alone fails the crs run and seven other runs of the bench.

At first no run caught ``ready_before_snapshot``. Every core reset in the
bench ended with the register port running, so a snapshot followed within a few
cycles, and the beats taken before it belonged to a packet that is dropped
either way. The resets run now ends with both domains in reset and the core
released first. No snapshot can cross while the register port is held, and
``s_axis_tready`` must stay low for the 200 cycles checked.

The R6 fault stops first at the RTL assertion. With assertions switched off,
the same run fails on its own checks as well: ERRORS lacks COMMIT_REFUSED, and
TWIDDLE_ADDRESS has advanced past the refused word.

The R7 fault keeps four lanes within the limit of 10 cycles, so only the
three-lane run of the throughput check sees it, and the sign-off bench, which
runs at the RTL's four lanes, passes. The R7 fix also keeps every bank channel
within about 100 um of the lanes. That is a floorplan rule judged by the routed
timing, and it has no fault.

C4 has no fault, because its fix is a rule for the level above. The block's
fresh burst at the next window is its ordinary core reset, which no change
brought in, and the bench resets run covers it.

Register map of release 1.2
===========================

Release 1.2 adds INFO.REVISION and STATUS.ERROR and stops both error counters
at 0xFFFF, as a metal-only ECO on the routed layout of release 1.1 (see the
specification's Error counters and status). The review of the request gave
findings V1 to V5, which follow with the tests of the patched copy that make
builds, as run at commit fd15ffe (sign-off's bench, coverage and mutants on the
ECO's configuration, the model's self-test, the register port's unit test and
the ECO's own checks). V4 and V5 concern the layout and are shown by the ECO
configuration's sign-off and the ECO's layout record, not by a test of the
function. Release 1.1's faults check does not run on the ECO's configuration,
so the fault column is empty. Since commit cd0d56e the change is part of the
RTL, bench and model, so these tests run on the project's own sources, and
``make signoff`` runs the LENGTH_COUNT check with the other own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 7 27 24 19 12 6

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Fault
     - Status
   * - V1
     - high
     - An ERRORS bit set again at every status while its counter reads 0xFFFF.
       The status crosses every 3 to 4 ``reg_clk`` cycles, so a write of 1
       would be undone within about one register access, STATUS.ERROR would
       stay 1 until a core reset, and the first status after a register reset
       would set a bit.
     - No such rule. The counter stops at 0xFFFF and the existing rule, a bit
       set when the counter changes, sets it once on the way there.
     - Bench saturation run: the bit and STATUS.ERROR stay 0 over eight reads
       after clearing at 0xFFFF, after later errors and after a register reset;
       ``make check-length-saturation`` for LENGTH. Seen to fail with the rule
       put into a copy of the patched RTL, as does the register port's unit
       test (its fault ``bit set again at the limit``).
     - None
     - passes
   * - V2
     - high
     - Every bench run checks that INFO bits above LANES read 0, and the model
       wraps both counters, so REVISION and the stop at 0xFFFF fail all
       eleven runs of the patched RTL.
     - The bench patch amends the INFO check and the model, lists each amended
       check, and each new check is seen to fail on release 1.1's RTL.
     - Sign-off's bench on the patched copy, every run; the model's
       self-test there.
     - None
     - passes
   * - V3
     - medium
     - The sign-off bench allows twelve runs under 40 s together, eleven take
       29.8 s, and LENGTH_COUNT needs about six million cycles to reach 0xFFFF.
     - Register checks folded into the existing runs and one new run, where
       one-beat malformed packets take DESCRIPTOR_COUNT to 0xFFFF. LENGTH_COUNT
       has an own check that the ECO's sign-off calls.
     - Sign-off's bench: twelve runs in 30.4 s, where release 1.1's eleven
       took 29.3 s on the same machine; ``make check-length-saturation``.
     - None
     - passes
   * - V4
     - high
     - An incremental ECO route moves neighbouring nets and clock trunks.
     - The nets that stay are held as special wires, the changed nets are
       spliced in, the goal counts the nets routed again, and skew and hold at
       FF are compared before and after.
     - Sign-off of the ECO's configuration: frozen check with V5 to M9 held
       passes, 44 nets rerouted against a goal of 44, clock tree unchanged;
       register arrivals within 0.4 ps and FF hold unchanged (eco_layout).
     - None
     - layout
   * - V5
     - high
     - A fallback to new cells or spare flops breaks the freeze of the base
       layers and full scan.
     - All three changes are combinational and use no spare flop. A timing miss
       follows the specification's route for a missed target.
     - 19 spare gates, none a flop; 0 cells added, removed, moved or resized
       (frozen figures and goals); setup and hold met at every corner, so no
       missed target (eco_layout).
     - None
     - layout

The table below gives each new field and each case at the limit with the
tests that cover it. DESCRIPTOR_COUNT reaches 0xFFFF in the bench's saturation run, through 65,535 one-beat malformed
packets. LENGTH_COUNT reaches it in ``make check-length-saturation``, through
65,535 parts sent as their descriptor alone, about six million cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 35 42 8

   * - No.
     - Case
     - Covered by
     - Status
   * - L1
     - INFO.REVISION reads 1, and INFO bits 31:8 read 0.
     - Every bench run, after the first reset and after each register reset.
     - passes
   * - L2
     - STATUS.ERROR is 1 exactly while a bit of ERRORS is set.
     - Bench errors run after each piece and after clearing; twiddle run on
       COMMIT_REFUSED; resets run on CORE_IN_RESET, with the core in reset;
       every run after the table load; the unit test with both counter bits
       set.
     - passes
   * - L3
     - The error that takes a counter from 0xFFFE to 0xFFFF sets its bit, and
       STATUS.ERROR, once more.
     - Bench saturation run (DESCRIPTOR); the length check (LENGTH); the
       register port's unit test (both).
     - passes
   * - L4
     - The error after it leaves the counter at 0xFFFF and sets no bit.
     - Bench saturation run, after one error and after 300 more; the length
       check, after one and after 48 more; the unit test, after three and two.
     - passes
   * - L5
     - A write of 1 to ERRORS after the counter has stopped clears the bit,
       which stays clear over later statuses, and STATUS.ERROR falls with it.
     - Bench saturation run and the length check, eight reads of ERRORS and
       STATUS each.
     - passes
   * - L6
     - A register reset while a counter reads 0xFFFF: ERRORS reads 0, the
       counter reads 0xFFFF once the first status has crossed, and that status
       sets no bit. Later errors set none either.
     - Bench saturation run, with five errors after a new enable; the length
       check.
     - passes
   * - L7
     - A core reset while a counter reads 0xFFFF returns both counters to 0,
       the first status after it sets no bit, and the next error counts 1 and
       sets the bit.
     - Bench saturation run; the length check (without the next error).
     - passes
   * - L8
     - The first status after either reset, with the counters at 0, sets no
       bit.
     - Bench resets run: ERRORS and STATUS.ERROR after each register reset, and
       after the first two core resets no bit but CORE_IN_RESET.
     - passes

Each check was seen to fail on release 1.1's RTL with the bench patch applied.
The INFO check failed every run, and the STATUS.ERROR check the errors, resets,
twiddle and saturation runs. With the RTL patch applied but the counters
wrapping, the saturation run failed with DESCRIPTOR_COUNT reading 0 after the
error past 0xFFFF, and the length check with LENGTH_COUNT reading 0x0000. The
messages are in the run record "Release 1.2 ECO: function".

Release 1.3: the 1.25 GHz speed grade
=====================================

Release 1.3 runs the core clock at 800 ps. Its RTL changes were reviewed before
they were written, against the requirements and the changed specification
alone, by working concrete cases through them. The review found no fault in
the pipeline itself, and the faults below in the specification around it, each
fixed before the RTL was written. The status column names the run that shows each row.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 26 24 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - Y1
     - medium
     - The interface description still gave ``clk`` as 1.125 GHz and the
       stream budgets as 355 and 400 ps of 889 ps. A DFE output path of 430 ps
       inside the block meets 889 ps and misses 800 ps, so a reader of the
       interface would allow it.
     - The interface gives 1.25 GHz, 355 and 400 ps of 800 ps, and says that
       the budgets keep their time from 1.2.
     - Sign-off's port budgets (sdc, slack) at 800 ps.
     - passes: sign-off's sdc, slack and clocks at 800 ps, release run of 101bd03
   * - Y2
     - medium
     - The floorplan section still put all of the 3% static drop in this
       level, against the 1.30% share. A grid signed off at 2.0% would give
       3.7% with the level above's 1.70%.
     - The floorplan section gives 1.30% to the block and 1.70% to the level
       above.
     - Sign-off goal ``ir_drop_pct`` at most 1.3; own check of the drop at the
       faster macro power.
     - passes: goal ``ir_drop_pct`` 1.02%, own check 1.028%, release run of 101bd03
   * - Y3
     - low
     - The summation pipeline table had no LTE rows; with a one-register read
       path and the LTE read two cycles after the NR read, beat n's NR samples
       would meet beat n + 1's LTE samples.
     - The table gives the LTE request at edge 3 and its data registered at
       edge 5, three cycles after the NR request, beside the rotators' results.
     - Every bench run, bit-exact against the model.
     - passes
   * - Y4
     - low
     - The interface said that ``m_axis_tready`` drives one register, while
       the read pointer copies make it ten.
     - The interface names the read pointer and its nine copies beside the DFE
       pins, and no stall enable.
     - Sign-off's port budget on ``m_axis_tready`` (400 ps at 800 ps).
     - passes: sign-off's port budgets at 800 ps, release run of 101bd03
   * - Y5
     - low
     - The outline stays frozen while the RTL gains about 1,300 flops, so the
       starting utilization rises above 46% and the floorplan check fails.
     - Starting utilization of 1.3 measured (47.33% in the frozen core), stated
       in the floorplan section, and the check held to at most 48%; its
       self-test fails on a ceiling of 40%.
     - ``make check-floorplan`` and ``make check-floorplan-test`` in CI.
     - passes: 47.33% at the start, ``make check-floorplan`` in CI of 214df58
   * - Y6
     - low
     - The spare paragraph gave 675 cells for 50 groups whose listed cells
       add up to 625 without the tie cells.
     - The paragraph counts each group's 13 cells with its tie cell, and the
       five new unit groups: 740 cells in 55 groups.
     - The placement stage's spare cell count.
     - passes: 740 cells in 55 groups in the placement log, release run of 101bd03
   * - Y7
     - low
     - "Every flop is on a scan chain" contradicted the 25 spare flops that no
       chain holds.
     - The specification says every functional flop, and names the spare
       flops as the only others.
     - Own scan check (chains against the placed database).
     - passes: 12,407 functional flops on 16 chains, own scan check, release run of 101bd03

The cases worked that showed no fault: a burst with the DFE always ready and
with ``m_axis_tready`` toggling; the queue's credits at 0 and 7; the 30 kHz
symbol change at beat 139 or 137; a core reset asserted and released against
a transfer on each stream, a first synchronizer stage that resolves late, and
a reset held exactly four cycles; the read pointer copies after reset and after
a transfer; the port budgets, the -45 ps minimum output delay and the crossing
bounds at 800 ps; the throughput limits in cycles (about 3,342 at four lanes
and 4,287 at three, against 3,500 and 4,667, and at most about 69,300 per
window); bank read to bank write at 8 and 9 edges; the macro power at the faster
clock. The review could not compute the synchronizers' MTBF at 1.25 GHz, since
the documents give no settling constants; the core reset gains a stage.

Findings of the speed grade's request and of the reading of release 1.2
-----------------------------------------------------------------------

The request's own review (X) and a reading of release 1.2's records (W) gave
these findings.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 26 24 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - X1
     - medium
     - At 800 ps the logic's power rises, and with 1.2's grid the block's drop
       would reach about 1.40 to 1.44%; with the 1.70% that the integration
       notes leave the level above, the rail would reach 3.1%.
     - The block keeps 1.2's share: goal ``ir_drop_pct`` at most 1.3 in the
       configuration, and M7 straps every 10.8 um instead of 21.6 um.
     - Sign-off's goals and ir checks; the ir_drop run record.
     - passes: 1.02%, release run of 101bd03
   * - X2
     - medium
     - Sign-off's macro power is locked at full rate for 1.125 GHz (3 and 5
       mW), so its drop at 800 ps counts 20 mW where 22.2 mW is due.
     - Own check ``check-ir-scaled`` solves the grid with 3.33 mW per 256x128
       and 5.56 mW for the 256x256 and holds it to 1.30%; its self-test fails
       on ten times the macro power and on an unreadable power line.
     - ``make signoff`` own checks.
     - passes: 1.028%, release run of 101bd03
   * - X3
     - low
     - The SDC gave the scan pairs 40% of the ``clk`` period, 320 ps at 800 ps,
       while the configuration and the integration notes promise 355.6 ps.
     - The scan pairs on ``clk`` keep 355.6 ps in the functional mode.
     - Sign-off's sdc and slack; the boundary SDC per mode; the integration
       top's scan rows.
     - passes: release run of 101bd03; +28.2 ps budget left on the scan inputs
       at the integration top at SS
   * - X4
     - medium
     - The worst DFE outputs and ``s_axis_tready`` start at the core reset
       synchronizer on the west edge, and the data bits at the skid buffer's
       read pointer driving 257 multiplexers; a registered output would gate
       the reset a cycle late.
     - The core reset passes one more register in two copies, the south one
       gating the stream ports' skid buffers: assertion immediate, release one
       cycle later on both; the read pointer is copied per 32-bit slice.
     - Own reset-X check on RTL and netlist; the bench's reset runs; sign-off's
       crossings and slack at 800 ps.
     - passes: release run of 101bd03
   * - W1
     - low
     - Release 1.2's ECO removed every wire of each changed net and routed it
       again, so nine masks changed for 44 nets.
     - Kept in view for the next metal-only change; the ECO stages stay the
       block's ECO flow, starting from 1.3's final DEF.
     - The ECO stages and their start sha256; the eco_layout run record.
     - open: no ECO on 1.3 yet
   * - W2
     - medium
     - Release 1.2's spare grid lay 45 to 70 um from the register port and the
       counters, and took the counters' setup slack at SS from +266 to +79 ps.
     - Five spare groups beside the register port (2), the status counters (2)
       and the sequencer (1), besides the grid.
     - The placement log's spare groups.
     - passes: groups 50 to 54 placed beside their units, release run of
       101bd03
   * - W3
     - medium
     - 1.2's shipped configuration planted none of the review findings' faults.
     - The configuration that signs off 1.3 plants the 20 faults.
     - Sign-off's faults check.
     - passes: 20 of 20, release run of 101bd03
   * - W4
     - low
     - 1.2's spare-gate list was derived with scripts that were not kept.
     - The next ECO keeps its derivation or states its steps in its record;
       1.2's equivalence proof stands for its list.
     - The eco_layout run record.
     - open: applies to the next ECO
   * - W5
     - low
     - The 1.2 release notes said that no more than 45 changed nets are
       rerouted, while the goal and record give 44.
     - Corrected in the release notes.
     - Release notes, Release 1.2, How it is built.
     - fixed
   * - W6
     - low
     - The models read the register port's inputs 9.1 ps pessimistic against a
       10 ps bound at the integration top.
     - Kept in the integration record of each release. Traced on 1.3: the
       models carried the router's reading of gate inputs that share a net as
       switching together, which the sign-off timer and the level above's
       timer do not count; the views are now timed as sign-off times the
       block (tools/README.rst, section "Timing of the hand-off views").
     - ``make integration``; the integration notes, section "Release 1.3".
     - fixed: 0.23 ps on 1.3's register port inputs and at most 0.97 ps on any
       compared check, release run of 40d3444 (8.90 ps and a failing 11.24 ps
       on two deframer inputs at 101bd03)

Release 2.0: the compact derivative
===================================

Release 2.0 is 1.3's function, RTL, ports, clocks, modes and pin order in a die
of at most 37,700 um\ :sup:`2` for a smaller slot at the level above. Its request
was reviewed against the requirements, the locked limits, sign-off's rules for
goals and release runs, the specification, the floorplan and grid settings,
the own checks' self-tests and 1.3's sign-off report before work began (T).
A reading of 1.3's records and of a clean-checkout release run of 81d378d gave
the findings Z. The RTL did not change. The status column gives the result of
the release run of 6b8e3e1, or of the run record that it names.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 26 24 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - Z1
     - medium
     - The router times gate inputs on one net as switching together, the
       sign-off timer each on its own, and 1.3's deframer input hold read up
       to 11.55 ps apart at SS. The netlist held 5,339 gates with two inputs on
       one net (5,408 from synthesis), spare cells left out.
     - Synthesis writes each such gate again as the cell of its reduced
       function, or as two cells with the net factored out (0 left, 0.65% more
       cell area); the equivalence proof covers it. An own check compares the
       router's two readings of every port check on the hand-off netlist.
     - ``make equiv-synth``, sign-off's equiv; ``make check-port-readings``
       and its self-test; run record joined_inputs.
     - passes: 82 differences over 1 ps remain, each listed with its cause
       (a register's output and its inverse on one gate), largest 8.36 ps
       on a DFE output; the deframer inputs agree within 1 ps
   * - Z2
     - low
     - The memory paths' margin on the typical-only view was 1.1's, at 889 ps.
     - ``make report-memory-paths`` run on 1.3's and 2.0's final layouts.
     - Run record memory_paths_13.
     - done: setup at SS up to 2.212 (1.3) and 2.263 (2.0) times the typical
       delays, writes hold at FF up to 1.754 and 1.671 times the typical
       check, both on bank 0
   * - Z3
     - low
     - The clock gating share was 1.1's, and 1.3 added 1,318 flops.
     - Counted on 1.3 and 2.0.
     - Run record clock_gating.
     - done: 76.9% of flops on both (74.4% on 1.1)
   * - Z4
     - low
     - The README said that the commits after 40d3444 change documents only,
       while 81d378d rewrote the hold buffer report.
     - The README lists what each commit after a release commit changes.
     - README, Status.
     - fixed
   * - Z5
     - low
     - 687 output hold buffers of 1.3 were said to sit in front of the egress
       multiplexers, untraced.
     - Traced on 1.3's layout: 492 sit between the multiplexer and the port
       buffer, and 195 in front of the multiplexers on the 17 to 45 ports of
       slice 7 whose setup could not pay for padding at the port.
     - Run record output_hold_side.
     - done: 2.0 puts 47 between multiplexer and port buffer and 32 in front
       of the multiplexers on 16 ports
   * - Z6
     - low
     - Mutant survivor 98 was called unreachable on a proof that the
       repository did not hold.
     - ``make check-ingress-records``: k-induction on the ingress with free
       inputs that no granted LTE record closes its group.
     - The check and its self-test (two counterexamples, one undecided proof);
       CI runs both.
     - passes: depth 16, about 15 s
   * - T1
     - high
     - The fallback outline could never meet a release that asks for SIGNOFF
       PASS, a second goal on ``die_area_um2`` would share the locked goal's
       item name, and "miss" and the fallback's steps were undefined.
     - A goal on a figure of its own (``slot_die_area_um2``); a miss defined by
       overflow after repair or routed slack below 0 after repair and ECO; the
       fallback in 2% steps at 2:1 up to 44,375 um\ :sup:`2`, released as SIGNOFF
       OPEN on that row alone.
     - Sign-off's goals check.
     - passes: the target outline closes, so no fallback was needed
   * - T2
     - medium
     - The request's outline numbers contradicted each other (a 268 x 134 core
       with 2.16 um margins does not fit 37,700 um\ :sup:`2` at 2:1, and the
       macro row counted 1.3's spacing as macros).
     - One outline on the grid: core 267.84 x 133.92 um, die 272.16 x 138.24 um
       (37,623 um\ :sup:`2`); the row as 116.85 um of macros plus spacing that the
       floorplan chooses.
     - Specification, Floorplan; the floorplan check; sign-off's goals.
     - passes
   * - T3
     - medium
     - The narrower core holds fewer M9 supply pin straps, while the abstract's
       and the integration top's self-tests expected 28 and 14 pin shapes by
       typed number.
     - The self-tests take the count from the abstract; the integration notes
       give the new pins and restate the drop split for them.
     - ``make checks-selftest``, ``make selftest-integration``.
     - passes: 26 pins, 13 a net
   * - T4
     - medium
     - The release commit must hold its own final DEF sha256 and record
       figures, which only a build gives.
     - A record run on a clean checkout of a candidate commit, a commit that
       pins its final DEF sha256 and runs/signoff.csv, then the release run on
       a clean checkout of that commit; later commits touch doc/, README.md
       and runs/ only.
     - Release notes, Release 2.0.
     - passes
   * - T5
     - low
     - Z5's buffers belong to 1.3's layout, Z1's count would sweep in the 385
       tied-low spare gates, and no check measured the two readings' agreement.
     - Z5 traced on 1.3's layout first, spares left out of Z1's count, and the
       port readings check with its self-test.
     - Run records output_hold_side and joined_inputs.
     - passes

Release 2.1: commit readiness in metal only
===========================================

Release 2.1 adds STATUS.COMMIT_READY and raises INFO.REVISION to 2, as a
metal-only ECO on release 2.0's routed layout with its own sign-off
configuration. The request was reviewed against the requirements, the
register port's RTL, release 1.2's ECO, the make files, the spare cells, the
faults and sign-off's rules for the frozen check and DRC before work began
(P). A reading of release 2.0's records and of a clean-checkout release run
of f0c6580 gave the findings Q. The status column gives the result of the
release run of 98da44e, or of the run record that it names.

The table below gives each case of the new bit at the limit with the tests
that cover it. The bench runs on the patched copy of the RTL and bench, and
each new check was seen to fail on release 2.0's RTL or on a fault of the new
logic (run record "Release 2.1 ECO: function").

.. list-table::
   :header-rows: 1
   :widths: 5 35 42 8

   * - No.
     - Case
     - Covered by
     - Status
   * - K1
     - INFO.REVISION reads 2, and INFO bits 31:8 read 0.
     - Every bench run; the register port's unit test; the model.
     - passes
   * - K2
     - COMMIT_READY is IDLE and CORE_READY with ENGINE_ENABLE at 0, and STATUS
       bits 31:4 read 0, in every read of STATUS.
     - Every bench run, at every STATUS read; the unit test, at every STATUS
       read; the model.
     - passes
   * - K3
     - After a register reset, STATUS reads 0 until the first status has
       crossed, and COMMIT_READY with it.
     - Bench saturation run; the unit test's register reset rounds.
     - passes
   * - K4
     - In a core reset COMMIT_READY reads 0 while IDLE still reads 1, and it
       stays 0 after the reset until CORE_READY.
     - Bench resets run; the unit test; the model.
     - passes
   * - K5
     - ENGINE_ENABLE written 1 and then 0 within one status crossing.
     - Bench twiddle run, two pulses; the unit test, 12 pulses over every
       phase of the handshake.
     - passes
   * - K6
     - While the engine drains after a disable, the bit reads 0 until IDLE.
     - Bench disable run, 100 reads; the unit test; the model.
     - passes
   * - K7
     - A CONTROL write between reading the bit at 1 and the commit gets the
       commit refused once the enable has reached the core.
     - Bench twiddle run; the unit test, 12 commits; the model.
     - passes
   * - K8
     - A core reset between reading the bit at 1 and the commit ends the commit
       with CORE_IN_RESET and leaves the table and TWIDDLE_ADDRESS as they were.
     - Bench resets run; the model.
     - passes
   * - K9
     - A commit raised in the access right after ENGINE_ENABLE is written 1 can
       meet the enable in the same ``clk`` cycle and is then carried out, as in
       every earlier release; the engine has not read the table yet then.
     - Stated in the specification (Commit readiness) and the interface
       description; the bench accepts either outcome for that commit, and the
       unit test saw 2 of 6 such commits carried out on every seed.
     - stated

Findings of the request's review and of the reading of release 2.0
-------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 26 24 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - P1
     - medium
     - Clean-ups that share the Liberty list with flow/setup.tcl or rename
       ``frozen_core`` in flow/settings.tcl change inputs of every layout
       stage, so ``make signoff`` would rebuild 2.0 with a changed flow, with
       the sha256 check as the only guard.
     - Clean-ups limited to checks/ and integration/; the flow-side ones stay
       open for the next layout that moves cells.
     - ``make eco-start`` rebuilds 2.0's final DEF to its sha256 in the
       release run.
     - passes
   * - P2
     - high
     - The review faults patch rtl/ and the models, while the ECO's bench runs
       on a patched copy, so an included fault never reaches it; a fault that
       shifts reg_port.sv's lines makes the RTL patch fail to apply, a crash
       and no catch.
     - The ECO's configuration plants the 20 faults with entries of its own
       whose build remakes the patched copy; ``config_sent_on_write`` moves
       reg_port.sv's lines, so its build plants the same patch in the copy.
     - Sign-off's faults check on the ECO's configuration.
     - passes: 20 of 20 caught
   * - P3
     - medium
     - The spare groups have a tie-low cell only, so a gate used below its
       width takes two inputs on one net, which gives an unlisted port readings
       difference.
     - Unused inputs stay on the tie-low net, one a gate; a constant 1 comes
       from a spare inverter on it.
     - The patch stage stops on a gate with one net on two inputs;
       ``make check-port-readings`` on the 2.1 views.
     - passes: 85 differences, each of a listed cause
   * - P4
     - medium
     - Sign-off's DRC checks 79 of 392 windows in a draw, so the windows with
       changed shapes, cut ends of kept wires among them, may never be checked.
     - The record lists the five windows that hold changed shapes and the draw
       that checked each.
     - checks/drc_windows.py; run record eco_layout_21.
     - passes: 5 of 5 windows, 30 draws
   * - Q1
     - medium
     - The port readings list admits any difference on a listed port up to its
       bound, whatever its cause.
     - Each row names its cause, and a difference passes only where every gate
       with shared inputs on its path has that cause; a self-test of another
       cause on a listed port.
     - ``make check-port-readings``, ``make selftest-port-readings``; run record
       port_readings_causes.
     - passes: 69 register-inverse and 13 gate-inverse on 2.0
   * - Q2
     - medium
     - Hold at FF fell to +12.7 ps and skew rose to 21.9 ps in the denser
       core; a change that adds clock loads or moves clock wires takes from
       both.
     - No spare flop and a frozen clock tree; both read before and after.
     - Sign-off's slack and clocks checks; the frozen check's clock_tree item;
       run record eco_layout_21.
     - passes: hold at FF +12.7 ps and skew 21.9 ps before and after
   * - Q3
     - low
     - Each of 2.0's six floorplan trials ran one seed at one thread count.
     - Kept open for the next layout that moves cells; 2.1 moves none.
     - README, open points.
     - open
   * - Q4
     - low
     - Scripts that a hand-off reader reads repeat themselves: the Liberty
       reading, the supply pin count, a netlist parser, and the port readings
       script traces each port twice.
     - One Liberty reading for the checks, one pin shape count, one netlist
       instance parser, each gate traced once; the flow's Liberty list and
       ``frozen_core`` stay (P1).
     - The checks and self-tests before and after, with the same verdicts; run
       record port_readings_causes.
     - passes
   * - Q5
     - low
     - The 2.0 DRC record says four draws passed but not how many windows they
       cover together.
     - Count the union from sign-off's window clips.
     - checks/drc_windows.py; the 2.0 release record.
     - done: 178 of 392

Release 2.1.1: repairs of 2.1
=============================

Release 2.1.1 repairs two faults of 2.1 that show at the ports: a disable that
never completes when the deframer stops inside a packet of an open group, and
the pass assertions, which fired after a legal core reset shorter than the
pass pipeline. Row C5 above now covers the stop inside a packet. The reading
of 2.1's release records gave the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 26 24 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - N1
     - medium
     - Two commits after 2.1's release commit changed ECO scripts, so a clean
       checkout of the branch head was not the release's source until a
       rebuild showed the same final DEF.
     - Code lands before the record run; the commits after the release commit
       touch documents and run records only, and the release notes list them.
     - Release notes, Release 2.1.1.
     - done
   * - N2
     - low
     - In 2.1's second make, eco/eco.mk and flow/flow.mk both gave rules for
       the ECO's final database, GDS and picture, so the recipe that ran
       depended on the include order.
     - eco/eco.mk is no longer included; one rule builds each view.
     - make reads the project's files with no warning of an overridden
       recipe.
     - done
   * - N3
     - low
     - checks/drc_windows.py, whose window mapping is inferred from sign-off's
       clips, was not described in the checks notes.
     - Described in the checks notes, section DRC windows drawn, with the
       inference stated.
     - checks/README.rst.
     - done
   * - N4
     - low
     - 2.1's ECO route started a new branch at the net's nearest pin, not its
       nearest wire, up to 20.7 um more wire a branch.
     - Kept open for the next metal-only change; 2.1.1 is routed anew.
     - README, open points of 2.1.
     - open
