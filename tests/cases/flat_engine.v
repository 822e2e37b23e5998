module czc_engine (clk, tile_valid, sector_valid);
  input clk;
  input tile_valid;
  output sector_valid;
  wire tile_seen;

  DFFHQNx1_ASAP7_75t_R tile_reg (.CLK(clk), .D(tile_valid), .QN(tile_seen));
  DFFHQNx1_ASAP7_75t_L sector_reg (.CLK(clk), .D(tile_seen), .QN(sector_valid));
endmodule
