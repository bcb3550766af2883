// Zero-delay simulation models of the ASAP7 sequential cells that the netlists use, for scripts/scan_shift.sh
// (not for synthesis).
//
// The platform's own models of these cells are built on sequential UDP tables. Under Verilator 5.046 they let a
// value run through every flop of a chain on one clock edge (a chain of three SDFHx1 flops on one clock shifted a
// bit from SI to the last QN in one edge). These models write their state with nonblocking assignments instead.
// Each follows the cell's Liberty function in the ASAP7 SEQ library (asap7sc7p5t_SEQ, 220123):
//   DFFHQNx*  ff on the rising CLK edge, next_state !D, QN = IQN
//   SDFHx*    ff on the rising CLK edge, next_state (!D & !SE) | (!D & !SI) | (SE & !SI), QN = IQN,
//             which is !(SE ? SI : D)
//   ICGx*     latch_posedge_precontrol: IQ follows ENA | SE while CLK is low, GCLK = CLK & IQ
// The combinational cells come from the platform's Verilog as they are.

`define SCAN_SHIFT_DFFHQN(NAME) \
module NAME (QN, D, CLK); \
  output reg QN; \
  input D; \
  input CLK; \
  always @(posedge CLK) \
    QN <= !D; \
endmodule

`define SCAN_SHIFT_SDFH(NAME) \
module NAME (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D; \
  input SE; \
  input SI; \
  input CLK; \
  always @(posedge CLK) \
    QN <= (!D & !SE) | (!D & !SI) | (SE & !SI); \
endmodule

`define SCAN_SHIFT_ICG(NAME) \
module NAME (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA; \
  input SE; \
  input CLK; \
  reg enable_latched; \
  always_latch \
    if (!CLK) \
      enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`SCAN_SHIFT_DFFHQN(DFFHQNx1_ASAP7_75t_R)
`SCAN_SHIFT_DFFHQN(DFFHQNx2_ASAP7_75t_R)
`SCAN_SHIFT_DFFHQN(DFFHQNx3_ASAP7_75t_R)
`SCAN_SHIFT_DFFHQN(DFFHQNx1_ASAP7_75t_L)
`SCAN_SHIFT_DFFHQN(DFFHQNx2_ASAP7_75t_L)
`SCAN_SHIFT_DFFHQN(DFFHQNx3_ASAP7_75t_L)
`SCAN_SHIFT_DFFHQN(DFFHQNx1_ASAP7_75t_SL)
`SCAN_SHIFT_DFFHQN(DFFHQNx2_ASAP7_75t_SL)
`SCAN_SHIFT_DFFHQN(DFFHQNx3_ASAP7_75t_SL)

`SCAN_SHIFT_SDFH(SDFHx1_ASAP7_75t_R)
`SCAN_SHIFT_SDFH(SDFHx2_ASAP7_75t_R)
`SCAN_SHIFT_SDFH(SDFHx3_ASAP7_75t_R)
`SCAN_SHIFT_SDFH(SDFHx4_ASAP7_75t_R)
`SCAN_SHIFT_SDFH(SDFHx1_ASAP7_75t_L)
`SCAN_SHIFT_SDFH(SDFHx2_ASAP7_75t_L)
`SCAN_SHIFT_SDFH(SDFHx3_ASAP7_75t_L)
`SCAN_SHIFT_SDFH(SDFHx4_ASAP7_75t_L)
`SCAN_SHIFT_SDFH(SDFHx1_ASAP7_75t_SL)
`SCAN_SHIFT_SDFH(SDFHx2_ASAP7_75t_SL)
`SCAN_SHIFT_SDFH(SDFHx3_ASAP7_75t_SL)
`SCAN_SHIFT_SDFH(SDFHx4_ASAP7_75t_SL)

`SCAN_SHIFT_ICG(ICGx1_ASAP7_75t_R)
`SCAN_SHIFT_ICG(ICGx2_ASAP7_75t_R)
`SCAN_SHIFT_ICG(ICGx3_ASAP7_75t_R)
`SCAN_SHIFT_ICG(ICGx4_ASAP7_75t_R)
`SCAN_SHIFT_ICG(ICGx5_ASAP7_75t_R)
`SCAN_SHIFT_ICG(ICGx1_ASAP7_75t_L)
`SCAN_SHIFT_ICG(ICGx2_ASAP7_75t_L)
`SCAN_SHIFT_ICG(ICGx3_ASAP7_75t_L)
`SCAN_SHIFT_ICG(ICGx4_ASAP7_75t_L)
`SCAN_SHIFT_ICG(ICGx5_ASAP7_75t_L)
`SCAN_SHIFT_ICG(ICGx1_ASAP7_75t_SL)
`SCAN_SHIFT_ICG(ICGx2_ASAP7_75t_SL)
`SCAN_SHIFT_ICG(ICGx3_ASAP7_75t_SL)
`SCAN_SHIFT_ICG(ICGx4_ASAP7_75t_SL)
`SCAN_SHIFT_ICG(ICGx5_ASAP7_75t_SL)

`undef SCAN_SHIFT_DFFHQN
`undef SCAN_SHIFT_SDFH
`undef SCAN_SHIFT_ICG
