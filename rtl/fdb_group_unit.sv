// Group stage of the lookup pipeline and the repair engine. At edge 7 we pick the winning
// way and load the pin registers of each group memory from the request or, when the request
// leaves that memory free, from its repair sweep. Edge 9 selects the group row and edge 10
// checks its parity and chooses the member.
module fdb_group_unit (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         evt_rst_core,
  input  logic         test_mode,
  input  logic         s6_valid,
  input  logic [1:0]   s6_op,
  input  logic [3:0]   s6_mem,
  input  logic [7:0]   s6_row,
  input  logic [127:0] s6_wdata,
  input  logic [23:0]  s6_member_index,
  input  logic         s6_key_perr,
  input  logic [1:0]   s6_found,
  input  logic [31:0]  s6_entry,
  output logic         g10_hit,
  output logic [11:0]  g10_dest,
  output logic         g10_perr,
  output logic [127:0] g10_rdata,
  output logic [127:0] repair_status,
  input  logic         evt_clk,
  input  logic         evt_rst,
  input  logic         evt_valid,
  input  logic [11:0]  evt_leaf,
  output logic         evt_ready
);

  logic [15:0]       winner;
  logic              matched;
  logic              direct;
  logic              group;
  logic              group_readback;
  logic [1:0][3:0]   way_access;
  logic [3:0]        row_access;
  logic [3:0]        row_write;
  logic [47:0]       batch_leafs;
  logic [3:0]        batch_valid;
  logic [7:0]        write_match;
  logic [127:0]      write_data;
  logic [3:0]        sweep_want;
  logic [3:0]        sweep_write;
  logic [3:0][7:0]   sweep_row;
  logic [3:0][127:0] sweep_data;
  logic [3:0]        mem_ce;
  logic [3:0]        mem_we;
  logic [3:0][7:0]   mem_addr;
  logic [3:0][127:0] mem_wdata;
  logic [3:0][127:0] mem_rdata;
  logic [3:0]        sweep_granted;
  logic [3:0]        request_write;

  // Request pipeline, edges 7 to 10
  logic              matched_q7;
  logic              direct_q7;
  logic              group_q7;
  logic              readback_q7;
  logic              error_q7;
  logic [1:0]        select_q7;
  logic [15:0]       entry_q7;
  logic [23:0]       index_q7;
  logic              direct_q8;
  logic              group_q8;
  logic              readback_q8;
  logic              error_q8;
  logic [1:0]        select_q8;
  logic [11:0]       dest_q8;
  logic [23:0]       index_q8;
  logic              direct_q9;
  logic              group_q9;
  logic              readback_q9;
  logic              error_q9;
  logic [11:0]       dest_q9;
  logic              row_clk;
  logic [127:0]      row_select;
  logic [127:0]      row_q9;
  logic              member_hit;
  logic [11:0]       member_dest;
  logic              row_error;
  logic              rdata_clk;
  logic              rdata_loaded_q;

  // Way select and access decode
  fdb_way_select u_way_select (
    .valid          (s6_valid),
    .op             (s6_op),
    .mem            (s6_mem),
    .found          (s6_found),
    .entry          (s6_entry),
    .winner         (winner),
    .matched        (matched),
    .direct         (direct),
    .group          (group),
    .group_readback (group_readback),
    .way_access     (way_access),
    .row_access     (row_access),
    .row_write      (row_write)
  );

  // Group row write filter
  fdb_leaf_match u_write_filter (
    .members    (s6_wdata[95:0]),
    .leafs      (batch_leafs),
    .leaf_valid (batch_valid),
    .match      (write_match)
  );

  assign write_data = {
    s6_wdata[127] ^ (^(write_match & s6_wdata[103:96])),
    s6_wdata[126:104],
    s6_wdata[103:96] & ~write_match,
    s6_wdata[95:0]
  };

  // Group memory pins
  for (genvar k = 0; k < 4; k++) begin : g_pins
    fdb_group_pins u_pins (
      .clk           (core_clk),
      .rst           (core_rst),
      .test_mode     (test_mode),
      .way_access    ({way_access[1][k], way_access[0][k]}),
      .row_access    (row_access[k]),
      .row_write     (row_write[k]),
      .way_row       ({s6_entry[23:16], s6_entry[7:0]}),
      .request_row   (s6_row),
      .request_data  (write_data),
      .sweep_want    (sweep_want[k]),
      .sweep_write   (sweep_write[k]),
      .sweep_row     (sweep_row[k]),
      .sweep_data    (sweep_data[k]),
      .ce            (mem_ce[k]),
      .we            (mem_we[k]),
      .addr          (mem_addr[k]),
      .wdata         (mem_wdata[k]),
      .sweep_granted (sweep_granted[k]),
      .request_write (request_write[k])
    );
  end

  // Group memories 12 to 15
  fdb_sram_256x128 u_group_mem0 (
    .clk   (core_clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata[0]),
    .rdata (mem_rdata[0])
  );

  fdb_sram_256x128 u_group_mem1 (
    .clk   (core_clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata[1]),
    .rdata (mem_rdata[1])
  );

  fdb_sram_256x128 u_group_mem2 (
    .clk   (core_clk),
    .ce    (mem_ce[2]),
    .we    (mem_we[2]),
    .addr  (mem_addr[2]),
    .wdata (mem_wdata[2]),
    .rdata (mem_rdata[2])
  );

  fdb_sram_256x128 u_group_mem3 (
    .clk   (core_clk),
    .ce    (mem_ce[3]),
    .we    (mem_we[3]),
    .addr  (mem_addr[3]),
    .wdata (mem_wdata[3]),
    .rdata (mem_rdata[3])
  );

  // Repair engine and event FIFO
  fdb_repair_engine u_repair (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .evt_rst_core  (evt_rst_core),
    .test_mode     (test_mode),
    .sweep_granted (sweep_granted),
    .request_write (request_write),
    .pin_addr      (mem_addr),
    .mem_rdata     (mem_rdata),
    .sweep_want    (sweep_want),
    .sweep_write   (sweep_write),
    .sweep_row     (sweep_row),
    .sweep_data    (sweep_data),
    .batch_leafs   (batch_leafs),
    .batch_valid   (batch_valid),
    .status        (repair_status),
    .evt_clk       (evt_clk),
    .evt_rst       (evt_rst),
    .evt_valid     (evt_valid),
    .evt_leaf      (evt_leaf),
    .evt_ready     (evt_ready)
  );

  // Edge 7
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      matched_q7 <= 1'b0;
      direct_q7 <= 1'b0;
      group_q7 <= 1'b0;
      readback_q7 <= 1'b0;
      error_q7 <= 1'b0;
    end else begin
      matched_q7 <= matched;
      direct_q7 <= direct;
      group_q7 <= group;
      readback_q7 <= group_readback;
      error_q7 <= s6_valid && s6_op == 2'd0 && s6_key_perr;
    end
  end

  always_ff @(posedge core_clk) begin
    select_q7 <= group_readback ? s6_mem[1:0] : winner[9:8];
    entry_q7 <= winner;
    index_q7 <= s6_member_index;
  end

  // Edge 8, group memory access. The result entry parity waits until here to keep edge 7 short.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      direct_q8 <= 1'b0;
      group_q8 <= 1'b0;
      readback_q8 <= 1'b0;
      error_q8 <= 1'b0;
    end else begin
      direct_q8 <= direct_q7;
      group_q8 <= group_q7;
      readback_q8 <= readback_q7;
      error_q8 <= error_q7 || (matched_q7 && ^entry_q7);
    end
  end

  always_ff @(posedge core_clk) begin
    select_q8 <= select_q7;
    dest_q8 <= entry_q7[11:0];
    index_q8 <= index_q7;
  end

  // Edge 9, group row select
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      direct_q9 <= 1'b0;
      group_q9 <= 1'b0;
      readback_q9 <= 1'b0;
      error_q9 <= 1'b0;
    end else begin
      direct_q9 <= direct_q8;
      group_q9 <= group_q8;
      readback_q9 <= readback_q8;
      error_q9 <= error_q8;
    end
  end

  always_ff @(posedge core_clk) begin
    dest_q9 <= dest_q8;
  end

  fdb_clock_gate u_row_gate (
    .clk       (core_clk),
    .enable    (group_q8 || readback_q8),
    .test_mode (test_mode),
    .gclk      (row_clk)
  );

  assign row_select = mem_rdata[select_q8];

  always_ff @(posedge row_clk) begin
    row_q9 <= row_select;
  end

  // Member select over edges 9 and 10, group parity at edge 10
  fdb_member_select u_member_select (
    .clk          (core_clk),
    .row_clk      (row_clk),
    .group        (group_q8),
    .member_index (index_q8),
    .row_count    (row_select[107:104]),
    .row          (row_q9[103:0]),
    .hit          (member_hit),
    .dest         (member_dest)
  );

  assign row_error = ^row_q9;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      g10_hit <= 1'b0;
      g10_dest <= 12'd0;
      g10_perr <= 1'b0;
      rdata_loaded_q <= 1'b0;
    end else begin
      g10_hit <= direct_q9 || member_hit;
      g10_dest <= ({12{direct_q9}} & dest_q9) | member_dest;
      g10_perr <= error_q9 || (group_q9 && row_error);
      rdata_loaded_q <= readback_q9;
    end
  end

  // Read-back row, cleared the cycle after and during reset
  fdb_clock_gate u_rdata_gate (
    .clk       (core_clk),
    .enable    (readback_q9 || rdata_loaded_q || core_rst),
    .test_mode (test_mode),
    .gclk      (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (readback_q9) begin
      g10_rdata <= row_q9;
    end else begin
      g10_rdata <= 128'd0;
    end
  end

endmodule
