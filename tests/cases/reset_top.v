module chalet_zc (clk, rst_n, in_valid, in_ready, in_cfg, in_last, in_data, in_addr, out_valid, out_ready, out_data,
  out_addr, out_sector, out_size, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input [3:0] in_valid;
  output [3:0] in_ready;
  input [3:0] in_cfg;
  input [3:0] in_last;
  input [1023:0] in_data;
  input [191:0] in_addr;
  output [3:0] out_valid;
  input out_ready;
  output [1023:0] out_data;
  output [191:0] out_addr;
  output [7:0] out_sector;
  output [7:0] out_size;
  input scan_en;
  input [35:0] scan_in;
  output [35:0] scan_out;
  wire reset;
  wire ready;
  wire last_n;
  wire last_seen;
  wire last_seen_n;
  wire low;

  INVx1_ASAP7_75t_L reset_inv (.A(rst_n), .Y(reset));
  DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk), .D(reset), .QN(ready));
  NAND2xp33_ASAP7_75t_R last_nand (.A(in_valid[0]), .B(in_last[0]), .Y(last_n));
  DFFHQNx1_ASAP7_75t_R last_reg (.CLK(clk), .D(last_n), .QN(last_seen));
  INVx1_ASAP7_75t_R last_inv (.A(last_seen), .Y(last_seen_n));
  DFFHQNx1_ASAP7_75t_R sector_reg (.CLK(clk), .D(last_seen_n), .QN(out_valid[0]));
  TIELOx1_ASAP7_75t_R low_tie (.L(low));
  assign in_ready = {ready, ready, ready, ready};
  assign out_valid[3:1] = {low, low, low};

  czc_engine u_engine0 (.clk(clk), .rst_n(rst_n));
  czc_engine u_engine1 (.clk(clk), .rst_n(rst_n));
  czc_engine u_engine2 (.clk(clk), .rst_n(rst_n));
  czc_engine u_engine3 (.clk(clk), .rst_n(rst_n));
endmodule
