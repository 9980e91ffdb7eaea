// Start member M mod k for every member count k = 1..8, at index[3(k-1)+:3]. We cut
// M into digits in a base that is 1 modulo k (16 for 3 and 5, 8 for 7), so M mod k is
// the sum of the digit residues modulo k. The residues are kept one-hot, which turns
// each modular addition into two gate levels. The sums take two stages, edges 4 and 5.
module fdb_member_index (
  input  logic        clk,
  input  logic [15:0] s3_fold,
  output logic [23:0] s5_index
);

  // One-hot residue of a digit
  function automatic logic [6:0] residue(input logic [3:0] digit, input int modulus);
    residue = '0;
    residue[int'(digit) % modulus] = 1'b1;
  endfunction

  // Sum of two one-hot residues
  function automatic logic [6:0] add(input logic [6:0] a, input logic [6:0] b, input int modulus);
    add = '0;
    for (int x = 0; x < modulus; x++) begin
      for (int y = 0; y < modulus; y++) begin
        add[(x + y) % modulus] = add[(x + y) % modulus] | (a[x] & b[y]);
      end
    end
  endfunction

  function automatic logic [2:0] encode(input logic [6:0] one_hot);
    encode = '0;
    for (int x = 1; x < 7; x++) begin
      encode = encode | ({3{one_hot[x]}} & 3'(x));
    end
  endfunction

  // Edge 4: residues of byte pairs and octal digit pairs
  logic [6:0] byte_mod3 [2];
  logic [6:0] byte_mod5 [2];
  logic [6:0] pair_mod7 [3];
  logic [2:0] s4_mod3 [2];
  logic [4:0] s4_mod5 [2];
  logic [6:0] s4_mod7 [3];
  logic [2:0] s4_low;

  for (genvar i = 0; i < 2; i++) begin : g_byte
    assign byte_mod3[i] = add(residue(s3_fold[8*i +: 4], 3), residue(s3_fold[8*i+4 +: 4], 3), 3);
    assign byte_mod5[i] = add(residue(s3_fold[8*i +: 4], 5), residue(s3_fold[8*i+4 +: 4], 5), 5);
  end

  assign pair_mod7[0] = add(residue({1'b0, s3_fold[2:0]}, 7), residue({1'b0, s3_fold[5:3]}, 7), 7);
  assign pair_mod7[1] = add(residue({1'b0, s3_fold[8:6]}, 7), residue({1'b0, s3_fold[11:9]}, 7), 7);
  assign pair_mod7[2] = add(residue({1'b0, s3_fold[14:12]}, 7), residue({3'b000, s3_fold[15]}, 7), 7);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      s4_mod3[i] <= byte_mod3[i][2:0];
      s4_mod5[i] <= byte_mod5[i][4:0];
    end
    for (int i = 0; i < 3; i++) begin
      s4_mod7[i] <= pair_mod7[i];
    end
    s4_low <= s3_fold[2:0];
  end

  // Edge 5: final sums. M mod 6 follows from M mod 2 and M mod 3.
  logic [2:0] mod3;
  logic [2:0] mod5;
  logic [2:0] mod7;
  logic [2:0] s5_mod3;
  logic [2:0] s5_mod5;
  logic [2:0] s5_mod6;
  logic [2:0] s5_mod7;
  logic [2:0] s5_low;

  assign mod3 = encode(add({4'b0, s4_mod3[0]}, {4'b0, s4_mod3[1]}, 3));
  assign mod5 = encode(add({2'b0, s4_mod5[0]}, {2'b0, s4_mod5[1]}, 5));
  assign mod7 = encode(add(add(s4_mod7[0], s4_mod7[1], 7), s4_mod7[2], 7));

  always_ff @(posedge clk) begin
    s5_mod3 <= mod3;
    s5_mod5 <= mod5;
    s5_mod6 <= mod3 + ((s4_low[0] ^ mod3[0]) ? 3'd3 : 3'd0);
    s5_mod7 <= mod7;
    s5_low <= s4_low;
  end

  assign s5_index = {s5_low, s5_mod7, s5_mod6, s5_mod5, 1'b0, s5_low[1:0], s5_mod3, 2'b00, s5_low[0], 3'd0};

endmodule
