// Way select and group memory access decode ahead of edge 7
module fdb_way_select (
  input  logic            valid,
  input  logic [1:0]      op,
  input  logic [3:0]      mem,
  input  logic [1:0]      found,
  input  logic [31:0]     entry,
  output logic [15:0]     winner,
  output logic            matched,
  output logic            direct,
  output logic            group,
  output logic            group_readback,
  output logic [1:0][3:0] way_access,
  output logic [3:0]      row_access,
  output logic [3:0]      row_write
);

  logic       lookup;
  logic [1:0] way_wins;
  logic [1:0] way_group;
  logic       group_row_op;

  assign lookup = valid && op == 2'd0;

  // Way 0 wins
  assign way_wins[0] = lookup && found[0];
  assign way_wins[1] = lookup && !found[0] && found[1];

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign way_group[w] = entry[16*w + 14];

    // Each way decodes its own target memory, so the late found bits only gate it
    for (genvar k = 0; k < 4; k++) begin : g_target
      assign way_access[w][k] = way_wins[w] && way_group[w] && entry[16*w + 8 +: 2] == k[1:0];
    end
  end

  assign winner = found[0] ? entry[15:0] : entry[31:16];
  assign matched = way_wins != 2'b00;
  assign direct = (way_wins[0] && !way_group[0]) || (way_wins[1] && !way_group[1]);
  assign group = (way_wins[0] && way_group[0]) || (way_wins[1] && way_group[1]);

  // Row operations on memories 12 to 15
  assign group_row_op = valid && (op == 2'd1 || op == 2'd2) && mem[3:2] == 2'b11;
  assign group_readback = group_row_op && op == 2'd2;

  for (genvar k = 0; k < 4; k++) begin : g_named
    assign row_access[k] = group_row_op && mem[1:0] == k[1:0];
    assign row_write[k] = row_access[k] && op == 2'd1;
  end

endmodule
