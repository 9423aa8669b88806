// Issue stage and control pipeline of one bank
//
// The issue stage takes at most one update a cycle: a root result, a result
// read or a clear row, the last two with zero set. We compare its row with the
// updates issued one, two and three edges before it and send the tile its
// forwarding selects, then step the update through read, add, retire and
// write. A result read also reports whether one of those three had its row.
module psc_bank_issue
  import psc_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst_n,

  // Issue sources
  input  logic [1:0]         root_hit,
  input  logic [2*ROW_W-1:0] root_row,
  input  logic               read_hit,
  input  logic [ROW_W-1:0]   read_row,
  input  logic               clear_hit,
  input  logic [ROW_W-1:0]   clear_row,

  // Tile controls
  output logic               steer,
  output logic               load,
  output logic               forward_sum,
  output logic               forward_hist,
  output logic               add,
  output logic               chain,
  output logic               zero,
  output logic               retire,

  // SRAM ports
  output logic               sram_read,
  output logic [ROW_W-1:0]   sram_read_row,
  output logic               sram_write,
  output logic [ROW_W-1:0]   sram_write_row,

  // Result read of a row still being cleared, one edge after sram_read
  output logic               read_repeat
);

  // Issue stage, edge i
  logic             issue_valid;
  logic [ROW_W-1:0] issue_row;
  logic             issue_steer;
  logic             issue_zero;
  logic             issue_fetch;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      issue_row <= '0;
      issue_steer <= 1'b0;
      issue_zero <= 1'b0;
      issue_fetch <= 1'b0;
    end else begin
      issue_valid <= |root_hit | read_hit | clear_hit;
      issue_row <= ({ROW_W{root_hit[0]}} & root_row[0 +: ROW_W])
                 | ({ROW_W{root_hit[1]}} & root_row[ROW_W +: ROW_W])
                 | ({ROW_W{read_hit}} & read_row)
                 | ({ROW_W{clear_hit}} & clear_row);
      issue_steer <= root_hit[1];
      issue_zero <= read_hit | clear_hit;
      issue_fetch <= |root_hit | read_hit;
    end
  end

  // Row compare with the three updates ahead
  logic             stage1_valid;
  logic [ROW_W-1:0] stage2_row;
  logic [ROW_W-1:0] stage3_row;
  logic             match_one_back;
  logic             match_two_back;
  logic             match_three_back;
  logic             update;
  logic             result_read;

  assign match_one_back = stage1_valid & (sram_read_row == issue_row);
  assign match_two_back = add & (stage2_row == issue_row);
  assign match_three_back = retire & (stage3_row == issue_row);
  assign update = issue_valid & !issue_zero;
  assign result_read = issue_valid & issue_zero & issue_fetch;

  // Load and read stage, edge i+1
  logic stage1_zero;
  logic stage1_chain;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      stage1_zero <= 1'b0;
      stage1_chain <= 1'b0;
      load <= 1'b0;
      steer <= 1'b0;
      forward_sum <= 1'b0;
      forward_hist <= 1'b0;
      sram_read <= 1'b0;
      sram_read_row <= '0;
      read_repeat <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage1_zero <= issue_valid & issue_zero;
      stage1_chain <= update & match_one_back;
      load <= update;
      steer <= issue_steer;
      forward_sum <= update & match_two_back;
      forward_hist <= update & match_three_back & !match_two_back;
      sram_read <= issue_valid & issue_fetch;
      sram_read_row <= issue_row;
      read_repeat <= result_read & (match_one_back | match_two_back | match_three_back);
    end
  end

  // Add stage, edge i+2
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      add <= 1'b0;
      chain <= 1'b0;
      zero <= 1'b0;
      stage2_row <= '0;
    end else begin
      add <= stage1_valid;
      chain <= stage1_chain;
      zero <= stage1_zero;
      stage2_row <= sram_read_row;
    end
  end

  // Retire stage, edge i+3
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      retire <= 1'b0;
      stage3_row <= '0;
    end else begin
      retire <= add;
      stage3_row <= stage2_row;
    end
  end

  // Write stage, edge i+4
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sram_write <= 1'b0;
      sram_write_row <= '0;
    end else begin
      sram_write <= retire;
      sram_write_row <= stage3_row;
    end
  end

  // One source per issue edge
  assert property (@(posedge clk) disable iff (!core_rst_n)
    1'b1 |=> $onehot0({root_hit, read_hit, clear_hit}))
    else $error("bank issue stage taken by more than one source");

  // Zeroing a repeated read assumes that no root update of this bank is less
  // than four edges ahead of it, which the empty tree at read acceptance gives.
  assert property (@(posedge clk) disable iff (!core_rst_n)
    1'b1 |=> (!result_read || !(load || $past(load) || $past(load, 2))))
    else $error("result read issued within three edges of a bank update");

endmodule
