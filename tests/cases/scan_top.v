module chalet_zc (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [35:0] scan_in;
 output [35:0] scan_out;

 wire net100;
 wire channel_scan_in0_1;
 wire \u_engine0/scan_out[0] ;
 wire channel_scan_out0_1;
 wire net101;
 wire channel_scan_in1_1;
 wire \u_engine0/scan_out[1] ;
 wire channel_scan_out1_1;
 wire net102;
 wire channel_scan_in2_1;
 wire \u_engine0/scan_out[2] ;
 wire channel_scan_out2_1;
 wire net103;
 wire channel_scan_in3_1;
 wire \u_engine0/scan_out[3] ;
 wire channel_scan_out3_1;
 wire net104;
 wire channel_scan_in4_1;
 wire \u_engine0/scan_out[4] ;
 wire channel_scan_out4_1;
 wire net105;
 wire channel_scan_in5_1;
 wire net305;
 wire \u_engine0/scan_out[5] ;
 wire channel_scan_out5_1;
 wire net106;
 wire channel_scan_in6_1;
 wire \u_engine0/scan_out[6] ;
 wire channel_scan_out6_1;
 wire net107;
 wire channel_scan_in7_1;
 wire \u_engine0/scan_out[7] ;
 wire channel_scan_out7_1;
 wire net108;
 wire channel_scan_in8_1;
 wire \u_engine1/scan_out[0] ;
 wire channel_scan_out8_1;
 wire net109;
 wire channel_scan_in9_1;
 wire \u_engine1/scan_out[1] ;
 wire channel_scan_out9_1;
 wire net110;
 wire channel_scan_in10_1;
 wire \u_engine1/scan_out[2] ;
 wire channel_scan_out10_1;
 wire net111;
 wire channel_scan_in11_1;
 wire \u_engine1/scan_out[3] ;
 wire channel_scan_out11_1;
 wire net112;
 wire channel_scan_in12_1;
 wire \u_engine1/scan_out[4] ;
 wire channel_scan_out12_1;
 wire net113;
 wire channel_scan_in13_1;
 wire \u_engine1/scan_out[5] ;
 wire channel_scan_out13_1;
 wire net114;
 wire channel_scan_in14_1;
 wire \u_engine1/scan_out[6] ;
 wire channel_scan_out14_1;
 wire net115;
 wire channel_scan_in15_1;
 wire \u_engine1/scan_out[7] ;
 wire channel_scan_out15_1;
 wire net116;
 wire channel_scan_in16_1;
 wire \u_engine2/scan_out[0] ;
 wire channel_scan_out16_1;
 wire net117;
 wire channel_scan_in17_1;
 wire \u_engine2/scan_out[1] ;
 wire channel_scan_out17_1;
 wire net118;
 wire channel_scan_in18_1;
 wire \u_engine2/scan_out[2] ;
 wire channel_scan_out18_1;
 wire net119;
 wire channel_scan_in19_1;
 wire \u_engine2/scan_out[3] ;
 wire channel_scan_out19_1;
 wire net120;
 wire channel_scan_in20_1;
 wire \u_engine2/scan_out[4] ;
 wire channel_scan_out20_1;
 wire net121;
 wire channel_scan_in21_1;
 wire \u_engine2/scan_out[5] ;
 wire channel_scan_out21_1;
 wire net122;
 wire channel_scan_in22_1;
 wire \u_engine2/scan_out[6] ;
 wire channel_scan_out22_1;
 wire net422;
 wire net123;
 wire channel_scan_in23_1;
 wire \u_engine2/scan_out[7] ;
 wire channel_scan_out23_1;
 wire net124;
 wire channel_scan_in24_1;
 wire \u_engine3/scan_out[0] ;
 wire channel_scan_out24_1;
 wire net125;
 wire channel_scan_in25_1;
 wire \u_engine3/scan_out[1] ;
 wire channel_scan_out25_1;
 wire net126;
 wire channel_scan_in26_1;
 wire \u_engine3/scan_out[2] ;
 wire channel_scan_out26_1;
 wire net127;
 wire channel_scan_in27_1;
 wire \u_engine3/scan_out[3] ;
 wire channel_scan_out27_1;
 wire net128;
 wire channel_scan_in28_1;
 wire \u_engine3/scan_out[4] ;
 wire channel_scan_out28_1;
 wire net129;
 wire channel_scan_in29_1;
 wire \u_engine3/scan_out[5] ;
 wire channel_scan_out29_1;
 wire net130;
 wire channel_scan_in30_1;
 wire \u_engine3/scan_out[6] ;
 wire channel_scan_out30_1;
 wire net131;
 wire channel_scan_in31_1;
 wire \u_engine3/scan_out[7] ;
 wire channel_scan_out31_1;
 wire net500;
 wire spine_scan32;
 wire net510;
 wire net511;
 wire spine_scan33;
 wire net520;
 wire net521;
 wire net522;
 wire spine_scan34;
 wire net530;
 wire net531;
 wire net532;
 wire net533;
 wire spine_scan35;

 BUFx6f_ASAP7_75t_L scan_in_buffer0 (.A(scan_in[0]),
    .Y(net100));
 BUFx12f_ASAP7_75t_L scan_in_repeater0 (.A(net100),
    .Y(channel_scan_in0_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater0 (.A(\u_engine0/scan_out[0] ),
    .Y(channel_scan_out0_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer0 (.A(channel_scan_out0_1),
    .Y(scan_out[0]));
 BUFx6f_ASAP7_75t_L scan_in_buffer1 (.A(scan_in[1]),
    .Y(net101));
 BUFx12f_ASAP7_75t_L scan_in_repeater1 (.A(net101),
    .Y(channel_scan_in1_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater1 (.A(\u_engine0/scan_out[1] ),
    .Y(channel_scan_out1_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer1 (.A(channel_scan_out1_1),
    .Y(scan_out[1]));
 BUFx6f_ASAP7_75t_L scan_in_buffer2 (.A(scan_in[2]),
    .Y(net102));
 BUFx12f_ASAP7_75t_L scan_in_repeater2 (.A(net102),
    .Y(channel_scan_in2_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater2 (.A(\u_engine0/scan_out[2] ),
    .Y(channel_scan_out2_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer2 (.A(channel_scan_out2_1),
    .Y(scan_out[2]));
 BUFx6f_ASAP7_75t_L scan_in_buffer3 (.A(scan_in[3]),
    .Y(net103));
 BUFx12f_ASAP7_75t_L scan_in_repeater3 (.A(net103),
    .Y(channel_scan_in3_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater3 (.A(\u_engine0/scan_out[3] ),
    .Y(channel_scan_out3_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer3 (.A(channel_scan_out3_1),
    .Y(scan_out[3]));
 BUFx6f_ASAP7_75t_L scan_in_buffer4 (.A(scan_in[4]),
    .Y(net104));
 BUFx12f_ASAP7_75t_L scan_in_repeater4 (.A(net104),
    .Y(channel_scan_in4_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater4 (.A(\u_engine0/scan_out[4] ),
    .Y(channel_scan_out4_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer4 (.A(channel_scan_out4_1),
    .Y(scan_out[4]));
 BUFx6f_ASAP7_75t_L scan_in_buffer5 (.A(scan_in[5]),
    .Y(net105));
 INVx2_ASAP7_75t_R scan_inv_a5 (.A(net105),
    .Y(net305));
 INVx2_ASAP7_75t_R scan_inv_b5 (.A(net305),
    .Y(channel_scan_in5_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater5 (.A(\u_engine0/scan_out[5] ),
    .Y(channel_scan_out5_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer5 (.A(channel_scan_out5_1),
    .Y(scan_out[5]));
 BUFx6f_ASAP7_75t_L scan_in_buffer6 (.A(scan_in[6]),
    .Y(net106));
 BUFx12f_ASAP7_75t_L scan_in_repeater6 (.A(net106),
    .Y(channel_scan_in6_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater6 (.A(\u_engine0/scan_out[6] ),
    .Y(channel_scan_out6_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer6 (.A(channel_scan_out6_1),
    .Y(scan_out[6]));
 BUFx6f_ASAP7_75t_L scan_in_buffer7 (.A(scan_in[7]),
    .Y(net107));
 BUFx12f_ASAP7_75t_L scan_in_repeater7 (.A(net107),
    .Y(channel_scan_in7_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater7 (.A(\u_engine0/scan_out[7] ),
    .Y(channel_scan_out7_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer7 (.A(channel_scan_out7_1),
    .Y(scan_out[7]));
 BUFx6f_ASAP7_75t_L scan_in_buffer8 (.A(scan_in[8]),
    .Y(net108));
 BUFx12f_ASAP7_75t_L scan_in_repeater8 (.A(net108),
    .Y(channel_scan_in8_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater8 (.A(\u_engine1/scan_out[0] ),
    .Y(channel_scan_out8_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer8 (.A(channel_scan_out8_1),
    .Y(scan_out[8]));
 BUFx6f_ASAP7_75t_L scan_in_buffer9 (.A(scan_in[9]),
    .Y(net109));
 BUFx12f_ASAP7_75t_L scan_in_repeater9 (.A(net109),
    .Y(channel_scan_in9_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater9 (.A(\u_engine1/scan_out[1] ),
    .Y(channel_scan_out9_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer9 (.A(channel_scan_out9_1),
    .Y(scan_out[9]));
 BUFx6f_ASAP7_75t_L scan_in_buffer10 (.A(scan_in[10]),
    .Y(net110));
 BUFx12f_ASAP7_75t_L scan_in_repeater10 (.A(net110),
    .Y(channel_scan_in10_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater10 (.A(\u_engine1/scan_out[2] ),
    .Y(channel_scan_out10_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer10 (.A(channel_scan_out10_1),
    .Y(scan_out[10]));
 BUFx6f_ASAP7_75t_L scan_in_buffer11 (.A(scan_in[11]),
    .Y(net111));
 BUFx12f_ASAP7_75t_L scan_in_repeater11 (.A(net111),
    .Y(channel_scan_in11_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater11 (.A(\u_engine1/scan_out[3] ),
    .Y(channel_scan_out11_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer11 (.A(channel_scan_out11_1),
    .Y(scan_out[11]));
 BUFx6f_ASAP7_75t_L scan_in_buffer12 (.A(scan_in[12]),
    .Y(net112));
 BUFx12f_ASAP7_75t_L scan_in_repeater12 (.A(net112),
    .Y(channel_scan_in12_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater12 (.A(\u_engine1/scan_out[4] ),
    .Y(channel_scan_out12_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer12 (.A(channel_scan_out12_1),
    .Y(scan_out[12]));
 BUFx6f_ASAP7_75t_L scan_in_buffer13 (.A(scan_in[13]),
    .Y(net113));
 INVx2_ASAP7_75t_R scan_inv13 (.A(net113),
    .Y(channel_scan_in13_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater13 (.A(\u_engine1/scan_out[5] ),
    .Y(channel_scan_out13_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer13 (.A(channel_scan_out13_1),
    .Y(scan_out[13]));
 BUFx6f_ASAP7_75t_L scan_in_buffer14 (.A(scan_in[14]),
    .Y(net114));
 BUFx12f_ASAP7_75t_L scan_in_repeater14 (.A(net114),
    .Y(channel_scan_in14_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater14 (.A(\u_engine1/scan_out[6] ),
    .Y(channel_scan_out14_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer14 (.A(channel_scan_out14_1),
    .Y(scan_out[14]));
 BUFx6f_ASAP7_75t_L scan_in_buffer15 (.A(scan_in[15]),
    .Y(net115));
 BUFx12f_ASAP7_75t_L scan_in_repeater15 (.A(net115),
    .Y(channel_scan_in15_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater15 (.A(\u_engine1/scan_out[7] ),
    .Y(channel_scan_out15_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer15 (.A(channel_scan_out15_1),
    .Y(scan_out[15]));
 BUFx6f_ASAP7_75t_L scan_in_buffer16 (.A(scan_in[16]),
    .Y(net116));
 BUFx12f_ASAP7_75t_L scan_in_repeater16 (.A(net116),
    .Y(channel_scan_in16_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater16 (.A(\u_engine2/scan_out[0] ),
    .Y(channel_scan_out16_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer16 (.A(channel_scan_out16_1),
    .Y(scan_out[16]));
 BUFx6f_ASAP7_75t_L scan_in_buffer17 (.A(scan_in[17]),
    .Y(net117));
 BUFx12f_ASAP7_75t_L scan_in_repeater17 (.A(net117),
    .Y(channel_scan_in17_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater17 (.A(\u_engine2/scan_out[1] ),
    .Y(channel_scan_out17_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer17 (.A(channel_scan_out17_1),
    .Y(scan_out[17]));
 BUFx6f_ASAP7_75t_L scan_in_buffer18 (.A(scan_in[18]),
    .Y(net118));
 BUFx12f_ASAP7_75t_L scan_in_repeater18 (.A(net118),
    .Y(channel_scan_in18_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater18 (.A(\u_engine2/scan_out[2] ),
    .Y(channel_scan_out18_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer18 (.A(channel_scan_out18_1),
    .Y(scan_out[18]));
 BUFx6f_ASAP7_75t_L scan_in_buffer19 (.A(scan_in[19]),
    .Y(net119));
 BUFx12f_ASAP7_75t_L scan_in_repeater19 (.A(net119),
    .Y(channel_scan_in19_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater19 (.A(\u_engine2/scan_out[3] ),
    .Y(channel_scan_out19_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer19 (.A(channel_scan_out19_1),
    .Y(scan_out[19]));
 BUFx6f_ASAP7_75t_L scan_in_buffer20 (.A(scan_in[20]),
    .Y(net120));
 BUFx12f_ASAP7_75t_L scan_in_repeater20 (.A(net120),
    .Y(channel_scan_in20_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater20 (.A(\u_engine2/scan_out[4] ),
    .Y(channel_scan_out20_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer20 (.A(channel_scan_out20_1),
    .Y(scan_out[20]));
 BUFx6f_ASAP7_75t_L scan_in_buffer21 (.A(scan_in[21]),
    .Y(net121));
 BUFx12f_ASAP7_75t_L scan_in_repeater21 (.A(net121),
    .Y(channel_scan_in21_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater21 (.A(\u_engine2/scan_out[5] ),
    .Y(channel_scan_out21_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer21 (.A(channel_scan_out21_1),
    .Y(scan_out[21]));
 BUFx6f_ASAP7_75t_L scan_in_buffer22 (.A(scan_in[22]),
    .Y(net122));
 BUFx12f_ASAP7_75t_L scan_in_repeater22 (.A(net122),
    .Y(channel_scan_in22_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater22 (.A(\u_engine2/scan_out[6] ),
    .Y(net422));
 HB1xp67_ASAP7_75t_R hold22 (.A(net422),
    .Y(channel_scan_out22_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer22 (.A(channel_scan_out22_1),
    .Y(scan_out[22]));
 BUFx6f_ASAP7_75t_L scan_in_buffer23 (.A(scan_in[23]),
    .Y(net123));
 BUFx12f_ASAP7_75t_L scan_in_repeater23 (.A(net123),
    .Y(channel_scan_in23_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater23 (.A(\u_engine2/scan_out[7] ),
    .Y(channel_scan_out23_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer23 (.A(channel_scan_out23_1),
    .Y(scan_out[23]));
 BUFx6f_ASAP7_75t_L scan_in_buffer24 (.A(scan_in[24]),
    .Y(net124));
 BUFx12f_ASAP7_75t_L scan_in_repeater24 (.A(net124),
    .Y(channel_scan_in24_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater24 (.A(\u_engine3/scan_out[0] ),
    .Y(channel_scan_out24_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer24 (.A(channel_scan_out24_1),
    .Y(scan_out[24]));
 BUFx6f_ASAP7_75t_L scan_in_buffer25 (.A(scan_in[25]),
    .Y(net125));
 BUFx12f_ASAP7_75t_L scan_in_repeater25 (.A(net125),
    .Y(channel_scan_in25_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater25 (.A(\u_engine3/scan_out[1] ),
    .Y(channel_scan_out25_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer25 (.A(channel_scan_out25_1),
    .Y(scan_out[25]));
 BUFx6f_ASAP7_75t_L scan_in_buffer26 (.A(scan_in[26]),
    .Y(net126));
 BUFx12f_ASAP7_75t_L scan_in_repeater26 (.A(net126),
    .Y(channel_scan_in26_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater26 (.A(\u_engine3/scan_out[2] ),
    .Y(channel_scan_out26_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer26 (.A(channel_scan_out26_1),
    .Y(scan_out[26]));
 BUFx6f_ASAP7_75t_L scan_in_buffer27 (.A(scan_in[27]),
    .Y(net127));
 BUFx12f_ASAP7_75t_L scan_in_repeater27 (.A(net127),
    .Y(channel_scan_in27_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater27 (.A(\u_engine3/scan_out[3] ),
    .Y(channel_scan_out27_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer27 (.A(channel_scan_out27_1),
    .Y(scan_out[27]));
 BUFx6f_ASAP7_75t_L scan_in_buffer28 (.A(scan_in[28]),
    .Y(net128));
 BUFx12f_ASAP7_75t_L scan_in_repeater28 (.A(net128),
    .Y(channel_scan_in28_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater28 (.A(\u_engine3/scan_out[4] ),
    .Y(channel_scan_out28_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer28 (.A(channel_scan_out28_1),
    .Y(scan_out[28]));
 BUFx6f_ASAP7_75t_L scan_in_buffer29 (.A(scan_in[29]),
    .Y(net129));
 BUFx12f_ASAP7_75t_L scan_in_repeater29 (.A(net129),
    .Y(channel_scan_in29_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater29 (.A(\u_engine3/scan_out[5] ),
    .Y(channel_scan_out29_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer29 (.A(channel_scan_out29_1),
    .Y(scan_out[29]));
 BUFx6f_ASAP7_75t_L scan_in_buffer30 (.A(scan_in[30]),
    .Y(net130));
 BUFx12f_ASAP7_75t_L scan_in_repeater30 (.A(net130),
    .Y(channel_scan_in30_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater30 (.A(\u_engine3/scan_out[6] ),
    .Y(channel_scan_out30_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer30 (.A(channel_scan_out30_1),
    .Y(scan_out[30]));
 BUFx6f_ASAP7_75t_L scan_in_buffer31 (.A(scan_in[31]),
    .Y(net131));
 BUFx12f_ASAP7_75t_L scan_in_repeater31 (.A(net131),
    .Y(channel_scan_in31_1));
 BUFx12f_ASAP7_75t_L scan_out_repeater31 (.A(\u_engine3/scan_out[7] ),
    .Y(channel_scan_out31_1));
 BUFx16f_ASAP7_75t_L scan_out_buffer31 (.A(channel_scan_out31_1),
    .Y(scan_out[31]));
 SDFHx1_ASAP7_75t_L \u_ingress0/stage_reg[0]$_DFF_P_  (.CLK(clk),
    .QN(net500),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[32]));
 SDFHx1_ASAP7_75t_L \u_ingress0/stage_reg[1]$_DFF_P_  (.CLK(clk),
    .QN(spine_scan32),
    .D(rst_n),
    .SE(scan_en),
    .SI(net500));
 BUFx12f_ASAP7_75t_R scan_out_driver32 (.A(spine_scan32),
    .Y(scan_out[32]));
 SDFHx1_ASAP7_75t_L \u_ingress1/stage_reg[0]$_DFF_P_  (.CLK(clk),
    .QN(net510),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[33]));
 SDFHx1_ASAP7_75t_L \u_ingress1/stage_reg[1]$_DFF_P_  (.CLK(clk),
    .QN(net511),
    .D(rst_n),
    .SE(scan_en),
    .SI(net510));
 SDFHx1_ASAP7_75t_L \u_ingress1/stage_reg[2]$_DFF_P_  (.CLK(clk),
    .QN(spine_scan33),
    .D(rst_n),
    .SE(scan_en),
    .SI(net511));
 BUFx12f_ASAP7_75t_R scan_out_driver33 (.A(spine_scan33),
    .Y(scan_out[33]));
 SDFHx1_ASAP7_75t_L \u_ingress2/stage_reg[0]$_DFF_P_  (.CLK(clk),
    .QN(net520),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[34]));
 SDFHx1_ASAP7_75t_L \u_ingress2/stage_reg[1]$_DFF_P_  (.CLK(clk),
    .QN(net521),
    .D(rst_n),
    .SE(scan_en),
    .SI(net520));
 SDFHx1_ASAP7_75t_L \u_ingress2/stage_reg[2]$_DFF_P_  (.CLK(clk),
    .QN(net522),
    .D(rst_n),
    .SE(scan_en),
    .SI(net521));
 SDFHx1_ASAP7_75t_L \u_ingress2/stage_reg[3]$_DFF_P_  (.CLK(clk),
    .QN(spine_scan34),
    .D(rst_n),
    .SE(scan_en),
    .SI(net522));
 BUFx12f_ASAP7_75t_R scan_out_driver34 (.A(spine_scan34),
    .Y(scan_out[34]));
 SDFHx1_ASAP7_75t_L \u_ingress3/stage_reg[0]$_DFF_P_  (.CLK(clk),
    .QN(net530),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[35]));
 SDFHx1_ASAP7_75t_L \u_ingress3/stage_reg[1]$_DFF_P_  (.CLK(clk),
    .QN(net531),
    .D(rst_n),
    .SE(scan_en),
    .SI(net530));
 SDFHx1_ASAP7_75t_L \u_ingress3/stage_reg[2]$_DFF_P_  (.CLK(clk),
    .QN(net532),
    .D(rst_n),
    .SE(scan_en),
    .SI(net531));
 SDFHx1_ASAP7_75t_L \u_ingress3/stage_reg[3]$_DFF_P_  (.CLK(clk),
    .QN(net533),
    .D(rst_n),
    .SE(scan_en),
    .SI(net532));
 SDFHx1_ASAP7_75t_L \u_ingress3/stage_reg[4]$_DFF_P_  (.CLK(clk),
    .QN(spine_scan35),
    .D(rst_n),
    .SE(scan_en),
    .SI(net533));
 BUFx12f_ASAP7_75t_R scan_out_driver35 (.A(spine_scan35),
    .Y(scan_out[35]));
 czc_engine u_engine0 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tile_credit(),
    .scan_in({channel_scan_in7_1,
    channel_scan_in6_1,
    channel_scan_in5_1,
    channel_scan_in4_1,
    channel_scan_in3_1,
    channel_scan_in2_1,
    channel_scan_in1_1,
    channel_scan_in0_1}),
    .scan_out({\u_engine0/scan_out[7] ,
    \u_engine0/scan_out[6] ,
    \u_engine0/scan_out[5] ,
    \u_engine0/scan_out[4] ,
    \u_engine0/scan_out[3] ,
    \u_engine0/scan_out[2] ,
    \u_engine0/scan_out[1] ,
    \u_engine0/scan_out[0] }));
 czc_engine u_engine1 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tile_credit(),
    .scan_in({channel_scan_in15_1,
    channel_scan_in14_1,
    channel_scan_in13_1,
    channel_scan_in12_1,
    channel_scan_in11_1,
    channel_scan_in10_1,
    channel_scan_in9_1,
    channel_scan_in8_1}),
    .scan_out({\u_engine1/scan_out[7] ,
    \u_engine1/scan_out[6] ,
    \u_engine1/scan_out[5] ,
    \u_engine1/scan_out[4] ,
    \u_engine1/scan_out[3] ,
    \u_engine1/scan_out[2] ,
    \u_engine1/scan_out[1] ,
    \u_engine1/scan_out[0] }));
 czc_engine u_engine2 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tile_credit(),
    .scan_in({channel_scan_in23_1,
    channel_scan_in22_1,
    channel_scan_in21_1,
    channel_scan_in20_1,
    channel_scan_in19_1,
    channel_scan_in18_1,
    channel_scan_in17_1,
    channel_scan_in16_1}),
    .scan_out({\u_engine2/scan_out[7] ,
    \u_engine2/scan_out[6] ,
    \u_engine2/scan_out[5] ,
    \u_engine2/scan_out[4] ,
    \u_engine2/scan_out[3] ,
    \u_engine2/scan_out[2] ,
    \u_engine2/scan_out[1] ,
    \u_engine2/scan_out[0] }));
 czc_engine u_engine3 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tile_credit(),
    .scan_in({channel_scan_in31_1,
    channel_scan_in30_1,
    channel_scan_in29_1,
    channel_scan_in28_1,
    channel_scan_in27_1,
    channel_scan_in26_1,
    channel_scan_in25_1,
    channel_scan_in24_1}),
    .scan_out({\u_engine3/scan_out[7] ,
    \u_engine3/scan_out[6] ,
    \u_engine3/scan_out[5] ,
    \u_engine3/scan_out[4] ,
    \u_engine3/scan_out[3] ,
    \u_engine3/scan_out[2] ,
    \u_engine3/scan_out[1] ,
    \u_engine3/scan_out[0] }));
endmodule
