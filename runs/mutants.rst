Mutants at both levels
======================

The sign-off tool draws 30 mutants over all modules and 20 more in control logic, each one bit of one operator,
condition, constant or register in one instance of the RTL. The bars are 26 of 30 and 14 of 20.

The first runs, with the top-level bench alone, caught 22 of 30 at each level (the control draws passed). Most
survivors sat in one lane instance whose logic the bench never reached: a run counter of an alignment no lane used,
the lock logic of a lane that never lost lock, the clock-present timeout of a lane whose clock never paused. Since
each mutant changes one instance, a test must reach that instance.

Tests added for them:

- a lane-level bench (``tb/lane_tb.sv``) that sweeps all 132 alignments with exact loss and relock timing, sets
  the lock count and bad limit through ``ctl_*``, pauses ``lane_rclk`` for 30 to 34 core cycles around the
  clock-present threshold, reads the FIFO at the fastest pop rate and with long pauses, and saturates the
  lock-loss counter;
- in the top bench, a slip of every lane in the relock run, lane bit offsets spread so that lanes lock at high
  alignments, clock gaps just under and over the threshold, a pair with one lane never locking and one whose partner
  starts 400 cycles late, a header of one stream's tracked HopID sent on the other streams, and a data block whose
  payload reads sixteen 0x4B bytes.

=========  ================  ===============  ===============
Level      Bench             All (bar 26/30)  Control (bar 14/20)
=========  ================  ===============  ===============
lane       top bench alone   22 of 30         passed
lane       with lane bench   29 of 30         19 of 20
tracker    top bench, first  22 of 30         passed
tracker    top bench, now    29 of 30         18 of 20
lane       coverage tests    29 of 30         19 of 20
tracker    coverage tests    29 of 30         19 of 20
=========  ================  ===============  ===============

