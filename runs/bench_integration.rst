Top-level bench against the integrated RTL
==========================================

The first build of the top-level bench against the integrated RTL passed only ``+test=stopped_clocks``. Ten of the
eleven failures had one signature, for example in ``+test=workload``::

    BENCH FAIL 3 final reads differ: address 0117 (op 1) reads 000000bc, expected 00000000;
    address 011f (op 1) reads 00000001, expected 00000000; lane 7 status 00000007, expected 00000005

so stream 3 counted 188 HEC errors and a bond loss, and lane 7 overflowed its FIFO.

A lane's ``blk_locked`` rises in the cycle its first SYNC reaches the deskew head, so the two lanes of a pair rise up
to the pair skew apart (here lane 6 at cycle 477 and lane 7 at 478). The bonder popped a locked lane whose partner
was not yet locked, which threw away lane 6's first SYNC. Lane 7 then waited with its SYNC at the head, its deskew
buffer filled and its FIFO overflowed, and lane 6's next SYNC bonded with lane 7's old one 16 blocks apart. The fix
keeps a lone locked lane's SYNC at its head for up to nine block times (63 core cycles, 127 at half rate) before it
is discarded, so nothing backs up when the partner never locks.

With that fix only ``+test=skew`` failed: a complete single-fragment packet was aborted with ``cap_tready`` high,
because four records were already waiting for the round-robin formatter. The record queue went from 4 to 8 entries.
The trigger port was also changed so that ``trig_ready`` is registered at its pin, with a skid register that keeps one
event per cycle.

================================  ========  ========
Run                               Before    After
================================  ========  ========
runs passing (of 12)              1         12
``packets_per_kcycle``            (fail)    1000
``line_rate_drops``               (fail)    0
``capture_beats_per_kcycle``      (fail)    802
================================  ========  ========

The twelve runs take about 12 s together after a build of about 70 s. Other seeds than the defaults were tried by
hand: ``+test=config_traffic`` with seeds 2, 4, 5 and 7 fails because the bench's search for the order of the live
configuration accesses gives up after 200,000 steps. This is a limit of the bench, traced on seed 2 to a tag write
whose effect the RTL applied as the interface states; it is listed as a weakness of the bench.

A later probe of the relock run, made while tests were added for the surviving mutants, showed ``blk_locked`` rising
again for about ten cycles after a fast relock and before any SYNC block: the descrambler's sync flag of the old lock
was kept until the first block of the new lock cleared it. The interface requires a SYNC since the lock. The lane now
clears the flag in the cycle its lock level falls (commit 8a32991), and both benches pass with the change. The top
bench still waits 100 cycles after a relock before it judges the lane status, so it does not yet check that window
cycle by cycle.

After the top's area pass (RTL of commit 7a676ac, bench of commit fab2c53 with the order search capped at 2,000,000
steps) the same seeds were run again by hand::

    +test=config_traffic +seed=2   BENCH FAIL 1 final reads differ: address 0200 (op 3) reads b99c7d75, expected b99c7d76
    +test=config_traffic +seed=4   BENCH FAIL 1 final reads differ: address 0200 (op 3) reads 9b546317, expected 9b546318
    +test=config_traffic +seed=5   BENCH FAIL 1 final reads differ: address 0200 (op 3) reads 1651edb8, expected 1651edb9
    +test=config_traffic +seed=7   BENCH FAIL ... no order of the 80 live accesses fits the outputs (search stopped after 2000000 steps)

Seeds 2, 4 and 5 now end in a concrete mismatch: the final read-back of path 0's credit word is one below the
model's. Whether the design loses one update on a path-state access that meets a packet on the same path, or the
bench's model counts one too many, is not diagnosed. It stands as an open miss: the default seed, which the
sign-off runs use, passes.

The same bench on the RTL from before the area pass (commit 3512fc1) gives the same credit-word mismatch for seeds
2 and 4 (seed 1 passes; seeds 5 and 7 stop in the order search), so the area pass did not bring it in.

The credit-word mismatch of ``config_traffic``: the bench's order search
------------------------------------------------------------------------

Diagnosis of the mismatch above on the RTL of commit 7a676ac (unchanged at commit aa8e71d), built with Verilator
5.046 as the bench group builds it (``--binary --timing``). Path 0's credit word was traced in the state
pipeline's update cycle (``credit_old`` and ``credit_new`` of ``u_state_pipeline`` for every slot on path 0) and,
next to it, in the bench's replay of the order that its search chose. The trace was a copy of the bench kept out
of the tree. Cycles are the bench's ``cycle`` count. The grant cycle is three cycles before the update cycle
(arbiter, slot register, match cycle).

Seed 2. Path 0 has credit check clear at that point (tag ``0x00028123``), so no record carries C.consumed.

=====  ===========================================================  ============  ============
Cycle  State pipeline, update cycle of path 0                       C (design)    C (model)
=====  ===========================================================  ============  ============
2089   data fragment, sequence ``0xCB4`` (stream 0 header 241)      ``B7AF65D9``  ``B7AF65D9``
2103   path-state write ``0x0200`` of ``B29C7D3B`` (tag ``0x6F``)
       accepted at the pins; data fragment ``0xCB5`` (header 244)
       granted in the same cycle
