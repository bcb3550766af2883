# Scheduled clock offsets at SS (ps, negative is early), as in constraints/tracker_func.sdc
# | clock pins                            | offset | reason                                                        |
# |---------------------------------------|--------|---------------------------------------------------------------|
# | clk of the four reassembly SRAMs      |    -80 | covers the 50 ps SRAM input hold and gives the read data time |
# |                                       |        | to reach the record readout                                   |
# | rclk and wclk of both register files  |    -80 | read data comes about 240 ps after rclk and must pass the     |
# |                                       |        | forward mux and the 12-bit update in the same cycle           |
# | state pipeline write-data registers   |      0 | up to +60 may lend the update cycle time from the write-back  |
# |                                       |        | cycle, held at 0 while placed timing does not need it         |
