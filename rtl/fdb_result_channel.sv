// Result channel: the two facing result memories of one way, with their pin registers
// (edge 4) and the bank-selected row at edge 6. After edge 6 the lowest matching slot of
// the way picks its entry from the row. With SLOTS = 4 the key channels of the other half
// report no match, so the entry index 4 * half + slot comes out the same way.
module fdb_result_channel (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         s3_lookup,
  input  logic         s3_read,
  input  logic         s3_write,
  input  logic         s3_bank,
  input  logic [7:0]   s3_addr,
  input  logic [127:0] s3_wdata,
  input  logic [7:0]   s6_match,
  output logic         s6_found,
  output logic [15:0]  s6_entry,
  output logic         s6_read,
  output logic [127:0] s6_rdata
);

  // Edge 4: pin registers
  logic [1:0]   s3_access;
  logic [1:0]   s4_ce;
  logic [1:0]   s4_we;
  logic [7:0]   s4_addr0;
  logic [7:0]   s4_addr1;
  logic [127:0] s4_wdata;
  logic         s4_lookup;
  logic         s4_read;

  assign s3_access[0] = (s3_lookup | s3_read | s3_write) & ~s3_bank;
  assign s3_access[1] = (s3_lookup | s3_read | s3_write) & s3_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_ce <= '0;
      s4_we <= '0;
      s4_lookup <= 1'b0;
      s4_read <= 1'b0;
    end else begin
      s4_ce <= s3_access;
      s4_we <= {2{s3_write}} & s3_access;
      s4_lookup <= s3_lookup;
      s4_read <= s3_read;
    end
  end

  // Each memory keeps its own address, loaded only when that memory is accessed
  always_ff @(posedge clk) begin
    if (s3_access[0]) begin
      s4_addr0 <= s3_addr;
    end
    if (s3_access[1]) begin
      s4_addr1 <= s3_addr;
    end
  end

  logic wdata_clk;

  fdb_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (s3_write),
    .test_mode (test_mode),
    .gclk      (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    s4_wdata <= s3_wdata;
  end

  // Edge 5: result memories
  logic [127:0] bank0_rdata;
  logic [127:0] bank1_rdata;

  fdb_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (s4_ce[0]),
    .we    (s4_we[0]),
    .addr  (s4_addr0),
    .wdata (s4_wdata),
    .rdata (bank0_rdata)
  );

  fdb_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (s4_ce[1]),
    .we    (s4_we[1]),
    .addr  (s4_addr1),
    .wdata (s4_wdata),
    .rdata (bank1_rdata)
  );

  logic s5_fetch;
  logic s5_read;
  logic s5_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_fetch <= 1'b0;
      s5_read <= 1'b0;
    end else begin
      s5_fetch <= s4_lookup | s4_read;
      s5_read <= s4_read;
    end
  end

  always_ff @(posedge clk) begin
    s5_bank <= s4_ce[1];
  end

  // Edge 6: row of a lookup or a read-back
  logic rdata_clk;

  fdb_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (s5_fetch),
    .test_mode (test_mode),
    .gclk      (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    s6_rdata <= s5_bank ? bank1_rdata : bank0_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_read <= 1'b0;
    end else begin
      s6_read <= s5_read;
    end
  end

  // Hit select: the lowest matching slot. A tree of 2:1 selects keeps the match bits,
  // which arrive last from the key channels, within three gate levels of the output.
  logic [15:0] pair [4];
  logic [15:0] quad [2];
  logic [1:0]  quad_match;

  for (genvar j = 0; j < 4; j++) begin : g_pair
    assign pair[j] = s6_match[2*j] ? s6_rdata[32*j +: 16] : s6_rdata[32*j + 16 +: 16];
  end

  for (genvar q = 0; q < 2; q++) begin : g_quad
    assign quad[q] = (s6_match[4*q] | s6_match[4*q + 1]) ? pair[2*q] : pair[2*q + 1];
    assign quad_match[q] = |s6_match[4*q +: 4];
  end

  assign s6_found = |quad_match;
  assign s6_entry = quad_match[0] ? quad[0] : (quad_match[1] ? quad[1] : 16'b0);

endmodule
