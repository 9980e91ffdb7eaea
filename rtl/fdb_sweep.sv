// Repair sweep of one group memory. We read rows 0 to 255 in the memory's free cycles,
// capture each row two edges after its read, clear the live bit of every member that
// equals a batch leaf, and write the row back in a later free cycle only if a bit was
// cleared. A request write to the row we hold, from the edge our read is loaded into the
// pin registers to the edge our write-back is, makes us read that row again.
module fdb_sweep (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         run,
  input  logic [47:0]  leafs,
  input  logic [3:0]   leaf_valid,
  input  logic         granted,
  input  logic         request_write,
  input  logic [7:0]   pin_addr,
  input  logic [127:0] rdata,
  output logic         want,
  output logic         want_write,
  output logic [7:0]   row,
  output logic [127:0] write_data,
  output logic         ended
);

  localparam logic [2:0] READ = 3'd0;
  localparam logic [2:0] FLIGHT = 3'd1;
  localparam logic [2:0] CAPTURED = 3'd2;
  localparam logic [2:0] CHECK = 3'd3;
  localparam logic [2:0] WRITE_BACK = 3'd4;

  logic [2:0]   phase_q;
  logic [7:0]   row_q;
  logic         ended_q;
  logic [127:0] held_q;
  logic [7:0]   clear_q;
  logic         held_clk;
  logic [7:0]   match;
  logic [7:0]   clear;
  logic         stale;

  // Held row
  fdb_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (phase_q == FLIGHT),
    .test_mode (test_mode),
    .gclk      (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_q <= rdata;
  end

  // Live bits to clear, registered before we decide
  fdb_leaf_match u_match (
    .members    (held_q[95:0]),
    .leafs      (leafs),
    .leaf_valid (leaf_valid),
    .match      (match)
  );

  assign clear = match & held_q[103:96];

  always_ff @(posedge clk) begin
    clear_q <= clear;
  end

  // Parity flips once per cleared bit and is never recomputed, so a bad row stays bad.
  assign write_data = {
    held_q[127] ^ (^clear_q),
    held_q[126:104],
    held_q[103:96] & ~clear_q,
    held_q[95:0]
  };

  // The pin registers hold a request write to our row, so our copy is stale
  assign stale = phase_q != READ && request_write && pin_addr == row_q;

  assign want = run && !ended_q && !granted && !stale && (phase_q == READ || phase_q == WRITE_BACK);
  assign want_write = phase_q == WRITE_BACK;
  assign row = row_q;
  assign ended = ended_q;

  // Phase and row
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      phase_q <= READ;
      row_q <= 8'd0;
      ended_q <= 1'b0;
    end else if (stale) begin
      phase_q <= READ;
    end else begin
      case (phase_q)
        READ: begin
          if (granted) begin
            phase_q <= FLIGHT;
          end
        end
        FLIGHT: begin
          phase_q <= CAPTURED;
        end
        CAPTURED: begin
          phase_q <= CHECK;
        end
        CHECK: begin
          if (clear_q != 8'd0) begin
            phase_q <= WRITE_BACK;
          end else begin
            phase_q <= READ;
            row_q <= row_q + 8'd1;
            ended_q <= row_q == 8'd255;
          end
        end
        default: begin
          if (granted) begin
            phase_q <= READ;
            row_q <= row_q + 8'd1;
            ended_q <= row_q == 8'd255;
          end
        end
      endcase
    end
  end

endmodule