The rows before the last two come from the CI run of ``make test`` on commit 11d3f0c (517 s for the lane's mutants, 969 s for
the top's, beside the flow), and a second clean-clone run on commit 7ba8513 gave the same counts. Earlier runs on 99c99f7 (lane bench) and 04d7cfc (top bench) gave 29 of 30 and 18 of 20
at both levels. At a release only the design's own bench counts: the top bench alone catches 83.3% of the lane's
first draw and 80% of its control draw, so the lane bench's share would then be missing.

Survivors that remain, and why no short test reaches them:

- the scan clock input of a lane's core clock mux, inverted: functional mode never selects it;
- a FIFO write during a restart: the entry is rewritten before the core side can read it;
- the FIFO read register loaded every cycle: its value is used only in the cycle after a real read;
- the timestamp's middle carry without reset: it shows only if a reset hits when the count is 2^32 - 2;
- the arbiter's stream register loaded without a grant: no effect at the ports was found.

The restart's second round, when a cause arrives inside a lane's release window of about ten cycles, was a
survivor without a test. The lane bench's ``+test=settings`` now ends with two ``ctl_restart`` pulses 1 to 40
cycles apart, the first with a lock count of 1 and the second with 16, and fails if a block reaches the bus
within 110 cycles of the second pulse, which only the second lock count allows. Two hand-made copies of
``restart_handshake`` were run against it: one that drops a cause seen in the release phase, and one that does not
start the second round. Both fail ``+test=settings`` (a block 22 cycles after the second pulse), and both pass
``+test=sweep``.

The last two rows come from ``signoff run signoff/<level>.toml --only design,bench,mutants -j 3`` on a working tree
on commit 8cb2537 with the coverage tests of ``coverage.rst`` (lane 436 s and top 862 s for the mutants). At the
top the survivor left is the scan clock input of a lane's clock mux, and in the control draw the arbiter's stream
register. The control draw's survivor in lane 7's restart handshake (its second round lost in the release phase)
is now caught by ``tests/cases/restart_rounds.svh`` in the top bench. By the lane's own bench alone, the counts
stay at 83.3% and 80%.

An earlier run on the same tree, before the CRC errors of ``+test=gen2x2`` flipped each CRC bit in turn, caught 28
of 30 at the top: bit 3 of the CRC-16 syndrome in stream 1, stuck at 0, survived, because the random error bits
of that stream no longer included bit 3 after the header packets were allowed to straddle two words.

The lane's mutants by the top bench alone
------------------------------------------

Nine of the lane's mutants were caught only by the lane bench or survived: a run counter of alignment 26 whose
good header is inverted or whose run bit 1 is inverted, the run counter of alignment 117 that never counts up, the
lock threshold one above the lock count, a control header not counted as good at window offset 20, the deskew
buffer not flushed at a new lock, the lock-loss counter wrapping at 255, a FIFO write during a restart, and the
timestamp's middle carry without reset. ``tests/cases/lock_sweep.svh`` now runs at the end of ``+test=relock``,
through the top's ports and the lane settings register alone. It sets a lock count of 8 and a bad limit of 1,
sends control blocks on stream 0, and gives lane 0 a bad sync header at regular intervals with a one-bit slip at
each, so that each run of good headers sits at the next of the 132 alignments. Runs of 7 good headers at every
alignment must add no lock loss, runs of 8 must add exactly one loss each (132 in all), and runs of 9 at one
alignment must take the lock-loss count to 255 and hold it there, with ``sts_overflow`` clear at each check. The
nine mutants, and the same build with none, were each run once in ``+test=relock`` before the sign-off run, on
the lane netlist that the mutant run builds. The case takes ``+test=relock`` from 11,054 to 38,699 cycles (0.9 s
to 3.1 s), and the twelve runs of the top bench take 20.3 s together.

=========  ================  ===============  ===============
Level      Bench             All (bar 26/30)  Control (bar 14/20)
=========  ================  ===============  ===============
lane       top bench alone   29 of 30         19 of 20
=========  ================  ===============  ===============

From ``signoff run signoff/lane.toml --only design,bench,mutants -j 3`` on a working tree on commit 7dd2d6b with
this case (``rtl/``, ``tb/`` and ``tests/`` are the same at 6734674; bench 248 s, mutants 482 s, 8 min 5 s in
all): the notes give 96.7% and 95.0% by the design's own bench alone, and no mutant in ``mutants.csv`` is caught
by ``lane_tb``. All seven of the mutants above that the case reaches are caught by ``test=relock``. ``signoff
run signoff/tracker.toml --only design,bench -j 3`` on the same tree passes its 24 items (bench 120 s).

Two survivors remain, and no test through the top's ports reaches them:

- the FIFO write during a restart (``'!write_restart'`` stuck at 1): the extra write lands in the entry at the
  write pointer in the first cycle of the restart, which holds no unread block. The restart then clears the write
  pointer, and the read side loads its pointer from the cleared write pointer. Every entry is written again
  before the read side can reach it, so the written block never reaches an output;
- the timestamp's middle carry without reset: the carry register is still computed during reset from the segments
  that the reset clears, so after a reset of two or more cycles it reads 0 as before. It differs only after a
  one-cycle reset at the lane in the cycle in which the low and middle segments read 0xFFFE and 0xFFFF, 2^32 - 2
  cycles (about 4 s) after the last reset. No short run gets there, and the count cannot be loaded from the ports.

The two top survivors after the freeze
--------------------------------------

The whole sign-off run of T10 left two survivors at the top: the lane's core clock multiplexer with ``clk1``
inverted (all, survivor 29) and the arbiter's ``slot_stream`` loaded in every cycle instead of on a header grant
(control, survivor 111).

``clk1`` is ``scan_clk``, which the multiplexer selects only with ``scan_mode`` at 1, and no bench run had set it.
``tests/cases/scan_roots.svh`` now runs at the end of ``+test=directed``. It drives the pins itself, with the same
reset, line words, configuration requests and ready patterns twice: first in functional mode with ``scan_clk``'s
10 ns waveform on ``core_clk`` and on every ``lane_rclk``, then with ``scan_mode`` at 1, ``scan_en`` at 0 and
``scan_clk`` as the only running clock. Since ``scan_mode`` selects the clock roots and nothing else, both passes
must give the same outputs in every cycle after the reset. We compare the valid and ready pins always and the
data pins under their valid. With lane 0's multiplexer inverted by hand, the case failed 309 cycles after the
reset (a trigger record in the functional pass and none in the scan pass).

The case was later moved within the specified clocks (commit b21fea6): it runs in shift mode, with ``scan_mode``
and ``scan_en`` at 1 and ``scan_clk`` at 10 ns while ``core_clk`` and every ``lane_rclk`` run at their own periods.
No output may change except just after a rising edge of ``scan_clk``, and in the RTL, which has no chains, the eight
lanes are restarted together and must read alike in each of 32 consecutive cycles; where chains are present the
lanes' ``scan_out`` bits must agree after a flush. Lane 2's clock roots inverted in a copy (each of the two, and the
top's root) failed ``directed``, and gatesim passed 24 of 24 with the new case on T12's netlists. The paragraph
below describes the first version.

Note that both passes run outside the specified clocks. The functional pass runs ``lane_rclk`` at the core rate,
and the scan pass moves traffic with ``scan_en`` at 0, a capture cycle that the specification does not list
among its modes. On one clock each lane delivers a block every two cycles and the bonder pops a pair every
three, so the lanes overflow and much of the traffic is lost in both passes alike. Each pass moves 124
configuration responses, 12 trigger records and 21 capture beats through the pins. ``+test=directed`` grows from
42,851 to 53,365 cycles, against its watchdog of 60,000.

Survivor 111 is equivalent at the ports. A valid header slot always follows a cycle with ``header_grant`` at 1,
in which both versions load the same ``grant_stream``, so they differ only in idle and configuration slots. Every
reader of ``slot_stream`` (tag match, state pipeline, reassembly decisions, trigger formatter) ignores it in those
slots, which we read in the RTL and did not prove. ``formal/arbiter_stream.sh`` proves the arbiter part with
SymbiYosys (``abc pdr``): from a reset, on the same inputs, the control outputs are equal, the header payload is
equal in valid header slots and the configuration payload in valid configuration slots.

=========================================  ==========================================
``formal/arbiter_stream.sh`` argument      Result
=========================================  ==========================================
``stream`` (the mutant)                    ``DONE (PASS, rc=0)``, proved
``stale_stream`` (a bad input)             ``DONE (FAIL, rc=2)``, ``slot_stream`` at step 2
``round_robin`` (a bad input)              ``DONE (FAIL, rc=2)``, ``queue_pop`` at step 2
=========================================  ==========================================

=========  ========  ===============  ===============  ==================  ==================
Level      Run       All (bar 26/30)  Control (14/20)  Lines               Branches
=========  ========  ===============  ===============  ==================  ==================
top        before    29 of 30         19 of 20         99.58% (1189/1194)  99.16% (472/476)
top        after     30 of 30         19 of 20         99.58% (1189/1194)  99.37% (473/476)
=========  ========  ===============  ===============  ==================  ==================

"Before" is T10's whole sign-off run on commit 5562556; "after" is ``signoff run signoff/tracker.toml --only
lock,design,bench,coverage,mutants -j 2`` on a working tree of commit d9bc4b3 with the case (bench 24 of 24,
mutants 1,101 s). ``signoff run --only gatesim`` on T10's routed netlists with the case passed 24 of 24, and the
case's two passes there moved the same traffic as in RTL. The lane level's mutants were not run again.
