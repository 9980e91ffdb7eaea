// Request fields after edge 3: the compare key to edge 4, the group unit's inputs up to
// edge 6 with the member index, and valid and tag up to edge 10
module fdb_request_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         s3_valid,
  input  logic [1:0]   s3_op,
  input  logic [3:0]   s3_mem,
  input  logic [7:0]   s3_row,
  input  logic         s3_status,
  input  logic         s3_group_write,
  input  logic [127:0] s3_wdata,
  input  logic [61:0]  s3_key,
  input  logic [15:0]  s3_fold,
  input  logic [15:0]  s3_tag,
  output logic [61:0]  s4_key,
  output logic         s6_valid,
  output logic [1:0]   s6_op,
  output logic [3:0]   s6_mem,
  output logic [7:0]   s6_row,
  output logic         s6_status,
  output logic [127:0] s6_wdata,
  output logic [23:0]  s6_member_index,
  output logic         s10_valid,
  output logic [15:0]  s10_tag
);

  // Stage k of these arrays is the register after edge k
  logic        valid [4:10];
  logic        status [4:6];
  logic        group_write [4:5];
  logic [1:0]  op [4:6];
  logic [3:0]  mem [4:6];
  logic [7:0]  row [4:6];
  logic [15:0] tag [4:10];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 4; k <= 10; k++) begin
        valid[k] <= 1'b0;
      end
      for (int k = 4; k <= 6; k++) begin
        status[k] <= 1'b0;
      end
      group_write[4] <= 1'b0;
      group_write[5] <= 1'b0;
    end else begin
      valid[4] <= s3_valid;
      for (int k = 5; k <= 10; k++) begin
        valid[k] <= valid[k-1];
      end
      status[4] <= s3_status;
      status[5] <= status[4];
      status[6] <= status[5];
      group_write[4] <= s3_group_write;
      group_write[5] <= group_write[4];
    end
  end

  always_ff @(posedge clk) begin
    op[4] <= s3_op;
    mem[4] <= s3_mem;
    row[4] <= s3_row;
    tag[4] <= s3_tag;
    s4_key <= s3_key;
    for (int k = 5; k <= 6; k++) begin
      op[k] <= op[k-1];
      mem[k] <= mem[k-1];
      row[k] <= row[k-1];
    end
    for (int k = 5; k <= 10; k++) begin
      tag[k] <= tag[k-1];
    end
  end

  // Member index, ready at edge 5
  logic [23:0] s5_member_index;

  fdb_member_index u_member_index (
    .clk      (clk),
    .s3_fold  (s3_fold),
    .s5_index (s5_member_index)
  );

  always_ff @(posedge clk) begin
    s6_member_index <= s5_member_index;
  end

  // Group row write data, clocked only while a group write passes
  logic         s4_wdata_clk;
  logic         s5_wdata_clk;
  logic         s6_wdata_clk;
  logic [127:0] s4_wdata;
  logic [127:0] s5_wdata;

  fdb_clock_gate u_s4_wdata_gate (
    .clk       (clk),
    .enable    (s3_group_write),
    .test_mode (test_mode),
    .gclk      (s4_wdata_clk)
  );

  fdb_clock_gate u_s5_wdata_gate (
    .clk       (clk),
    .enable    (group_write[4]),
    .test_mode (test_mode),
    .gclk      (s5_wdata_clk)
  );

  fdb_clock_gate u_s6_wdata_gate (
    .clk       (clk),
    .enable    (group_write[5]),
    .test_mode (test_mode),
    .gclk      (s6_wdata_clk)
  );

  always_ff @(posedge s4_wdata_clk) begin
    s4_wdata <= s3_wdata;
  end

  always_ff @(posedge s5_wdata_clk) begin
    s5_wdata <= s4_wdata;
  end

  always_ff @(posedge s6_wdata_clk) begin
    s6_wdata <= s5_wdata;
  end

  assign s6_valid = valid[6];
  assign s6_op = op[6];
  assign s6_mem = mem[6];
  assign s6_row = row[6];
  assign s6_status = status[6];
  assign s10_valid = valid[10];
  assign s10_tag = tag[10];

endmodule
