// Output registers, edge 11. Every result port reads 0 while res_valid is 0.
module fdb_output_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         s10_valid,
  input  logic [15:0]  s10_tag,
  input  logic         s10_loaded,
  input  logic [255:0] s10_data,
  input  logic         g10_hit,
  input  logic [11:0]  g10_dest,
  input  logic         g10_perr,
  input  logic [127:0] g10_rdata,
  output logic         res_valid,
  output logic [15:0]  res_tag,
  output logic         res_hit,
  output logic [11:0]  res_dest,
  output logic         res_perr,
  output logic [255:0] res_data
);

  logic [255:0] data;

  assign data = (s10_loaded ? s10_data : 256'b0) | {128'b0, g10_rdata};

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_tag <= '0;
      res_hit <= 1'b0;
      res_dest <= '0;
      res_perr <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= s10_valid;
      res_tag <= s10_valid ? s10_tag : 16'b0;
      res_hit <= s10_valid & g10_hit;
      res_dest <= s10_valid ? g10_dest : 12'b0;
      res_perr <= s10_valid & g10_perr;
      res_data <= s10_valid ? data : 256'b0;
    end
  end

endmodule
