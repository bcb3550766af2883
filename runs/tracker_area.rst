Tracker top: cell count at first synthesis, TRACKED_PATHS and the area pass
===========================================================================

The first synthesis of the top with every unit in place (lanes as black boxes, 64 tracked paths) gave::

    70839 1.65E+04 cells
    17793 5.19E+03   DFFHQNx1_ASAP7_75t_L

against the plan's 18,000 cells and the specification's ceiling of 36,000 (the synthesized netlist may hold 1.5
times that, 54,000 logic cells). Separate syntheses of the units showed where the cells were before the rework:

========================  ====================  ====================
Unit                      First version         After rework
========================  ====================  ====================
stream front (each of 4)  19,273 cells          5,940 cells
reassembly (each of 4)    14,141 cells          2,622 cells (record queue of 4)
capture formatter         16,248 cells          5,813 cells
========================  ====================  ====================

The front end had 16-entry header queues of 93-bit entries and a four-word input buffer with per-dword parse
entries. It now holds two input words, parses each header from its own word and keeps eight 86-bit queue
entries (line rate still gives no drops, queue peak 3 to 5). The reassembly units had an eight-slot read-ahead
buffer and buffered record headers. They now read ahead by two entries and the SRAM's own output word, and the
formatter builds the record header from the descriptor. These unit figures come from separate syntheses with
ABC mapping and no buffering, so they do not add up to the flow's total.

The first unit counts were taken before the rework had landed in the top, so the flow's count stayed near
71,000 while other changes (record queue of 8 to stop aborts with cap_tready high, a skid buffer on trig_ready,
the bonder's SYNC hold) added flops. With every change in and TRACKED_PATHS at 48 the flow gives::

    75127 1.71E+04 cells

Every legal setting of TRACKED_PATHS (48 to 128) leaves the top far above 18,000 cells, so 48, the setting
nearest the estimate, is taken. At 48 paths the tag registers and the match logic are about 1,200 cells smaller
than at 64 (unit synthesis). The top remains over the specification's ceiling: the header queues (2,752 flops),
the record descriptors (about 2,700 flops), the event queue (1,760 flops) and the lane bus capture registers
(about 1,250 flops) are required by the function as specified, and each holds one flop per bit. This stands as
an open item.

Area pass at 48 paths
---------------------

Each figure below is the flow's synthesis (``make tracker-synth``, ``synth_stat.txt``) of the tree of the commit
named, at ``TRACKED_PATHS`` 48. Logic cells are the cells less the buffers (``BUF*``) and ties (``TIE*``); the
synthesized netlist may hold 54,000 of them. Every commit passed the twelve runs of the top bench and the
four-state reset check (``scripts/xcheck.sh``).

========  ==========================================================  ======  ===========  ======
Commit    Change                                                      Cells   Logic cells  Flops
========  ==========================================================  ======  ===========  ======
8d48c53   before the pass                                             75,050  68,847       18,907
31e7d1d   word taken from the lane bus (the bonder keeps only the     70,913  65,284       17,175
          control bits), extractor slots behind clock gates, memory
          data masked from the beat register
5a182fa   header queues as rings of clock-gated slots with an and-or  61,740  57,159       17,207
          read multiplexer instead of shifting slots
ecfc895   extractor offers its queue entry in the cycle of its step,  61,095  56,487       16,835
          the queue loads it into its free slot
bb0a3b2   extractor holds one word and reads the next one on the      57,612  52,803       15,607
          lane bus
76d31f4   reassembly queues read on one-hot copies of their read      54,282  49,568       15,691
          indices instead of by binary index
========  ==========================================================  ======  ===========  ======

The biggest single step is the header queue. Its shifting slots needed a three-input select in front of every
flop, whose selects fan out to 688 flops per queue, and the flow's mapping for speed duplicated and buffered that
logic: the ring saved 9,173 cells where a unit synthesis had promised about 1,000 per queue. The reassembly's
binary-indexed reads behaved alike: one-hot copies of four read indices, 84 flops in all, saved 3,330 cells where
the unit synthesis showed 339 per unit. The same step is not a rule, though: a tree that differed from 76d31f4 by
a one-hot copy of the capture formatter's fill offset (driving its rotation) and of the counter read index gave
54,921 cells, 639 more, and was not taken.

The places of the remaining cells were taken from one synthesis of the tree of 5a182fa with the flow's script and
settings, the hierarchy kept (``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``, outside the repository's
flow settings). The kept hierarchy costs buffers at every unit boundary and blocks optimization across them, so
its total is 67,665 cells against the flat 61,740, and the figures below are for comparison only.

==========================  ============  =====  ================================================
Unit (5a182fa, hierarchy)   Cells         Flops  Most of it
==========================  ============  =====  ================================================
reassembly, each of 4       4,747-4,795   1,267  record and fragment queues, entry buffer, their
                                                 read multiplexers
header extractor, each      4,090-4,094   881    word slots, window, cursor; CRC-16 415 and HEC 60
                                                 more
capture formatter           7,167         1,071  piece rotation, accumulator, skid and pin
                                                 registers
configuration               5,117         966    twenty 32-bit saturating counters, read-back
trigger formatter           4,121         2,020  16 x 110 event queue and its read multiplexer
tag match                   3,550         961    48 x 19 tags, compares, group picks
header queue, each of 4     1,442         708
state pipeline              1,972         565
==========================  ============  =====  ================================================

The time stamp was also looked at as a field to narrow, since it takes 48 of the 86 bits of a header queue entry
and is carried through the arbiter and the state pipeline. It cannot be cut to low bits and rebuilt from a
counter, because its age is not bounded: a header waiting at dword 7 for its value dword keeps the time of its
word across a bond loss of any length, records wait on ``cap_tready`` and events on ``trig_ready`` for as long as
the port stalls.

At bb0a3b2 the top bench gives ``packets_per_kcycle`` 1000, ``line_rate_drops`` 0, 0 aborts in
``+test=capture_rate`` with 803 beats per 1,000 cycles (802 before), and every run passes. The bench's search for
the order of the live configuration accesses in ``+test=config_traffic`` needed 217,259 steps on stream 0 there,
against 86,923 on ecfc895, because the extractor now takes a word only when it has finished the one before, which
moves headers a few cycles later against the accesses. Its cap was raised from 200,000 to 2,000,000 steps (commit
718fd85), a run that reaches the cap still fails, and the search's step count stays a weakness of the bench.
``signoff run signoff/tracker.toml --only design,bench,mutants -j 3`` passed its design and bench groups on 5a182fa
and on bb0a3b2 (with the bench of 718fd85), and its mutants caught 29 of 30 and 18 of 20 on both, as before the
pass, with the same survivors. On 76d31f4 every bench run and the four-state reset check passed again, and the
same sign-off groups passed with 29 of 30 and 18 of 20 mutants caught and the same survivors (a
``clock_mux`` select inversion in the lanes, the restart handshake's ``again`` flag and the arbiter's
``header_grant`` held high).

With 49,568 logic cells on 76d31f4 the synthesized top is within the 54,000 that it may hold and just below
50,000, which leaves some room for the flow's growth. Placement and its timing have not been run on these
commits. The word
registers and window of the extractor now take the lane bus's data and time directly (see the specification,
*Lane port budgets*), so the next placement should confirm the lane input paths at SS.
