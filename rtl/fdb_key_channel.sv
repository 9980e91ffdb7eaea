// Key channel: the two facing key memories of one way and half. Edge 4 holds their pin
// registers, edge 5 is the memory access, and edge 6 holds the compare results and key
// parities of a lookup or the row of a read-back. Only one bank is read per request, and
// the output of the other, which is unknown, is never selected.
module fdb_key_channel (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         s3_lookup,
  input  logic         s3_read,
  input  logic         s3_write,
  input  logic         s3_bank,
  input  logic [7:0]   s3_addr,
  input  logic [255:0] s3_wdata,
  input  logic [61:0]  s4_key,
  output logic [3:0]   s6_match,
  output logic         s6_perr,
  output logic         s6_read,
  output logic [255:0] s6_rdata
);

  // Edge 4: pin registers
  logic [1:0]   s3_access;
  logic [1:0]   s4_ce;
  logic [1:0]   s4_we;
  logic [7:0]   s4_addr0;
  logic [7:0]   s4_addr1;
  logic [255:0] s4_wdata;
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

  // Edge 5: key memories
  logic [255:0] bank0_rdata;
  logic [255:0] bank1_rdata;

  fdb_sram_256x256 u_bank0 (
    .clk   (clk),
    .ce    (s4_ce[0]),
    .we    (s4_we[0]),
    .addr  (s4_addr0),
    .wdata (s4_wdata),
    .rdata (bank0_rdata)
  );

  fdb_sram_256x256 u_bank1 (
    .clk   (clk),
    .ce    (s4_ce[1]),
    .we    (s4_we[1]),
    .addr  (s4_addr1),
    .wdata (s4_wdata),
    .rdata (bank1_rdata)
  );

  logic        s5_lookup;
  logic        s5_read;
  logic        s5_bank;
  logic [61:0] s5_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_lookup <= 1'b0;
      s5_read <= 1'b0;
    end else begin
      s5_lookup <= s4_lookup;
      s5_read <= s4_read;
    end
  end

  always_ff @(posedge clk) begin
    s5_bank <= s4_ce[1];
    s5_key <= s4_key;
  end

  // Bank select, compares and parity
  logic [255:0] row;
  logic [3:0]   match;
  logic [7:0]   half_parity;

  assign row = s5_bank ? bank1_rdata : bank0_rdata;

  for (genvar j = 0; j < 4; j++) begin : g_key
    assign match[j] = row[64*j + 63] & (row[64*j +: 62] == s5_key);
  end

  // Parity of each 32-bit half of a key. The halves are combined after edge 6 to
  // keep the XOR tree within the time left after the memory access.
  for (genvar j = 0; j < 8; j++) begin : g_half
    assign half_parity[j] = ^row[32*j +: 32];
  end

  // Edge 6
  logic [7:0] s6_half_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_match <= '0;
      s6_half_parity <= '0;
      s6_read <= 1'b0;
    end else begin
      s6_match <= s5_lookup ? match : 4'b0000;
      s6_half_parity <= s5_lookup ? half_parity : 8'b0;
      s6_read <= s5_read;
    end
  end

  always_comb begin
    s6_perr = 1'b0;
    for (int j = 0; j < 4; j++) begin
      s6_perr = s6_perr | (s6_half_parity[2*j] ^ s6_half_parity[2*j + 1]);
    end
  end

  logic rdata_clk;

  fdb_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (s5_read),
    .test_mode (test_mode),
    .gclk      (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    s6_rdata <= row;
  end

endmodule
