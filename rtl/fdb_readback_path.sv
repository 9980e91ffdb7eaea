// Read-back rows and the status word, edges 7 to 10. Edge 7 collects the row of the
// one channel that was read back. At edge 10 a status read takes the status word instead.
// Every data register is clocked only when it loads.
module fdb_readback_path #(
  parameter int SLOTS = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,
  input  logic [3:0]        s6_key_read,
  input  logic [3:0][255:0] s6_key_rdata,
  input  logic [1:0]        s6_result_read,
  input  logic [1:0][127:0] s6_result_rdata,
  input  logic              s6_status,
  input  logic [127:0]      repair_status,
  output logic              s10_loaded,
  output logic [255:0]      s10_data
);

  localparam logic [7:0] SLOTS_FIELD = 8'(SLOTS);

  logic         s6_any;
  logic [255:0] s6_row;

  // Row of the channel read back
  assign s6_any = (|s6_key_read) | (|s6_result_read);

  always_comb begin
    s6_row = '0;
    for (int channel = 0; channel < 4; channel++) begin
      s6_row = s6_row | ({256{s6_key_read[channel]}} & s6_key_rdata[channel]);
    end
    for (int way = 0; way < 2; way++) begin
      s6_row = s6_row | {128'b0, {128{s6_result_read[way]}} & s6_result_rdata[way]};
    end
  end

  // Flags
  logic s7_loaded;
  logic s8_loaded;
  logic s9_loaded;
  logic s7_status;
  logic s8_status;
  logic s9_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_loaded <= 1'b0;
      s8_loaded <= 1'b0;
      s9_loaded <= 1'b0;
      s10_loaded <= 1'b0;
      s7_status <= 1'b0;
      s8_status <= 1'b0;
      s9_status <= 1'b0;
    end else begin
      s7_loaded <= s6_any;
      s8_loaded <= s7_loaded;
      s9_loaded <= s8_loaded;
      s10_loaded <= s9_loaded | s9_status;
      s7_status <= s6_status;
      s8_status <= s7_status;
      s9_status <= s8_status;
    end
  end

  // Data registers
  logic         s7_clk;
  logic         s8_clk;
  logic         s9_clk;
  logic         s10_clk;
  logic [255:0] s7_data;
  logic [255:0] s8_data;
  logic [255:0] s9_data;

  fdb_clock_gate u_s7_gate (
    .clk       (clk),
    .enable    (s6_any),
    .test_mode (test_mode),
    .gclk      (s7_clk)
  );

  fdb_clock_gate u_s8_gate (
    .clk       (clk),
    .enable    (s7_loaded),
    .test_mode (test_mode),
    .gclk      (s8_clk)
  );

  fdb_clock_gate u_s9_gate (
    .clk       (clk),
    .enable    (s8_loaded),
    .test_mode (test_mode),
    .gclk      (s9_clk)
  );

  fdb_clock_gate u_s10_gate (
    .clk       (clk),
    .enable    (s9_loaded | s9_status),
    .test_mode (test_mode),
    .gclk      (s10_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_data <= s6_row;
  end

  always_ff @(posedge s8_clk) begin
    s8_data <= s7_data;
  end

  always_ff @(posedge s9_clk) begin
    s9_data <= s8_data;
  end

  always_ff @(posedge s10_clk) begin
    s10_data <= s9_status ? {120'b0, SLOTS_FIELD, repair_status} : s9_data;
  end

endmodule
