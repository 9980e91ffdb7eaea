// Bucket hashes of the lookup key: h0 from CRC-32C, h1 from CRC-32
module fdb_bucket_hash (
  input  logic [61:0] key,
  output logic [9:0]  h0,
  output logic [9:0]  h1
);

  localparam int WIDTH = 64;
  localparam logic [31:0] CASTAGNOLI = 32'h82F63B78;
  localparam logic [31:0] IEEE = 32'hEDB88320;

  // Input bits that reach one CRC bit
  function automatic logic [WIDTH-1:0] crc_mask(input logic [31:0] poly, input logic [4:0] crc_bit);
    logic [31:0] column;
    column = poly;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      crc_mask[i] = column[crc_bit];
      column = column[0] ? (column >> 1) ^ poly : column >> 1;
    end
  endfunction

  // CRC of an all-zero input, init and final XOR included
  function automatic logic [31:0] crc_of_zeros(input logic [31:0] poly);
    logic [31:0] state;
    state = '1;
    for (int i = 0; i < WIDTH; i++) begin
      state = state[0] ? (state >> 1) ^ poly : state >> 1;
    end
    crc_of_zeros = ~state;
  endfunction

  localparam logic [31:0] ZEROS_H0 = crc_of_zeros(CASTAGNOLI);
  localparam logic [31:0] ZEROS_H1 = crc_of_zeros(IEEE);

  logic [WIDTH-1:0] data;

  assign data = {2'b00, key};

  for (genvar b = 0; b < 10; b++) begin : g_bit
    localparam logic [WIDTH-1:0] MASK_H0 = crc_mask(CASTAGNOLI, 5'(b));
    localparam logic [WIDTH-1:0] MASK_H1 = crc_mask(IEEE, 5'(b));

    assign h0[b] = ^(data & MASK_H0) ^ ZEROS_H0[b];
    assign h1[b] = ^(data & MASK_H1) ^ ZEROS_H1[b];
  end

endmodule
