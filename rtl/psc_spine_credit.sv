// Credit count of one root slot, as seen by the middle output that feeds it
module psc_spine_credit
  import psc_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic send,
  input  logic returned,
  output logic available
);

  logic [COUNT_W-1:0] credit;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit <= COUNT_W'(BUFFER_DEPTH);
    end else begin
      credit <= credit - COUNT_W'(send) + COUNT_W'(returned);
    end
  end

  assign available = credit != '0;

  a_send_with_credit : assert property (@(posedge clk) disable iff (!core_rst_n)
    1'b1 |=> (!send || available))
    else $error("middle output sent without credit");

  a_credit_bound : assert property (@(posedge clk) disable iff (!core_rst_n)
    1'b1 |=> (credit <= COUNT_W'(BUFFER_DEPTH)))
    else $error("credit above depth");

endmodule
