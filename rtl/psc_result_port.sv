// East-edge result port registers
module psc_result_port
  import psc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          core_rst_n,

  input  logic                          res_req,
  input  logic [BANK_W+ROW_W-1:0]       res_addr,
  output logic                          res_ready,
  output logic                          res_valid,
  output logic [VECTOR_W-1:0]           res_data,

  // To and from the spine
  input  logic                          read_allow,
  output logic                          read_valid,
  output logic [BANK_W+ROW_W-1:0]       read_addr,
  input  logic                          result_valid,
  input  logic [VECTOR_W-1:0]           result_data,
  output logic                          read_event
);

  // Reset copies
  // close_rst_n takes the pin on the same edge as the core's reset register,
  // so that res_ready falls on the edge at which the logic behind the port
  // resets. It is a register of its own at the east edge, because the core's
  // is a cycle's wire away. port_rst_n, one edge later, resets the port.
  logic close_rst_n;
  logic port_rst_n;

  always_ff @(posedge clk) begin
    close_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    port_rst_n <= core_rst_n;
  end

  // Ready
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= read_allow;
    end
  end

  assign res_ready = ready_q & port_rst_n & close_rst_n;

  // Read request, edge e
  logic                    read_valid_q;
  logic [BANK_W+ROW_W-1:0] read_addr_q;
  logic                    accept;

  assign accept = res_req & res_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      read_valid_q <= 1'b0;
      read_addr_q <= '0;
    end else begin
      read_valid_q <= accept;
      if (accept) begin
        read_addr_q <= res_addr;
      end
    end
  end

  assign read_valid = read_valid_q;
  assign read_addr = read_addr_q;
  assign read_event = read_valid;

  // Result, edge e+6
  logic result_take;

  assign result_take = result_valid & port_rst_n;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= {VECTOR_W{result_take}} & result_data;
  end

endmodule
