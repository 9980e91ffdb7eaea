// Cordoba-FDB, EVPN MAC-IP forwarding table slice. SLOTS is 8 or 4, no other value is supported.
module cordoba_fdb #(
  parameter int SLOTS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         req_valid,
  input  logic [1:0]   req_op,
  input  logic [13:0]  req_bd,
  input  logic [47:0]  req_mac,
  input  logic [295:0] req_flow,
  input  logic [15:0]  req_tag,
  output logic         res_valid,
  output logic [15:0]  res_tag,
  output logic         res_hit,
  output logic [11:0]  res_dest,
  output logic         res_perr,
  output logic [255:0] res_data,
  input  logic         evt_clk,
  input  logic         evt_rst_n,
  input  logic         evt_valid,
  input  logic [11:0]  evt_leaf,
  output logic         evt_ready,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // Resets
  logic core_rst;
  logic evt_rst;
  logic evt_rst_core;

  fdb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  fdb_reset_sync u_evt_reset (
    .clk       (evt_clk),
    .rst_pin_n (evt_rst_n),
    .test_mode (test_mode),
    .rst       (evt_rst)
  );

  fdb_reset_sync u_evt_reset_core (
    .clk       (core_clk),
    .rst_pin_n (evt_rst_n),
    .test_mode (test_mode),
    .rst       (evt_rst_core)
  );

  // Edges 1 to 3
  logic         s3_valid;
  logic [1:0]   s3_op;
  logic [15:0]  s3_tag;
  logic [61:0]  s3_key;
  logic [3:0]   s3_mem;
  logic [7:0]   s3_row;
  logic [255:0] s3_wdata;
  logic [15:0]  s3_fold;
  logic         s3_status;
  logic         s3_group_write;
  logic [3:0]   s3_key_lookup;
  logic [3:0]   s3_key_read;
  logic [3:0]   s3_key_write;
  logic [1:0]   s3_key_bank;
  logic         s3_result_lookup;
  logic [1:0]   s3_result_read;
  logic [1:0]   s3_result_write;
  logic [1:0]   s3_result_bank;
  logic [15:0]  s3_addr;

  fdb_request_stage #(
    .SLOTS (SLOTS)
  ) u_request (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_mode        (test_mode),
    .req_valid        (req_valid),
    .req_op           (req_op),
    .req_bd           (req_bd),
    .req_mac          (req_mac),
    .req_flow         (req_flow),
    .req_tag          (req_tag),
    .s3_valid         (s3_valid),
    .s3_op            (s3_op),
    .s3_tag           (s3_tag),
    .s3_key           (s3_key),
    .s3_mem           (s3_mem),
    .s3_row           (s3_row),
    .s3_wdata         (s3_wdata),
    .s3_fold          (s3_fold),
    .s3_status        (s3_status),
    .s3_group_write   (s3_group_write),
    .s3_key_lookup    (s3_key_lookup),
    .s3_key_read      (s3_key_read),
    .s3_key_write     (s3_key_write),
    .s3_key_bank      (s3_key_bank),
    .s3_result_lookup (s3_result_lookup),
    .s3_result_read   (s3_result_read),
    .s3_result_write  (s3_result_write),
    .s3_result_bank   (s3_result_bank),
    .s3_addr          (s3_addr)
  );

  // Compare key at edge 4, one register for all four key channels
  logic [61:0] s4_key;

  // Key channels, index {way, half}. Their parity errors are combined after edge 6.
  logic [3:0][3:0]   s6_key_match;
  logic [3:0]        s6_channel_perr;
  logic [3:0]        s6_key_read;
  logic [3:0][255:0] s6_key_rdata;

  fdb_key_channel u_key_w0_h0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .s3_lookup (s3_key_lookup[0]),
    .s3_read   (s3_key_read[0]),
    .s3_write  (s3_key_write[0]),
    .s3_bank   (s3_key_bank[0]),
    .s3_addr   (s3_addr[7:0]),
    .s3_wdata  (s3_wdata),
    .s4_key    (s4_key),
    .s6_match  (s6_key_match[0]),
    .s6_perr   (s6_channel_perr[0]),
    .s6_read   (s6_key_read[0]),
    .s6_rdata  (s6_key_rdata[0])
  );

  fdb_key_channel u_key_w0_h1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .s3_lookup (s3_key_lookup[1]),
    .s3_read   (s3_key_read[1]),
    .s3_write  (s3_key_write[1]),
    .s3_bank   (s3_key_bank[0]),
    .s3_addr   (s3_addr[7:0]),
    .s3_wdata  (s3_wdata),
    .s4_key    (s4_key),
    .s6_match  (s6_key_match[1]),
    .s6_perr   (s6_channel_perr[1]),
    .s6_read   (s6_key_read[1]),
    .s6_rdata  (s6_key_rdata[1])
  );

  fdb_key_channel u_key_w1_h0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .s3_lookup (s3_key_lookup[2]),
    .s3_read   (s3_key_read[2]),
    .s3_write  (s3_key_write[2]),
    .s3_bank   (s3_key_bank[1]),
    .s3_addr   (s3_addr[15:8]),
    .s3_wdata  (s3_wdata),
    .s4_key    (s4_key),
    .s6_match  (s6_key_match[2]),
    .s6_perr   (s6_channel_perr[2]),
    .s6_read   (s6_key_read[2]),
    .s6_rdata  (s6_key_rdata[2])
  );

  fdb_key_channel u_key_w1_h1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .s3_lookup (s3_key_lookup[3]),
    .s3_read   (s3_key_read[3]),
    .s3_write  (s3_key_write[3]),
    .s3_bank   (s3_key_bank[1]),
    .s3_addr   (s3_addr[15:8]),
    .s3_wdata  (s3_wdata),
    .s4_key    (s4_key),
    .s6_match  (s6_key_match[3]),
    .s6_perr   (s6_channel_perr[3]),
    .s6_read   (s6_key_read[3]),
    .s6_rdata  (s6_key_rdata[3])
  );

  // Result channels and hit select
  logic [1:0]        s6_found;
  logic [31:0]       s6_entry;
  logic [1:0]        s6_result_read;
  logic [1:0][127:0] s6_result_rdata;

  fdb_result_channel u_result_w0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .s3_lookup (s3_result_lookup),
    .s3_read   (s3_result_read[0]),
    .s3_write  (s3_result_write[0]),
    .s3_bank   (s3_result_bank[0]),
    .s3_addr   (s3_addr[7:0]),
    .s3_wdata  (s3_wdata[127:0]),
    .s6_match  ({s6_key_match[1], s6_key_match[0]}),
    .s6_found  (s6_found[0]),
    .s6_entry  (s6_entry[15:0]),
    .s6_read   (s6_result_read[0]),
    .s6_rdata  (s6_result_rdata[0])
  );

  fdb_result_channel u_result_w1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .s3_lookup (s3_result_lookup),
    .s3_read   (s3_result_read[1]),
    .s3_write  (s3_result_write[1]),
    .s3_bank   (s3_result_bank[1]),
    .s3_addr   (s3_addr[15:8]),
    .s3_wdata  (s3_wdata[127:0]),
    .s6_match  ({s6_key_match[3], s6_key_match[2]}),
    .s6_found  (s6_found[1]),
    .s6_entry  (s6_entry[31:16]),
    .s6_read   (s6_result_read[1]),
    .s6_rdata  (s6_result_rdata[1])
  );

  // Request fields for the group unit and the output stage
  logic         s6_valid;
  logic [1:0]   s6_op;
  logic [3:0]   s6_mem;
  logic [7:0]   s6_row;
  logic         s6_status;
  logic [127:0] s6_wdata;
  logic [23:0]  s6_member_index;
  logic         s10_valid;
  logic [15:0]  s10_tag;

  fdb_request_pipe u_request_pipe (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .s3_valid        (s3_valid),
    .s3_op           (s3_op),
    .s3_mem          (s3_mem),
    .s3_row          (s3_row),
    .s3_status       (s3_status),
    .s3_group_write  (s3_group_write),
    .s3_wdata        (s3_wdata[127:0]),
    .s3_key          (s3_key),
    .s3_fold         (s3_fold),
    .s3_tag          (s3_tag),
    .s4_key          (s4_key),
    .s6_valid        (s6_valid),
    .s6_op           (s6_op),
    .s6_mem          (s6_mem),
    .s6_row          (s6_row),
    .s6_status       (s6_status),
    .s6_wdata        (s6_wdata),
    .s6_member_index (s6_member_index),
    .s10_valid       (s10_valid),
    .s10_tag         (s10_tag)
  );

  // Edges 7 to 10: group unit
  logic         g10_hit;
  logic [11:0]  g10_dest;
  logic         g10_perr;
  logic [127:0] g10_rdata;
  logic [127:0] repair_status;

  fdb_group_unit u_group (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .evt_rst_core    (evt_rst_core),
    .test_mode       (test_mode),
    .s6_valid        (s6_valid),
    .s6_op           (s6_op),
    .s6_mem          (s6_mem),
    .s6_row          (s6_row),
    .s6_wdata        (s6_wdata),
    .s6_member_index (s6_member_index),
    .s6_key_perr     (|s6_channel_perr),
    .s6_found        (s6_found),
    .s6_entry        (s6_entry),
    .g10_hit         (g10_hit),
    .g10_dest        (g10_dest),
    .g10_perr        (g10_perr),
    .g10_rdata       (g10_rdata),
    .repair_status   (repair_status),
    .evt_clk         (evt_clk),
    .evt_rst         (evt_rst),
    .evt_valid       (evt_valid),
    .evt_leaf        (evt_leaf),
    .evt_ready       (evt_ready)
  );

  // Edges 7 to 10: read-back rows and status word
  logic         s10_loaded;
  logic [255:0] s10_data;

  fdb_readback_path #(
    .SLOTS (SLOTS)
  ) u_readback (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .s6_key_read     (s6_key_read),
    .s6_key_rdata    (s6_key_rdata),
    .s6_result_read  (s6_result_read),
    .s6_result_rdata (s6_result_rdata),
    .s6_status       (s6_status),
    .repair_status   (repair_status),
    .s10_loaded      (s10_loaded),
    .s10_data        (s10_data)
  );

  // Edge 11
  fdb_output_stage u_output (
    .clk        (core_clk),
    .rst        (core_rst),
    .s10_valid  (s10_valid),
    .s10_tag    (s10_tag),
    .s10_loaded (s10_loaded),
    .s10_data   (s10_data),
    .g10_hit    (g10_hit),
    .g10_dest   (g10_dest),
    .g10_perr   (g10_perr),
    .g10_rdata  (g10_rdata),
    .res_valid  (res_valid),
    .res_tag    (res_tag),
    .res_hit    (res_hit),
    .res_dest   (res_dest),
    .res_perr   (res_perr),
    .res_data   (res_data)
  );

  // Scan chains are inserted by the flow after synthesis
  assign scan_out = '0;

endmodule
