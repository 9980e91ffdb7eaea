// Reset synchronizer: asynchronous assertion, two-flop release, then two plain
// flops so that the internal reset both starts and ends on a clock edge.
module fdb_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] sync_q;
  logic [1:0] align_q;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // The async edge of sync_q[1] is aligned here before any synchronous reset
  // sees it, so no pin register of an SRAM can catch it inside its setup window.
  always_ff @(posedge clk) begin
    align_q <= {align_q[0], sync_q[1]};
  end

  // Scan test drives the internal reset straight from the pin
  assign rst = test_mode ? ~rst_pin_n : ~align_q[1];

endmodule
