// Reference model and scoreboard of the Cordoba-FDB table, hashes and repair engine
package fdb_ref_pkg;

  localparam bit [31:0] CRC32C_POLY = 32'h82F63B78;
  localparam bit [31:0] CRC32_POLY  = 32'hEDB88320;
  localparam int        REPAIR_LIMIT_CYCLES = 33000;
  localparam int        FIFO_DEPTH = 8;
  localparam int        BATCH_MAX = 4;
  // An event reaches the core's view of the FIFO within 16 cycles. We allow one more, because the
  // status word may show the state from before its own edge 10.
  localparam int        VISIBLE_CYCLES = 17;

  typedef struct {
    bit        hit;
    bit [11:0] dest;
  } fdb_pick_t;

  // Lookup as seen at its issue, with the group row resolved when the result is due
  typedef struct {
    bit         known;
    bit         matched;
    bit         group;
    bit [11:0]  dest;
    bit         perr;
    int         way;
    int         bucket;
    int         slot;
    int         gmem;
    int         grow;
    bit [127:0] gbase;
    int         gfrom;
    int         gfloor;
    bit [15:0]  mix;
  } fdb_lookup_t;

  // Hashes

  function automatic bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] data, bit [31:0] poly);
    crc ^= {24'd0, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ poly) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [31:0] key_crc(bit [13:0] bd, bit [47:0] mac, bit [31:0] poly);
    bit [63:0] key = {2'b00, bd, mac};
    bit [31:0] crc = '1;
    for (int i = 0; i < 8; i++)
      crc = crc_byte(crc, key[8*i +: 8], poly);
    return ~crc;
  endfunction

  function automatic bit [31:0] flow_crc(bit [295:0] flow);
    bit [31:0] crc = '1;
    for (int i = 0; i < 37; i++)
      crc = crc_byte(crc, flow[8*i +: 8], CRC32_POLY);
    return ~crc;
  endfunction

  function automatic bit [15:0] flow_mix(bit [295:0] flow);
    bit [31:0] f = flow_crc(flow);
    return f[15:0] ^ f[31:16];
  endfunction

  // Entry encoding, always with good parity

  function automatic bit [63:0] make_key(bit [13:0] bd, bit [47:0] mac);
    bit [63:0] key = {1'b1, 1'b0, bd, mac};
    key[62] = ^key;
    return key;
  endfunction

  function automatic bit [15:0] make_direct(bit [11:0] dest);
    bit [15:0] entry = {1'b0, 1'b0, 2'b00, dest};
    entry[15] = ^entry;
    return entry;
  endfunction

  function automatic bit [15:0] make_group_entry(bit [9:0] group, bit [1:0] ignored = 2'b00);
    bit [15:0] entry = {1'b0, 1'b1, 2'b00, ignored, group};
    entry[15] = ^entry;
    return entry;
  endfunction

  function automatic bit [127:0] make_group_row(bit [11:0] members[8], bit [7:0] live, bit [3:0] count);
    bit [127:0] row = '0;
    for (int m = 0; m < 8; m++)
      row[12*m +: 12] = members[m];
    row[103:96] = live;
    row[107:104] = count;
    row[127] = ^row[126:0];
    return row;
  endfunction

  // Member selection and repair

  function automatic fdb_pick_t pick_member(bit [127:0] row, bit [15:0] mix);
    fdb_pick_t pick = '{hit: 1'b0, dest: 12'd0};
    int count = int'(row[107:104]);
    int start;
    if (count == 0 || count > 8)
      return pick;
    start = int'(mix) % count;
    for (int i = 0; i < count; i++) begin
      int m = (start + i) % count;
      if (row[96 + m]) begin
        pick.hit = 1'b1;
        pick.dest = row[12*m +: 12];
        return pick;
      end
    end
    return pick;
  endfunction

  // Clears the leaf's live bits, inverting the parity bit once for each
  function automatic bit [127:0] clear_leaf(bit [127:0] row, bit [11:0] leaf);
    for (int m = 0; m < 8; m++)
      if (row[96 + m] && row[12*m +: 12] == leaf) begin
        row[96 + m] = 1'b0;
        row[127] = ~row[127];
      end
    return row;
  endfunction

  class fdb_ref_model;

    int slots;
    int bucket_bits;

    // Memory shadows
    bit [255:0] key_rows[8][256];
    bit         key_known[8][256];
    bit [127:0] res_rows[4][256];
    bit         res_known[4][256];
    bit [127:0] grp_rows[4][256];
    int         grp_from[4][256];
    bit         grp_known[4][256];

    // Accepted link-down events in FIFO order, without the lost ones
    bit [11:0]  ev_leaf[$];
    realtime    ev_time[$];
    bit         ev_inner[$];
    int         swept;
    int         swept_base;
    int         marked_start;
    realtime    evt_reset_time;
    real        period;
    int         max_repair;
    int         confirmed_events;

    // Last status word
    bit         snap_valid;
    longint     snap_edge;
    realtime    snap_time;
    bit         snap_active;
    int         snap_total;
    int         snap_size;
    int         snap_queued;
    longint     snap_active_until;
    bit [7:0]   snap_pointer[4];
    bit [3:0]   snap_ended;
    longint     grp_write_edge[4];
    int         status_count;

    function new(int slots_value, real period_ns);
      slots = slots_value;
      bucket_bits = (slots == 4) ? 10 : 9;
      period = period_ns;
      for (int n = 0; n < 8; n++)
        for (int r = 0; r < 256; r++) begin
          key_rows[n][r] = '0;
          key_known[n][r] = 1'b0;
        end
      for (int n = 0; n < 4; n++)
        for (int r = 0; r < 256; r++) begin
          res_rows[n][r] = '0;
          res_known[n][r] = 1'b0;
          grp_rows[n][r] = '0;
          grp_from[n][r] = 0;
          grp_known[n][r] = 1'b0;
        end
      power_up();
    endfunction

    // Both resets together leave no event and no batch
    function void power_up();
      ev_leaf.delete();
      ev_time.delete();
      ev_inner.delete();
      swept = 0;
      swept_base = 0;
      marked_start = -1;
      evt_reset_time = -1.0e9;
      max_repair = 0;
      confirmed_events = 0;
      snap_valid = 1'b0;
      snap_edge = 0;
      snap_time = 0;
      snap_active = 1'b0;
      snap_total = 0;
      snap_size = 0;
      snap_queued = 0;
      snap_active_until = 0;
      snap_ended = '0;
      status_count = 0;
      for (int k = 0; k < 4; k++) begin
        snap_pointer[k] = '0;
        grp_write_edge[k] = -100;
      end
      for (int n = 0; n < 4; n++)
        for (int r = 0; r < 256; r++)
          grp_from[n][r] = 0;
    endfunction

    // Hashes and slot mapping

    function int bucket(int way, bit [13:0] bd, bit [47:0] mac);
      bit [31:0] crc = key_crc(bd, mac, way == 0 ? CRC32C_POLY : CRC32_POLY);
      return int'(crc) & ((1 << bucket_bits) - 1);
    endfunction

    function void key_place(int way, int bkt, int slot, output int mem, output int row, output int index);
      bit [9:0] b = bkt[9:0];
      bit [2:0] s = slot[2:0];
      if (slots == 8) begin
        mem = 4*way + 2*b[8] + s[2];
        index = s[1:0];
      end else begin
        mem = 4*way + 2*b[8] + b[9];
        index = slot;
      end
      row = b[7:0];
    endfunction

    function void result_place(int way, int bkt, int slot, output int mem, output int row, output int entry);
      bit [9:0] b = bkt[9:0];
      mem = 2*way + b[8];
      row = b[7:0];
      entry = (slots == 8) ? slot : 4*b[9] + slot;
    endfunction

    // Row operations

    function void write_row(bit [13:0] bd, bit [255:0] data, bit filtered, bit [11:0] leaves[$], int from);
      int n = bd[11:8];
      int r = bd[7:0];
      if (n < 8) begin
        key_rows[n][r] = data;
        key_known[n][r] = 1'b1;
      end else if (n < 12) begin
        res_rows[n-8][r] = data[127:0];
        res_known[n-8][r] = 1'b1;
      end else begin
        bit [127:0] row = data[127:0];
        if (filtered)
          foreach (leaves[j])
            row = clear_leaf(row, leaves[j]);
        grp_rows[n-12][r] = row;
        grp_from[n-12][r] = from;
        grp_known[n-12][r] = 1'b1;
      end
    endfunction

    function bit row_known(bit [13:0] bd);
      int n = bd[11:8];
      int r = bd[7:0];
      if (n < 8)
        return key_known[n][r];
      if (n < 12)
        return res_known[n-8][r];
      return grp_known[n-12][r];
    endfunction

    // Every value a group row can hold now, before or after each batch not yet confirmed
    function void group_states(bit [127:0] base, int from, int floor_index, ref bit [127:0] states[$]);
      bit [127:0] row = base;
      int low = (from > floor_index) ? from : floor_index;
      states.delete();
      if (low > ev_leaf.size())
        low = ev_leaf.size();
      for (int p = from; p < low; p++)
        row = clear_leaf(row, ev_leaf[p]);
      states.push_back(row);
      for (int p = low; p < ev_leaf.size(); p++) begin
        row = clear_leaf(row, ev_leaf[p]);
        if (p + 1 == ev_leaf.size() || !ev_inner[p + 1])
          if (row != states[$])
            states.push_back(row);
      end
    endfunction

    // Keys, result entry and group snapshot of a lookup

    function fdb_lookup_t lookup(bit [13:0] bd, bit [47:0] mac, bit [295:0] flow);
      fdb_lookup_t look;
      look = '{known: 1'b1, matched: 1'b0, group: 1'b0, dest: 12'd0, perr: 1'b0, way: 0, bucket: 0,
               slot: 0, gmem: 0, grow: 0, gbase: '0, gfrom: 0, gfloor: swept, mix: flow_mix(flow)};
      for (int way = 0; way < 2; way++) begin
        int bkt = bucket(way, bd, mac);
        for (int slot = 0; slot < slots; slot++) begin
          int mem, row, index;
          bit [63:0] key;
          key_place(way, bkt, slot, mem, row, index);
          if (!key_known[mem][row])
            look.known = 1'b0;
          key = key_rows[mem][row][64*index +: 64];
          if (^key)
            look.perr = 1'b1;
          if (!look.matched && key[63] && key[61:48] == bd && key[47:0] == mac) begin
            look.matched = 1'b1;
            look.way = way;
            look.bucket = bkt;
            look.slot = slot;
          end
        end
      end
      if (look.matched) begin
        int mem, row, entry;
        bit [15:0] result;
        result_place(look.way, look.bucket, look.slot, mem, row, entry);
        if (!res_known[mem][row])
          look.known = 1'b0;
        result = res_rows[mem][row][16*entry +: 16];
        if (^result)
          look.perr = 1'b1;
        if (!result[14]) begin
          look.dest = result[11:0];
        end else begin
          look.group = 1'b1;
          look.gmem = result[9:8];
          look.grow = result[7:0];
          if (!grp_known[look.gmem][look.grow])
            look.known = 1'b0;
          look.gbase = grp_rows[look.gmem][look.grow];
          look.gfrom = grp_from[look.gmem][look.grow];
          if (^look.gbase)
            look.perr = 1'b1;
        end
      end
      return look;
    endfunction

    function void lookup_picks(fdb_lookup_t look, ref fdb_pick_t picks[$]);
      bit [127:0] rows[$];
      picks.delete();
      if (!look.matched) begin
        picks.push_back('{hit: 1'b0, dest: 12'd0});
      end else if (!look.group) begin
        picks.push_back('{hit: 1'b1, dest: look.dest});
      end else begin
        group_states(look.gbase, look.gfrom, look.gfloor, rows);
        foreach (rows[i])
          picks.push_back(pick_member(rows[i], look.mix));
      end
    endfunction

    // Link-down events and the status word

    function void add_event(bit [11:0] leaf, realtime t);
      ev_leaf.push_back(leaf);
      ev_time.push_back(t);
      ev_inner.push_back(1'b0);
    endfunction

    function int visible_before(realtime t, int cycles);
      int count = 0;
      foreach (ev_time[p])
        if (ev_time[p] + cycles * period <= t)
          count++;
      return count;
    endfunction

    function int accepted_before(realtime t);
      int count = 0;
      foreach (ev_time[p])
        if (ev_time[p] < t)
          count++;
      return count;
    endfunction

    // Core reset taken while the batch state was known, after which the swept count restarts at 0
    function void core_reset(int total);
      swept_base = total;
      snap_valid = 1'b0;
    endfunction

    // Event reset taken while the batch state was known, losing the entries queued behind the batch
    function void event_reset(realtime t, bit active, int start, int size);
      int keep = active ? start + size : swept;
      while (ev_leaf.size() > keep) begin
        void'(ev_leaf.pop_back());
        void'(ev_time.pop_back());
        void'(ev_inner.pop_back());
      end
      marked_start = active ? start : -1;
      evt_reset_time = t;
    endfunction

    // Checks one status word taken at edge snapshot_edge (time t), and returns "" when it is consistent
    function string check_status(bit [255:0] word, longint snapshot_edge, realtime t);
      int count = word[15:0];
      int queued = word[19:16];
      int size = word[22:20];
      bit active = word[23];
      bit marked = word[24];
      int total = swept_base + count;
      int seen = accepted_before(t);
      // The FIFO fields are not judged around an event reset. The core side follows 3 or 4 edges late,
      // and a word taken just before the reset is checked after the model has dropped the lost events.
      bit near_evt_reset = (t >= evt_reset_time - 12 * period) && (t <= evt_reset_time + 8 * period);
      bit same_batch = 1'b0;
      int remaining = 0;

      status_count++;
      if (word[31:25] != 0 || word[79:68] != 0 || word[255:136] != 0)
        return "reserved status bits set";
      if (word[135:128] != slots)
        return $sformatf("SLOTS field %0d, expected %0d", word[135:128], slots);
      if (!active && word[127:20] != 0)
        return "idle engine with non-zero batch fields";
      if (active && (size < 1 || size > BATCH_MAX))
        return $sformatf("active batch of size %0d", size);
      for (int j = size; j < BATCH_MAX; j++)
        if (word[80 + 12*j +: 12] != 0)
          return $sformatf("batch entry %0d set beyond batch size %0d", j, size);
      if (queued > FIFO_DEPTH)
        return $sformatf("%0d events queued", queued);

      // Events swept
      if (total < swept)
        return $sformatf("events swept went back from %0d to %0d", swept, total);
      if (total > seen)
        return $sformatf("events swept %0d, only %0d accepted", total, seen);
      if (total < ev_leaf.size() && ev_inner[total])
        return $sformatf("events swept %0d ends inside a batch", total);
      for (int p = swept; p < total; p++) begin
        int cycles = int'((t - ev_time[p]) / period);
        if (cycles > max_repair)
          max_repair = cycles;
        if (cycles > REPAIR_LIMIT_CYCLES)
          return $sformatf("event %0d (leaf 0x%03h) swept after %0d cycles", p, ev_leaf[p], cycles);
        confirmed_events++;
      end
      swept = total;
      for (int p = swept; p < ev_leaf.size(); p++)
        if (ev_time[p] < t && (t - ev_time[p]) / period > REPAIR_LIMIT_CYCLES)
          return $sformatf("event %0d (leaf 0x%03h) not swept after %0d cycles", p, ev_leaf[p],
                           int'((t - ev_time[p]) / period));
      if (marked_start >= 0 && total > marked_start)
        marked_start = -1;

      // Active batch
      if (active) begin
        if (total + size > seen)
          return $sformatf("batch of %0d at event %0d, only %0d accepted", size, total, seen);
        for (int j = 0; j < size; j++)
          if (word[80 + 12*j +: 12] != ev_leaf[total + j])
            return $sformatf("batch entry %0d leaf 0x%03h, expected 0x%03h (event %0d)", j,
                             word[80 + 12*j +: 12], ev_leaf[total + j], total + j);
        for (int j = 1; j < size; j++)
          ev_inner[total + j] = 1'b1;
        if (!near_evt_reset && marked != (marked_start == total))
          return $sformatf("batch marked %0d, expected %0d", marked, marked_start == total);
        same_batch = snap_valid && snap_active && snap_total == total && snap_size == size;
        if (snap_valid && !same_batch && snap_time + 2 * period < t) begin
          int ready = visible_before(snap_time, VISIBLE_CYCLES) - total;
          if (ready > BATCH_MAX)
            ready = BATCH_MAX;
          if (size < ready)
            return $sformatf("batch of %0d taken with %0d events waiting", size, ready);
        end
        for (int k = 0; k < 4; k++) begin
          bit [7:0] pointer = word[32 + 8*k +: 8];
          bit ended = word[64 + k];
          if (same_batch && grp_write_edge[k] + 10 <= snap_edge) begin
            if (snap_ended[k] && !ended)
              return $sformatf("sweep %0d ended and restarted within one batch", k);
            if (!snap_ended[k] && !ended && pointer < snap_pointer[k])
              return $sformatf("sweep %0d went back from row %0d to %0d", k, snap_pointer[k], pointer);
          end
          if (!ended && 256 - int'(pointer) > remaining)
            remaining = 256 - int'(pointer);
          snap_pointer[k] = pointer;
        end
        snap_ended = word[67:64];
      end else begin
        snap_ended = '0;
        for (int k = 0; k < 4; k++)
          snap_pointer[k] = '0;
      end

      // Events queued as seen by the core
      if (!near_evt_reset) begin
        int gone = (active && marked) ? size : 0;
        int low = visible_before(t, VISIBLE_CYCLES) - total - gone;
        int high = seen - total - gone;
        if (low < 0)
          low = 0;
        if (high > FIFO_DEPTH)
          high = FIFO_DEPTH;
        if (queued < low || queued > high)
          return $sformatf("%0d events queued, expected %0d to %0d", queued, low, high);
        if (active && !marked && queued < size)
          return $sformatf("%0d events queued under a batch of %0d", queued, size);
      end

      snap_valid = 1'b1;
      snap_edge = snapshot_edge;
      snap_time = t;
      snap_active = active;
      snap_total = total;
      snap_size = size;
      snap_queued = queued;
      // The batch stays active for at least one cycle per row still to be read
      if (!active)
        snap_active_until = 0;
      else if (!same_batch || snapshot_edge + remaining > snap_active_until)
        snap_active_until = snapshot_edge + remaining;
      return "";
    endfunction

    function bit all_swept();
      return swept == ev_leaf.size();
    endfunction

  endclass

endpackage
