Line and branch coverage at both levels
=======================================

The sign-off tool's coverage check runs every bench run of a level with line and branch coverage on and asks for
90% of the RTL's lines and of its branches (both arms of each ``if`` and ``?:``, each case item), a module's
instances counted as one. Each level's figure comes from all of its runs together: the top bench alone for the
top; for the lane, the top bench (at ``dut.u_lane0``) and the lane bench. At a release only the design's own bench
counts, which for the lane is the top bench; the tool prints that figure as a note.

Commands::

  signoff run signoff/lane.toml --only coverage -j 3 --out build/cov/lane_final
  signoff run signoff/tracker.toml --only coverage -j 3 --out build/cov/tracker_final

Neither run's tree was committed as such. The first ran on commit 8d48c53 with only the coverage configuration
files added. The second ran on commit 8cb2537 (which widened the top's scan ports to 136 bits, changing no line or
branch that is counted) with the tests below added.

=======  ========  =====================  =====================  ============================================
Level    Run       Lines                  Branches               Design's own bench alone (lines, branches)
=======  ========  =====================  =====================  ============================================
lane     before    222 of 228 (97.4%)     102 of 106 (96.2%)     96.5%, 95.3%
lane     after     226 of 228 (99.1%)     104 of 106 (98.1%)     98.2%, 97.2%
tracker  before    1,172 of 1,197 (97.9%) 463 of 478 (96.9%)     (same bench)
tracker  after     1,188 of 1,193 (99.6%) 472 of 476 (99.2%)     (same bench)
=======  ========  =====================  =====================  ============================================

Both levels were above 90% before these tests. The top's totals fall by four lines and two branches after the
run because of the two exclusions below.

Tests added
-----------

Each test checks outcomes against the reference model or against a rule of the specification or the interface.

=============================  ====================  ============================================================
Test                           Run                   Stimulus and check
=============================  ====================  ============================================================
``stream_cuts.svh``            top ``directed``      An ordered set on one lane of stream 1 ends the bond inside a
                                                     stored fragment: a 31-dword packet cut after its first word,
                                                     the middle fragment of an open packet, and a header in dword
                                                     7 whose first payload dword never arrives. The next bond
                                                     starts with new data at dword 0 of its first word. The model
                                                     now completes a cut fragment with zeros before the loss's
                                                     abort (interface, *Streams*), and the records, the value 0 and
                                                     the abort count are checked against it. With the model's zero
                                                     fill removed the run fails on the first capture record.
``long_payloads.svh``          top ``directed``      A 200-byte PDF 1x packet whose payload holds valid headers,
                                                     and a 100-byte credit grant, both skipped past several stream
                                                     words; then 24 stream words of eight one-dword PDF 1x
                                                     packets, which put the extractor behind the arriving words so
                                                     that the bonder holds its pops. Nothing may be lost and no
                                                     lane may overflow.
``lane_overflow.svh``          top ``relock``        160 such words on stream 1: the FIFOs of lanes 2 and 3 fill,
                                                     both lanes must read ``sts_overflow`` set and stay locked, and
                                                     after a lane reset of both the flag must be clear and each lane
                                                     counts one more lock loss.
core reset of 150 ns           top ``core_reset``    The reset lasts longer than the 16 blocks that a lane holds,
                                                     with every lane clock running. The relocked lanes must read
                                                     no overflow, because the restart that core reset starts holds
                                                     the lane side from the reset on. The reset was 25 ns;
                                                     ``stopped_clocks`` still runs a 1 ns reset.
``restart_rounds.svh``         top ``directed``      Two lane settings writes, a bad limit of 1 and then the
                                                     default, the second 0 to 30 cycles after the first response,
                                                     so that it falls in every phase of the first handshake. Once
                                                     the lanes relock, every lane gets one data block with a bad
                                                     sync header, which must change nothing: no lock loss and no
                                                     bond loss beyond one per pair of writes.
straddling header packets      top ``gen2x2``        30% of the USB 3.2 header packets now start in the second half
                                                     of a stream word, so the framing dword waits for the next
                                                     word; records and times are checked against the model. CRC
                                                     errors now flip each bit of the CRC field in turn, and come
                                                     with 6% of the packets instead of 2%.
``overflow_check``             lane ``fifo``         No pops: no overflow within 12 block times, ``sts_overflow``
                                                     set after 32, still set after pops resume, 0 within 30 cycles
                                                     of ``ctl_restart`` and while the lane relocks.
``second_round_check``         lane ``settings``     Two ``ctl_restart`` pulses 1 to 40 cycles apart, with lock
                                                     counts 1 and then 16. No block may reach the bus within 110
                                                     cycles of the second pulse (block *n* + 2 + lock count).
=============================  ====================  ============================================================

No run was added, so ``designs/*.json`` and the sign-off configurations list the same runs as before. The top
bench already has the twelve runs that the tool allows.

Exclusions
----------

In ``signoff/tracker_coverage.toml``, each matching one point:

* ``header_extractor``, ``default:`` of the cursor-mode case: the mode is a two-bit code with three states, and
  every assignment names one of them, so no input leads to the fourth code.
* ``config_regs``, ``default:`` of the sequencer case: the state is a three-bit code with five states, and every
  assignment names one of them, so no input leads to codes 5 to 7.

``signoff/lane_coverage.toml`` has no exclusion.

Not reached
-----------

* ``clock_mux``, the ``scan_clk`` arm: ``scan_mode`` is an input, so this is not excluded, but no run drives
  shift mode.
* ``timestamp_counter``, the middle carry at both levels and the low carry at the top: they step after 2^32 and
  2^16 cycles. The top's runs are shorter than 65,536 cycles, and only the lane bench's ``sweep`` run (75,367
  cycles) is longer.
* ``config_regs``, the saturation of the capture-record counter, which needs 2^32 records.

Finding
-------

A stream of one-dword packets (eight headers in every stream word) takes one extractor step per header and one
more per word, which is slower than the words arrive. A burst of 24 such words is absorbed. A burst of 160 fills
the lane FIFOs, and the lost blocks leave each lane's descrambler out of step until its next SYNC, so the stream
carries undecodable blocks (counted as HEC errors) and may lose its bond. The specification states no throughput
for such packets; ``sts_overflow`` reports the loss.
