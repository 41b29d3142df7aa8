// ==============================================================
// scan_cells.v  Sequential ASAP7 cell models for gate simulation
// ==============================================================

// The kit's own models update flops through primitives in the active
// region, where a zero-delay clock tree races the data, so these update
// in the nonblocking region instead.

`timescale 1ns/1ps

// --------------------------------------------------------------
// Scan flop
// --------------------------------------------------------------

`define SCAN_FLOP(NAME)                                          \
module NAME (QN, D, SE, SI, CLK);                                \
  output reg QN;                                                 \
  input      D;                                                  \
  input      SE;                                                 \
  input      SI;                                                 \
  input      CLK;                                                \
  integer    first_edge = -1;                                    \
  integer    last_edge  = -1;                                    \
  integer    edge_index;                                         \
  always @(posedge CLK) begin                                    \
    QN <= SE ? ~SI : ~D;                                         \
    `SHIFT_EVENT(0)                                              \
  end                                                            \
endmodule

// --------------------------------------------------------------
// Plain flop
// --------------------------------------------------------------

`define PLAIN_FLOP(NAME)                                         \
module NAME (QN, D, CLK);                                        \
  output reg QN;                                                 \
  input      D;                                                  \
  input      CLK;                                                \
  always @(posedge CLK)                                          \
    QN <= ~D;                                                    \
endmodule

// --------------------------------------------------------------
// Flop with asynchronous reset and set
// --------------------------------------------------------------

// Only the reset synchronizers use it. They sit on group clocks, so
// they are held to the same clocking rules as the scan flops.
`define RESET_FLOP(NAME)                                         \
module NAME (QN, D, RESETN, SETN, CLK);                          \
  output reg QN;                                                 \
  input      D;                                                  \
  input      RESETN;                                             \
  input      SETN;                                               \
  input      CLK;                                                \
  integer    first_edge = -1;                                    \
  integer    last_edge  = -1;                                    \
  integer    edge_index;                                         \
  always @(posedge CLK or negedge RESETN or negedge SETN) begin  \
    if (RESETN === 1'b0)                                         \
      QN <= 1'b1;                                                \
    else if (SETN === 1'b0)                                      \
      QN <= 1'b0;                                                \
    else if (RESETN === 1'b1 && SETN === 1'b1) begin             \
      QN <= ~D;                                                  \
      `SHIFT_EVENT(1)                                            \
    end else                                                     \
      QN <= 1'bx;                                                \
  end                                                            \
endmodule

// --------------------------------------------------------------
// Integrated clock gate
// --------------------------------------------------------------

`define CLOCK_GATE(NAME)                                         \
module NAME (GCLK, ENA, SE, CLK);                                \
  output GCLK;                                                   \
  input  ENA;                                                    \
  input  SE;                                                     \
  input  CLK;                                                    \
  reg    enabled;                                                \
  always @(CLK or ENA or SE)                                     \
    if (CLK === 1'b0)                                            \
      enabled <= ENA | SE;                                       \
    else if (CLK !== 1'b1)                                       \
      enabled <= 1'bx;                                           \
  assign GCLK = CLK & enabled;                                   \
endmodule

// --------------------------------------------------------------
// Monitor hook
// --------------------------------------------------------------

// With SHIFT_MONITOR defined, every flop on a group clock reports each
// clock edge to the shift testbench. Each flop keeps its own first and
// last edge, because Icarus returns inout arguments of a hierarchical
// call to the wrong caller.
`ifdef SHIFT_MONITOR
  `define SHIFT_EVENT(KIND)                                      \
    edge_index = scan_shift_tb.edge_now();                       \
    scan_shift_tb.flop_clocked(KIND, edge_index, first_edge, last_edge); \
    if (first_edge < 0)                                          \
      first_edge = edge_index;                                   \
    last_edge = edge_index;
`else
  `define SHIFT_EVENT(KIND)
`endif

// --------------------------------------------------------------
// Cells by threshold voltage
// --------------------------------------------------------------

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)

`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_SL)

`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_SL)

`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)

// The tree step gives gate copies and the register files' gates the
// four-unit gate
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)

// The ECO stage raises the phase gates to the three-unit gate
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
