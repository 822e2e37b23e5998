module czc_engine (clk, rst_n, tile_credit, sector_valid);
  input clk;
  input rst_n;
  output [2:0] tile_credit;
  output sector_valid;
  wire reset;
  wire credit;
  wire sector_n;

  INVx1_ASAP7_75t_R reset_inv (.A(rst_n), .Y(reset));
  DFFHQNx1_ASAP7_75t_R credit_reg (.CLK(clk), .D(reset), .QN(credit));
  INVx1_ASAP7_75t_R sector_inv (.A(sector_valid), .Y(sector_n));
  DFFHQNx1_ASAP7_75t_R sector_reg (.CLK(clk), .D(sector_n), .QN(sector_valid));
  assign tile_credit = {credit, credit, credit};
endmodule
