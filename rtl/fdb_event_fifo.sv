// Link-down event FIFO, 8 entries, written on evt_clk and read on core_clk. Both pointers
// cross in Gray code, and the core reads only entries that its copy of the write pointer
// shows as written. The core gives up to four entries back at once, so we step a second
// read pointer one entry per cycle behind it to keep the crossing pointer Gray.
module fdb_event_fifo (
  input  logic         evt_clk,
  input  logic         evt_rst,
  input  logic         test_mode,
  input  logic         evt_valid,
  input  logic [11:0]  evt_leaf,
  output logic         evt_ready,
  input  logic         core_clk,
  input  logic         evt_rst_core,
  input  logic         pop,
  input  logic [2:0]   pop_count,
  output logic [3:0]   queued,
  output logic [47:0]  oldest
);

  logic [3:0]       write_bin_q;
  logic [3:0]       write_gray_q;
  logic [3:0]       write_bin_next;
  logic [3:0]       write_gray_next;
  logic [3:0]       freed_gray_sync;
  logic             push;
  logic [7:0][11:0] entries;
  logic [3:0]       write_gray_sync;
  logic [3:0]       written_q;
  logic [3:0]       read_bin_q;
  logic [3:0]       freed_q;
  logic [3:0]       freed_next;
  logic [3:0]       freed_gray_q;

  // Write side
  assign push = evt_valid && evt_ready;
  assign write_bin_next = write_bin_q + {3'd0, push};
  assign write_gray_next = write_bin_next ^ {1'b0, write_bin_next[3:1]};

  // Full at eight held entries, counted against the freed pointer, which only lags
  always_ff @(posedge evt_clk) begin
    if (evt_rst) begin
      write_bin_q <= 4'd0;
      write_gray_q <= 4'd0;
      evt_ready <= 1'b0;
    end else begin
      write_bin_q <= write_bin_next;
      write_gray_q <= write_gray_next;
      evt_ready <= write_gray_next != (freed_gray_sync ^ 4'b1100);
    end
  end

  // Storage has no reset, because the core reads only written entries.
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [11:0] entry_q;

    fdb_clock_gate u_entry_gate (
      .clk       (evt_clk),
      .enable    (push && write_bin_q[2:0] == i[2:0]),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= evt_leaf;
    end

    assign entries[i] = entry_q;
  end

  fdb_sync #(
    .WIDTH (4)
  ) u_freed_sync (
    .clk (evt_clk),
    .d   (freed_gray_q),
    .q   (freed_gray_sync)
  );

  // Read side
  fdb_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk (core_clk),
    .d   (write_gray_q),
    .q   (write_gray_sync)
  );

  always_ff @(posedge core_clk) begin
    if (evt_rst_core) begin
      written_q <= 4'd0;
    end else begin
      written_q[3] <= write_gray_sync[3];
      written_q[2] <= ^write_gray_sync[3:2];
      written_q[1] <= ^write_gray_sync[3:1];
      written_q[0] <= ^write_gray_sync[3:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (evt_rst_core) begin
      read_bin_q <= 4'd0;
    end else if (pop) begin
      read_bin_q <= read_bin_q + {1'b0, pop_count};
    end
  end

  assign queued = written_q - read_bin_q;

  // Four oldest entries, zero past the written ones
  for (genvar j = 0; j < 4; j++) begin : g_oldest
    logic [2:0] slot;

    assign slot = read_bin_q[2:0] + j[2:0];
    assign oldest[12*j +: 12] = queued > j ? entries[slot] : 12'd0;
  end

  // Freed pointer, one step per cycle
  assign freed_next = freed_q + 4'd1;

  always_ff @(posedge core_clk) begin
    if (evt_rst_core) begin
      freed_q <= 4'd0;
      freed_gray_q <= 4'd0;
    end else if (freed_q != read_bin_q) begin
      freed_q <= freed_next;
      freed_gray_q <= freed_next ^ {1'b0, freed_next[3:1]};
    end
  end

endmodule
