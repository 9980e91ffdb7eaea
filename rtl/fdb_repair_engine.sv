// Repair engine. When no batch is active we take up to four of the oldest queued events
// as a batch, sweep all four group memories with its leafs, and release its FIFO entries
// when every sweep has ended. A core reset restarts the sweeps of the batch it finds, and
// an event reset marks that batch so that it releases nothing.
module fdb_repair_engine (
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              evt_rst_core,
  input  logic              test_mode,
  input  logic [3:0]        sweep_granted,
  input  logic [3:0]        request_write,
  input  logic [3:0][7:0]   pin_addr,
  input  logic [3:0][127:0] mem_rdata,
  output logic [3:0]        sweep_want,
  output logic [3:0]        sweep_write,
  output logic [3:0][7:0]   sweep_row,
  output logic [3:0][127:0] sweep_data,
  output logic [47:0]       batch_leafs,
  output logic [3:0]        batch_valid,
  output logic [127:0]      status,
  input  logic              evt_clk,
  input  logic              evt_rst,
  input  logic              evt_valid,
  input  logic [11:0]       evt_leaf,
  output logic              evt_ready
);

  logic [3:0]  queued;
  logic [47:0] oldest;
  logic [2:0]  batch_size_q;
  logic [47:0] batch_leafs_q;
  logic        batch_marked_q;
  logic [15:0] swept_q;
  logic        batch_active;
  logic        batch_take;
  logic        batch_end;
  logic        batch_clear;
  logic        sweep_run;
  logic        leafs_clk;
  logic [3:0]  sweep_ended;

  // Event FIFO
  fdb_event_fifo u_event_fifo (
    .evt_clk      (evt_clk),
    .evt_rst      (evt_rst),
    .test_mode    (test_mode),
    .evt_valid    (evt_valid),
    .evt_leaf     (evt_leaf),
    .evt_ready    (evt_ready),
    .core_clk     (core_clk),
    .evt_rst_core (evt_rst_core),
    .pop          (batch_end && !batch_marked_q),
    .pop_count    (batch_size_q),
    .queued       (queued),
    .oldest       (oldest)
  );

  // Batch control
  assign batch_active = batch_size_q != 3'd0;
  assign batch_take = !batch_active && queued != 4'd0 && !core_rst && !evt_rst_core;
  assign batch_end = batch_active && sweep_ended == 4'b1111 && !core_rst;
  assign batch_clear = batch_end || (core_rst && evt_rst_core);
  assign sweep_run = batch_active && !batch_end;

  always_ff @(posedge core_clk) begin
    if (batch_clear) begin
      batch_size_q <= 3'd0;
      batch_marked_q <= 1'b0;
    end else if (batch_take) begin
      batch_size_q <= queued > 4'd4 ? 3'd4 : queued[2:0];
    end else if (evt_rst_core && batch_active) begin
      batch_marked_q <= 1'b1;
    end
  end

  // Batch leafs, loaded only at the start and the end of a batch
  fdb_clock_gate u_leafs_gate (
    .clk       (core_clk),
    .enable    (batch_take || batch_clear),
    .test_mode (test_mode),
    .gclk      (leafs_clk)
  );

  always_ff @(posedge leafs_clk) begin
    if (batch_take) begin
      batch_leafs_q <= oldest;
    end else begin
      batch_leafs_q <= 48'd0;
    end
  end

  assign batch_leafs = batch_leafs_q;

  for (genvar j = 0; j < 4; j++) begin : g_valid
    assign batch_valid[j] = batch_size_q > j;
  end

  // Events swept. A marked batch counts too, because its rows were swept all the same.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      swept_q <= 16'd0;
    end else if (batch_end) begin
      swept_q <= swept_q + {13'd0, batch_size_q};
    end
  end

  // One sweep per group memory
  for (genvar k = 0; k < 4; k++) begin : g_sweep
    fdb_sweep u_sweep (
      .clk           (core_clk),
      .rst           (core_rst),
      .test_mode     (test_mode),
      .run           (sweep_run),
      .leafs         (batch_leafs_q),
      .leaf_valid    (batch_valid),
      .granted       (sweep_granted[k]),
      .request_write (request_write[k]),
      .pin_addr      (pin_addr[k]),
      .rdata         (mem_rdata[k]),
      .want          (sweep_want[k]),
      .want_write    (sweep_write[k]),
      .row           (sweep_row[k]),
      .write_data    (sweep_data[k]),
      .ended         (sweep_ended[k])
    );
  end

  // Status word
  assign status = {
    batch_leafs_q,
    12'd0,
    sweep_ended,
    sweep_row,
    7'd0,
    batch_marked_q,
    batch_active,
    batch_size_q,
    queued,
    swept_q
  };

endmodule
