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
