// Clear engine: zero every row of every bank on request
//
// On a request we hold clear_active high and wait until no vector or result
// read is left ahead of the bank issue stage. We then issue a zero update of
// rows 0 to ROWS-1 to all banks, one row a cycle, wait for the last write and
// answer with clear_done, which stays high until the request falls.
module psc_clear_engine
  import psc_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,

  input  logic             clear_request,
  input  logic             quiet,
  output logic             clear_active,
  output logic             clear_done,

  // Zero update for every bank's issue stage
  output logic             clear_issue,
  output logic [ROW_W-1:0] clear_row
);

  // The last row is issued while the count is ROWS-1 and written five edges
  // later, so we count on to ROWS+4 before reporting done.
  localparam int WRITE_DELAY = 5;
  localparam int LAST_COUNT = ROWS - 1 + WRITE_DELAY;
  localparam int COUNT_BITS = $clog2(LAST_COUNT + 1);

  logic                  writing;
  logic [COUNT_BITS-1:0] count;
  logic                  last;

  assign last = count == COUNT_BITS'(LAST_COUNT);

  // State
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear_active <= 1'b0;
      clear_done <= 1'b0;
      writing <= 1'b0;
    end else if (writing) begin
      if (last) begin
        writing <= 1'b0;
        clear_active <= 1'b0;
        clear_done <= clear_request;
      end
    end else if (clear_active) begin
      if (!clear_request) begin
        clear_active <= 1'b0;
      end else if (quiet) begin
        writing <= 1'b1;
      end
    end else if (clear_done) begin
      clear_done <= clear_request;
    end else begin
      clear_active <= clear_request;
    end
  end

  // Row count
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count <= '0;
    end else if (writing && !last) begin
      count <= count + 1'b1;
    end else begin
      count <= '0;
    end
  end

  assign clear_issue = writing & (count < COUNT_BITS'(ROWS));
  assign clear_row = count[ROW_W-1:0];

endmodule