2106   data fragment ``0xCB5``: consumed ``0x5D9`` to ``0x5DA``     ``B7AF65DA``
2111   the write (granted in cycle 2108)                            ``B29C7D3B``
2114   response of the write
2120   data fragment ``0xCB7`` (header 246)                         ``B29C7D3C``  ``B29C7D3D``
2123   data fragment ``0xCB8`` (header 247)                         ``B29C7D3D``  ``B29C7D3E``
=====  ===========================================================  ============  ============

The search placed the write before header 243, ahead of fragment ``0xCB5``, so the model applied ``B29C7D3B``
and then counted ``0xCB5`` on top of it (``B29C7D3C``). The design granted ``0xCB5`` five cycles before the write
and the write overwrote its increment. From there the two stay one apart in C.consumed to the final read,
``B99C7D75`` against ``B99C7D76``. The next access to path 0's credit word after the write is the final
read-back; no trigger record, capture record or live response between them depends on which side of the
write ``0xCB5`` fell, so the search took the first place that fits, and that place is not the design's.

Seeds 4 and 5 have the same cause. Seed 4: the write of ``9B44B2EC`` (accepted at the pins in cycle 2228,
granted in 2233) follows fragment ``0x3AA`` (granted in 2226); the search put it before that fragment and placed
the later live read of ``9B5202F0`` one fragment early to match, so that read did not tell the two orders apart
either. Seed 5: the write of ``163E1D84`` (accepted in 2128, granted in 2133) follows the grant of ``0x4E9``
(granted in 2128) and fragment ``0x42B`` (granted in 2130); the search put it before both, and the grant's
record reads limit ``0x4E9`` in both orders.

Which side is wrong. *Hartberg-TRK tracker interface*, *Where requests meet*, *Path-state access and packets on
one path*: a path-state write takes one slot, granted ahead of any queued header; it is seen by every header
granted after it; the order is free among the headers that arrive around the time of the request; and the
result equals the state after some prefix of the packets on the path. In all three runs the headers at issue
were granted between two cycles before and two cycles after the request was accepted at the pins, and all
before the write's own slot. The design's final word is the state after the prefix that ends with them, so it
meets that paragraph. The bench's model broke it: it accepted an order that the outputs seen during the run
allow and never checked that order against the final read-back. The RTL is not changed.

The paragraph decides this case. It does not bound "around the time of the request", nor say at which port a
header "arrives". The bench reads it as the headers whose stream word reached the PHY from 300 cycles before the
request was accepted (``SETTLE_CYCLES``) to the cycle of its response.

Bench change (``tb/tracker_tb.sv``, ``run_scorer``): an order of a stream's live accesses fits only if, after
the stream's last header, the model also gives the final read-back of the credit and sequence words of the
paths whose tag names that stream both when the stream's scoring starts and after its last header
(``final_state_fits``). A miss there sends the search back to the earlier accesses, like any other miss, and the
reason is given when no order fits. Live tag writes keep a path on its stream in every run, so no later
stream changes those words.

Runs on the RTL of commit 7a676ac, ``+test=config_traffic`` with the seeds named, before and after the change:

========================  ====================================================  ===============================
Seeds                     Before (bench of commit aa8e71d)                      After (this change)
========================  ====================================================  ===============================
1, 3, 6, 8, 11, 12        pass                                                  pass
2, 4, 5                   path 0's credit word read back one below the model    pass (6.2, 7.5 and 46.1 s)
7, 9, 10                  the order search stops after 2,000,000 steps          the same
========================  ====================================================  ===============================

The twelve default runs with the change all pass in 17.8 s together (runs only, after a build of about 90 s),
with ``packets_per_kcycle`` 1000, ``line_rate_drops`` 0 and ``capture_beats_per_kcycle`` 803.

That the change does not hide a lost update was tried on one design fault made for the purpose in a copy of
``state_pipeline.sv`` outside the tree: ``forward_recent`` cleared for configuration slots, so a path-state read
right behind a header on the same path takes the word from before that header and the next header loses one
update. With both benches, ``config_traffic`` seeds 1, 4 and 5 fail (no order of the live accesses fits the
outputs); seeds 2, 3 and 6 give outputs identical to those of the unchanged RTL, so the fault is not reached
there. The fault is not kept as a case: the top bench has no way to swap a design file.

Still open: seeds 7, 9 and 10 stop in the order search at its 2,000,000-step cap, before and after the change,
so whether an order fits them is not known. A run of the same search capped at 40,000,000 steps was killed by
signal 9 after 240 to 285 s on each of the three seeds, with no result.

The order search was then rewritten (commit b21fea6). Writes try their latest places first and reads take their
first fitting place, a state that has already failed at the same access and header is not searched again, and a
limit of 20,000 places stays only as a guard on run time. Seeds 1 to 40 of ``config_traffic`` now all pass, in at
most 763 places and 0.36 s a run; seeds 7, 9 and 10 need 209, 158 and 280 places. With the forward-path fault above
made again in a copy, 13 of the 40 seeds fail, each after a search that ran to its end and found no fitting order
(at most 1,910 places). The top bench also reads lane status back to back after each slip, in place of the wait of
100 cycles, and requires one fall and one rise of ``blk_locked``, no locked read before the first SYNC slot that the
new lock can use has reached the pin, and a lock within two SYNC intervals of the cut; the lane bench checks the
specification's windows in every cycle. Restoring the relock flag fault of commit 8a32991 in a copy failed both.
