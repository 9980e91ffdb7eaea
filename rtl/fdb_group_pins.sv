// Pin registers of one group memory, loaded at edge 7 from a request or from the sweep
module fdb_group_pins (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [1:0]   way_access,
  input  logic         row_access,
  input  logic         row_write,
  input  logic [15:0]  way_row,
  input  logic [7:0]   request_row,
  input  logic [127:0] request_data,
  input  logic         sweep_want,
  input  logic         sweep_write,
  input  logic [7:0]   sweep_row,
  input  logic [127:0] sweep_data,
  output logic         ce,
  output logic         we,
  output logic [7:0]   addr,
  output logic [127:0] wdata,
  output logic         sweep_granted,
  output logic         request_write
);

  logic request;
  logic data_clk;

  // The lookup decode arrives late, so it only picks between request and sweep here.
  assign request = way_access != 2'b00 || row_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce <= 1'b0;
      we <= 1'b0;
      sweep_granted <= 1'b0;
      request_write <= 1'b0;
    end else begin
      ce <= request || sweep_want;
      we <= row_write || (!request && sweep_want && sweep_write);
      sweep_granted <= !request && sweep_want;
      request_write <= row_write;
    end
  end

  always_ff @(posedge clk) begin
    if (way_access[0]) begin
      addr <= way_row[7:0];
    end else if (way_access[1]) begin
      addr <= way_row[15:8];
    end else if (row_access) begin
      addr <= request_row;
    end else begin
      addr <= sweep_row;
    end
  end

  // Write data, chosen from the request decode alone
  fdb_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (row_write || sweep_write),
    .test_mode (test_mode),
    .gclk      (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (row_write) begin
      wdata <= request_data;
    end else begin
      wdata <= sweep_data;
    end
  end

endmodule
