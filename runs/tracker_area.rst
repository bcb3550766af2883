Tracker top: cell count at first synthesis and TRACKED_PATHS
============================================================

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
