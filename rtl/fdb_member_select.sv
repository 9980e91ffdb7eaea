// Member selection over edges 9 and 10. Edge 9 turns M mod c into a mask of the members
// from the start index up to c-1 for every count c, and decodes the count of the arriving
// row. Edge 10 takes the first live member under the mask of that count, or else the first
// live member of the group. Hit and dest are zero unless the request is a group lookup.
module fdb_member_select (
  input  logic         clk,
  input  logic         row_clk,
  input  logic         group,
  input  logic [23:0]  member_index,
  input  logic [3:0]   row_count,
  input  logic [103:0] row,
  output logic         hit,
  output logic [11:0]  dest
);

  logic [7:0][6:0] lower_mask_next;
  logic [7:0][6:0] lower_mask_q;
  logic [7:0]      count_next;
  logic [7:0]      count_q;
  logic [7:0]      upper_mask;
  logic [7:0]      in_count;
  logic [7:0]      live;
  logic [7:0]      upper;
  logic [7:0]      first_live;
  logic [7:0]      first_upper;
  logic [7:0]      first;

  // Edge 9, entry c-1 serves count c. Bit c-1 of each mask is always set, since M mod c is
  // below c, so only the bits under it are stored. A stored constant 1 would be removed by
  // synthesis and leave the RTL with a register that the netlist lacks.
  for (genvar c = 1; c <= 8; c++) begin : g_mask
    localparam logic [6:0] BELOW_TOP = 7'((1 << (c - 1)) - 1);

    assign lower_mask_next[c-1] = BELOW_TOP & (7'h7f << member_index[3*(c-1) +: 3]);
    assign count_next[c-1] = group && row_count == c;
  end

  always_ff @(posedge row_clk) begin
    lower_mask_q <= lower_mask_next;
  end

  // The count one-hot stays zero for every other request and for a count of 0 or above 8,
  // so nothing after it needs the request type. It is loaded every cycle for that reason.
  always_ff @(posedge clk) begin
    count_q <= count_next;
  end

  // Edge 10, mask of the row's count
  always_comb begin
    upper_mask = 8'd0;
    for (int c = 0; c < 8; c++) begin
      upper_mask = upper_mask | ({8{count_q[c]}} & ({1'b0, lower_mask_q[c]} | 8'(1 << c)));
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_count
    assign in_count[m] = count_q[7:m] != '0;
  end

  assign live = row[103:96] & in_count;
  assign upper = row[103:96] & upper_mask;

  // Both priority picks side by side
  for (genvar m = 0; m < 8; m++) begin : g_first
    if (m == 0) begin : g_lowest
      assign first_live[m] = live[m];
      assign first_upper[m] = upper[m];
    end else begin : g_higher
      assign first_live[m] = live[m] && live[m-1:0] == '0;
      assign first_upper[m] = upper[m] && upper[m-1:0] == '0;
    end
  end

  assign first = upper != 8'd0 ? first_upper : first_live;
  assign hit = live != 8'd0;

  always_comb begin
    dest = 12'd0;
    for (int m = 0; m < 8; m++) begin
      dest = dest | ({12{first[m]}} & row[12*m +: 12]);
    end
  end

endmodule
