// AXI4-Lite register block on the register clock
//
// A write is taken when address and data are both valid and no response is
// waiting. awready and wready then rise together for one register cycle, and
// the register is written and the response raised on the handshake edge.
// Reads work alike, so a read and a write on one edge see the old value. The
// clear request is a level held here until the core reports clear_done.
//
// Address, write data and strobe are registered at the port on every edge.
// A ready rises only one edge after its valids were seen, and the master
// holds a valid transfer's address and data until the handshake, so on the
// handshake edge the registered copies equal the port: decode and write then
// start from a register, not from a port budget of 670 ps.
module psc_regs
  import psc_pkg::*;
(
  input  logic                          clk_reg,
  input  logic                          cfg_rst_n,

  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [11:0]                   s_axi_awaddr,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  output logic [1:0]                    s_axi_bresp,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  input  logic [11:0]                   s_axi_araddr,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,

  // Configuration, read by core logic directly
  output logic                          block_enable,
  output logic [PORTS-1:0]              port_enable,
  output logic [2*BANKS-1:0]            bank_map,
  output logic [BANKS*ROW_W-1:0]        bank_base,

  // Clear handshake and core status
  output logic                          clear_request,
  input  logic                          clear_done,
  input  logic                          clear_active,
  input  logic [31:0]                   accept_count,
  input  logic [31:0]                   read_count,
  input  logic [31:0]                   stall_count
);

  // Word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] PORT_ENABLE_WORD = 10'h002;
  localparam logic [9:0] BANK_MAP_WORD = 10'h003;
  localparam logic [9:0] BANK_BASE0_WORD = 10'h004;
  localparam logic [9:0] BANK_BASE1_WORD = 10'h005;
  localparam logic [9:0] BANK_BASE2_WORD = 10'h006;
  localparam logic [9:0] BANK_BASE3_WORD = 10'h007;
  localparam logic [9:0] CLEAR_WORD = 10'h008;
  localparam logic [9:0] ACCEPT_COUNT_WORD = 10'h00C;
  localparam logic [9:0] READ_COUNT_WORD = 10'h00D;
  localparam logic [9:0] STALL_COUNT_WORD = 10'h00E;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [2*BANKS-1:0] BANK_MAP_RESET = 8'hE4;

  // Registered reset
  logic cfg_rst_n_q;

  always_ff @(posedge clk_reg) begin
    cfg_rst_n_q <= cfg_rst_n;
  end

  // Handshakes
  logic write_ready;
  logic read_ready;

  logic write_valid;
  logic read_valid;

  // The response valids fall with the readies on the first edge of a
  // register reset, because a master that resets there no longer has the
  // transfer that they answer.
  assign s_axi_awready = write_ready & cfg_rst_n_q;
  assign s_axi_wready = write_ready & cfg_rst_n_q;
  assign s_axi_arready = read_ready & cfg_rst_n_q;
  assign s_axi_bvalid = write_valid & cfg_rst_n_q;
  assign s_axi_rvalid = read_valid & cfg_rst_n_q;

  // The master holds its valids until the ready, so a ready register that is
  // high marks a transfer on the coming edge.
  always_ff @(posedge clk_reg) begin
    if (!cfg_rst_n_q) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid & s_axi_wvalid & !write_valid & !write_ready;
      read_ready <= s_axi_arvalid & !read_valid & !read_ready;
    end
  end

  // Port registers
  logic [9:0] write_word;
  logic [9:0] read_word;
  logic [7:0] write_data;
  logic       write_strobe;

  always_ff @(posedge clk_reg) begin
    write_word <= s_axi_awaddr[11:2];
    read_word <= s_axi_araddr[11:2];
    write_data <= s_axi_wdata[7:0];
    write_strobe <= s_axi_wstrb[0];
  end

  a_write_held : assert property (@(posedge clk_reg) disable iff (!cfg_rst_n_q)
    1'b1 |=> (!write_ready || (write_word == s_axi_awaddr[11:2] && write_data == s_axi_wdata[7:0]
                               && write_strobe == s_axi_wstrb[0])))
    else $error("write address or data changed between valid and handshake");

  a_read_held : assert property (@(posedge clk_reg) disable iff (!cfg_rst_n_q)
    1'b1 |=> (!read_ready || read_word == s_axi_araddr[11:2]))
    else $error("read address changed between valid and handshake");

  // Write decode
  logic write_error;
  logic write_byte0;

  assign write_byte0 = write_ready & write_strobe;

  always_comb begin
    case (write_word)
      CTRL_WORD,
      PORT_ENABLE_WORD,
      BANK_MAP_WORD,
      BANK_BASE0_WORD,
      BANK_BASE1_WORD,
      BANK_BASE2_WORD,
      BANK_BASE3_WORD,
      CLEAR_WORD:
        write_error = 1'b0;
      default:
        write_error = 1'b1;
    endcase
  end

  // Configuration registers
  always_ff @(posedge clk_reg) begin
    if (!cfg_rst_n_q) begin
      block_enable <= 1'b0;
      port_enable <= '0;
      bank_map <= BANK_MAP_RESET;
      bank_base <= '0;
    end else if (write_byte0) begin
      case (write_word)
        CTRL_WORD:
          block_enable <= write_data[0];
        PORT_ENABLE_WORD:
          port_enable <= write_data[PORTS-1:0];
        BANK_MAP_WORD:
          bank_map <= write_data[2*BANKS-1:0];
        BANK_BASE0_WORD:
          bank_base[0*ROW_W +: ROW_W] <= write_data[ROW_W-1:0];
        BANK_BASE1_WORD:
          bank_base[1*ROW_W +: ROW_W] <= write_data[ROW_W-1:0];
        BANK_BASE2_WORD:
          bank_base[2*ROW_W +: ROW_W] <= write_data[ROW_W-1:0];
        BANK_BASE3_WORD:
          bank_base[3*ROW_W +: ROW_W] <= write_data[ROW_W-1:0];
        default: ;
      endcase
    end
  end

  // Clear request
  logic clear_busy;
  logic clear_start;

  assign clear_busy = clear_request | clear_active;
  assign clear_start = write_byte0 & (write_word == CLEAR_WORD) & write_data[0];

  always_ff @(posedge clk_reg) begin
    if (!cfg_rst_n_q) begin
      clear_request <= 1'b0;
    end else if (clear_request) begin
      clear_request <= !clear_done;
    end else begin
      clear_request <= clear_start & !clear_active;
    end
  end

  // Write response
  always_ff @(posedge clk_reg) begin
    if (!cfg_rst_n_q) begin
      write_valid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else if (write_ready) begin
      write_valid <= 1'b1;
      s_axi_bresp <= write_error ? SLVERR : OKAY;
    end else if (s_axi_bready) begin
      write_valid <= 1'b0;
    end
  end

  // Read decode
  logic [31:0] read_value;
  logic        read_error;

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (read_word)
      ID_WORD:
        read_value = ID_VALUE;
      CTRL_WORD:
        read_value[0] = block_enable;
      PORT_ENABLE_WORD:
        read_value[PORTS-1:0] = port_enable;
      BANK_MAP_WORD:
        read_value[2*BANKS-1:0] = bank_map;
      BANK_BASE0_WORD:
        read_value[ROW_W-1:0] = bank_base[0*ROW_W +: ROW_W];
      BANK_BASE1_WORD:
        read_value[ROW_W-1:0] = bank_base[1*ROW_W +: ROW_W];
      BANK_BASE2_WORD:
        read_value[ROW_W-1:0] = bank_base[2*ROW_W +: ROW_W];
      BANK_BASE3_WORD:
        read_value[ROW_W-1:0] = bank_base[3*ROW_W +: ROW_W];
      CLEAR_WORD:
        read_value[0] = clear_busy;
      ACCEPT_COUNT_WORD:
        read_value = accept_count;
      READ_COUNT_WORD:
        read_value = read_count;
      STALL_COUNT_WORD:
        read_value = stall_count;
      default:
        read_error = 1'b1;
    endcase
  end

  // Read data
  always_ff @(posedge clk_reg) begin
    if (!cfg_rst_n_q) begin
      read_valid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else if (read_ready) begin
      read_valid <= 1'b1;
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_error ? SLVERR : OKAY;
    end else if (s_axi_rready) begin
      read_valid <= 1'b0;
    end
  end

endmodule
