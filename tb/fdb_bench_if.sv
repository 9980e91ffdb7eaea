// Ports of cordoba_fdb as the bench drives and samples them
interface fdb_bench_if;
  logic         core_clk;
  logic         core_rst_n;
  logic         req_valid;
  logic [1:0]   req_op;
  logic [13:0]  req_bd;
  logic [47:0]  req_mac;
  logic [295:0] req_flow;
  logic [15:0]  req_tag;
  logic         res_valid;
  logic [15:0]  res_tag;
  logic         res_hit;
  logic [11:0]  res_dest;
  logic         res_perr;
  logic [255:0] res_data;
  logic         evt_clk;
  logic         evt_rst_n;
  logic         evt_valid;
  logic [11:0]  evt_leaf;
  logic         evt_ready;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
endinterface
