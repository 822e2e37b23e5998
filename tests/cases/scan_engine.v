module czc_engine (clk, rst_n, tile_valid, tile_abort, tile_data, tile_addr, tile_enable, tile_max_sectors,
  tile_credit, sector_valid, sector_data, sector_addr, sector_index, sector_size, sector_stall,
  scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input tile_valid;
  input tile_abort;
  input tile_data;
  input tile_addr;
  input tile_enable;
  input tile_max_sectors;
  output tile_credit;
  output sector_valid;
  output sector_data;
  output sector_addr;
  output sector_index;
  output sector_size;
  input sector_stall;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  SDFHx1_ASAP7_75t_R chain0_stage0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));

  wire chain1_0;
  SDFHx1_ASAP7_75t_R chain1_stage0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_0));
  SDFHx1_ASAP7_75t_R chain1_stage1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain1_0), .QN(scan_out[1]));

  wire chain2_0;
  SDFHx1_ASAP7_75t_R chain2_stage0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_0));
  wire chain2_1;
  SDFHx1_ASAP7_75t_R chain2_stage1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain2_0), .QN(chain2_1));
  SDFHx1_ASAP7_75t_R chain2_stage2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain2_1), .QN(scan_out[2]));

  wire chain3_0;
  SDFHx1_ASAP7_75t_L chain3_stage0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_0));
  wire chain3_1;
  SDFHx1_ASAP7_75t_L chain3_stage1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain3_0), .QN(chain3_1));
  wire chain3_2;
  SDFHx1_ASAP7_75t_L chain3_stage2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain3_1), .QN(chain3_2));
  SDFHx1_ASAP7_75t_L chain3_stage3 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain3_2), .QN(scan_out[3]));

  wire chain4_0;
  SDFHx1_ASAP7_75t_R chain4_stage0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_0));
  wire chain4_1;
  SDFHx1_ASAP7_75t_R chain4_stage1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain4_0), .QN(chain4_1));
  wire chain4_2;
  SDFHx1_ASAP7_75t_R chain4_stage2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain4_1), .QN(chain4_2));
  wire chain4_3;
  SDFHx1_ASAP7_75t_R chain4_stage3 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain4_2), .QN(chain4_3));
  SDFHx1_ASAP7_75t_R chain4_stage4 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain4_3), .QN(scan_out[4]));

  wire chain5_0;
  SDFHx1_ASAP7_75t_R chain5_stage0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_0));
  wire chain5_1;
  SDFHx1_ASAP7_75t_R chain5_stage1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain5_0), .QN(chain5_1));
  wire chain5_2;
  SDFHx1_ASAP7_75t_R chain5_stage2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain5_1), .QN(chain5_2));
  wire chain5_3;
  SDFHx1_ASAP7_75t_R chain5_stage3 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain5_2), .QN(chain5_3));
  wire chain5_4;
  SDFHx1_ASAP7_75t_R chain5_stage4 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain5_3), .QN(chain5_4));
  SDFHx1_ASAP7_75t_R chain5_stage5 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain5_4), .QN(scan_out[5]));

  wire chain6_0;
  SDFHx1_ASAP7_75t_SL chain6_stage0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_0));
  wire chain6_1;
  SDFHx1_ASAP7_75t_SL chain6_stage1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain6_0), .QN(chain6_1));
  wire chain6_2;
  SDFHx1_ASAP7_75t_SL chain6_stage2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain6_1), .QN(chain6_2));
  wire chain6_3;
  SDFHx1_ASAP7_75t_SL chain6_stage3 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain6_2), .QN(chain6_3));
  wire chain6_4;
  SDFHx1_ASAP7_75t_SL chain6_stage4 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain6_3), .QN(chain6_4));
  wire chain6_5;
  SDFHx1_ASAP7_75t_SL chain6_stage5 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain6_4), .QN(chain6_5));
  SDFHx1_ASAP7_75t_SL chain6_stage6 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain6_5), .QN(scan_out[6]));

  wire chain7_0;
  SDFHx1_ASAP7_75t_R chain7_stage0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_0));
  wire chain7_1;
  SDFHx1_ASAP7_75t_R chain7_stage1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain7_0), .QN(chain7_1));
  wire chain7_2;
  SDFHx1_ASAP7_75t_R chain7_stage2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain7_1), .QN(chain7_2));
  wire chain7_3;
  SDFHx1_ASAP7_75t_R chain7_stage3 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain7_2), .QN(chain7_3));
  wire chain7_4;
  SDFHx1_ASAP7_75t_R chain7_stage4 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain7_3), .QN(chain7_4));
  wire chain7_5;
  SDFHx1_ASAP7_75t_R chain7_stage5 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain7_4), .QN(chain7_5));
  wire chain7_6;
  SDFHx1_ASAP7_75t_R chain7_stage6 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain7_5), .QN(chain7_6));
  SDFHx1_ASAP7_75t_R chain7_stage7 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain7_6), .QN(scan_out[7]));

endmodule
