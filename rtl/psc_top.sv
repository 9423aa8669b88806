// Partial-sum collector: eight drain ports reduced in a 4-2-1 tree into four SRAM banks
module psc_top
  import psc_pkg::*;
(
  // Clocks and resets
  input  logic                   clk,
  input  logic                   clk_reg_phase,
  input  logic                   rst_n,
  input  logic                   cfg_rst_n,

  // Drain ports
  input  logic                   drain0_valid,
  input  logic [TAG_W-1:0]       drain0_tag,
  input  logic [VECTOR_W-1:0]    drain0_data,
  output logic                   drain0_ready,
  input  logic                   drain1_valid,
  input  logic [TAG_W-1:0]       drain1_tag,
  input  logic [VECTOR_W-1:0]    drain1_data,
  output logic                   drain1_ready,
  input  logic                   drain2_valid,
  input  logic [TAG_W-1:0]       drain2_tag,
  input  logic [VECTOR_W-1:0]    drain2_data,
  output logic                   drain2_ready,
  input  logic                   drain3_valid,
  input  logic [TAG_W-1:0]       drain3_tag,
  input  logic [VECTOR_W-1:0]    drain3_data,
  output logic                   drain3_ready,
  input  logic                   drain4_valid,
  input  logic [TAG_W-1:0]       drain4_tag,
  input  logic [VECTOR_W-1:0]    drain4_data,
  output logic                   drain4_ready,
  input  logic                   drain5_valid,
  input  logic [TAG_W-1:0]       drain5_tag,
  input  logic [VECTOR_W-1:0]    drain5_data,
  output logic                   drain5_ready,
  input  logic                   drain6_valid,
  input  logic [TAG_W-1:0]       drain6_tag,
  input  logic [VECTOR_W-1:0]    drain6_data,
  output logic                   drain6_ready,
  input  logic                   drain7_valid,
  input  logic [TAG_W-1:0]       drain7_tag,
  input  logic [VECTOR_W-1:0]    drain7_data,
  output logic                   drain7_ready,

  // Result read port
  input  logic                   res_req,
  input  logic [BANK_W+ROW_W-1:0] res_addr,
  output logic                   res_ready,
  output logic                   res_valid,
  output logic [VECTOR_W-1:0]    res_data,

  // Register port, AXI4-Lite on clk_reg
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [11:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Core reset register
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // Register clock
  logic divided_clk;
  (* keep *) logic clk_reg;

  psc_clock_divider u_clock_divider (
    .clk           (clk),
    .clk_reg_phase (clk_reg_phase),
    .divided_clk   (divided_clk)
  );

  psc_clock_mux u_clock_mux (
    .clk         (clk),
    .divided_clk (divided_clk),
    .test_mode   (test_mode),
    .clk_reg     (clk_reg)
  );

  // Drain ports, port p at the p-th field
  logic [PORTS-1:0]          drain_valid;
  logic [PORTS*TAG_W-1:0]    drain_tag;
  logic [PORTS*VECTOR_W-1:0] drain_data;
  logic [PORTS-1:0]          drain_ready;

  assign drain_valid = {drain7_valid, drain6_valid, drain5_valid, drain4_valid,
                        drain3_valid, drain2_valid, drain1_valid, drain0_valid};
  assign drain_tag = {drain7_tag, drain6_tag, drain5_tag, drain4_tag,
                      drain3_tag, drain2_tag, drain1_tag, drain0_tag};
  assign drain_data = {drain7_data, drain6_data, drain5_data, drain4_data,
                       drain3_data, drain2_data, drain1_data, drain0_data};

  assign drain0_ready = drain_ready[0];
  assign drain1_ready = drain_ready[1];
  assign drain2_ready = drain_ready[2];
  assign drain3_ready = drain_ready[3];
  assign drain4_ready = drain_ready[4];
  assign drain5_ready = drain_ready[5];
  assign drain6_ready = drain_ready[6];
  assign drain7_ready = drain_ready[7];

  // Register block
  logic                   block_enable;
  logic [PORTS-1:0]       port_enable;
  logic [2*BANKS-1:0]     bank_map;
  logic [BANKS*ROW_W-1:0] bank_base;
  logic                   clear_request;
  logic                   clear_done;
  logic                   clear_active;
  logic [31:0]            accept_count;
  logic [31:0]            read_count;
  logic [31:0]            stall_count;

  psc_regs u_regs (
    .clk_reg       (clk_reg),
    .cfg_rst_n     (cfg_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .block_enable  (block_enable),
    .port_enable   (port_enable),
    .bank_map      (bank_map),
    .bank_base     (bank_base),
    .clear_request (clear_request),
    .clear_done    (clear_done),
    .clear_active  (clear_active),
    .accept_count  (accept_count),
    .read_count    (read_count),
    .stall_count   (stall_count)
  );

  // Event counters
  logic [3:0] accept_events;
  logic       stall_event;
  logic       read_event;

  psc_counters u_counters (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .accept_events (accept_events),
    .read_event    (read_event),
    .stall_event   (stall_event),
    .accept_count  (accept_count),
    .read_count    (read_count),
    .stall_count   (stall_count)
  );

  // Spine
  logic                                hold;
  logic [LEAVES-1:0]                   leaf_merge;
  logic [MIDDLES*POSITIONS-1:0]        mid_slot_write;
  logic [MIDDLES*POSITIONS*PTR_W-1:0]  mid_write_ptr;
  logic [MIDDLES*POSITIONS*PTR_W-1:0]  mid_read_ptr;
  logic [MIDDLES*POSITIONS-1:0]        mid_bypass;
  logic [MIDDLES*2*POSITIONS-1:0]      mid_sum_mask;
  logic [POSITIONS-1:0]                root_slot_write;
  logic [POSITIONS*PTR_W-1:0]          root_write_ptr;
  logic [POSITIONS*PTR_W-1:0]          root_read_ptr;
  logic [POSITIONS-1:0]                root_bypass;
  logic [2*POSITIONS-1:0]              root_sum_mask;
  logic [1:0]                          root_valid;
  logic [2*BANK_W-1:0]                 root_bank;
  logic [2*ROW_W-1:0]                  root_row;
  logic                                tree_busy;

  assign hold = clear_request | clear_active;

  psc_spine u_spine (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .drain_valid     (drain_valid),
    .drain_tag       (drain_tag),
    .drain_ready     (drain_ready),
    .block_enable    (block_enable),
    .port_enable     (port_enable),
    .bank_map        (bank_map),
    .bank_base       (bank_base),
    .hold            (hold),
    .leaf_merge      (leaf_merge),
    .mid_slot_write  (mid_slot_write),
    .mid_write_ptr   (mid_write_ptr),
    .mid_read_ptr    (mid_read_ptr),
    .mid_bypass      (mid_bypass),
    .mid_sum_mask    (mid_sum_mask),
    .root_slot_write (root_slot_write),
    .root_write_ptr  (root_write_ptr),
    .root_read_ptr   (root_read_ptr),
    .root_bypass     (root_bypass),
    .root_sum_mask   (root_sum_mask),
    .root_valid      (root_valid),
    .root_bank       (root_bank),
    .root_row        (root_row),
    .tree_busy       (tree_busy),
    .accept_events   (accept_events),
    .stall_event     (stall_event)
  );

  // Bank control
  logic                         read_valid;
  logic [BANK_W+ROW_W-1:0]      read_addr;
  logic                         read_allow;
  logic [BANKS-1:0]             bank_steer;
  logic [BANKS-1:0]             bank_load;
  logic [BANKS-1:0]             bank_forward_sum;
  logic [BANKS-1:0]             bank_forward_hist;
  logic [BANKS-1:0]             bank_add;
  logic [BANKS-1:0]             bank_chain;
  logic [BANKS-1:0]             bank_zero;
  logic [BANKS-1:0]             bank_retire;
  logic [BANKS-1:0]             sram_read;
  logic [BANKS-1:0][ROW_W-1:0]  sram_read_row;
  logic [BANKS-1:0]             sram_write;
  logic [BANKS-1:0][ROW_W-1:0]  sram_write_row;
  logic [BANK_W-1:0]            result_bank;
  logic                         result_load;
  logic                         result_zero;

  psc_bank_ctl u_bank_ctl (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .root_valid        (root_valid),
    .root_bank         (root_bank),
    .root_row          (root_row),
    .tree_busy         (tree_busy),
    .read_valid        (read_valid),
    .read_addr         (read_addr),
    .read_allow        (read_allow),
    .clear_request     (clear_request),
    .clear_done        (clear_done),
    .clear_active      (clear_active),
    .bank_steer        (bank_steer),
    .bank_load         (bank_load),
    .bank_forward_sum  (bank_forward_sum),
    .bank_forward_hist (bank_forward_hist),
    .bank_add          (bank_add),
    .bank_chain        (bank_chain),
    .bank_zero         (bank_zero),
    .bank_retire       (bank_retire),
    .sram_read         (sram_read),
    .sram_read_row     (sram_read_row),
    .sram_write        (sram_write),
    .sram_write_row    (sram_write_row),
    .result_bank       (result_bank),
    .result_load       (result_load),
    .result_zero       (result_zero)
  );

  // Result read port and path
  logic [BANKS-1:0][SLICES-1:0][2*LANE_W-1:0] sram_rdata;
  logic                                       result_valid;
  logic [VECTOR_W-1:0]                        result_data;

  psc_result_port u_result_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .res_req      (res_req),
    .res_addr     (res_addr),
    .res_ready    (res_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .read_allow   (read_allow),
    .read_valid   (read_valid),
    .read_addr    (read_addr),
    .result_valid (result_valid),
    .result_data  (result_data),
    .read_event   (read_event)
  );

  psc_result_path u_result_path (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .sram_rdata   (sram_rdata),
    .result_bank  (result_bank),
    .result_load  (result_load),
    .result_zero  (result_zero),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  // Tile t takes lane t of every drain port and keeps lane t of each bank,
  // which is half t % 2 of the bank's slice t / 2
  logic [LANES-1:0][PORTS*LANE_W-1:0]          tile_drain_lane;
  logic [LANES-1:0][BANKS*LANE_W-1:0]          tile_sram_rdata;
  logic [LANES-1:0][BANKS*LANE_W-1:0]          tile_sram_wdata;
  logic [BANKS-1:0][SLICES-1:0][2*LANE_W-1:0]  sram_wdata;
  logic [LANES-1:0][TILE_CHAINS-1:0]           tile_scan_in;
  logic [LANES-1:0][TILE_CHAINS-1:0]           tile_scan_out;

  for (genvar t = 0; t < LANES; t++) begin : g_lane
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign tile_drain_lane[t][LANE_W*p +: LANE_W] = drain_data[VECTOR_W*p + LANE_W*t +: LANE_W];
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign tile_sram_rdata[t][LANE_W*b +: LANE_W] = sram_rdata[b][t/2][LANE_W*(t%2) +: LANE_W];
      assign sram_wdata[b][t/2][LANE_W*(t%2) +: LANE_W] = tile_sram_wdata[t][LANE_W*b +: LANE_W];
    end
  end

  // The top's own scan chains stay tied low until stitching
  assign tile_scan_in = scan_in[LANES*TILE_CHAINS-1:0];
  assign scan_out[LANES*TILE_CHAINS-1:0] = tile_scan_out;
  assign scan_out[SCAN_CHAINS-1:LANES*TILE_CHAINS] = '0;

  // Tiles, with clk, scan_en and the broadcast controls connected by name
  psc_tile u_tile_00 (
    .*,
    .scan_in    (tile_scan_in[0]),
    .scan_out   (tile_scan_out[0]),
    .drain_lane (tile_drain_lane[0]),
    .sram_rdata (tile_sram_rdata[0]),
    .sram_wdata (tile_sram_wdata[0])
  );

  psc_tile u_tile_01 (
    .*,
    .scan_in    (tile_scan_in[1]),
    .scan_out   (tile_scan_out[1]),
    .drain_lane (tile_drain_lane[1]),
    .sram_rdata (tile_sram_rdata[1]),
    .sram_wdata (tile_sram_wdata[1])
  );

  psc_tile u_tile_02 (
    .*,
    .scan_in    (tile_scan_in[2]),
    .scan_out   (tile_scan_out[2]),
    .drain_lane (tile_drain_lane[2]),
    .sram_rdata (tile_sram_rdata[2]),
    .sram_wdata (tile_sram_wdata[2])
  );

  psc_tile u_tile_03 (
    .*,
    .scan_in    (tile_scan_in[3]),
    .scan_out   (tile_scan_out[3]),
    .drain_lane (tile_drain_lane[3]),
    .sram_rdata (tile_sram_rdata[3]),
    .sram_wdata (tile_sram_wdata[3])
  );

  psc_tile u_tile_04 (
    .*,
    .scan_in    (tile_scan_in[4]),
    .scan_out   (tile_scan_out[4]),
    .drain_lane (tile_drain_lane[4]),
    .sram_rdata (tile_sram_rdata[4]),
    .sram_wdata (tile_sram_wdata[4])
  );

  psc_tile u_tile_05 (
    .*,
    .scan_in    (tile_scan_in[5]),
    .scan_out   (tile_scan_out[5]),
    .drain_lane (tile_drain_lane[5]),
    .sram_rdata (tile_sram_rdata[5]),
    .sram_wdata (tile_sram_wdata[5])
  );

  psc_tile u_tile_06 (
    .*,
    .scan_in    (tile_scan_in[6]),
    .scan_out   (tile_scan_out[6]),
    .drain_lane (tile_drain_lane[6]),
    .sram_rdata (tile_sram_rdata[6]),
    .sram_wdata (tile_sram_wdata[6])
  );

  psc_tile u_tile_07 (
    .*,
    .scan_in    (tile_scan_in[7]),
    .scan_out   (tile_scan_out[7]),
    .drain_lane (tile_drain_lane[7]),
    .sram_rdata (tile_sram_rdata[7]),
    .sram_wdata (tile_sram_wdata[7])
  );

  psc_tile u_tile_08 (
    .*,
    .scan_in    (tile_scan_in[8]),
    .scan_out   (tile_scan_out[8]),
    .drain_lane (tile_drain_lane[8]),
    .sram_rdata (tile_sram_rdata[8]),
    .sram_wdata (tile_sram_wdata[8])
  );

  psc_tile u_tile_09 (
    .*,
    .scan_in    (tile_scan_in[9]),
    .scan_out   (tile_scan_out[9]),
    .drain_lane (tile_drain_lane[9]),
    .sram_rdata (tile_sram_rdata[9]),
    .sram_wdata (tile_sram_wdata[9])
  );

  psc_tile u_tile_10 (
    .*,
    .scan_in    (tile_scan_in[10]),
    .scan_out   (tile_scan_out[10]),
    .drain_lane (tile_drain_lane[10]),
    .sram_rdata (tile_sram_rdata[10]),
    .sram_wdata (tile_sram_wdata[10])
  );

  psc_tile u_tile_11 (
    .*,
    .scan_in    (tile_scan_in[11]),
    .scan_out   (tile_scan_out[11]),
    .drain_lane (tile_drain_lane[11]),
    .sram_rdata (tile_sram_rdata[11]),
    .sram_wdata (tile_sram_wdata[11])
  );

  psc_tile u_tile_12 (
    .*,
    .scan_in    (tile_scan_in[12]),
    .scan_out   (tile_scan_out[12]),
    .drain_lane (tile_drain_lane[12]),
    .sram_rdata (tile_sram_rdata[12]),
    .sram_wdata (tile_sram_wdata[12])
  );

  psc_tile u_tile_13 (
    .*,
    .scan_in    (tile_scan_in[13]),
    .scan_out   (tile_scan_out[13]),
    .drain_lane (tile_drain_lane[13]),
    .sram_rdata (tile_sram_rdata[13]),
    .sram_wdata (tile_sram_wdata[13])
  );

  psc_tile u_tile_14 (
    .*,
    .scan_in    (tile_scan_in[14]),
    .scan_out   (tile_scan_out[14]),
    .drain_lane (tile_drain_lane[14]),
    .sram_rdata (tile_sram_rdata[14]),
    .sram_wdata (tile_sram_wdata[14])
  );

  psc_tile u_tile_15 (
    .*,
    .scan_in    (tile_scan_in[15]),
    .scan_out   (tile_scan_out[15]),
    .drain_lane (tile_drain_lane[15]),
    .sram_rdata (tile_sram_rdata[15]),
    .sram_wdata (tile_sram_wdata[15])
  );

  // Bank 0 SRAMs
  psc_sram_2p u_bank0_slice0 (
    .clk        (clk),
    .read       (sram_read[0]),
    .read_row   (sram_read_row[0]),
    .write      (sram_write[0]),
    .write_row  (sram_write_row[0]),
    .write_data (sram_wdata[0][0]),
    .read_data  (sram_rdata[0][0])
  );

  psc_sram_2p u_bank0_slice1 (
    .clk        (clk),
    .read       (sram_read[0]),
    .read_row   (sram_read_row[0]),
    .write      (sram_write[0]),
    .write_row  (sram_write_row[0]),
    .write_data (sram_wdata[0][1]),
    .read_data  (sram_rdata[0][1])
  );

  psc_sram_2p u_bank0_slice2 (
    .clk        (clk),
    .read       (sram_read[0]),
    .read_row   (sram_read_row[0]),
    .write      (sram_write[0]),
    .write_row  (sram_write_row[0]),
    .write_data (sram_wdata[0][2]),
    .read_data  (sram_rdata[0][2])
  );

  psc_sram_2p u_bank0_slice3 (
    .clk        (clk),
    .read       (sram_read[0]),
    .read_row   (sram_read_row[0]),
    .write      (sram_write[0]),
    .write_row  (sram_write_row[0]),
    .write_data (sram_wdata[0][3]),
    .read_data  (sram_rdata[0][3])
  );

  psc_sram_2p u_bank0_slice4 (
    .clk        (clk),
    .read       (sram_read[0]),
    .read_row   (sram_read_row[0]),
    .write      (sram_write[0]),
    .write_row  (sram_write_row[0]),
    .write_data (sram_wdata[0][4]),
    .read_data  (sram_rdata[0][4])
  );

  psc_sram_2p u_bank0_slice5 (
    .clk        (clk),
    .read       (sram_read[0]),
    .read_row   (sram_read_row[0]),
    .write      (sram_write[0]),
    .write_row  (sram_write_row[0]),
    .write_data (sram_wdata[0][5]),
    .read_data  (sram_rdata[0][5])
  );

  psc_sram_2p u_bank0_slice6 (
    .clk        (clk),
    .read       (sram_read[0]),
    .read_row   (sram_read_row[0]),
    .write      (sram_write[0]),
    .write_row  (sram_write_row[0]),
    .write_data (sram_wdata[0][6]),
    .read_data  (sram_rdata[0][6])
  );

  psc_sram_2p u_bank0_slice7 (
    .clk        (clk),
    .read       (sram_read[0]),
    .read_row   (sram_read_row[0]),
    .write      (sram_write[0]),
    .write_row  (sram_write_row[0]),
    .write_data (sram_wdata[0][7]),
    .read_data  (sram_rdata[0][7])
  );

  // Bank 1 SRAMs
  psc_sram_2p u_bank1_slice0 (
    .clk        (clk),
    .read       (sram_read[1]),
    .read_row   (sram_read_row[1]),
    .write      (sram_write[1]),
    .write_row  (sram_write_row[1]),
    .write_data (sram_wdata[1][0]),
    .read_data  (sram_rdata[1][0])
  );

  psc_sram_2p u_bank1_slice1 (
    .clk        (clk),
    .read       (sram_read[1]),
    .read_row   (sram_read_row[1]),
    .write      (sram_write[1]),
    .write_row  (sram_write_row[1]),
    .write_data (sram_wdata[1][1]),
    .read_data  (sram_rdata[1][1])
  );

  psc_sram_2p u_bank1_slice2 (
    .clk        (clk),
    .read       (sram_read[1]),
    .read_row   (sram_read_row[1]),
    .write      (sram_write[1]),
    .write_row  (sram_write_row[1]),
    .write_data (sram_wdata[1][2]),
    .read_data  (sram_rdata[1][2])
  );

  psc_sram_2p u_bank1_slice3 (
    .clk        (clk),
    .read       (sram_read[1]),
    .read_row   (sram_read_row[1]),
    .write      (sram_write[1]),
    .write_row  (sram_write_row[1]),
    .write_data (sram_wdata[1][3]),
    .read_data  (sram_rdata[1][3])
  );

  psc_sram_2p u_bank1_slice4 (
    .clk        (clk),
    .read       (sram_read[1]),
    .read_row   (sram_read_row[1]),
    .write      (sram_write[1]),
    .write_row  (sram_write_row[1]),
    .write_data (sram_wdata[1][4]),
    .read_data  (sram_rdata[1][4])
  );

  psc_sram_2p u_bank1_slice5 (
    .clk        (clk),
    .read       (sram_read[1]),
    .read_row   (sram_read_row[1]),
    .write      (sram_write[1]),
    .write_row  (sram_write_row[1]),
    .write_data (sram_wdata[1][5]),
    .read_data  (sram_rdata[1][5])
  );

  psc_sram_2p u_bank1_slice6 (
    .clk        (clk),
    .read       (sram_read[1]),
    .read_row   (sram_read_row[1]),
    .write      (sram_write[1]),
    .write_row  (sram_write_row[1]),
    .write_data (sram_wdata[1][6]),
    .read_data  (sram_rdata[1][6])
  );

  psc_sram_2p u_bank1_slice7 (
    .clk        (clk),
    .read       (sram_read[1]),
    .read_row   (sram_read_row[1]),
    .write      (sram_write[1]),
    .write_row  (sram_write_row[1]),
    .write_data (sram_wdata[1][7]),
    .read_data  (sram_rdata[1][7])
  );

  // Bank 2 SRAMs
  psc_sram_2p u_bank2_slice0 (
    .clk        (clk),
    .read       (sram_read[2]),
    .read_row   (sram_read_row[2]),
    .write      (sram_write[2]),
    .write_row  (sram_write_row[2]),
    .write_data (sram_wdata[2][0]),
    .read_data  (sram_rdata[2][0])
  );

  psc_sram_2p u_bank2_slice1 (
    .clk        (clk),
    .read       (sram_read[2]),
    .read_row   (sram_read_row[2]),
    .write      (sram_write[2]),
    .write_row  (sram_write_row[2]),
    .write_data (sram_wdata[2][1]),
    .read_data  (sram_rdata[2][1])
  );

  psc_sram_2p u_bank2_slice2 (
    .clk        (clk),
    .read       (sram_read[2]),
    .read_row   (sram_read_row[2]),
    .write      (sram_write[2]),
    .write_row  (sram_write_row[2]),
    .write_data (sram_wdata[2][2]),
    .read_data  (sram_rdata[2][2])
  );

  psc_sram_2p u_bank2_slice3 (
    .clk        (clk),
    .read       (sram_read[2]),
    .read_row   (sram_read_row[2]),
    .write      (sram_write[2]),
    .write_row  (sram_write_row[2]),
    .write_data (sram_wdata[2][3]),
    .read_data  (sram_rdata[2][3])
  );

  psc_sram_2p u_bank2_slice4 (
    .clk        (clk),
    .read       (sram_read[2]),
    .read_row   (sram_read_row[2]),
    .write      (sram_write[2]),
    .write_row  (sram_write_row[2]),
    .write_data (sram_wdata[2][4]),
    .read_data  (sram_rdata[2][4])
  );

  psc_sram_2p u_bank2_slice5 (
    .clk        (clk),
    .read       (sram_read[2]),
    .read_row   (sram_read_row[2]),
    .write      (sram_write[2]),
    .write_row  (sram_write_row[2]),
    .write_data (sram_wdata[2][5]),
    .read_data  (sram_rdata[2][5])
  );

  psc_sram_2p u_bank2_slice6 (
    .clk        (clk),
    .read       (sram_read[2]),
    .read_row   (sram_read_row[2]),
    .write      (sram_write[2]),
    .write_row  (sram_write_row[2]),
    .write_data (sram_wdata[2][6]),
    .read_data  (sram_rdata[2][6])
  );

  psc_sram_2p u_bank2_slice7 (
    .clk        (clk),
    .read       (sram_read[2]),
    .read_row   (sram_read_row[2]),
    .write      (sram_write[2]),
    .write_row  (sram_write_row[2]),
    .write_data (sram_wdata[2][7]),
    .read_data  (sram_rdata[2][7])
  );

  // Bank 3 SRAMs
  psc_sram_2p u_bank3_slice0 (
    .clk        (clk),
    .read       (sram_read[3]),
    .read_row   (sram_read_row[3]),
    .write      (sram_write[3]),
    .write_row  (sram_write_row[3]),
    .write_data (sram_wdata[3][0]),
    .read_data  (sram_rdata[3][0])
  );

  psc_sram_2p u_bank3_slice1 (
    .clk        (clk),
    .read       (sram_read[3]),
    .read_row   (sram_read_row[3]),
    .write      (sram_write[3]),
    .write_row  (sram_write_row[3]),
    .write_data (sram_wdata[3][1]),
    .read_data  (sram_rdata[3][1])
  );

  psc_sram_2p u_bank3_slice2 (
    .clk        (clk),
    .read       (sram_read[3]),
    .read_row   (sram_read_row[3]),
    .write      (sram_write[3]),
    .write_row  (sram_write_row[3]),
    .write_data (sram_wdata[3][2]),
    .read_data  (sram_rdata[3][2])
  );

  psc_sram_2p u_bank3_slice3 (
    .clk        (clk),
    .read       (sram_read[3]),
    .read_row   (sram_read_row[3]),
    .write      (sram_write[3]),
    .write_row  (sram_write_row[3]),
    .write_data (sram_wdata[3][3]),
    .read_data  (sram_rdata[3][3])
  );

  psc_sram_2p u_bank3_slice4 (
    .clk        (clk),
    .read       (sram_read[3]),
    .read_row   (sram_read_row[3]),
    .write      (sram_write[3]),
    .write_row  (sram_write_row[3]),
    .write_data (sram_wdata[3][4]),
    .read_data  (sram_rdata[3][4])
  );

  psc_sram_2p u_bank3_slice5 (
    .clk        (clk),
    .read       (sram_read[3]),
    .read_row   (sram_read_row[3]),
    .write      (sram_write[3]),
    .write_row  (sram_write_row[3]),
    .write_data (sram_wdata[3][5]),
    .read_data  (sram_rdata[3][5])
  );

  psc_sram_2p u_bank3_slice6 (
    .clk        (clk),
    .read       (sram_read[3]),
    .read_row   (sram_read_row[3]),
    .write      (sram_write[3]),
    .write_row  (sram_write_row[3]),
    .write_data (sram_wdata[3][6]),
    .read_data  (sram_rdata[3][6])
  );

  psc_sram_2p u_bank3_slice7 (
    .clk        (clk),
    .read       (sram_read[3]),
    .read_row   (sram_read_row[3]),
    .write      (sram_write[3]),
    .write_row  (sram_write_row[3]),
    .write_data (sram_wdata[3][7]),
    .read_data  (sram_rdata[3][7])
  );
endmodule
