// Power-up reset in four-state simulation: result ports and evt_ready stay known once reset takes effect
`timescale 1ns / 10fs

module xcheck_tb;

  localparam real CORE_HALF_NS = 0.46295;
  localparam real EVT_HALF_NS = 1.0;
  localparam real EVT_OFFSET_NS = 0.37;
  localparam int  CORE_RESET_CYCLES = 24;
  localparam int  EVT_RESET_CYCLES = 14;
  localparam int  RESET_EFFECT_EDGE = 4;
  localparam int  FIRST_REQUEST_EDGE = 6;
  localparam int  SWEEP_LIMIT = 8000;
  localparam int  RESULT_LIMIT = 8192;
  localparam int  ERROR_PRINTS = 20;

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_STATUS = 2'd3;

  // Result kinds the monitor compares against
  localparam int EXPECT_EMPTY = 0;
  localparam int EXPECT_DATA = 1;
  localparam int EXPECT_GROUP_HIT = 2;
  localparam int EXPECT_DIRECT_HIT = 3;
  localparam int EXPECT_MISS = 4;
  localparam int EXPECT_STATUS = 5;

  // Table contents. Every key row holds the same two keys, so that a lookup needs no hash here.
  localparam logic [13:0] GROUP_BD = 14'h0123;
  localparam logic [47:0] GROUP_MAC = 48'h0200_0000_0001;
  localparam logic [13:0] DIRECT_BD = 14'h0456;
  localparam logic [47:0] DIRECT_MAC = 48'h0200_0000_0002;
  localparam logic [13:0] ABSENT_BD = 14'h0789;
  localparam logic [47:0] ABSENT_MAC = 48'h0200_0000_0003;
  localparam logic [11:0] DIRECT_DEST = 12'h123;
  localparam logic [9:0]  GROUP_INDEX = 10'd5;
  localparam logic [11:0] FIRST_MEMBER = 12'h100;
  localparam logic [11:0] DOWN_LEAF = 12'h103;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [1:0]   req_op = '0;
  logic [13:0]  req_bd = '0;
  logic [47:0]  req_mac = '0;
  logic [295:0] req_flow = '0;
  logic [15:0]  req_tag = '0;
  logic         res_valid;
  logic [15:0]  res_tag;
  logic         res_hit;
  logic [11:0]  res_dest;
  logic         res_perr;
  logic [255:0] res_data;
  logic         evt_clk = 1'b0;
  logic         evt_rst_n = 1'b0;
  logic         evt_valid = 1'b0;
  logic [11:0]  evt_leaf = '0;
  logic         evt_ready;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  cordoba_fdb dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .req_valid  (req_valid),
    .req_op     (req_op),
    .req_bd     (req_bd),
    .req_mac    (req_mac),
    .req_flow   (req_flow),
    .req_tag    (req_tag),
    .res_valid  (res_valid),
    .res_tag    (res_tag),
    .res_hit    (res_hit),
    .res_dest   (res_dest),
    .res_perr   (res_perr),
    .res_data   (res_data),
    .evt_clk    (evt_clk),
    .evt_rst_n  (evt_rst_n),
    .evt_valid  (evt_valid),
    .evt_leaf   (evt_leaf),
    .evt_ready  (evt_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(EVT_OFFSET_NS);
    forever #(EVT_HALF_NS) evt_clk = ~evt_clk;
  end

  int core_edges = 0;
  int evt_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge evt_clk) evt_edges++;

  // Error reporting
  int errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR: %s", message);
  endtask

  // Entry encodings with even parity
  function automatic logic [63:0] key_entry(input logic [13:0] bd, input logic [47:0] mac);
    key_entry = {1'b1, ^{1'b1, bd, mac}, bd, mac};
  endfunction

  function automatic logic [15:0] result_entry(input logic group, input logic [11:0] field);
    result_entry = {^{group, field}, group, 2'b00, field};
  endfunction

  function automatic logic [127:0] group_row();
    logic [127:0] row;
    row = '0;
    for (int member = 0; member < 8; member++)
      row[12*member +: 12] = FIRST_MEMBER + 12'(member);
    row[103:96] = 8'hff;
    row[107:104] = 4'd8;
    row[127] = ^row[126:0];
    group_row = row;
  endfunction

  function automatic logic [255:0] key_row();
    key_row = {128'b0, key_entry(DIRECT_BD, DIRECT_MAC), key_entry(GROUP_BD, GROUP_MAC)};
  endfunction

  function automatic logic [127:0] result_row();
    logic [127:0] row;
    row = '0;
    row[15:0] = result_entry(1'b1, {2'b00, GROUP_INDEX});
    row[31:16] = result_entry(1'b0, DIRECT_DEST);
    row[79:64] = row[15:0];
    row[95:80] = row[31:16];
    result_row = row;
  endfunction

  function automatic logic [255:0] memory_row(input int memory);
    if (memory < 8)
      memory_row = key_row();
    else if (memory < 12)
      memory_row = {128'b0, result_row()};
    else
      memory_row = {128'b0, group_row()};
  endfunction

  // Expected results, in request order
  int            issued = 0;
  int            received = 0;
  logic [15:0]   next_tag = 16'd1;
  int            expect_kind [RESULT_LIMIT];
  logic [15:0]   expect_tag [RESULT_LIMIT];
  logic [255:0]  expect_data [RESULT_LIMIT];
  logic [11:0]   excluded_leaf [RESULT_LIMIT];
  logic [255:0]  last_status = '0;
  int            status_words = 0;

  // One request for the edge after the next falling edge of core_clk
  task automatic request(input logic [1:0] op, input logic [13:0] bd, input logic [47:0] mac,
                         input logic [295:0] flow, input int kind, input logic [255:0] data,
                         input logic [11:0] excluded);
    @(negedge core_clk);
    req_valid = 1'b1;
    req_op = op;
    req_bd = bd;
    req_mac = mac;
    req_flow = flow;
    req_tag = next_tag;
    expect_kind[issued] = kind;
    expect_tag[issued] = next_tag;
    expect_data[issued] = data;
    excluded_leaf[issued] = excluded;
    issued++;
    next_tag++;
    @(posedge core_clk);
    #(CORE_HALF_NS / 2);
    req_valid = 1'b0;
    req_op = '0;
    req_bd = '0;
    req_mac = '0;
    req_flow = '0;
    req_tag = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic write_row(input int memory, input int row);
    request(OP_WRITE, {2'b00, 4'(memory), 8'(row)}, '0, {40'b0, memory_row(memory)}, EXPECT_EMPTY, '0, '0);
  endtask

  task automatic read_row(input int memory, input int row, input logic [255:0] data);
    request(OP_READ, {2'b00, 4'(memory), 8'(row)}, '0, '0, EXPECT_DATA, data, '0);
  endtask

  task automatic status_read();
    request(OP_STATUS, '0, '0, '0, EXPECT_STATUS, '0, '0);
  endtask

  task automatic idle_status_read();
    request(OP_STATUS, '0, '0, '0, EXPECT_DATA, {120'b0, 8'd8, 128'b0}, '0);
  endtask

  task automatic lookup(input logic [13:0] bd, input logic [47:0] mac, input int kind,
                        input logic [11:0] excluded);
    logic [295:0] flow;
    flow = {$random, $random, $random, $random, $random, $random, $random, $random, $random, $random};
    request(OP_LOOKUP, bd, mac, flow, kind, '0, excluded);
  endtask

  // Monitor: result ports from core edge 4, evt_ready from evt edge 4
  always @(negedge core_clk) begin
    if (core_edges >= RESET_EFFECT_EDGE) begin
      if ($isunknown(res_valid))
        report($sformatf("res_valid unknown after core edge %0d", core_edges));
      if ($isunknown(res_tag))
        report($sformatf("res_tag = %h after core edge %0d", res_tag, core_edges));
      if ($isunknown(res_hit))
        report($sformatf("res_hit unknown after core edge %0d", core_edges));
      if ($isunknown(res_dest))
        report($sformatf("res_dest = %h after core edge %0d", res_dest, core_edges));
      if ($isunknown(res_perr))
        report($sformatf("res_perr unknown after core edge %0d", core_edges));
      if ($isunknown(res_data))
        report($sformatf("res_data has unknown bits after core edge %0d", core_edges));
      if (res_valid !== 1'b1 && {res_tag, res_hit, res_dest, res_perr, res_data} !== '0)
        report($sformatf("result ports not 0 while res_valid is 0, after core edge %0d", core_edges));
      if (res_valid === 1'b1)
        check_result();
    end
  end

  always @(negedge evt_clk) begin
    if (evt_edges >= RESET_EFFECT_EDGE) begin
      if ($isunknown(evt_ready))
        report($sformatf("evt_ready unknown after evt edge %0d", evt_edges));
      if (evt_rst_n === 1'b0 && evt_ready !== 1'b0)
        report($sformatf("evt_ready high in event reset, after evt edge %0d", evt_edges));
    end
  end

  task automatic check_result();
    int    index;
    string where;
    index = received;
    received++;
    where = $sformatf("result %0d (tag %h) after core edge %0d", index, res_tag, core_edges);
    if (index >= issued)
      report({where, ": no request outstanding"});
    else
      compare_result(index, where);
  endtask

  task automatic compare_result(input int index, input string where);
    if (res_tag !== expect_tag[index])
      report($sformatf("%s: tag expected %h", where, expect_tag[index]));
    if (res_perr !== 1'b0)
      report({where, ": res_perr set"});
    case (expect_kind[index])
      EXPECT_EMPTY, EXPECT_MISS:
        if ({res_hit, res_dest, res_data} !== '0)
          report({where, ": expected no hit and no data"});
      EXPECT_DATA:
        if ({res_hit, res_dest} !== '0 || res_data !== expect_data[index])
          report($sformatf("%s: data %h, expected %h", where, res_data, expect_data[index]));
      EXPECT_DIRECT_HIT:
        if (res_hit !== 1'b1 || res_dest !== DIRECT_DEST || res_data !== '0)
          report($sformatf("%s: direct hit expected, got hit %b dest %h", where, res_hit, res_dest));
      EXPECT_GROUP_HIT:
        if (res_hit !== 1'b1 || res_dest < FIRST_MEMBER || res_dest > FIRST_MEMBER + 12'd7 ||
            res_dest === excluded_leaf[index] || res_data !== '0)
          report($sformatf("%s: group member expected, got hit %b dest %h", where, res_hit, res_dest));
      EXPECT_STATUS: begin
        if ({res_hit, res_dest} !== '0 || res_data[135:128] !== 8'd8 || res_data[255:136] !== '0)
          report($sformatf("%s: status word %h", where, res_data));
        last_status = res_data;
        status_words++;
      end
      default:
        report({where, ": unknown expectation"});
    endcase
  endtask

  // Link-down event on evt_clk, held until taken
  task automatic send_event(input logic [11:0] leaf);
    @(negedge evt_clk);
    evt_valid = 1'b1;
    evt_leaf = leaf;
    @(posedge evt_clk);
    while (evt_ready !== 1'b1)
      @(posedge evt_clk);
    #(EVT_HALF_NS / 2);
    evt_valid = 1'b0;
    evt_leaf = '0;
  endtask

  // Stimulus
  logic [127:0] swept_row;
  int           sweep_cycles;

  initial begin
    $display("xcheck: both resets low from time 0");

    // Power-up reset with both clocks running
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("xcheck: core_rst_n released after core edge %0d", core_edges);
      end
      begin
        repeat (EVT_RESET_CYCLES) @(negedge evt_clk);
        evt_rst_n = 1'b1;
        $display("xcheck: evt_rst_n released after evt edge %0d", evt_edges);
      end
    join
    repeat (FIRST_REQUEST_EDGE + 4) @(negedge core_clk);

    // Idle engine
    idle(16);
    idle_status_read();
    idle(12);
    idle_status_read();
    idle(20);

    // Every row of the 16 memories, then some read-backs
    for (int memory = 0; memory < 16; memory++)
      for (int row = 0; row < 256; row++)
        write_row(memory, row);
    read_row(0, 0, key_row());
    read_row(7, 255, key_row());
    read_row(9, 17, {128'b0, result_row()});
    read_row(14, 200, {128'b0, group_row()});
    idle(5);

    // Lookups on written rows, back to back and spread out
    for (int round = 0; round < 8; round++) begin
      lookup(GROUP_BD, GROUP_MAC, EXPECT_GROUP_HIT, '0);
      lookup(DIRECT_BD, DIRECT_MAC, EXPECT_DIRECT_HIT, '0);
      lookup(ABSENT_BD, ABSENT_MAC, EXPECT_MISS, '0);
      idle(round);
    end
    status_read();
    idle(30);

    // Link-down of member 3 while lookups and status reads go on
    fork
      send_event(DOWN_LEAF);
    join_none
    sweep_cycles = 0;
    while (last_status[15:0] !== 16'd1 && sweep_cycles < SWEEP_LIMIT) begin
      status_read();
      lookup(GROUP_BD, GROUP_MAC, EXPECT_GROUP_HIT, '0);
      idle(40);
      sweep_cycles += 42;
    end
    if (last_status[15:0] !== 16'd1)
      report($sformatf("event not swept after %0d cycles, status %h", sweep_cycles, last_status));
    else
      $display("xcheck: status shows the event swept after at most %0d cycles", sweep_cycles);

    // Rows after the sweep
    swept_row = group_row();
    swept_row[96 + 3] = 1'b0;
    swept_row[127] = ~swept_row[127];
    read_row(12, 3, {128'b0, swept_row});
    read_row(15, 255, {128'b0, swept_row});
    for (int round = 0; round < 8; round++)
      lookup(GROUP_BD, GROUP_MAC, EXPECT_GROUP_HIT, DOWN_LEAF);
    status_read();
    idle(200);

    if (received != issued)
      report($sformatf("%0d requests, %0d results", issued, received));
    $display("xcheck: %0d requests, %0d results, %0d status words, %0d core edges checked",
             issued, received, status_words, core_edges - RESET_EFFECT_EDGE + 1);
    if (errors == 0)
      $display("xcheck: PASS");
    else
      $display("xcheck: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
