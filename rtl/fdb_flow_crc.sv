// Flow hash F = CRC-32 of the 37 flow bytes, delivered folded as M = F[15:0] ^ F[31:16]
module fdb_flow_crc (
  input  logic [295:0] flow,
  output logic [15:0]  fold
);

  localparam int WIDTH = 296;
  localparam logic [31:0] IEEE = 32'hEDB88320;

  // Input bits that reach one CRC bit
  function automatic logic [WIDTH-1:0] crc_mask(input logic [4:0] crc_bit);
    logic [31:0] column;
    column = IEEE;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      crc_mask[i] = column[crc_bit];
      column = column[0] ? (column >> 1) ^ IEEE : column >> 1;
    end
  endfunction

  // CRC of an all-zero input, init and final XOR included
  function automatic logic [31:0] crc_of_zeros();
    logic [31:0] state;
    state = '1;
    for (int i = 0; i < WIDTH; i++) begin
      state = state[0] ? (state >> 1) ^ IEEE : state >> 1;
    end
    crc_of_zeros = ~state;
  endfunction

  localparam logic [31:0] ZEROS = crc_of_zeros();

  // Only M is used, so we fold the CRC matrix before building the XOR trees.
  // This gives 16 trees of about 150 inputs instead of 32 trees and a fold.
  for (genvar b = 0; b < 16; b++) begin : g_bit
    localparam logic [WIDTH-1:0] MASK = crc_mask(5'(b)) ^ crc_mask(5'(b + 16));

    assign fold[b] = ^(flow & MASK) ^ ZEROS[b] ^ ZEROS[b + 16];
  end

endmodule
