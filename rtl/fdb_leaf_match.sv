// Members of a group row that equal a leaf of the active batch
module fdb_leaf_match (
  input  logic [95:0] members,
  input  logic [47:0] leafs,
  input  logic [3:0]  leaf_valid,
  output logic [7:0]  match
);

  always_comb begin
    match = '0;
    for (int m = 0; m < 8; m++) begin
      for (int j = 0; j < 4; j++) begin
        if (leaf_valid[j] && members[12*m +: 12] == leafs[12*j +: 12]) begin
          match[m] = 1'b1;
        end
      end
    end
  end

endmodule
