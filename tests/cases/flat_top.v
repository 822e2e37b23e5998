module chalet_zc (clk, in_valid, out_valid);
  input clk;
  input [3:0] in_valid;
  output [3:0] out_valid;
  wire [3:0] tile_valid;
  wire [3:0] sector_valid;

  DFFHQNx1_ASAP7_75t_R in_reg0 (.CLK(clk), .D(in_valid[0]), .QN(tile_valid[0]));
  DFFHQNx1_ASAP7_75t_R in_reg1 (.CLK(clk), .D(in_valid[1]), .QN(tile_valid[1]));
  DFFHQNx1_ASAP7_75t_R in_reg2 (.CLK(clk), .D(in_valid[2]), .QN(tile_valid[2]));
  DFFHQNx1_ASAP7_75t_R in_reg3 (.CLK(clk), .D(in_valid[3]), .QN(tile_valid[3]));
  czc_engine u_engine0 (.clk(clk), .tile_valid(tile_valid[0]), .sector_valid(sector_valid[0]));
  czc_engine u_engine1 (.clk(clk), .tile_valid(tile_valid[1]), .sector_valid(sector_valid[1]));
  czc_engine u_engine2 (.clk(clk), .tile_valid(tile_valid[2]), .sector_valid(sector_valid[2]));
  czc_engine u_engine3 (.clk(clk), .tile_valid(tile_valid[3]), .sector_valid(sector_valid[3]));
  DFFHQNx1_ASAP7_75t_R out_reg0 (.CLK(clk), .D(sector_valid[0]), .QN(out_valid[0]));
  DFFHQNx1_ASAP7_75t_R out_reg1 (.CLK(clk), .D(sector_valid[1]), .QN(out_valid[1]));
  DFFHQNx1_ASAP7_75t_R out_reg2 (.CLK(clk), .D(sector_valid[2]), .QN(out_valid[2]));
  DFFHQNx1_ASAP7_75t_R out_reg3 (.CLK(clk), .D(sector_valid[3]), .QN(out_valid[3]));
endmodule
