// Request stage, edges 1 to 3. We register the request at the west edge, compute the
// hashes and decode the operation there, and repeat the result at edge 3 in the middle
// of the south strip, from where edge 4 reaches every channel. The path into edge 3
// crosses half the die, so it keeps only the address and select muxes, and the member
// index is worked out after edge 3.
module fdb_request_stage #(
  parameter int SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         req_valid,
  input  logic [1:0]   req_op,
  input  logic [13:0]  req_bd,
  input  logic [47:0]  req_mac,
  input  logic [295:0] req_flow,
  input  logic [15:0]  req_tag,
  output logic         s3_valid,
  output logic [1:0]   s3_op,
  output logic [15:0]  s3_tag,
  output logic [61:0]  s3_key,
  output logic [3:0]   s3_mem,
  output logic [7:0]   s3_row,
  output logic [255:0] s3_wdata,
  output logic [15:0]  s3_fold,
  output logic         s3_status,
  output logic         s3_group_write,
  output logic [3:0]   s3_key_lookup,
  output logic [3:0]   s3_key_read,
  output logic [3:0]   s3_key_write,
  output logic [1:0]   s3_key_bank,
  output logic         s3_result_lookup,
  output logic [1:0]   s3_result_read,
  output logic [1:0]   s3_result_write,
  output logic [1:0]   s3_result_bank,
  output logic [15:0]  s3_addr
);

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_STATUS = 2'd3;

  // Edge 1: input registers
  logic         s1_valid;
  logic [1:0]   s1_op;
  logic [61:0]  s1_key;
  logic [295:0] s1_flow;
  logic [15:0]  s1_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_op <= req_op;
    s1_key <= {req_bd, req_mac};
    s1_flow <= req_flow;
    s1_tag <= req_tag;
  end

  // Hashes
  logic [9:0]  h0;
  logic [9:0]  h1;
  logic [15:0] fold;

  fdb_bucket_hash u_bucket_hash (
    .key (s1_key),
    .h0  (h0),
    .h1  (h1)
  );

  fdb_flow_crc u_flow_crc (
    .flow (s1_flow),
    .fold (fold)
  );

  // Row operation decode
  logic [3:0] s1_mem;
  logic       s1_lookup;
  logic       s1_write;
  logic       s1_read;
  logic       s1_key_mem;
  logic       s1_result_mem;
  logic       s1_group_mem;
  logic [3:0] s1_key_channel;
  logic [1:0] s1_result_channel;

  assign s1_mem = s1_key[59:56];
  assign s1_lookup = s1_valid & (s1_op == OP_LOOKUP);
  assign s1_write = s1_valid & (s1_op == OP_WRITE);
  assign s1_read = s1_valid & (s1_op == OP_READ);
  assign s1_key_mem = ~s1_mem[3];
  assign s1_result_mem = (s1_mem[3:2] == 2'b10);
  assign s1_group_mem = (s1_mem[3:2] == 2'b11);

  // Key channel {way, half} = {n[2], n[0]}, result channel = n[1]
  for (genvar channel = 0; channel < 4; channel++) begin : g_key_channel
    assign s1_key_channel[channel] = s1_key_mem & ({s1_mem[2], s1_mem[0]} == 2'(channel));
  end

  for (genvar way = 0; way < 2; way++) begin : g_result_channel
    assign s1_result_channel[way] = s1_result_mem & (s1_mem[1] == 1'(way));
  end

  // Edge 2
  logic         s2_valid;
  logic [1:0]   s2_op;
  logic         s2_lookup;
  logic         s2_write;
  logic         s2_status;
  logic         s2_group_write;
  logic [3:0]   s2_key_read;
  logic [3:0]   s2_key_write;
  logic [1:0]   s2_result_read;
  logic [1:0]   s2_result_write;
  logic [61:0]  s2_key;
  logic [15:0]  s2_tag;
  logic [9:0]   s2_h0;
  logic [9:0]   s2_h1;
  logic [15:0]  s2_fold;
  logic [255:0] s2_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_lookup <= 1'b0;
      s2_write <= 1'b0;
      s2_status <= 1'b0;
      s2_group_write <= 1'b0;
      s2_key_read <= '0;
      s2_key_write <= '0;
      s2_result_read <= '0;
      s2_result_write <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_lookup <= s1_lookup;
      s2_write <= s1_write;
      s2_status <= s1_valid & (s1_op == OP_STATUS);
      s2_group_write <= s1_write & s1_group_mem;
      s2_key_read <= {4{s1_read}} & s1_key_channel;
      s2_key_write <= {4{s1_write}} & s1_key_channel;
      s2_result_read <= {2{s1_read}} & s1_result_channel;
      s2_result_write <= {2{s1_write}} & s1_result_channel;
    end
  end

  always_ff @(posedge clk) begin
    s2_op <= s1_op;
    s2_key <= s1_key;
    s2_tag <= s1_tag;
    s2_h0 <= h0;
    s2_h1 <= h1;
    s2_fold <= fold;
  end

  // Row data is needed by row writes only, so it is held for every other request
  logic s2_wdata_clk;

  fdb_clock_gate u_s2_wdata_gate (
    .clk       (clk),
    .enable    (s1_write),
    .test_mode (test_mode),
    .gclk      (s2_wdata_clk)
  );

  always_ff @(posedge s2_wdata_clk) begin
    s2_wdata <= s1_flow[255:0];
  end

  // Channel selects and addresses
  logic        s2_key_row_bank;
  logic        s2_result_row_bank;
  logic [7:0]  s2_row;
  logic [3:0]  s2_key_lookup;
  logic [1:0]  hash_bank;
  logic [1:0]  hash_half;
  logic [15:0] hash_row;

  assign s2_key_row_bank = s2_key[57];
  assign s2_result_row_bank = s2_key[56];
  assign s2_row = s2_key[55:48];
  assign hash_bank = {s2_h1[8], s2_h0[8]};
  assign hash_half = {s2_h1[9], s2_h0[9]};
  assign hash_row = {s2_h1[7:0], s2_h0[7:0]};

  // Channel {way, half}. SLOTS = 4 searches only the half b[9] of each way.
  for (genvar channel = 0; channel < 4; channel++) begin : g_key_lookup
    assign s2_key_lookup[channel] = s2_lookup & ((SLOTS != 4) | (hash_half[channel / 2] == 1'(channel % 2)));
  end

  // Edge 3: repeaters
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_status <= 1'b0;
      s3_group_write <= 1'b0;
      s3_key_lookup <= '0;
      s3_key_read <= '0;
      s3_key_write <= '0;
      s3_result_lookup <= 1'b0;
      s3_result_read <= '0;
      s3_result_write <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_status <= s2_status;
      s3_group_write <= s2_group_write;
      s3_key_lookup <= s2_key_lookup;
      s3_key_read <= s2_key_read;
      s3_key_write <= s2_key_write;
      s3_result_lookup <= s2_lookup;
      s3_result_read <= s2_result_read;
      s3_result_write <= s2_result_write;
    end
  end

  always_ff @(posedge clk) begin
    s3_op <= s2_op;
    s3_tag <= s2_tag;
    s3_key <= s2_key;
    s3_fold <= s2_fold;
    s3_key_bank <= s2_lookup ? hash_bank : {2{s2_key_row_bank}};
    s3_result_bank <= s2_lookup ? hash_bank : {2{s2_result_row_bank}};
    s3_addr <= s2_lookup ? hash_row : {2{s2_row}};
  end

  logic s3_wdata_clk;

  fdb_clock_gate u_s3_wdata_gate (
    .clk       (clk),
    .enable    (s2_write),
    .test_mode (test_mode),
    .gclk      (s3_wdata_clk)
  );

  always_ff @(posedge s3_wdata_clk) begin
    s3_wdata <= s2_wdata;
  end

  assign s3_mem = s3_key[59:56];
  assign s3_row = s3_key[55:48];

endmodule
