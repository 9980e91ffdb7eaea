// Self-checking testbench of cordoba_fdb
module cordoba_fdb_tb;
  import fdb_bench_pkg::*;

  fdb_bench_if bus ();
  fdb_bench    bench;

  cordoba_fdb dut (
    .core_clk   (bus.core_clk),
    .core_rst_n (bus.core_rst_n),
    .req_valid  (bus.req_valid),
    .req_op     (bus.req_op),
    .req_bd     (bus.req_bd),
    .req_mac    (bus.req_mac),
    .req_flow   (bus.req_flow),
    .req_tag    (bus.req_tag),
    .res_valid  (bus.res_valid),
    .res_tag    (bus.res_tag),
    .res_hit    (bus.res_hit),
    .res_dest   (bus.res_dest),
    .res_perr   (bus.res_perr),
    .res_data   (bus.res_data),
    .evt_clk    (bus.evt_clk),
    .evt_rst_n  (bus.evt_rst_n),
    .evt_valid  (bus.evt_valid),
    .evt_leaf   (bus.evt_leaf),
    .evt_ready  (bus.evt_ready),
    .test_mode  (bus.test_mode),
    .scan_en    (bus.scan_en),
    .scan_in    (bus.scan_in),
    .scan_out   (bus.scan_out)
  );

  // The clocks are generated here and not in the class. Toggled from class code through the virtual
  // interface, they made the design race on its own edges in Verilator.
  real period_ns;
  int  core_high_ps;
  int  core_low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9259;
    core_high_ps = int'(period_ns * 500.0);
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    bus.core_clk = 1'b0;
    forever begin
      #(core_low_ps * 1ps) bus.core_clk = 1'b1;
      #(core_high_ps * 1ps) bus.core_clk = 1'b0;
    end
  end

  initial begin
    bus.evt_clk = 1'b0;
    #(0.37ns);
    forever begin
      #(1ns) bus.evt_clk = 1'b1;
      #(1ns) bus.evt_clk = 1'b0;
    end
  end

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
