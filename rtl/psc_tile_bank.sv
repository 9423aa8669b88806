// One lane of one bank accumulate pipeline
//
// The lane register takes one of the two root outputs, and the operand
// register takes the SRAM read data or, when the spine forwards an update of
// the same row, the sum or history register. The sum register adds lane and
// operand, or lane and its own value for an update one cycle ahead, and drives
// the SRAM write data. Load, add and retire each clock their registers
// through a gate of their own.
module psc_tile_bank
  import psc_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // Root outputs 0 and 1, output k at [32*k +: 32]
  input  logic [2*LANE_W-1:0] root_result,

  // Controls
  input  logic                steer,
  input  logic                load,
  input  logic                forward_sum,
  input  logic                forward_hist,
  input  logic                add,
  input  logic                chain,
  input  logic                zero,
  input  logic                retire,

  // SRAM data
  input  logic [LANE_W-1:0]   sram_rdata,
  output logic [LANE_W-1:0]   sram_wdata
);

  // Control registers
  logic steer_q;
  logic load_q;
  logic forward_sum_q;
  logic forward_hist_q;
  logic add_q;
  logic chain_q;
  logic zero_q;
  logic retire_q;

  always_ff @(posedge clk) begin
    steer_q <= steer;
    load_q <= load;
    forward_sum_q <= forward_sum;
    forward_hist_q <= forward_hist;
    add_q <= add;
    chain_q <= chain;
    zero_q <= zero;
    retire_q <= retire;
  end

  // Clock gates
  logic load_clk;
  logic add_clk;
  logic retire_clk;

  psc_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load_q),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  psc_clock_gate u_add_gate (
    .clk       (clk),
    .enable    (add_q),
    .scan_en   (scan_en),
    .gated_clk (add_clk)
  );

  psc_clock_gate u_retire_gate (
    .clk       (clk),
    .enable    (retire_q),
    .scan_en   (scan_en),
    .gated_clk (retire_clk)
  );

  // Pipeline
  logic [LANE_W-1:0] lane;
  logic [LANE_W-1:0] operand;
  logic [LANE_W-1:0] sum;
  logic [LANE_W-1:0] hist;
  logic [LANE_W-1:0] addend;

  always_ff @(posedge load_clk) begin
    lane <= steer_q ? root_result[LANE_W +: LANE_W] : root_result[0 +: LANE_W];
    operand <= forward_sum_q ? sum : forward_hist_q ? hist : sram_rdata;
  end

  assign addend = chain_q ? sum : operand;

  always_ff @(posedge add_clk) begin
    sum <= zero_q ? '0 : lane + addend;
  end

  always_ff @(posedge retire_clk) begin
    hist <= sum;
  end

  assign sram_wdata = sum;

endmodule
