Lane partition: first synthesis and placement
=============================================

The lane was taken through synthesis, scan replacement, floorplan, power grid and placement with the full RTL
(132 alignment counters, eight-entry FIFO, eight-block deskew buffer) at 941.18 ps, with slow and fast corners
loaded from the first run. Stage times are for eight threads.

The first synthesis gave 19,365 cells, 3,995 of them flops. That is below the 22,000-cell estimate because the
FIFO and deskew storage are written through 16 clock gates instead of load multiplexers, which saves about 2,460
multiplexer cells. Nothing was added or removed to approach the estimate.

The outline follows from the scan-inserted cell area at 58%::

    synthesized cell area       2578.0 um2
    scan swap growth             289.0 um2 (3965 flops, 30 synchronizer flops kept)
    core area at 58%           4943.2 um2
    die                     45.198 x 113.130 um

Placement closed setup at SS with ideal clocks, uncertainty and 5% derates, and scan flops and clock gates in
place::

    setup at SS    WNS      0.0 ps  TNS        0.0 ps  0 violating endpoints
    hold at FF     WNS     -0.1 ps  TNS       -0.2 ps  2 violating endpoints (ideal clocks, before repair)
    cells          18309 (3965 scan flops, 30 plain flops, 16 clock gates, 704 buffers, 0 macros)
    threshold      LVT 5485  RVT 9569  SLVT 3255 (SLVT 17.8% of standard cells)
    area           2830.4 um2 of cells and macros in 4943.4 um2 of core (57.3%)

No register path misses setup. The FIFO storage reaches the core-side read register in about 283 ps against its
940 ps crossing bound, and the PHY inputs have more than 1.6 ns of setup slack.

===================  ================  ==============
Stage                Runtime           Figure
===================  ================  ==============
synthesis            66 to 84 s        19,365 cells
floorplan and grid   112 to 187 s      45.198 x 113.130 um
global placement     156 to 324 s
placement            144 to 226 s      WNS 0.0 ps
===================  ================  ==============

Not judged here: hold with a built clock tree (the two FF misses above are before repair and ideal), routing,
parasitics. The placed lane's views (abstract LEF and a Liberty model for each corner, each written in a session
of its own from an SDC without set_driving_cell) feed the top.

Repeat on commit 7ba8513
------------------------

With the relock flag fix and synthesis without FSM recoding the lane gave 19,374 cells at synthesis and::

    setup at SS    WNS      0.0 ps  TNS        0.0 ps  0 violating endpoints
    hold at FF     WNS     -0.2 ps  TNS       -0.3 ps  2 violating endpoints (ideal clocks, before repair)
    cells          18310 (3965 scan flops, 30 plain flops, 16 clock gates, 710 buffers, 0 macros)
    threshold      LVT 5191  RVT 10334  SLVT 2785 (SLVT 15.2% of standard cells)
    area           2829.9 um2 of cells and macros in 4943.4 um2 of core (57.2%)

The worst register path keeps 210 ps (FIFO read valid into the deskew head registers, eight levels and three
buffers). The lane's shift SDC, read on this database, leaves nothing untimed.
