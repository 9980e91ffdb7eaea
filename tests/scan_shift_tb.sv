// Scan shift through the stitched netlist, with a distinct pseudo-random pattern on each chain
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int SHIFT_LIMIT = 16384;
  localparam int MARGIN = 256;
  localparam int OVERLAP = 32;
  localparam int SNAPSHOTS = 24;

  logic       core_clk = 1'b0;
  logic       evt_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  cordoba_fdb dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .req_valid  (1'b0),
    .req_op     (2'b0),
    .req_bd     (14'b0),
    .req_mac    (48'b0),
    .req_flow   (296'b0),
    .req_tag    (16'b0),
    .res_valid  (),
    .res_tag    (),
    .res_hit    (),
    .res_dest   (),
    .res_perr   (),
    .res_data   (),
    .evt_clk    (evt_clk),
    .evt_rst_n  (1'b1),
    .evt_valid  (1'b0),
    .evt_leaf   (12'b0),
    .evt_ready  (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int                     length [CHAINS];
  int                     shifts;
  logic [SHIFT_LIMIT-1:0] sent [CHAINS];
  logic [SHIFT_LIMIT-1:0] seen [CHAINS];
  int                     errors = 0;

  // Patterns, one xorshift generator per chain
  task automatic make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0100_0193);
      for (int t = 0; t < SHIFT_LIMIT; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[chain][t] = state[0];
      end
    end
  endtask

  // Does scan_out[chain] follow scan_in[source] after a chain of the given length?
  function automatic bit follows(input int chain, input int source, input int flops, input bit inverted);
    for (int t = flops - 1; t < shifts; t++)
      if (seen[chain][t] !== (sent[source][t - flops + 1] ^ inverted))
        return 0;
    return 1;
  endfunction

  // Flop contents after each of the last shifts. The include lists every chain flop in chain order.
  int    first_bad [CHAINS];
  string bad_name [CHAINS];
  string bad_previous [CHAINS];
  logic  bad_value [CHAINS];
  string previous_name [CHAINS];
  int    snapshot;

  task automatic probe(input int chain, input int position, input string name, input logic qn);
    logic expected;
    expected = sent[chain][snapshot - position + 1] ^ position[0];
    if (qn !== expected && (first_bad[chain] == 0 || position < first_bad[chain])) begin
      first_bad[chain] = position;
      bad_name[chain] = name;
      bad_previous[chain] = previous_name[chain];
      bad_value[chain] = qn;
    end
    previous_name[chain] = name;
  endtask

  task automatic probe_flops(input int shift);
    snapshot = shift;
    for (int chain = 0; chain < CHAINS; chain++)
      previous_name[chain] = $sformatf("scan_in[%0d]", chain);
`include "scan_probes.svh"
  endtask

  // Verdict on one chain
  task automatic judge(input int chain);
    int    flops;
    bit    inverted;
    int    unknown;
    int    wrong;
    int    first_wrong;
    logic  output_bit;
    string polarity_name [2];

    polarity_name[0] = "not inverted";
    polarity_name[1] = "inverted";
    flops = length[chain];
    inverted = flops[0];
    unknown = 0;
    wrong = 0;
    first_wrong = -1;
    for (int t = flops - 1; t < shifts; t++) begin
      output_bit = seen[chain][t];
      if (output_bit !== 1'b0 && output_bit !== 1'b1)
        unknown++;
      else if (output_bit !== (sent[chain][t - flops + 1] ^ inverted))
        wrong++;
      if (output_bit !== (sent[chain][t - flops + 1] ^ inverted) && first_wrong < 0)
        first_wrong = t;
    end

    if (unknown == 0 && wrong == 0 && first_bad[chain] == 0)
      $display("chain %0d: %0d flops, scan_out %s, pass", chain, flops, polarity_name[inverted]);
    else
      diagnose(chain, flops, wrong, unknown, first_wrong);
  endtask

  // Where a failing chain really leads, and its first flop with a wrong value
  task automatic diagnose(input int chain, input int flops, input int wrong, input int unknown,
                          input int first_wrong);
    bit    found;
    string polarity_name [2];

    polarity_name[0] = "not inverted";
    polarity_name[1] = "inverted";
    errors++;
    $display("chain %0d: FAIL, %0d flops listed, %0d of %0d shifts wrong and %0d unknown at scan_out[%0d]",
             chain, flops, wrong, shifts - flops + 1, unknown, chain);
    if (first_wrong >= 0)
      $display("  first wrong output after shift %0d", first_wrong + 1);
    found = 0;
    for (int source = 0; source < CHAINS && !found; source++)
      for (int delay = 1; delay <= shifts - OVERLAP && !found; delay++)
        for (int polarity = 0; polarity < 2 && !found; polarity++)
          if (follows(chain, source, delay, polarity[0])) begin
            found = 1;
            $display("  scan_out[%0d] follows scan_in[%0d] through %0d flops, %s", chain, source, delay,
                     polarity_name[polarity]);
          end
    if (!found)
      $display("  scan_out[%0d] follows no scan input", chain);
    if (first_bad[chain] > 0)
      $display("  first wrong flop is %0d of %0d (%s, holds %b): the link from %s is broken",
               first_bad[chain], flops, bad_name[chain], bad_value[chain], bad_previous[chain]);
    else
      $display("  every listed flop shifts right: the path from the last one to scan_out[%0d] is broken", chain);
  endtask

  // Shift. Each 10 ns cycle has core_clk rising at 2 ns and evt_clk at 5 ns, and scan_out is sampled
  // at 9 ns. The clocks are kept apart so that a link from core_clk into evt_clk shows as a chain one
  // flop short.
  initial begin
    int longest;
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("scan_shift: FAIL, no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (value > longest)
        longest = value;
    end
    shifts = longest + MARGIN;
    if (shifts > SHIFT_LIMIT) begin
      $display("scan_shift: FAIL, chains longer than %0d flops", SHIFT_LIMIT - MARGIN);
      $finish;
    end
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++)
      first_bad[chain] = 0;

    for (int t = 0; t < shifts; t++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][t];
      #2 core_clk = 1'b1;
      #3 evt_clk = 1'b1;
      #2 core_clk = 1'b0;
      #2;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][t] = scan_out[chain];
      if (t >= shifts - SNAPSHOTS)
        probe_flops(t);
      #1 evt_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);
    if (errors == 0)
      $display("scan_shift: PASS, %0d chains, %0d shifts", CHAINS, shifts);
    else
      $display("scan_shift: FAIL, %0d of %0d chains broken", errors, CHAINS);
    $finish;
  end

endmodule
