// Stimulus, checks and directed tests of the Cordoba-FDB bench
package fdb_bench_pkg;
  import fdb_ref_pkg::*;

  class fdb_bench;

    localparam real    EVT_PERIOD_NS = 2.0;
    localparam int     LATENCY = 11;
    // 16 cycles into the FIFO, 256 rows of at most 7 cycles on an idle memory, and room for
    // the pipeline and polling
    localparam int     IDLE_REPAIR_CYCLES = 1900;
    localparam bit [1:0] OP_LOOKUP = 2'd0;
    localparam bit [1:0] OP_WRITE  = 2'd1;
    localparam bit [1:0] OP_READ   = 2'd2;
    localparam bit [1:0] OP_STATUS = 2'd3;

    // Traffic kinds
    localparam int QUIET   = 0;
    localparam int MIXED   = 1;
    localparam int STALL   = 2;
    localparam int STARVE  = 3;

    virtual fdb_bench_if bus;

    function new(virtual fdb_bench_if bus_handle);
      bus = bus_handle;
    endfunction

    typedef struct {
      bit [13:0] bd;
      bit [47:0] mac;
    } key_t;

    typedef struct {
      longint      issue;
      bit [1:0]    op;
      bit [15:0]   tag;
      bit [13:0]   bd;
      bit [47:0]   mac;
      fdb_lookup_t look;
      bit [255:0]  data;
      bit          group_row;
      bit [127:0]  gbase;
      int          gfrom;
      int          gfloor;
    } expect_t;

    // Run settings and state
    real          period_ns;
    string        test_name;
    int           seed;
    int           slots;
    fdb_ref_model model;
    bit [63:0]    rng_state;
    int           errors;

    longint       core_cycle;
    real          core_edge_ns;
    longint       evt_cycle;

    function real now_ns();
      return $realtime / 1ns;
    endfunction

    task count_edges();
      fork
        forever begin
          @(posedge bus.core_clk);
          core_cycle = core_cycle + 1;
          core_edge_ns = now_ns();
        end
        forever begin
          @(posedge bus.evt_clk);
          evt_cycle = evt_cycle + 1;
        end
      join_none
    endtask

    // Random numbers, the same in every simulator
    function bit [63:0] rand64();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state;
    endfunction

    function int rand_below(int limit);
      return int'(rand64() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return rand_below(100) < percent;
    endfunction

    function bit [295:0] rand_flow();
      return {rand64(), rand64(), rand64(), rand64(), rand64()};
    endfunction

    // A reset pin never changes on a clock edge
    function real rand_phase();
      return real'(1 + rand_below(98)) / 100.0;
    endfunction

    function bit [255:0] rand256();
      return {rand64(), rand64(), rand64(), rand64()};
    endfunction

    // Reporting
    longint lookups_in_window;
    longint window_start;
    longint window_end;
    int     max_latency;
    int     results_seen;

    function void finish_run();
      if (errors == 0 && !model.all_swept()) begin
        errors++;
        $display("ERROR: %0d events never confirmed swept", model.ev_leaf.size() - model.swept);
      end
      $display("FIGURE cycles %0d", core_cycle);
      if (results_seen > 0)
        $display("FIGURE latency_cycles %0d", max_latency);
      if (model.confirmed_events > 0)
        $display("FIGURE repair_cycles %0d", model.max_repair);
      if (window_end > window_start)
        $display("FIGURE lookups_per_kcycle %0.1f", 1000.0 * lookups_in_window / (window_end - window_start));
      $display("%0d results, %0d status words, %0d events accepted", results_seen, model.status_count,
               events_taken);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR at %0.3f ns, core edge %0d: %s", now_ns(), core_cycle, message);
      if (errors >= 5)
        finish_run();
    endfunction

    // A broken bench, not a broken design
    function void bench_error(string message);
      $display("ERROR bench: %s", message);
      errors++;
      finish_run();
    endfunction

    function string op_name(bit [1:0] op);
      case (op)
        OP_LOOKUP: return "lookup";
        OP_WRITE:  return "write";
        OP_READ:   return "read-back";
        default:   return "status read";
      endcase
    endfunction

    // Resets as the bench drove them
    bit     core_pin_low;
    longint core_fall_edge;
    longint core_rise_edge;
    bit     dropping;
    longint outputs_from;
    bit     evt_pin_low;
    longint evt_fall_edge;
    longint evt_rise_edge;
    bit     evt_ready_expected;

    // Requests taken at edge n
    function bit request_taken(longint n);
      if (core_pin_low)
        return 1'b0;
      if (core_rise_edge >= 0 && n - core_rise_edge <= 5) begin
        if (n - core_rise_edge == 5)
          bench_error("request driven at edge 5 after the core reset");
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Event driver

    bit [11:0] evt_queue[$];
    bit        evt_waiting;
    bit        evt_pause;
    longint    evt_hold_until;
    longint    evt_taken_edge;
    int        events_taken;
    int        evt_backpressure;
    int        evt_resets;

    task event_driver();
      forever begin
        @(negedge bus.evt_clk);
        if (evt_queue.size() > 0 && (evt_waiting || (!evt_pause && core_cycle >= evt_hold_until))) begin
          bus.evt_valid = 1'b1;
          bus.evt_leaf = evt_queue[0];
          if (bus.evt_ready) begin
            model.add_event(evt_queue[0], now_ns() + EVT_PERIOD_NS / 2);
            evt_taken_edge = evt_cycle + 1;
            evt_queue.pop_front();
            evt_waiting = 1'b0;
            events_taken++;
          end else begin
            evt_waiting = 1'b1;
            evt_backpressure++;
          end
        end else begin
          bus.evt_valid = 1'b0;
        end
      end
    endtask

    // evt_ready around resets
    task event_ready_monitor();
      forever begin
        @(negedge bus.evt_clk);
        if (evt_pin_low && evt_cycle - evt_fall_edge >= 4 && bus.evt_ready)
          fail($sformatf("evt_ready high after edge %0d of the event reset", evt_cycle - evt_fall_edge));
        if (!evt_pin_low && evt_rise_edge >= 0) begin
          longint k = evt_cycle - evt_rise_edge;
          if (k >= 1 && k <= 4 && bus.evt_ready)
            fail($sformatf("evt_ready high after edge %0d following the event reset", k));
          if (k >= 6 && k <= 8 && !bus.evt_ready)
            fail($sformatf("evt_ready still low after edge %0d following the event reset", k));
        end
        if (evt_ready_expected && !bus.evt_ready)
          fail("evt_ready low under a core reset with room in the FIFO");
      end
    endtask

    // Request driver, one cycle per call, driving at the falling edge

    expect_t pending[$];
    longint  inflight[int];
    bit [15:0] tag_counter;
    longint  last_write_edge;

    // Software's own copy of what it wrote
    bit [255:0] sw_key[8][256];
    bit [127:0] sw_res[4][256];
    bit [127:0] sw_grp[4][256];

    function bit [13:0] row_bd(int n, int row);
      bit [1:0] reserved = rand64();
      return {reserved, 4'(n), 8'(row)};
    endfunction

    // Batch state that a group row write taken at edge n meets on its way
    function bit group_filter(longint n, output bit filtered, ref bit [11:0] leaves[$], output int from);
      leaves.delete();
      filtered = 1'b0;
      from = 0;
      if (model.all_swept() && !evt_waiting) begin
        from = model.ev_leaf.size();
        return 1'b1;
      end
      if (model.snap_valid && model.snap_active && n > model.snap_edge && n + 16 <= model.snap_active_until) begin
        filtered = 1'b1;
        for (int j = 0; j < model.snap_size; j++)
          leaves.push_back(model.ev_leaf[model.snap_total + j]);
        from = model.snap_total + model.snap_size;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit group_write_ok();
      bit filtered;
      bit [11:0] leaves[$];
      int from;
      return group_filter(core_cycle + 2, filtered, leaves, from);
    endfunction

    typedef struct {
      bit         valid;
      bit [1:0]   op;
      bit [13:0]  bd;
      bit [47:0]  mac;
      bit [295:0] flow;
    } request_t;

    function request_t request(bit [1:0] op, bit [13:0] bd, bit [47:0] mac, bit [295:0] flow);
      request_t r;
      r.valid = 1'b1;
      r.op = op;
      r.bd = bd;
      r.mac = mac;
      r.flow = flow;
      return r;
    endfunction

    function request_t no_request();
      request_t r = request(OP_LOOKUP, '0, '0, '0);
      r.valid = 1'b0;
      return r;
    endfunction

    function request_t lookup_request(key_t key, bit [295:0] flow);
      return request(OP_LOOKUP, key.bd, key.mac, flow);
    endfunction

    // Bits beyond the row's width carry noise, which the block must ignore
    function request_t write_request(bit [13:0] bd, bit [255:0] data);
      if (bd[11:8] >= 8)
        data[255:128] = {rand64(), rand64()};
      return request(OP_WRITE, bd, rand64(), {rand64(), data});
    endfunction

    function request_t readback_request(bit [13:0] bd);
      return request(OP_READ, bd, rand64(), rand_flow());
    endfunction

    function request_t status_request();
      return request(OP_STATUS, 14'(rand64()), rand64(), rand_flow());
    endfunction

    // Drives one request for the next rising edge and records what it must return
    function void issue(request_t r);
      expect_t e;
      longint n = core_cycle + 1;
      bit [1:0] op = r.op;
      bit [13:0] bd = r.bd;
      bit [295:0] flow = r.flow;
      if (!r.valid) begin
        bus.req_valid = 1'b0;
        return;
      end
      tag_counter++;
      bus.req_valid = 1'b1;
      bus.req_op = r.op;
      bus.req_bd = r.bd;
      bus.req_mac = r.mac;
      bus.req_flow = r.flow;
      bus.req_tag = tag_counter;
      if (!request_taken(n))
        return;
      e.issue = n;
      e.op = op;
      e.tag = tag_counter;
      e.bd = bd;
      e.mac = r.mac;
      e.look = '{known: 1'b1, matched: 1'b0, group: 1'b0, dest: 12'd0, perr: 1'b0, way: 0, bucket: 0,
                 slot: 0, gmem: 0, grow: 0, gbase: '0, gfrom: 0, gfloor: 0, mix: 16'd0};
      e.data = '0;
      e.group_row = 1'b0;
      e.gbase = '0;
      e.gfrom = 0;
      e.gfloor = model.swept;
      case (op)
        OP_LOOKUP: begin
          e.look = model.lookup(bd, r.mac, flow);
          if (!e.look.known)
            bench_error($sformatf("lookup of bd 0x%04h mac 0x%012h reads a row never written", bd, r.mac));
        end
        OP_WRITE: begin
          bit filtered;
          bit [11:0] leaves[$];
          int from;
          int mem = bd[11:8];
          last_write_edge = n;
          if (mem < 8)
            sw_key[mem][bd[7:0]] = flow[255:0];
          else if (mem < 12)
            sw_res[mem-8][bd[7:0]] = flow[127:0];
          else begin
            sw_grp[mem-12][bd[7:0]] = flow[127:0];
            if (!group_filter(n, filtered, leaves, from))
              bench_error("group row write while the batch state is unknown");
            if (!filtered)
              evt_hold_until = n + 12;
            model.grp_write_edge[mem-12] = n;
          end
          model.write_row(bd, flow[255:0], filtered, leaves, from);
        end
        OP_READ: begin
          if (!model.row_known(bd))
            bench_error($sformatf("read-back of memory %0d row %0d never written", bd[11:8], bd[7:0]));
          if (bd[11:8] >= 12) begin
            e.group_row = 1'b1;
            e.gbase = model.grp_rows[bd[11:8]-12][bd[7:0]];
            e.gfrom = model.grp_from[bd[11:8]-12][bd[7:0]];
          end else if (bd[11:8] >= 8)
            e.data = {128'd0, model.res_rows[bd[11:8]-8][bd[7:0]]};
          else
            e.data = model.key_rows[bd[11:8]][bd[7:0]];
        end
        default: ;
      endcase
      pending.push_back(e);
      inflight[int'(e.tag)] = n;
    endfunction

    task step(request_t r);
      @(negedge bus.core_clk);
      issue(r);
    endtask

    task idle();
      step(no_request());
    endtask

    task send_lookup(key_t key, bit [295:0] flow);
      step(lookup_request(key, flow));
    endtask

    task send_write(bit [13:0] bd, bit [255:0] data);
      step(write_request(bd, data));
    endtask

    task send_readback(bit [13:0] bd);
      step(readback_request(bd));
    endtask

    task send_status();
      step(status_request());
    endtask

    // The next call drives edge e
    task wait_edge(longint e);
      while (core_cycle + 2 < e)
        idle();
    endtask

    // Result monitor

    bit [255:0] last_status;
    longint     last_status_edge;

    function bit outputs_quiet();
      return !bus.res_valid && bus.res_tag == 0 && !bus.res_hit && bus.res_dest == 0 && !bus.res_perr &&
             bus.res_data == 0;
    endfunction

    function string describe(expect_t e);
      string text = $sformatf("%s tag 0x%04h taken at edge %0d", op_name(e.op), e.tag, e.issue);
      if (e.op == OP_LOOKUP)
        text = {text, $sformatf(" (bd 0x%04h mac 0x%012h, buckets %0d/%0d)", e.bd, e.mac,
                                model.bucket(0, e.bd, e.mac), model.bucket(1, e.bd, e.mac))};
      else if (e.op != OP_STATUS)
        text = {text, $sformatf(" (memory %0d row %0d)", e.bd[11:8], e.bd[7:0])};
      return text;
    endfunction

    function void check_result(expect_t e, longint c);
      string text = describe(e);
      if (bus.res_tag != e.tag) begin
        fail($sformatf("%s: result tag 0x%04h", text, bus.res_tag));
        return;
      end
      if (e.op != OP_LOOKUP && (bus.res_hit || bus.res_dest != 0 || bus.res_perr))
        fail($sformatf("%s: hit %0d dest 0x%03h perr %0d, expected all 0", text, bus.res_hit, bus.res_dest,
                       bus.res_perr));
      case (e.op)
        OP_LOOKUP: begin
          fdb_pick_t picks[$];
          bit found = 1'b0;
          string options = "";
          model.lookup_picks(e.look, picks);
          foreach (picks[i]) begin
            if (picks[i].hit == bus.res_hit && picks[i].dest == bus.res_dest)
              found = 1'b1;
            options = {options, $sformatf(" %0d/0x%03h", picks[i].hit, picks[i].dest)};
          end
          if (!found)
            fail($sformatf("%s: hit/dest %0d/0x%03h, expected%s (way %0d slot %0d, group %0d row %0d)",
                           text, bus.res_hit, bus.res_dest, options, e.look.way, e.look.slot, e.look.gmem,
                           e.look.grow));
          if (bus.res_perr != e.look.perr)
            fail($sformatf("%s: perr %0d, expected %0d", text, bus.res_perr, e.look.perr));
          if (bus.res_data != 0)
            fail($sformatf("%s: res_data 0x%064h, expected 0", text, bus.res_data));
        end
        OP_WRITE: begin
          if (bus.res_data != 0)
            fail($sformatf("%s: res_data 0x%064h, expected 0", text, bus.res_data));
        end
        OP_READ: begin
          bit [127:0] rows[$];
          bit found = 1'b0;
          if (e.group_row) begin
            model.group_states(e.gbase, e.gfrom, e.gfloor, rows);
            foreach (rows[i])
              if (bus.res_data == {128'd0, rows[i]})
                found = 1'b1;
            if (!found)
              fail($sformatf("%s: 0x%064h, expected 0x%032h (%0d values allowed)", text, bus.res_data,
                             rows[0], rows.size()));
          end else if (bus.res_data != e.data)
            fail($sformatf("%s: 0x%064h, expected 0x%064h", text, bus.res_data, e.data));
        end
        default: begin
          string message = model.check_status(bus.res_data, c, core_edge_ns);
          last_status = bus.res_data;
          last_status_edge = c;
          if (message != "")
            fail($sformatf("%s: status 0x%064h: %s", text, bus.res_data, message));
        end
      endcase
    endfunction

    task result_monitor();
      forever begin
        longint c;
        @(negedge bus.core_clk);
        c = core_cycle;
        if (pending.size() > 0 && pending[0].issue + LATENCY - 1 < c) begin
          bench_error("result queue fell behind");
        end
        if (bus.res_valid && c >= outputs_from) begin
          if (inflight.exists(int'(bus.res_tag))) begin
            int latency = int'(c + 1 - inflight[int'(bus.res_tag)]);
            if (latency > max_latency)
              max_latency = latency;
            if (latency != LATENCY)
              fail($sformatf("result tag 0x%04h after %0d cycles", bus.res_tag, latency));
          end else
            fail($sformatf("result with tag 0x%04h that no request in flight carries", bus.res_tag));
        end
        if (pending.size() > 0 && pending[0].issue + LATENCY - 1 == c) begin
          expect_t e = pending.pop_front();
          bit optional = 1'b0;
          bit absent = 1'b0;
          inflight.delete(int'(e.tag));
          if (core_fall_edge >= 0 && e.issue <= core_fall_edge && c > core_fall_edge) begin
            if (c - core_fall_edge <= 3 && !dropping)
              optional = 1'b1;
            else
              absent = 1'b1;
          end
          // Sampled after the fall though driven before it
          if (core_fall_edge >= 0 && e.issue > core_fall_edge && (core_rise_edge < 0 || e.issue < core_rise_edge + 6))
            absent = 1'b1;
          if (absent || (optional && !bus.res_valid)) begin
            dropping = 1'b1;
            if (c >= outputs_from && !outputs_quiet())
              fail($sformatf("%s: result out of a core reset (%0d edges after the fall)", describe(e),
                             c - core_fall_edge));
          end else if (!bus.res_valid) begin
            fail($sformatf("%s: no result", describe(e)));
          end else begin
            results_seen++;
            if (e.op == OP_LOOKUP && window_start > 0 && e.issue >= window_start &&
                (window_end == 0 || e.issue < window_end))
              lookups_in_window++;
            check_result(e, c);
          end
        end else if (c >= outputs_from && !outputs_quiet()) begin
          fail($sformatf({"res_ outputs not quiet with no result due: valid %0d tag 0x%04h hit %0d dest 0x%03h",
                          " perr %0d data 0x%064h"},
                         bus.res_valid, bus.res_tag, bus.res_hit, bus.res_dest, bus.res_perr, bus.res_data));
        end
      end
    endtask

    // Table building

    key_t hit_keys[$];
    key_t miss_keys[$];
    key_t stall_keys[$];
    bit [11:0] leaf_pool[$];

    function key_t random_key();
      key_t key;
      key.bd = rand64();
      key.mac = rand64();
      return key;
    endfunction

    function key_t key_for_bucket(int way, int bkt);
      for (int tries = 0; tries < 1 << 22; tries++) begin
        key_t key = random_key();
        if (model.bucket(way, key.bd, key.mac) == bkt)
          return key;
      end
      bench_error("no key found for a bucket");
      return random_key();
    endfunction

    function bit [295:0] flow_for_start(int count, int start);
      for (int tries = 0; tries < 4096; tries++) begin
        bit [295:0] flow = rand_flow();
        if (int'(flow_mix(flow)) % count == start)
          return flow;
      end
      bench_error("no flow found for a start index");
      return '0;
    endfunction

    function void put_key(int way, int bkt, int slot, bit [63:0] word);
      int mem, row, index;
      model.key_place(way, bkt, slot, mem, row, index);
      sw_key[mem][row][64*index +: 64] = word;
    endfunction

    function bit [63:0] get_key(int way, int bkt, int slot);
      int mem, row, index;
      model.key_place(way, bkt, slot, mem, row, index);
      return sw_key[mem][row][64*index +: 64];
    endfunction

    function void put_entry(int way, int bkt, int slot, bit [15:0] entry);
      int mem, row, index;
      model.result_place(way, bkt, slot, mem, row, index);
      sw_res[mem][row][16*index +: 16] = entry;
    endfunction

    function int free_slot(int way, int bkt);
      for (int slot = 0; slot < model.slots; slot++)
        if (!get_key(way, bkt, slot)[63])
          return slot;
      return -1;
    endfunction

    task write_key_row(int mem, int row);
      send_write(row_bd(mem, row), sw_key[mem][row]);
    endtask

    task write_res_row(int mem, int row);
      send_write(row_bd(8 + mem, row), {128'd0, sw_res[mem][row]});
    endtask

    // Events are held back first, so that an idle engine stays idle until the write has passed
    task write_grp_row(int mem, int row);
      if (evt_hold_until < core_cycle + 14)
        evt_hold_until = core_cycle + 14;
      if (!group_write_ok())
        wait_group_write_ok(QUIET);
      send_write(row_bd(12 + mem, row), {128'd0, sw_grp[mem][row]});
    endtask

    // A cycle that leaves every group memory free
    function request_t free_request();
      int mem;
      int row;
      mem = rand_below(8);
      row = rand_below(256);
      while (!model.key_known[mem][row]) begin
        mem = rand_below(8);
        row = rand_below(256);
      end
      return readback_request(row_bd(mem, row));
    endfunction

    // Writes the bucket's key rows and result row
    task write_bucket(int way, int bkt);
      int mem, row, index;
      for (int slot = 0; slot < model.slots; slot += 4) begin
        model.key_place(way, bkt, slot, mem, row, index);
        write_key_row(mem, row);
      end
      model.result_place(way, bkt, 0, mem, row, index);
      write_res_row(mem, row);
    endtask

    // Places a key in the first free slot of its bucket and returns the slot, or -1
    function int add_key(key_t key, int way, bit [15:0] entry);
      int bkt = model.bucket(way, key.bd, key.mac);
      int slot = free_slot(way, bkt);
      if (slot >= 0) begin
        put_key(way, bkt, slot, make_key(key.bd, key.mac));
        put_entry(way, bkt, slot, entry);
      end
      return slot;
    endfunction

    // Writes every row a lookup of the key would read that was never written
    task ensure_rows(key_t key);
      for (int round = 0; round < 4; round++) begin
        fdb_lookup_t look = model.lookup(key.bd, key.mac, '0);
        int mem, row, index;
        if (look.known)
          return;
        for (int way = 0; way < 2; way++) begin
          int bkt = model.bucket(way, key.bd, key.mac);
          for (int slot = 0; slot < model.slots; slot += 4) begin
            model.key_place(way, bkt, slot, mem, row, index);
            if (!model.key_known[mem][row])
              write_key_row(mem, row);
          end
        end
        if (look.matched) begin
          model.result_place(look.way, look.bucket, look.slot, mem, row, index);
          if (!model.res_known[mem][row])
            write_res_row(mem, row);
        end
        if (look.group && !model.grp_known[look.gmem][look.grow])
          write_grp_row(look.gmem, look.grow);
      end
      bench_error("rows of a lookup stay unknown");
    endtask

    function bit [127:0] random_group_row(int first, int span);
      bit [11:0] members[8];
      int count = 1 + rand_below(8);
      bit [7:0] live;
      for (int m = 0; m < 8; m++)
        members[m] = leaf_pool[first + rand_below(span)];
      live = 8'hFF >> (8 - count);
      if (chance(30))
        live |= 8'(rand64()) & ~(8'hFF >> (8 - count));
      if (chance(15))
        live &= ~(8'd1 << rand_below(count));
      return make_group_row(members, live, 4'(count));
    endfunction

    // Expected lookup result from the software's view, to catch a wrong table in the bench itself
    function void expect_lookup(key_t key, bit [295:0] flow, bit hit, bit [11:0] dest, bit perr);
      fdb_lookup_t look = model.lookup(key.bd, key.mac, flow);
      fdb_pick_t picks[$];
      model.lookup_picks(look, picks);
      if (picks.size() != 1 || picks[0].hit != hit || picks[0].dest != dest || look.perr != perr)
        bench_error($sformatf("table for bd 0x%04h mac 0x%012h gives %0d/0x%03h perr %0d, intended %0d/0x%03h perr %0d",
                              key.bd, key.mac, picks[0].hit, picks[0].dest, look.perr, hit, dest, perr));
    endfunction

    // Background traffic, one cycle per call

    int slot_index;

    function request_t traffic_request(int kind);
      slot_index = (slot_index + 1) % 16;
      case (kind)
        QUIET:
          return (slot_index % 8 == 0) ? status_request() : no_request();
        MIXED: begin
          if (slot_index == 15)
            return status_request();
          if (miss_keys.size() > 0 && chance(25))
            return lookup_request(miss_keys[rand_below(miss_keys.size())], rand_flow());
          if (hit_keys.size() > 0)
            return lookup_request(hit_keys[rand_below(hit_keys.size())], rand_flow());
          return no_request();
        end
        STALL: begin
          if (slot_index % 8 == 7)
            return status_request();
          return lookup_request(stall_keys[rand_below(stall_keys.size())], rand_flow());
        end
        default: begin
          if (slot_index != 15)
            return lookup_request(stall_keys[rand_below(stall_keys.size())], rand_flow());
          return starve_reserved_request();
        end
      endcase
    endfunction

    task traffic(int kind);
      step(traffic_request(kind));
    endtask

    int starve_turn;

    // Reserved slot of the starving schedule, with status reads and read-backs that leave group memory 0 free
    function request_t starve_reserved_request();
      int mem;
      int row;
      starve_turn++;
      case (starve_turn % 4)
        0: return status_request();
        1: begin
          mem = rand_below(8);
          row = rand_below(256);
          while (!model.key_known[mem][row]) begin
            mem = rand_below(8);
            row = rand_below(256);
          end
          return readback_request(row_bd(mem, row));
        end
        2: begin
          mem = rand_below(4);
          row = rand_below(256);
          while (!model.res_known[mem][row]) begin
            mem = rand_below(4);
            row = rand_below(256);
          end
          return readback_request(row_bd(8 + mem, row));
        end
        default: begin
          mem = 1 + rand_below(3);
          row = rand_below(256);
          while (!model.grp_known[mem][row]) begin
            mem = 1 + rand_below(3);
            row = rand_below(256);
          end
          return readback_request(row_bd(12 + mem, row));
        end
      endcase
    endfunction

    task wait_group_write_ok(int kind);
      for (int i = 0; i < 4000; i++) begin
        if (group_write_ok())
          return;
        traffic(kind);
      end
      bench_error("batch state stays unknown");
    endtask

    // Waits until every accepted event is confirmed swept
    task wait_all_swept(int kind, int limit = 40000);
      for (int i = 0; i < limit; i++) begin
        if (model.all_swept() && evt_queue.size() == 0 && !evt_waiting)
          return;
        traffic(kind);
      end
      fail($sformatf("events still not swept after %0d cycles", limit));
      finish_run();
    endtask

    // Waits for a status word that shows an active batch, known to stay active for a while
    task wait_batch(int kind);
      for (int i = 0; i < 4000; i++) begin
        traffic(kind);
        if (model.snap_valid && model.snap_active && core_cycle + 60 < model.snap_active_until)
          return;
      end
      fail("no active batch seen");
      finish_run();
    endtask

    task read_back_groups();
      for (int mem = 0; mem < 4; mem++)
        for (int row = 0; row < 256; row++)
          if (model.grp_known[mem][row])
            send_readback(row_bd(12 + mem, row));
    endtask

    // Resets

    // Base of the swept count if the core were reset now, or -1 when the bench can't tell
    function int core_reset_base(longint entry_edge);
      if (model.all_swept() && !evt_waiting)
        return model.swept;
      if (model.snap_valid && model.snap_active && entry_edge + 16 <= model.snap_active_until)
        return model.snap_total;
      return -1;
    endfunction

    task core_reset(real fall_phase, int hold, real rise_phase, int kind, bit send_event = 1'b0,
                    bit [11:0] leaf = '0);
      int base;
      bit [13:0] probe_bd;
      bit [255:0] old_row;
      int probe_mem;
      int probe_row;
      int first_status;

      // No write may be in flight when the reset falls
      while (core_cycle < last_write_edge + 14)
        traffic(kind);
      base = core_reset_base(core_cycle + 8);
      if (base < 0)
        bench_error("core reset while the batch state is unknown");
      probe_mem = rand_below(8);
      probe_row = rand_below(256);
      while (!model.key_known[probe_mem][probe_row]) begin
        probe_mem = rand_below(8);
        probe_row = rand_below(256);
      end
      probe_bd = row_bd(probe_mem, probe_row);
      old_row = model.key_rows[probe_mem][probe_row];

      fork
        begin
          @(posedge bus.core_clk);
          #(fall_phase * period_ns * 1ns);
          bus.core_rst_n = 1'b0;
          core_pin_low = 1'b1;
          core_fall_edge = core_cycle;
          core_rise_edge = -1;
          dropping = 1'b0;
          evt_ready_expected = (model.ev_leaf.size() - model.swept + evt_queue.size() < 7);
        end
      join_none
      while (!core_pin_low)
        traffic(kind);
      if (send_event)
        evt_queue.push_back(leaf);
      repeat (3)
        traffic(kind);
      while (core_cycle < core_fall_edge + hold)
        idle();
      fork
        begin
          @(posedge bus.core_clk);
          #(rise_phase * period_ns * 1ns);
          bus.core_rst_n = 1'b1;
          core_pin_low = 1'b0;
          core_rise_edge = core_cycle;
        end
      join_none
      while (core_pin_low)
        idle();
      model.core_reset(base);

      // Edge 4 is ignored, edge 5 never driven, edge 6 taken
      wait_edge(core_rise_edge + 4);
      send_write(probe_bd, ~old_row);
      idle();
      send_readback(probe_bd);
      first_status = model.status_count;
      send_status();
      for (int i = 0; i < LATENCY + 1; i++)
        traffic(kind == STALL ? STALL : MIXED);
      evt_ready_expected = 1'b0;
      if (model.status_count == first_status)
        fail("no status word after the core reset");
      else begin
        if (last_status[15:0] != 0)
          fail($sformatf("events swept %0d right after the core reset", last_status[15:0]));
        if (last_status[23]) begin
          for (int k = 0; k < 4; k++)
            if (last_status[64 + k] || last_status[32 + 8*k +: 8] > last_status_edge - core_rise_edge)
              fail($sformatf("sweep %0d at row %0d, ended %0d, %0d edges after the core reset", k,
                             last_status[32 + 8*k +: 8], last_status[64 + k], last_status_edge - core_rise_edge));
        end
      end
    endtask

    task event_reset_pin(real fall_phase, int hold, real rise_phase, bit active, int start, int size,
                         bit present_late, bit [11:0] late_leaf);
      @(posedge bus.evt_clk);
      #(fall_phase * EVT_PERIOD_NS * 1ns);
      bus.evt_rst_n = 1'b0;
      evt_pin_low = 1'b1;
      evt_fall_edge = evt_cycle;
      model.event_reset(now_ns(), active, start, size);
      if (present_late) begin
        while (evt_cycle < evt_fall_edge + 4)
          @(posedge bus.evt_clk);
        evt_queue.push_back(late_leaf);
        evt_pause = 1'b0;
      end
      while (evt_cycle < evt_fall_edge + hold)
        @(posedge bus.evt_clk);
      #(rise_phase * EVT_PERIOD_NS * 1ns);
      bus.evt_rst_n = 1'b1;
      evt_pin_low = 1'b0;
      evt_rise_edge = evt_cycle;
      evt_resets++;
    endtask

    // Event reset with traffic running. An event waiting at the pin must be taken at edge 6 or later.
    task event_reset(real fall_phase, real rise_phase, int kind, bit present_late);
      bit active;
      int start = 0;
      int size = 0;
      int taken_before = events_taken;
      bit waiting_before = evt_waiting;
      bit [11:0] late_leaf = leaf_pool[rand_below(leaf_pool.size())];
      int resets_before;

      evt_pause = 1'b1;
      repeat (4)
        traffic(kind);
      if (model.all_swept() && !evt_waiting)
        active = 1'b0;
      else if (model.snap_valid && model.snap_active && core_cycle + 40 <= model.snap_active_until) begin
        active = 1'b1;
        start = model.snap_total;
        size = model.snap_size;
      end else begin
        bench_error("event reset while the batch state is unknown");
      end
      resets_before = evt_resets;
      fork
        event_reset_pin(fall_phase, 5, rise_phase, active, start, size, present_late, late_leaf);
      join_none
      while (evt_resets == resets_before || evt_cycle < evt_rise_edge + 9)
        traffic(kind);
      if (waiting_before || present_late) begin
        if (events_taken == taken_before)
          fail("event held at the pin not taken after the event reset");
        else if (evt_taken_edge - evt_rise_edge < 6)
          fail($sformatf("event taken at edge %0d after the event reset", evt_taken_edge - evt_rise_edge));
      end
      evt_pause = 1'b0;
    endtask

    task power_up(real core_phase, real evt_phase);
      repeat (12)
        idle();
      fork
        begin
          @(posedge bus.evt_clk);
          #(evt_phase * EVT_PERIOD_NS * 1ns);
          bus.evt_rst_n = 1'b1;
          evt_pin_low = 1'b0;
          evt_rise_edge = evt_cycle;
        end
      join_none
      repeat (2)
        idle();
      fork
        begin
          @(posedge bus.core_clk);
          #(core_phase * period_ns * 1ns);
          bus.core_rst_n = 1'b1;
          core_pin_low = 1'b0;
          core_rise_edge = core_cycle;
        end
      join_none
      while (core_pin_low)
        idle();
      wait_edge(core_rise_edge + 4);
      send_status();
      idle();
      send_status();
      repeat (LATENCY + 1)
        idle();
      if (model.status_count != 1)
        fail("status read at edge 6 after power-up gave no result");
      else if (last_status != {120'd0, 8'(model.slots), 128'd0})
        fail($sformatf("status after power-up 0x%064h", last_status));
    endtask

    // Directed tests

    task test_basic();
      int rows[16];
      bit [255:0] data[16];
      key_t map_keys[$];
      bit [11:0] map_dest[$];
      key_t key;
      int bkt;
      int slot;

      power_up(0.35, 0.6);

      // Every memory written and read back, back to back
      for (int n = 0; n < 16; n++) begin
        rows[n] = rand_below(256);
        data[n] = (n < 8) ? rand256() : {128'd0, rand64(), rand64()};
        send_write(row_bd(n, rows[n]), data[n]);
      end
      for (int n = 0; n < 16; n++)
        send_readback(row_bd(n, rows[n]));
      for (int n = 0; n < 16; n += 5) begin
        int row = rand_below(256);
        int wide = (n < 8) ? 256 : 128;
        bit [255:0] mask = (wide == 256) ? '1 : {128'd0, {128{1'b1}}};
        send_write(row_bd(n, row), rand256() & mask);
        send_readback(row_bd(n, row));
        send_write(row_bd(n, row), rand256() & mask);
        send_write(row_bd(n, row), rand256() & mask);
        send_readback(row_bd(n, row));
        send_readback(row_bd(n, row));
        send_write(row_bd(n, row), '0);
      end
      for (int n = 0; n < 16; n++)
        send_write(row_bd(n, rows[n]), '0);
      for (int n = 0; n < 16; n++)
        send_readback(row_bd(n, rows[n]));

      // Slot mapping over every slot of buckets in both ways and both banks, and with four slots
      // in both halves of each key memory pair
      for (int way = 0; way < 2; way++)
        for (int part = 0; part < ((model.slots == 4) ? 4 : 2); part++) begin
          bkt = 256 * part + rand_below(256);
          for (slot = 0; slot < model.slots; slot++) begin
            bit [11:0] dest = {1'(way), 1'(part), 3'(4 * (part / 2) + slot), 7'(rand64())};
            key = key_for_bucket(way, bkt);
            put_key(way, bkt, slot, make_key(key.bd, key.mac));
            put_entry(way, bkt, slot, make_direct(dest));
            map_keys.push_back(key);
            map_dest.push_back(dest);
          end
          write_bucket(way, bkt);
        end
      foreach (map_keys[i])
        ensure_rows(map_keys[i]);
      foreach (map_keys[i]) begin
        expect_lookup(map_keys[i], '0, 1'b1, map_dest[i], 1'b0);
        send_lookup(map_keys[i], rand_flow());
      end
      foreach (map_keys[i])
        send_lookup(map_keys[map_keys.size() - 1 - i], rand_flow());

      // Miss keys and read-back results next to lookups and writes
      for (int i = 0; i < 8; i++) begin
        key = random_key();
        ensure_rows(key);
        miss_keys.push_back(key);
      end
      send_readback(row_bd(12, rows[12]));
      send_lookup(miss_keys[0], rand_flow());
      send_readback(row_bd(2, rows[2]));
      send_write(row_bd(2, rows[2]), '0);
      send_readback(row_bd(9, rows[9]));
      send_lookup(map_keys[3], rand_flow());
      send_readback(row_bd(9, rows[9]));
      send_status();
      send_readback(row_bd(15, rows[15]));
      send_lookup(map_keys[20], rand_flow());

      // Both ways match and way 0 wins
      for (int i = 0; i < 3; i++) begin
        int slot0 = ((i == 0) ? 5 : (i == 1) ? 0 : 7) % model.slots;
        int slot1 = ((i == 0) ? 0 : (i == 1) ? 7 : 3) % model.slots;
        bit [11:0] dest0 = 12'h100 + 12'(i);
        bit [11:0] dest1 = 12'h200 + 12'(i);
        int b0, b1;
        key = random_key();
        b0 = model.bucket(0, key.bd, key.mac);
        b1 = model.bucket(1, key.bd, key.mac);
        while (get_key(0, b0, slot0)[63] || get_key(1, b1, slot1)[63]) begin
          key = random_key();
          b0 = model.bucket(0, key.bd, key.mac);
          b1 = model.bucket(1, key.bd, key.mac);
        end
        put_key(0, b0, slot0, make_key(key.bd, key.mac));
        put_entry(0, b0, slot0, make_direct(dest0));
        put_key(1, b1, slot1, make_key(key.bd, key.mac));
        put_entry(1, b1, slot1, make_direct(dest1));
        write_bucket(0, b0);
        write_bucket(1, b1);
        ensure_rows(key);
        expect_lookup(key, '0, 1'b1, dest0, 1'b0);
        send_lookup(key, rand_flow());
        hit_keys.push_back(key);
      end

      // Lowest matching slot wins, across the two halves too
      for (int i = 0; i < 4; i++) begin
        int way = i % 2;
        int first = ((i == 0) ? 3 : (i == 1) ? 1 : (i == 2) ? 0 : 2) % model.slots;
        int second = ((i == 0) ? 4 : (i == 1) ? 6 : (i == 2) ? 7 : 3) % model.slots;
        int low = (first < second) ? first : second;
        int high = (first < second) ? second : first;
        key = random_key();
        bkt = model.bucket(way, key.bd, key.mac);
        while (get_key(way, bkt, low)[63] || get_key(way, bkt, high)[63]) begin
          key = random_key();
          bkt = model.bucket(way, key.bd, key.mac);
        end
        put_key(way, bkt, low, make_key(key.bd, key.mac));
        put_entry(way, bkt, low, make_direct(12'h300 + 12'(i)));
        put_key(way, bkt, high, make_key(key.bd, key.mac));
        put_entry(way, bkt, high, make_direct(12'h380 + 12'(i)));
        write_bucket(way, bkt);
        ensure_rows(key);
        expect_lookup(key, '0, 1'b1, 12'h300 + 12'(i), 1'b0);
        send_lookup(key, rand_flow());
        hit_keys.push_back(key);
      end

      test_write_order();
      test_parity();
      test_members();

      repeat (4)
        traffic(MIXED);
      send_status();
      repeat (LATENCY + 1)
        idle();
      if (last_status != {120'd0, 8'(model.slots), 128'd0})
        fail($sformatf("status of an idle engine 0x%064h", last_status));
    endtask

    // Writes and lookups of one entry back to back
    task test_write_order();
      key_t key;
      int way = 1;
      int bkt;
      int slot;
      int mem, row, index;
      bit [11:0] members[8];

      key = random_key();
      bkt = model.bucket(way, key.bd, key.mac);
      slot = free_slot(way, bkt);
      put_entry(way, bkt, slot, make_direct(12'h5A5));
      model.result_place(way, bkt, slot, mem, row, index);
      write_res_row(mem, row);
      ensure_rows(key);
      send_lookup(key, rand_flow());
      put_key(way, bkt, slot, make_key(key.bd, key.mac));
      model.key_place(way, bkt, slot, mem, row, index);
      write_key_row(mem, row);
      send_lookup(key, rand_flow());
      send_lookup(key, rand_flow());

      // Lookup, then write of the result row, then lookup
      put_entry(way, bkt, slot, make_direct(12'h6B6));
      model.result_place(way, bkt, slot, mem, row, index);
      send_lookup(key, rand_flow());
      write_res_row(mem, row);
      send_lookup(key, rand_flow());

      // Lookup, then removal of the key, then lookup
      put_key(way, bkt, slot, '0);
      model.key_place(way, bkt, slot, mem, row, index);
      send_lookup(key, rand_flow());
      write_key_row(mem, row);
      send_lookup(key, rand_flow());
      put_key(way, bkt, slot, make_key(key.bd, key.mac));
      write_key_row(mem, row);

      // Group row rewritten between lookups of one flow
      for (int m = 0; m < 8; m++)
        members[m] = 12'h700 + 12'(m);
      sw_grp[2][77] = make_group_row(members, 8'hFF, 4'd8);
      write_grp_row(2, 77);
      put_entry(way, bkt, slot, make_group_entry(10'h24D));
      model.result_place(way, bkt, slot, mem, row, index);
      write_res_row(mem, row);
      begin
        bit [295:0] flow = flow_for_start(8, 2);
        send_lookup(key, flow);
        sw_grp[2][77] = make_group_row(members, 8'hFB, 4'd8);
        write_grp_row(2, 77);
        send_lookup(key, flow);
        send_lookup(key, flow);
        sw_grp[2][77] = make_group_row(members, 8'h00, 4'd8);
        write_grp_row(2, 77);
        send_lookup(key, flow);
        sw_grp[2][77] = make_group_row(members, 8'hFF, 4'd8);
        write_grp_row(2, 77);
      end
      hit_keys.push_back(key);
    endtask

    task test_parity();
      key_t key;
      key_t other;
      int bkt;
      int b1;
      int slot;
      bit [63:0] word;
      bit [11:0] members[8];

      // Bad key elsewhere in the other way's bucket
      key = random_key();
      bkt = model.bucket(0, key.bd, key.mac);
      b1 = model.bucket(1, key.bd, key.mac);
      slot = free_slot(0, bkt);
      put_key(0, bkt, slot, make_key(key.bd, key.mac));
      put_entry(0, bkt, slot, make_direct(12'h811));
      write_bucket(0, bkt);
      ensure_rows(key);
      expect_lookup(key, '0, 1'b1, 12'h811, 1'b0);
      send_lookup(key, rand_flow());
      other = random_key();
      word = make_key(other.bd, other.mac) ^ (64'd1 << rand_below(62));
      put_key(1, b1, 6, word);
      write_bucket(1, b1);
      expect_lookup(key, '0, 1'b1, 12'h811, 1'b1);
      send_lookup(key, rand_flow());
      put_key(1, b1, 6, word ^ (64'd1 << 62));
      write_bucket(1, b1);
      send_lookup(key, rand_flow());

      // A key that no longer matches, with a MAC bit flipped and its parity left
      put_key(0, bkt, slot, make_key(key.bd, key.mac) ^ 64'h0000_0000_0000_0020);
      write_bucket(0, bkt);
      expect_lookup(key, '0, 1'b0, 12'd0, 1'b1);
      send_lookup(key, rand_flow());

      // Matching key with a bad parity bit still matches
      put_key(0, bkt, slot, make_key(key.bd, key.mac) ^ (64'd1 << 62));
      write_bucket(0, bkt);
      expect_lookup(key, '0, 1'b1, 12'h811, 1'b1);
      send_lookup(key, rand_flow());

      // Invalid key, wrong bridge domain and wrong MAC give no match and no error
      put_key(0, bkt, slot, make_key(key.bd, key.mac) & ~(64'd1 << 63) ^ (64'd1 << 62));
      write_bucket(0, bkt);
      expect_lookup(key, '0, 1'b0, 12'd0, 1'b0);
      send_lookup(key, rand_flow());
      put_key(0, bkt, slot, make_key(key.bd ^ 14'h2000, key.mac));
      write_bucket(0, bkt);
      send_lookup(key, rand_flow());
      put_key(0, bkt, slot, make_key(key.bd, key.mac ^ 48'h8000_0000_0000));
      write_bucket(0, bkt);
      send_lookup(key, rand_flow());

      // Winning result entry with bad parity, then a bad entry that does not win
      put_key(0, bkt, slot, make_key(key.bd, key.mac));
      put_entry(0, bkt, slot, make_direct(12'h822) ^ 16'h8000);
      write_bucket(0, bkt);
      expect_lookup(key, '0, 1'b1, 12'h822, 1'b1);
      send_lookup(key, rand_flow());
      put_entry(0, bkt, slot, make_direct(12'h833));
      for (int s = 0; s < 8; s++)
        if (s != slot)
          put_entry(0, bkt, s, make_direct(12'h844) ^ 16'h0001);
      write_bucket(0, bkt);
      expect_lookup(key, '0, 1'b1, 12'h833, 1'b0);
      send_lookup(key, rand_flow());

      // Group row with bad parity
      for (int m = 0; m < 8; m++)
        members[m] = 12'h900 + 12'(m);
      sw_grp[3][200] = make_group_row(members, 8'h0F, 4'd4) ^ (128'd1 << 126);
      write_grp_row(3, 200);
      put_entry(0, bkt, slot, make_group_entry(10'h3C8));
      write_bucket(0, bkt);
      begin
        bit [295:0] flow = flow_for_start(4, 1);
        expect_lookup(key, flow, 1'b1, 12'h901, 1'b1);
        send_lookup(key, flow);
      end

      // Bad group row not read on a miss
      other = random_key();
      ensure_rows(other);
      send_lookup(other, rand_flow());

      // Group bits 11:10 of a result entry are ignored
      sw_grp[3][200] = make_group_row(members, 8'h0F, 4'd4);
      write_grp_row(3, 200);
      put_entry(0, bkt, slot, make_group_entry(10'h3C8, 2'b11));
      write_bucket(0, bkt);
      begin
        bit [295:0] flow = flow_for_start(4, 3);
        expect_lookup(key, flow, 1'b1, 12'h903, 1'b0);
        send_lookup(key, flow);
      end
      hit_keys.push_back(key);
    endtask

    typedef struct {
      int       count;
      bit [7:0] live;
      int       start;
      bit       hit;
      int       member;
    } member_case_t;

    // Member selection with wrap, dead members and odd counts
    task test_members();
      member_case_t cases[$];
      key_t key;
      int way;
      int bkt;
      int slot;
      int group;
      bit [11:0] members[8];

      cases.push_back('{5, 8'b0001_0110, 3, 1'b1, 4});
      cases.push_back('{6, 8'b0000_0011, 4, 1'b1, 0});
      cases.push_back('{6, 8'b0000_0110, 5, 1'b1, 1});
      cases.push_back('{8, 8'b1000_0000, 7, 1'b1, 7});
      cases.push_back('{8, 8'b1000_0000, 0, 1'b1, 7});
      cases.push_back('{8, 8'b0000_0001, 1, 1'b1, 0});
      cases.push_back('{1, 8'b0000_0001, 0, 1'b1, 0});
      cases.push_back('{3, 8'b0000_1100, 0, 1'b1, 2});
      cases.push_back('{3, 8'b1111_1000, 1, 1'b0, 0});
      cases.push_back('{4, 8'b0000_0000, 2, 1'b0, 0});
      cases.push_back('{0, 8'b1111_1111, 0, 1'b0, 0});
      cases.push_back('{9, 8'b1111_1111, 0, 1'b0, 0});
      cases.push_back('{12, 8'b1111_1111, 0, 1'b0, 0});
      cases.push_back('{15, 8'b1111_1111, 0, 1'b0, 0});
      for (int s = 0; s < 8; s++)
        cases.push_back('{8, 8'hFF, s, 1'b1, s});
      for (int s = 0; s < 7; s++)
        cases.push_back('{7, 8'b0101_0101, s, 1'b1, (s % 2 == 0) ? s : (s + 1) % 7});

      foreach (cases[i]) begin
        int count = cases[i].count;
        int modulus = (count == 0 || count > 8) ? 1 : count;
        bit [295:0] flow;
        group = 256 * (i % 4) + rand_below(256);
        for (int m = 0; m < 8; m++)
          members[m] = 12'hA00 + 12'(16 * (i % 16) + m);
        sw_grp[group / 256][group % 256] = make_group_row(members, cases[i].live, 4'(count));
        write_grp_row(group / 256, group % 256);
        way = i % 2;
        key = random_key();
        bkt = model.bucket(way, key.bd, key.mac);
        slot = free_slot(way, bkt);
        while (slot < 0) begin
          key = random_key();
          bkt = model.bucket(way, key.bd, key.mac);
          slot = free_slot(way, bkt);
        end
        put_key(way, bkt, slot, make_key(key.bd, key.mac));
        put_entry(way, bkt, slot, make_group_entry(10'(group)));
        write_bucket(way, bkt);
        ensure_rows(key);
        for (int j = 0; j < 3; j++) begin
          flow = flow_for_start(modulus, cases[i].start % modulus);
          expect_lookup(key, flow, cases[i].hit, cases[i].hit ? members[cases[i].member] : 12'd0, 1'b0);
          send_lookup(key, flow);
        end
        hit_keys.push_back(key);
      end
    endtask

    // Group rows holding leafs of the pool, and keys that point at them
    task build_groups(int mem, int first_row, int rows, int pool_first, int pool_span);
      for (int row = first_row; row < first_row + rows; row++) begin
        sw_grp[mem][row] = random_group_row(pool_first, pool_span);
        write_grp_row(mem, row);
      end
    endtask

    task build_group_keys(ref key_t keys[$], input int count, input int mem, input int first_row,
                          input int rows);
      for (int i = 0; i < count; i++) begin
        key_t key = random_key();
        int way = rand_below(2);
        int slot = add_key(key, way, make_group_entry(10'(256 * mem + first_row + rand_below(rows))));
        if (slot < 0)
          continue;
        write_bucket(way, model.bucket(way, key.bd, key.mac));
        ensure_rows(key);
        keys.push_back(key);
      end
    endtask

    task build_direct_keys(int count);
      for (int i = 0; i < count; i++) begin
        key_t key = random_key();
        int way = rand_below(2);
        int slot = add_key(key, way, make_direct(12'(rand64())));
        if (slot < 0)
          continue;
        write_bucket(way, model.bucket(way, key.bd, key.mac));
        ensure_rows(key);
        hit_keys.push_back(key);
      end
      for (int i = 0; i < count / 2; i++) begin
        key_t key = random_key();
        ensure_rows(key);
        miss_keys.push_back(key);
      end
    endtask

    task test_repair();
      bit [11:0] leaf_a = leaf_pool[0];
      bit [11:0] leaf_b = leaf_pool[1];
      bit [11:0] members[8];

      power_up(0.6, 0.2);
      for (int mem = 1; mem < 4; mem++)
        build_groups(mem, 0, 24, 0, 10);
      for (int row = 0; row < 256; row++) begin
        for (int m = 0; m < 8; m++)
          members[m] = leaf_pool[2 + rand_below(20)];
        members[rand_below(8)] = leaf_b;
        sw_grp[0][row] = make_group_row(members, 8'hFF, 4'd8);
        write_grp_row(0, row);
      end

      // Leaf A twice, beyond the count, not live, and in rows with bad parity
      members = '{leaf_a, 12'h0F1, leaf_a, 12'h0F2, 12'h0F3, 12'h0F4, 12'h0F5, 12'h0F6};
      sw_grp[1][40] = make_group_row(members, 8'hFF, 4'd6);
      members = '{12'h0E1, 12'h0E2, 12'h0E3, 12'h0E4, 12'h0E5, 12'h0E6, leaf_a, 12'h0E7};
      sw_grp[1][41] = make_group_row(members, 8'h47, 4'd3);
      members = '{leaf_a, 12'h0D1, 12'h0D2, 12'h0D3, 12'h0D4, 12'h0D5, 12'h0D6, 12'h0D7};
      sw_grp[1][42] = make_group_row(members, 8'hFE, 4'd8);
      members = '{12'h0C1, leaf_a, 12'h0C2, 12'h0C3, leaf_a, 12'h0C4, 12'h0C5, 12'h0C6};
      sw_grp[1][43] = make_group_row(members, 8'h3F, 4'd5) ^ (128'd1 << 90);
      sw_grp[1][44] = make_group_row(members, 8'h3F, 4'd5) ^ (128'd1 << 127);
      for (int row = 40; row < 45; row++)
        write_grp_row(1, row);
      build_group_keys(hit_keys, 16, 1, 0, 24);
      build_group_keys(hit_keys, 8, 1, 40, 5);
      build_group_keys(hit_keys, 8, 2, 0, 24);
      build_group_keys(stall_keys, 24, 0, 0, 256);
      build_direct_keys(16);

      // One event while no request uses the group memories. Every cycle is free, so each sweep
      // ends within 256 rows of 7 cycles.
      evt_queue.push_back(leaf_a);
      wait_all_swept(QUIET);
      if (model.max_repair > IDLE_REPAIR_CYCLES)
        fail($sformatf("event on an idle engine swept after %0d cycles, limit %0d", model.max_repair,
                       IDLE_REPAIR_CYCLES));
      read_back_groups();

      // Writes while a batch is active are filtered, with lookups holding up the sweep of memory 0
      evt_queue.push_back(leaf_b);
      evt_queue.push_back(leaf_pool[2]);
      wait_batch(STALL);
      for (int i = 0; i < 3; i++) begin
        int row = 50 + i;
        for (int m = 0; m < 8; m++)
          members[m] = (m == i || m == 5) ? leaf_b : leaf_pool[3 + rand_below(8)];
        sw_grp[1 + i][row] = make_group_row(members, 8'hFF, 4'd8);
        write_grp_row(1 + i, row);
        send_readback(row_bd(13 + i, row));
      end
      sw_grp[2][60] = random_group_row(12, 8);
      write_grp_row(2, 60);

      // Writes to the rows around the sweep of memory 0, after one to three free cycles
      for (int i = 0; i < 12; i++) begin
        int row;
        wait_batch(STALL);
        repeat (1 + i % 3)
          step(free_request());
        row = model.snap_pointer[0] - 1 + (i % 4);
        if (row < 0 || row > 255)
          row = rand_below(256);
        for (int m = 0; m < 8; m++)
          members[m] = (m == i % 8) ? leaf_b : 12'h400 + 12'(16 * i + m);
        sw_grp[0][row] = make_group_row(members, 8'hFF, 4'd8);
        write_grp_row(0, row);
        repeat (6)
          traffic(STALL);
        send_readback(row_bd(12, row));
      end
      wait_all_swept(MIXED);
      read_back_groups();

      // After the batch a write is stored as written
      for (int m = 0; m < 8; m++)
        members[m] = (m % 3 == 0) ? leaf_b : leaf_pool[2];
      sw_grp[1][50] = make_group_row(members, 8'hFF, 4'd8);
      write_grp_row(1, 50);
      send_readback(row_bd(13, 50));

      // Burst of events against back-pressure
      for (int i = 0; i < 24; i++)
        evt_queue.push_back(leaf_pool[rand_below(12)]);
      wait_all_swept(QUIET);
      if (evt_backpressure == 0)
        fail("no back-pressure seen in a burst of 24 events");
      read_back_groups();

      test_held_sweep();
    endtask

    // Repair sweep held by group lookups

    key_t held_keys[$];
    int   held_mems[$];
    int   held_next;
    bit   held_pending;

    function key_t held_key(int mem);
      int i = rand_below(held_keys.size());
      while (held_mems[i] != mem)
        i = rand_below(held_keys.size());
      return held_keys[i];
    endfunction

    task hold(int mem, int cycles);
      repeat (cycles)
        send_lookup(held_key(mem), rand_flow());
    endtask

    function bit leaf_live(int mem, int row, bit [11:0] leaf);
      return clear_leaf(model.grp_rows[mem][row], leaf) != model.grp_rows[mem][row];
    endfunction

    // A status read is the only free cycle here, and the lookups go on until its word is back
    task held_status(int mem, output bit [255:0] word);
      longint taken;
      send_status();
      taken = core_cycle + 1;
      while (last_status_edge < taken + LATENCY - 1 && core_cycle < taken + LATENCY + 2)
        hold(mem, 1);
      word = last_status;
    endtask

    function void check_held(bit [255:0] word, int mem, int row);
      if (!word[23] || word[64 + mem] || word[32 + 8*mem +: 8] != row)
        fail($sformatf("held sweep %0d at row %0d (active %0d, ended %0d), expected row %0d", mem,
                       word[32 + 8*mem +: 8], word[23], word[64 + mem], row));
    endfunction

    // One free cycle for each read and each write-back, eight cycles apart
    task sweep_to(int mem, int row, bit [11:0] leaf);
      int free_cycles = held_pending;
      for (int q = held_next; q < row; q++)
        free_cycles += 1 + leaf_live(mem, q, leaf);
      repeat (free_cycles) begin
        send_status();
        hold(mem, 7);
      end
      held_next = row;
      held_pending = 1'b0;
    endtask

    task held_read(int mem, int row, bit [11:0] leaf);
      bit [255:0] word;
      held_status(mem, word);
      check_held(word, mem, row);
      held_next = row + 1;
      held_pending = leaf_live(mem, row, leaf);
    endtask

    // The row is written delay cycles after the sweep's read, while its write-back is refused. A
    // write-back of the old row would bring back the old members.
    task held_overwrite(int mem, int row, int delay, bit [11:0] leaf);
      bit [11:0] members[8];
      longint taken;
      int place = (row + 3) % 8;

      send_status();
      taken = core_cycle + 1;
      hold(mem, delay - 1);
      for (int m = 0; m < 8; m++)
        members[m] = (m == place) ? leaf : leaf_pool[24 + rand_below(16)];
      sw_grp[mem][row] = make_group_row(members, ~(8'd1 << ((row + 5) % 8)), 4'd6);
      write_grp_row(mem, row);
      while (last_status_edge < taken + LATENCY - 1 && core_cycle < taken + LATENCY + 2)
        hold(mem, 1);
      check_held(last_status, mem, row);

      // Read again in the next free cycle
      send_status();
      hold(mem, 7);
      send_readback(row_bd(12 + mem, row));
      held_next = row + 1;
      held_pending = 1'b0;
    endtask

    // One batch, with the sweep of mem held at each target row and at rows 254 and 255
    task held_batch(int mem, bit [11:0] leaf, int rows[6], int delays[6]);
      bit [255:0] word;
      int polls = 0;

      evt_queue.push_back(leaf);
      held_status(mem, word);
      while (!word[23]) begin
        polls++;
        if (polls > 40) begin
          fail($sformatf("no batch for held sweep %0d", mem));
          finish_run();
        end
        held_status(mem, word);
      end

      // The first active word may come before the batch's first read
      held_status(mem, word);
      held_next = word[32 + 8*mem +: 8] + 1;
      held_pending = leaf_live(mem, held_next - 1, leaf);

      for (int i = 0; i < 6; i++) begin
        sweep_to(mem, rows[i], leaf);
        held_overwrite(mem, rows[i], delays[i], leaf);
      end

      // Last two rows, the write-back of row 255 refused at first
      sweep_to(mem, 254, leaf);
      held_read(mem, 254, leaf);
      sweep_to(mem, 255, leaf);
      held_read(mem, 255, leaf);
      hold(mem, 8);
      wait_all_swept(QUIET);

      for (int i = 0; i < 6; i++)
        send_readback(row_bd(12 + mem, rows[i]));
      for (int k = 0; k < 4; k++) begin
        send_readback(row_bd(12 + k, 254));
        send_readback(row_bd(12 + k, 255));
      end
    endtask

    // Row writes against a sweep that holds the row, in every group memory
    task test_held_sweep();
      bit [11:0] leafs[4];
      bit [11:0] members[8];
      int rows[6] = '{5, 12, 20, 133, 141, 150};
      int delays[6] = '{1, 2, 9, 1, 2, 9};

      for (int k = 0; k < 4; k++)
        leafs[k] = leaf_pool[40 + k];

      // Batch leafs only in the target rows and in rows 254 and 255, which hold all four. Row 254
      // has bad parity, which the sweep must keep.
      for (int mem = 0; mem < 4; mem++) begin
        for (int row = 0; row < 254; row++) begin
          sw_grp[mem][row] = random_group_row(24, 16);
          foreach (rows[i])
            if (rows[i] == row) begin
              for (int m = 0; m < 8; m++)
                members[m] = (m == row % 8) ? leafs[mem] : leaf_pool[24 + rand_below(16)];
              sw_grp[mem][row] = make_group_row(members, 8'hFF, 4'd8);
            end
          write_grp_row(mem, row);
        end
        for (int row = 254; row < 256; row++) begin
          for (int m = 0; m < 8; m++)
            members[m] = (m < 4) ? leafs[(m + mem) % 4] : leaf_pool[24 + rand_below(16)];
          sw_grp[mem][row] = make_group_row(members, 8'hFF, 4'd8);
          if (row == 254)
            sw_grp[mem][row] ^= 128'd1 << 127;
          write_grp_row(mem, row);
        end
      end

      for (int mem = 0; mem < 4; mem++) begin
        key_t keys[$];
        build_group_keys(keys, 4, mem, 200, 4);
        foreach (keys[i]) begin
          held_keys.push_back(keys[i]);
          held_mems.push_back(mem);
        end
      end

      for (int mem = 0; mem < 4; mem++)
        held_batch(mem, leafs[mem], rows, delays);
    endtask

    // Repair with group memory 0 free only in the reserved slot
    task test_starve();
      bit [11:0] leaf_e = leaf_pool[4];
      bit [11:0] members[8];

      power_up(0.8, 0.45);
      for (int row = 0; row < 256; row++) begin
        for (int m = 0; m < 8; m++)
          members[m] = leaf_pool[8 + rand_below(30)];
        for (int j = 0; j < 5; j++)
          members[(row + j) % 8] = (j == 4) ? leaf_e : leaf_pool[j];
        sw_grp[0][row] = make_group_row(members, 8'hFF, 4'd8);
        write_grp_row(0, row);
      end
      for (int mem = 1; mem < 4; mem++)
        build_groups(mem, 0, 16, 0, 8);
      build_group_keys(stall_keys, 40, 0, 0, 256);
      build_direct_keys(8);

      // Every row holds every leaf, so each batch writes back all 256 rows. The fifth event waits for
      // the batch in progress and then for its own.
      for (int i = 0; i < 4; i++)
        evt_queue.push_back(leaf_pool[i]);
      wait_batch(STARVE);
      evt_queue.push_back(leaf_e);
      wait_all_swept(STARVE);
      read_back_groups();
    endtask

    task test_core_reset();
      power_up(0.15, 0.85);
      build_groups(0, 0, 64, 0, 8);
      for (int mem = 1; mem < 4; mem++)
        build_groups(mem, 0, 16, 0, 8);
      build_group_keys(stall_keys, 24, 0, 0, 64);
      build_group_keys(hit_keys, 16, 2, 0, 16);
      build_direct_keys(16);

      // Reset in mid-sweep with events queued, and one more event during the reset
      for (int i = 0; i < 6; i++)
        evt_queue.push_back(leaf_pool[i]);
      wait_batch(STALL);
      repeat (40)
        traffic(STALL);
      wait_batch(STALL);
      core_reset(0.3, 8, 0.7, STALL, 1'b1, leaf_pool[6]);
      if (events_taken != 7)
        fail($sformatf("%0d events taken, the one sent under the core reset missing", events_taken));
      wait_all_swept(MIXED);
      read_back_groups();

      // Resets at other phases, with lookups in flight
      core_reset(0.1, 6, 0.9, MIXED);
      core_reset(0.45, 5, 0.55, MIXED);
      core_reset(0.55, 7, 0.05, MIXED);
      core_reset(0.9, 4, 0.45, MIXED);

      // A second reset in mid-sweep at another phase
      evt_queue.push_back(leaf_pool[7]);
      evt_queue.push_back(leaf_pool[1]);
      wait_batch(STALL);
      core_reset(0.75, 9, 0.25, STALL);
      wait_all_swept(QUIET);
      read_back_groups();
    endtask

    task test_evt_reset();
      power_up(0.5, 0.1);
      build_groups(0, 0, 64, 0, 12);
      for (int mem = 1; mem < 4; mem++)
        build_groups(mem, 0, 16, 0, 12);
      build_group_keys(stall_keys, 24, 0, 0, 64);
      build_group_keys(hit_keys, 16, 3, 0, 16);
      build_direct_keys(16);

      // Full FIFO under an active batch, a ninth event held at the pin through the reset
      for (int i = 0; i < 9; i++)
        evt_queue.push_back(leaf_pool[i]);
      wait_batch(STALL);
      while (!evt_waiting || model.snap_queued != 8 || core_cycle + 60 > model.snap_active_until)
        traffic(STALL);
      if (bus.evt_ready)
        fail("evt_ready high with eight events queued");
      event_reset(0.35, 0.65, STALL, 1'b0);

      // New events during the old batch's sweep
      evt_queue.push_back(leaf_pool[9]);
      evt_queue.push_back(leaf_pool[10]);
      repeat (60)
        traffic(STALL);
      wait_batch(STALL);
      wait_all_swept(MIXED);
      read_back_groups();

      // Resets of an idle engine at other phases, an event presented from edge 4 on
      event_reset(0.1, 0.8, MIXED, 1'b1);
      wait_all_swept(QUIET);
      event_reset(0.5, 0.3, MIXED, 1'b1);
      wait_all_swept(QUIET);
      event_reset(0.9, 0.55, MIXED, 1'b1);
      wait_all_swept(QUIET);

      // Event reset in mid-sweep with nothing queued behind the batch
      evt_queue.push_back(leaf_pool[3]);
      evt_queue.push_back(leaf_pool[11]);
      wait_batch(STALL);
      event_reset(0.7, 0.2, STALL, 1'b0);
      evt_queue.push_back(leaf_pool[5]);
      wait_all_swept(QUIET);
      read_back_groups();
    endtask

    // Random mix of every operation
    task test_random();
      power_up(rand_phase(), rand_phase());
      for (int mem = 0; mem < 4; mem++)
        build_groups(mem, rand_below(200), 8, 0, 24);
      for (int mem = 0; mem < 4; mem++)
        for (int row = 0; row < 256; row++)
          if (model.grp_known[mem][row])
            build_group_keys(hit_keys, 3, mem, row, 1);
      build_direct_keys(24);

      for (int cycle = 0; cycle < 6000; cycle++) begin
        int pick = rand_below(1000);
        if (chance(1) && rand_below(4) == 0)
          repeat (1 + rand_below(6))
            evt_queue.push_back(leaf_pool[rand_below(24)]);
        if (cycle % 1500 == 1400 && evt_queue.size() == 0 && !evt_waiting) begin
          if (rand_below(2) == 0 && core_reset_base(core_cycle + 40) >= 0)
            core_reset(rand_phase(), 4 + rand_below(6), rand_phase(), MIXED);
          else if (model.all_swept())
            event_reset(rand_phase(), rand_phase(), MIXED, chance(50));
          continue;
        end
        if (pick < 450)
          send_lookup(hit_keys[rand_below(hit_keys.size())], rand_flow());
        else if (pick < 560)
          send_lookup(miss_keys[rand_below(miss_keys.size())], rand_flow());
        else if (pick < 600)
          random_key_change();
        else if (pick < 640)
          random_result_change();
        else if (pick < 690) begin
          int mem = rand_below(4);
          int row = rand_below(256);
          if (model.grp_known[mem][row] && group_write_ok()) begin
            sw_grp[mem][row] = random_group_row(0, 24);
            write_grp_row(mem, row);
          end else
            send_status();
        end else if (pick < 760)
          step(random_readback());
        else if (pick < 820)
          send_status();
        else
          idle();
      end
      wait_all_swept(QUIET);
      read_back_groups();
    endtask

    function request_t random_readback();
      int mem;
      int row;
      mem = rand_below(16);
      row = rand_below(256);
      while (!model.row_known(row_bd(mem, row))) begin
        mem = rand_below(16);
        row = rand_below(256);
      end
      return readback_request(row_bd(mem, row));
    endfunction

    // Adds a key, or removes one of the hit list
    task random_key_change();
      if (hit_keys.size() > 8 && chance(40)) begin
        int i = rand_below(hit_keys.size());
        key_t key = hit_keys[i];
        for (int way = 0; way < 2; way++) begin
          int bkt = model.bucket(way, key.bd, key.mac);
          for (int slot = 0; slot < model.slots; slot++) begin
            bit [63:0] word = get_key(way, bkt, slot);
            if (word[63] && word[61:48] == key.bd && word[47:0] == key.mac) begin
              int mem, row, index;
              put_key(way, bkt, slot, '0);
              model.key_place(way, bkt, slot, mem, row, index);
              write_key_row(mem, row);
            end
          end
        end
        hit_keys.delete(i);
        miss_keys.push_back(key);
      end else begin
        key_t key = random_key();
        int way = rand_below(2);
        bit [15:0] entry = make_direct(12'(rand64()));
        int bkt = model.bucket(way, key.bd, key.mac);
        if (chance(50)) begin
          int group;
          group = rand_below(1024);
          while (!model.grp_known[group / 256][group % 256])
            group = rand_below(1024);
          entry = make_group_entry(10'(group));
        end
        if (add_key(key, way, entry) >= 0) begin
          write_bucket(way, bkt);
          ensure_rows(key);
          hit_keys.push_back(key);
        end else
          idle();
      end
    endtask

    task random_result_change();
      key_t key = hit_keys[rand_below(hit_keys.size())];
      for (int way = 0; way < 2; way++) begin
        int bkt = model.bucket(way, key.bd, key.mac);
        for (int slot = 0; slot < model.slots; slot++) begin
          bit [63:0] word = get_key(way, bkt, slot);
          if (word[63] && word[61:48] == key.bd && word[47:0] == key.mac) begin
            int mem, row, index;
            bit [15:0] entry = make_direct(12'(rand64()));
            if (chance(10))
              entry ^= 16'h8000;
            put_entry(way, bkt, slot, entry);
            model.result_place(way, bkt, slot, mem, row, index);
            write_res_row(mem, row);
            return;
          end
        end
      end
      idle();
    endtask

    // Sustained lookups with configuration and repair in the reserved slot
    task test_workload();
      int frames = 1024;
      int groups[$];

      power_up(0.4, 0.7);

      // Table of 64 groups and 320 keys, all key rows written
      for (int i = 0; i < 64; i++) begin
        int group = 256 * (i % 4) + rand_below(256);
        sw_grp[group / 256][group % 256] = random_group_row(0, 40);
        groups.push_back(group);
      end
      for (int i = 0; i < 320; i++) begin
        key_t key = random_key();
        int way = chance(55) ? 0 : 1;
        bit [15:0] entry = chance(55) ? make_direct(12'(rand64())) : make_group_entry(10'(groups[rand_below(64)]));
        if (add_key(key, way, entry) >= 0)
          hit_keys.push_back(key);
      end
      for (int mem = 0; mem < 8; mem++)
        for (int row = 0; row < 256; row++)
          write_key_row(mem, row);
      foreach (hit_keys[i])
        ensure_rows(hit_keys[i]);

      window_start = core_cycle + 2;
      for (int frame = 0; frame < frames; frame++) begin
        if (frame % 96 == 40)
          repeat (1 + rand_below(3))
            evt_queue.push_back(leaf_pool[rand_below(40)]);
        for (int slot = 0; slot < 15; slot++) begin
          if (chance(80))
            send_lookup(hit_keys[rand_below(hit_keys.size())], rand_flow());
          else
            send_lookup(random_key(), rand_flow());
        end
        if (frame % 2 == 0)
          send_status();
        else if (chance(40))
          step(random_readback());
        else begin
          int pick = rand_below(3);
          int group = groups[rand_below(64)];
          if (pick == 0 && group_write_ok()) begin
            bit [127:0] row = sw_grp[group / 256][group % 256];
            row[103:96] = 8'hFF >> (8 - int'(row[107:104]));
            row[127] = 1'b0;
            row[127] = ^row;
            sw_grp[group / 256][group % 256] = row;
            write_grp_row(group / 256, group % 256);
          end else if (pick == 1)
            random_result_change();
          else
            workload_key_change();
        end
      end
      window_end = core_cycle + 2;
      wait_all_swept(MIXED);
    endtask

    // Adds or removes a key with a single row write, after the result row if that was never written
    task workload_key_change();
      key_t key = hit_keys[rand_below(hit_keys.size())];
      int way = rand_below(2);
      int bkt = model.bucket(way, key.bd, key.mac);
      int slot = rand_below(model.slots);
      int mem, row, index;
      bit [63:0] word = get_key(way, bkt, slot);
      model.result_place(way, bkt, slot, mem, row, index);
      if (!model.res_known[mem][row]) begin
        write_res_row(mem, row);
        return;
      end
      if (word[63] && word[61:48] == key.bd && word[47:0] == key.mac)
        put_key(way, bkt, slot, '0);
      else if (!word[63])
        put_key(way, bkt, slot, make_key(key.bd, key.mac));
      model.key_place(way, bkt, slot, mem, row, index);
      write_key_row(mem, row);
    endtask

    // Hash check values computed outside the bench
    function void check_hashes();
      bit [31:0] crc = '1;
      bit [295:0] flow;
      string text = "123456789";
      for (int i = 0; i < 9; i++)
        crc = crc_byte(crc, text[i], CRC32C_POLY);
      if (~crc != 32'hE3069283)
        bench_error("CRC-32C check value");
      crc = '1;
      for (int i = 0; i < 9; i++)
        crc = crc_byte(crc, text[i], CRC32_POLY);
      if (~crc != 32'hCBF43926)
        bench_error("CRC-32 check value");
      if (flow_crc('0) != 32'h24D17F64)
        bench_error("flow hash of zero");
      for (int i = 0; i < 37; i++)
        flow[8*i +: 8] = 8'(i + 1);
      if (flow_crc(flow) != 32'hFC7AA72E)
        bench_error("flow hash of bytes 1 to 37");
      if (key_crc(14'h0000, 48'h0, CRC32C_POLY) != 32'h8C28B28A ||
          key_crc(14'h0000, 48'h0, CRC32_POLY) != 32'h6522DF69 ||
          key_crc(14'h1234, 48'h0123456789AB, CRC32C_POLY) != 32'hF24DDCD9 ||
          key_crc(14'h1234, 48'h0123456789AB, CRC32_POLY) != 32'hF1BF8B11 ||
          key_crc(14'h2A5C, 48'h02005E10FEED, CRC32C_POLY) != 32'hAA225062 ||
          key_crc(14'h2A5C, 48'h02005E10FEED, CRC32_POLY) != 32'h0372D28C)
        bench_error("key hash check values");
      if (model.bucket(0, 14'h3FFF, 48'hFFFFFFFFFFFF) != 'h103 ||
          model.bucket(1, 14'h3FFF, 48'hFFFFFFFFFFFF) != 'h1AC)
        bench_error("bucket check values");
    endfunction

    task run();
      real watchdog_ns;

      bus.core_rst_n = 1'b0;
      bus.evt_rst_n = 1'b0;
      bus.req_valid = 1'b0;
      bus.req_op = '0;
      bus.req_bd = '0;
      bus.req_mac = '0;
      bus.req_flow = '0;
      bus.req_tag = '0;
      bus.evt_valid = 1'b0;
      bus.evt_leaf = '0;
      bus.test_mode = 1'b0;
      bus.scan_en = 1'b0;
      bus.scan_in = '0;
      core_cycle = 0;
      core_edge_ns = 0.0;
      evt_cycle = 0;
      errors = 0;
      max_latency = 0;
      results_seen = 0;
      lookups_in_window = 0;
      window_start = 0;
      window_end = 0;
      core_pin_low = 1'b1;
      core_fall_edge = 0;
      core_rise_edge = -1;
      dropping = 1'b0;
      outputs_from = 4;
      evt_pin_low = 1'b1;
      evt_fall_edge = 0;
      evt_rise_edge = -1;
      evt_ready_expected = 1'b0;
      evt_waiting = 1'b0;
      evt_pause = 1'b0;
      evt_hold_until = 0;
      evt_taken_edge = 0;
      events_taken = 0;
      evt_backpressure = 0;
      evt_resets = 0;
      tag_counter = '0;
      last_write_edge = -100;
      last_status = '0;
      last_status_edge = 0;
      slot_index = 0;
      starve_turn = 0;
      for (int n = 0; n < 8; n++)
        for (int r = 0; r < 256; r++)
          sw_key[n][r] = '0;
      for (int n = 0; n < 4; n++)
        for (int r = 0; r < 256; r++) begin
          sw_res[n][r] = '0;
          sw_grp[n][r] = '0;
        end

      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.9259;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
      // The bench cannot read the design's SLOTS, which the netlists lack, so a four-slot build
      // is run with +slots=4
      if (!$value$plusargs("slots=%d", slots))
        slots = 8;
      model = new(slots, period_ns);
      check_hashes();
      for (int i = 0; i < 48; i++) begin
        bit [11:0] leaf;
        bit fresh;
        leaf = 12'(rand64());
        fresh = (leaf != 0);
        foreach (leaf_pool[j])
          if (leaf_pool[j] == leaf)
            fresh = 1'b0;
        while (!fresh) begin
          leaf = 12'(rand64());
          fresh = (leaf != 0);
          foreach (leaf_pool[j])
            if (leaf_pool[j] == leaf)
              fresh = 1'b0;
        end
        leaf_pool.push_back(leaf);
      end

      watchdog_ns = 60000.0 * period_ns;
      $display("test %s, seed %0d, core_clk %0.4f ns, evt_clk %0.1f ns", test_name, seed, period_ns, EVT_PERIOD_NS);
      fork
        count_edges();
        event_driver();
        event_ready_monitor();
        result_monitor();
        begin
          #(watchdog_ns * 1ns);
          fail("watchdog");
          finish_run();
        end
      join_none

      case (test_name)
        "basic":      test_basic();
        "repair":     test_repair();
        "starve":     test_starve();
        "core_reset": test_core_reset();
        "evt_reset":  test_evt_reset();
        "random":     test_random();
        "workload":   test_workload();
        default:      bench_error({"unknown test ", test_name});
      endcase
      repeat (LATENCY + 2)
        idle();
      finish_run();
    endtask

  endclass

endpackage
