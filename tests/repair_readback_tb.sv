// Link-down repair time while the reserved slot carries group-memory read-backs, status reads or both
`timescale 1ns / 10fs

module repair_readback_tb;

  localparam real CORE_HALF_NS = 0.46295;
  localparam real EVT_HALF_NS = 1.0;
  localparam real EVT_OFFSET_NS = 0.613;
  localparam int  CORE_RESET_CYCLES = 20;
  localparam int  EVT_RESET_CYCLES = 12;
  localparam int  FIRST_REQUEST_EDGE = 6;
  localparam int  LATENCY = 11;
  localparam int  SCHEDULE = 16;
  localparam int  EVENT_DELAY = 40;
  localparam int  ACCEPT_BOUND = 1000;
  localparam int  LIMIT = 33000;
  localparam int  RUN_BOUND = 80000;
  localparam int  BURST_BOUND = 2000;
  localparam int  SETTLE_CYCLES = 160;
  localparam int  ERROR_PRINTS = 10;

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_STATUS = 2'd3;

  localparam logic [2:0] KIND_WRITE = 3'd0;
  localparam logic [2:0] KIND_LOOKUP = 3'd1;
  localparam logic [2:0] KIND_READ = 3'd2;
  localparam logic [2:0] KIND_IDLE_STATUS = 3'd3;
  localparam logic [2:0] KIND_STATUS = 3'd4;

  // Table contents
  localparam int          KEYS = 512;
  localparam logic [13:0] KEY_BD = 14'h0240;
  localparam logic [47:0] KEY_MAC = 48'h0200_5e10_0000;
  localparam logic [11:0] DOWN_LEAF = 12'h0a5;
  localparam logic [11:0] MEMBER_BASE = 12'h100;
  localparam logic [11:0] PARTIAL_LEAF_BASE = 12'h0c0;
  localparam int          PARTIAL_EVENTS = 8;
  localparam int          SWEPT_MEMORY = 12;

  // In the partial modes read-backs take some reserved slots, every group row holds leafs 0c0 to 0c7,
  // and eight events take them down
  bit partial = 1'b0;
  int events = 1;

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

  int cycle = 0;

  always @(posedge core_clk) cycle++;

  // Errors
  string check_name = "repair_readback";
  int    errors = 0;
  string first_error = "";

  function automatic void report(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= ERROR_PRINTS)
      $display("error: %s", message);
  endfunction

  function automatic string grouped(input int value);
    string text;
    int    rest;
    text = $sformatf("%0d", value % 1000);
    rest = value / 1000;
    while (rest > 0) begin
      if (text.len() == 1)
        text = {"00", text};
      else if (text.len() == 2)
        text = {"0", text};
      text = {$sformatf("%0d", rest % 1000), ",", text};
      rest = rest / 1000;
    end
    return text;
  endfunction

  // Way 0 bucket
  function automatic logic [31:0] crc32c_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'b0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      next = next[0] ? (next >> 1) ^ 32'h82f63b78 : next >> 1;
    return next;
  endfunction

  function automatic logic [8:0] bucket(input logic [13:0] bd, input logic [47:0] mac);
    logic [63:0] key;
    logic [31:0] crc;
    key = {2'b00, bd, mac};
    crc = '1;
    for (int index = 0; index < 8; index++)
      crc = crc32c_byte(crc, key[8*index +: 8]);
    return ~crc[8:0];
  endfunction

  function automatic bit crc_self_check();
    string       text;
    logic [31:0] crc;
    text = "123456789";
    crc = '1;
    for (int index = 0; index < text.len(); index++)
      crc = crc32c_byte(crc, text[index]);
    return ~crc == 32'he3069283;
  endfunction

  // Rows with even parity
  function automatic logic [13:0] key_bd(input int key);
    return KEY_BD + 14'(key);
  endfunction

  function automatic logic [47:0] key_mac(input int key);
    return KEY_MAC + 48'(key * 48'h0101);
  endfunction

  function automatic logic [63:0] key_entry(input int key);
    return {1'b1, ^{1'b1, key_bd(key), key_mac(key)}, key_bd(key), key_mac(key)};
  endfunction


  function automatic logic [11:0] member(input int row, input int index);
    if (partial)
      return PARTIAL_LEAF_BASE + 12'((index + row) % 8);
    return index == 0 ? DOWN_LEAF : MEMBER_BASE + 12'(8 * row + index);
  endfunction

  function automatic int member_count(input int row);
    return partial ? 1 + row % 8 : 8;
  endfunction

  function automatic logic [11:0] event_leaf(input int index);
    return partial ? PARTIAL_LEAF_BASE + 12'(index) : DOWN_LEAF;
  endfunction

  function automatic logic [127:0] group_row(input int row);
    logic [127:0] data;
    data = '0;
    for (int index = 0; index < 8; index++)
      data[12*index +: 12] = member(row, index);
    data[103:96] = 8'hff;
    data[107:104] = 4'(member_count(row));
    data[127] = ^data[126:0];
    return data;
  endfunction

  function automatic logic [127:0] swept_row(input int row);
    logic [127:0] data;
    data = group_row(row);
    data[96] = 1'b0;
    data[127] = ~data[127];
    return data;
  endfunction

  // A row read back in a partial mode: live bits cleared only for taken leafs, parity kept even
  function automatic bit swept_part(input int row, input logic [255:0] data);
    logic [127:0] written;
    written = group_row(row);
    if (data[255:128] !== '0 || data[95:0] !== written[95:0] || data[126:104] !== written[126:104])
      return 1'b0;
    if (^data[127:0] !== 1'b0)
      return 1'b0;
    for (int index = 0; index < 8; index++)
      if (data[96 + index] !== 1'b1 && !event_taken[member(row, index) - PARTIAL_LEAF_BASE])
        return 1'b0;
    return 1'b1;
  endfunction

  // Way 0 only, each key in its h0 bucket, key k pointing at group k mod 256 of memory 12
  logic [255:0] key_rows [4][256];
  logic [127:0] result_rows [2][256];
  int           key_number [KEYS];

  function automatic void place_keys();
    int          fill [512];
    int          candidate;
    int          placed;
    int          slot;
    logic [8:0]  home;
    logic [14:0] entry;
    foreach (fill[index])
      fill[index] = 0;
    foreach (key_rows[memory, row])
      key_rows[memory][row] = '0;
    foreach (result_rows[memory, row])
      result_rows[memory][row] = '0;
    candidate = 0;
    placed = 0;
    while (placed < KEYS) begin
      home = bucket(key_bd(candidate), key_mac(candidate));
      if (fill[home] < 8) begin
        slot = fill[home];
        fill[home]++;
        key_rows[2 * home[8] + slot / 4][home[7:0]][64*(slot % 4) +: 64] = key_entry(candidate);
        entry = {1'b1, 2'b00, 12'(placed % 256)};
        result_rows[home[8]][home[7:0]][16*slot +: 16] = {^entry, entry};
        key_number[placed] = candidate;
        placed++;
      end
      candidate++;
    end
  endfunction

  function automatic logic [255:0] memory_row(input int memory, input int row);
    logic [255:0] data;
    data = '0;
    if (memory < 4)
      data = key_rows[memory][row];
    else if (memory == 8 || memory == 9)
      data[127:0] = result_rows[memory - 8][row];
    else if (memory >= 12)
      data[127:0] = group_row(row);
    return data;
  endfunction

  // Requests awaiting their result
  typedef struct packed {
    logic [15:0] tag;
    int          sample_edge;
    logic [2:0]  kind;
    logic [7:0]  row;
  } pending_t;

  pending_t    pending[$];
  logic [15:0] next_tag = 16'h0001;

  function automatic void present(input logic [1:0] op, input logic [13:0] bd, input logic [47:0] mac,
                                  input logic [295:0] flow, input logic [2:0] kind, input logic [7:0] row);
    req_valid = 1'b1;
    req_op = op;
    req_bd = bd;
    req_mac = mac;
    req_flow = flow;
    req_tag = next_tag;
    pending.push_back('{tag: next_tag, sample_edge: cycle + 1, kind: kind, row: row});
    next_tag++;
  endfunction

  function automatic void idle();
    req_valid = 1'b0;
    req_op = '0;
    req_bd = '0;
    req_mac = '0;
    req_flow = '0;
    req_tag = '0;
  endfunction

  function automatic void write_row(input int memory, input int row);
    present(OP_WRITE, {2'b00, 4'(memory), 8'(row)}, '0, {40'b0, memory_row(memory, row)}, KIND_WRITE, '0);
  endfunction

  int last_read_edge = 0;

  function automatic void read_row(input int row);
    present(OP_READ, {2'b00, 4'(SWEPT_MEMORY), 8'(row)}, '0, '0, KIND_READ, 8'(row));
    last_read_edge = cycle + 1;
  endfunction

  function automatic void status_read(input logic [2:0] kind);
    present(OP_STATUS, '0, '0, '0, kind, '0);
  endfunction

  function automatic void lookup();
    int           index;
    int           key;
    logic [295:0] flow;
    index = $urandom_range(KEYS - 1);
    key = key_number[index];
    flow = '0;
    for (int word = 0; word < 10; word++)
      flow = {flow[263:0], 32'($urandom)};
    present(OP_LOOKUP, key_bd(key), key_mac(key), flow, KIND_LOOKUP, 8'(index % 256));
  endfunction

  // Event state, event 0 first
  bit     accepted = 1'b0;
  int     accept_cycle = 0;
  bit     done = 1'b0;
  int     done_edge = 0;
  int     events_taken = 0;
  bit     event_taken [PARTIAL_EVENTS];
  int     taken_edge [PARTIAL_EVENTS];
  bit     event_done [PARTIAL_EVENTS];
  int     event_done_edge [PARTIAL_EVENTS];
  bit     burst_wanted = 1'b0;
  bit     burst_started = 1'b0;
  int     batch_sizes [$];
  int     batch_base = -1;
  bit     limit_status_seen = 1'b0;
  int     limit_status_edge = 0;
  logic [255:0] limit_status = '0;
  logic [255:0] last_status = '0;
  int     lookups = 0;
  int     reads = 0;
  int     status_reads = 0;
  int     late_leaf = 0;
  bit     group_reached [256];

  // Leafs down on evt_clk back to back, each held until taken
  task automatic send_events(input int first, input int last);
    bit ready;
    @(negedge evt_clk);
    for (int index = first; index <= last; index++) begin
      evt_valid = 1'b1;
      evt_leaf = event_leaf(index);
      forever begin
        ready = evt_ready === 1'b1;
        @(posedge evt_clk);
        if (ready)
          break;
        @(negedge evt_clk);
      end
      taken_edge[index] = cycle;
      event_taken[index] = 1'b1;
      events_taken = index + 1;
      if (index == 0) begin
        accept_cycle = cycle;
        accepted = 1'b1;
      end
      @(negedge evt_clk);
    end
    evt_valid = 1'b0;
    evt_leaf = '0;
  endtask

  // Results, checked between edges against the request order
  bit monitor_on = 1'b0;

  always @(negedge core_clk) begin
    if (monitor_on) begin
      if (pending.size() > 0 && pending[0].sample_edge + LATENCY == cycle + 1)
        check_result(pending.pop_front());
      else if (res_valid !== 1'b0 || {res_tag, res_hit, res_dest, res_perr, res_data} !== '0)
        report($sformatf("result ports %b/%h/%b/%h/%b not idle before edge %0d", res_valid, res_tag,
                         res_hit, res_dest, res_perr, cycle + 1));
    end
  end

  function automatic void check_result(input pending_t entry);
    string where;
    bit    is_member;
    bit    all_taken;
    where = $sformatf("request %h sampled at edge %0d", entry.tag, entry.sample_edge);
    if (res_valid !== 1'b1) begin
      report({where, ": no result at edge ", $sformatf("%0d", cycle + 1)});
      return;
    end
    if (res_tag !== entry.tag)
      report($sformatf("%s: res_tag %h", where, res_tag));
    if (res_perr !== 1'b0)
      report({where, ": res_perr set"});
    case (entry.kind)
      KIND_WRITE:
        if ({res_hit, res_dest, res_data} !== '0)
          report({where, ": row write result not 0"});
      KIND_LOOKUP: begin
        lookups++;
        group_reached[entry.row] = 1'b1;
        is_member = 1'b0;
        all_taken = 1'b1;
        for (int index = 0; index < member_count(entry.row); index++) begin
          if (res_dest === member(entry.row, index))
            is_member = 1'b1;
          if (!partial || !event_taken[member(entry.row, index) - PARTIAL_LEAF_BASE])
            all_taken = 1'b0;
        end
        if (res_hit === 1'b0 && all_taken && res_dest === '0 && res_data === '0)
          ;
        else if (res_hit !== 1'b1 || !is_member || res_data !== '0)
          report($sformatf("%s: hit %b dest %h, expected a member of group %0d", where, res_hit,
                           res_dest, entry.row));
        if (!partial && done && entry.sample_edge > done_edge + LATENCY - 1 && res_dest === DOWN_LEAF)
          late_leaf++;
        for (int index = 0; partial && index < events; index++)
          if (event_done[index] && entry.sample_edge > event_done_edge[index] + LATENCY - 1 &&
              res_hit === 1'b1 && res_dest === event_leaf(index))
            late_leaf++;
      end
      KIND_READ: begin
        reads++;
        if (partial) begin
          if ({res_hit, res_dest} !== '0 || !swept_part(entry.row, res_data))
            report($sformatf("%s: read-back of row %0d gave %h", where, entry.row, res_data[127:0]));
        end
        else if ({res_hit, res_dest} !== '0 ||
                 (res_data !== {128'b0, group_row(entry.row)} && res_data !== {128'b0, swept_row(entry.row)}))
          report($sformatf("%s: read-back of row %0d gave %h", where, entry.row, res_data[127:0]));
      end
      KIND_IDLE_STATUS:
        if ({res_hit, res_dest} !== '0 || res_data !== {120'b0, 8'd8, 128'b0})
          report($sformatf("%s: idle status word %h", where, res_data));
      KIND_STATUS: begin
        status_reads++;
        if ({res_hit, res_dest} !== '0 || res_data[255:136] !== '0 || res_data[135:128] !== 8'd8 ||
            res_data[79:68] !== '0 || res_data[31:25] !== '0)
          report($sformatf("%s: status word %h", where, res_data));
        if (res_data[15:0] > 16'(events_taken))
          report($sformatf("%s: %0d events swept, %0d were taken", where, res_data[15:0], events_taken));
        last_status = res_data;
        if (accepted && !limit_status_seen && entry.sample_edge - accept_cycle >= LIMIT) begin
          limit_status_seen = 1'b1;
          limit_status_edge = entry.sample_edge;
          limit_status = res_data;
        end
        for (int index = 0; index < events; index++)
          if (!event_done[index] && res_data[15:0] > 16'(index)) begin
            event_done[index] = 1'b1;
            event_done_edge[index] = entry.sample_edge;
          end
        if (!done && event_done[events - 1]) begin
          done = 1'b1;
          done_edge = entry.sample_edge;
        end
        if (res_data[23] && int'(res_data[15:0]) != batch_base) begin
          batch_base = res_data[15:0];
          batch_sizes.push_back(res_data[22:20]);
        end
        if (partial && accepted && res_data[23] && res_data[22:20] == 3'd1 && res_data[15:0] == '0)
          burst_wanted = 1'b1;
      end
      default:
        report({where, ": unknown request kind"});
    endcase
  endfunction

  function automatic string engine_state(input logic [255:0] status);
    string text;
    string ended;
    text = status[23] ? "batch active" : "no batch active";
    text = {text, $sformatf(", memory 12 sweep at row %0d", status[39:32])};
    ended = "";
    for (int memory = 0; memory < 4; memory++)
      if (status[64 + memory])
        ended = {ended, ended == "" ? "" : ", ", $sformatf("%0d", 12 + memory)};
    text = {text, ended == "" ? ", no sweep ended" : {", sweeps of memories ", ended, " ended"}};
    return {text, $sformatf(", %0d events swept", status[15:0])};
  endfunction

  // Stimulus
  string mode;
  bit    readback_mode;
  int    share = 0;
  int    release_cycle;
  int    step;
  int    since;
  int    reached;
  int    worst;
  int    worst_event;
  string verdict;
  string batches;

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "";
    readback_mode = mode == "readback";
    if (mode == "readback2")
      share = 2;
    else if (mode == "readback3")
      share = 3;
    else if (mode == "readback4")
      share = 4;
    partial = share > 0;
    events = partial ? PARTIAL_EVENTS : 1;
    if (mode == "status")
      check_name = "repair_status";
    else if (!readback_mode && !partial)
      report({"no +mode=readback, readback2, readback3, readback4 or status, got '", mode, "'"});
    if (!crc_self_check())
      report("CRC-32C of \"123456789\" is not e3069283");
    place_keys();

    // Both resets low together, clocks running
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        release_cycle = cycle;
      end
      begin
        repeat (EVT_RESET_CYCLES) @(negedge evt_clk);
        evt_rst_n = 1'b1;
      end
    join
    while (cycle < release_cycle + FIRST_REQUEST_EDGE - 1)
      @(negedge core_clk);
    monitor_on = 1'b1;

    // Table: way 0 keys and results, way 1 empty, all four group memories
    for (int memory = 0; memory < 16; memory++)
      for (int row = 0; row < 256; row++) begin
        @(negedge core_clk);
        write_row(memory, row);
      end
    @(negedge core_clk);
    status_read(KIND_IDLE_STATUS);
    repeat (LATENCY + 4) begin
      @(negedge core_clk);
      idle();
    end

    for (step = 0; errors == 0; step++) begin
      @(negedge core_clk);
      idle();
      since = cycle + 1 - accept_cycle;
      if (done && cycle + 1 > done_edge + SETTLE_CYCLES)
        break;
      if (accepted && cycle + 1 - taken_edge[events_taken - 1] > RUN_BOUND)
        break;
      if (!accepted && step > EVENT_DELAY + ACCEPT_BOUND) begin
        report($sformatf("event not taken %0d cycles after it was presented", ACCEPT_BOUND));
        break;
      end
      if (partial && accepted && !burst_started && since > BURST_BOUND) begin
        report($sformatf("no status read showed the first event's batch of one in %0d cycles", BURST_BOUND));
        break;
      end
      if (step == EVENT_DELAY)
        fork
          send_events(0, 0);
        join_none
      if (burst_wanted && !burst_started) begin
        burst_started = 1'b1;
        fork
          send_events(1, events - 1);
        join_none
      end
      if (step % SCHEDULE != SCHEDULE - 1)
        lookup();
      else if (partial) begin
        if ((step / SCHEDULE) % share == share - 1)
          read_row($urandom_range(255));
        else
          status_read(KIND_STATUS);
      end
      else if (!readback_mode || (accepted && since >= LIMIT))
        status_read(KIND_STATUS);
      else
        read_row($urandom_range(255));
    end
    repeat (LATENCY + 4) begin
      @(negedge core_clk);
      idle();
    end
    if (pending.size() != 0)
      report($sformatf("%0d requests without a result", pending.size()));

    reached = 0;
    for (int row = 0; row < 256; row++)
      reached += group_reached[row];
    if (partial)
      $display("%s: mode %s, read-backs of memory 12 in 1 of %0d reserved slots; %s lookups on %0d of 256 groups of memory 12, %s read-backs, %s status reads",
               check_name, mode, share, grouped(lookups), reached, grouped(reads), grouped(status_reads));
    else
      $display("%s: %s; %s lookups on %0d of 256 groups of memory 12, %s read-backs, %s status reads", check_name,
               accepted ? $sformatf("event taken at core edge %0d", accept_cycle) : "event not taken",
               grouped(lookups), reached, grouped(reads), grouped(status_reads));
    batches = "";
    foreach (batch_sizes[index])
      batches = {batches, index == 0 ? "" : ", ", $sformatf("%0d", batch_sizes[index])};
    worst = 0;
    worst_event = -1;
    for (int index = 0; partial && index < events; index++) begin
      if (!event_taken[index])
        $display("%s: leaf %h not taken", check_name, event_leaf(index));
      else if (!event_done[index])
        $display("%s: leaf %h taken at core edge %0d, not done at edge %0d", check_name, event_leaf(index),
                 taken_edge[index], cycle);
      else
        $display("%s: leaf %h taken at core edge %0d, done at edge %0d, %s cycles", check_name,
                 event_leaf(index), taken_edge[index], event_done_edge[index],
                 grouped(event_done_edge[index] - taken_edge[index]));
      if (event_taken[index] && event_done[index] && event_done_edge[index] - taken_edge[index] > worst) begin
        worst = event_done_edge[index] - taken_edge[index];
        worst_event = index;
      end
    end

    // Verdict. Faults other than the repair time go under a key of their own, which is never pending.
    if (errors > 0 || late_leaf > 0 || (readback_mode && !limit_status_seen) ||
        (partial && events_taken != events)) begin
      if (errors > 0)
        verdict = $sformatf("bench error: %s (%0d in all)", first_error, errors);
      else if (late_leaf > 0 && partial)
        verdict = $sformatf("a leaf still chosen by %0d lookups after its event was done", late_leaf);
      else if (late_leaf > 0)
        verdict = $sformatf("leaf %h still chosen by %0d lookups after the event was done", DOWN_LEAF, late_leaf);
      else if (partial)
        verdict = $sformatf("bench error: %0d of %0d events taken", events_taken, events);
      else
        verdict = "bench error: no status read after the limit";
      $display("check repair_bench: FAIL, mode %s: %s", mode, verdict);
    end
    else begin
      if (partial) begin
        verdict = $sformatf("read-backs of memory 12 in 1 of %0d reserved slots, batches of %s: ", share, batches);
        if (!done)
          verdict = {"FAIL, ", verdict, $sformatf("the event for leaf %h not done %s cycles after acceptance, when the run stopped",
                                                  event_leaf(events - 1), grouped(cycle - taken_edge[events - 1]))};
        else
          verdict = {worst <= LIMIT ? "PASS, " : "FAIL, ", verdict,
                     $sformatf("the event for leaf %h done %s cycles after acceptance, the longest of %0d",
                               event_leaf(worst_event), grouped(worst), events)};
        verdict = {verdict, "; limit 33,000"};
      end
      else if (readback_mode && limit_status[15:0] == 16'd0) begin
        verdict = $sformatf("FAIL, event not done %s cycles after acceptance (%s); ",
                            grouped(limit_status_edge - accept_cycle), engine_state(limit_status));
        if (done)
          verdict = {verdict, $sformatf("done %s cycles after acceptance, %s after the read-backs stop",
                                        grouped(done_edge - accept_cycle), grouped(done_edge - last_read_edge))};
        else
          verdict = {verdict, $sformatf("still not done %s cycles after acceptance, when the run stopped",
                                        grouped(cycle - accept_cycle))};
        verdict = {verdict, "; limit 33,000"};
      end
      else if (!done)
        verdict = $sformatf("FAIL, event not done %s cycles after acceptance (%s); limit 33,000",
                            grouped(cycle - accept_cycle), engine_state(last_status));
      else
        verdict = $sformatf("%s, done %s cycles after acceptance; limit 33,000",
                            done_edge - accept_cycle <= LIMIT ? "PASS" : "FAIL", grouped(done_edge - accept_cycle));
      $display("check %s: %s", check_name, verdict);
    end
    $finish;
  end

endmodule
