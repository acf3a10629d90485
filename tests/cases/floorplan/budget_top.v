// ----------------------------------------------------------------------------
// budget_top.v  Top netlist whose lane 0 path overfills the west
// ----------------------------------------------------------------------------

module drw_lz_port(clk, d, q);
  input clk;
  input [59:0] d;
  output [59:0] q;
  DFFHQNx1_ASAP7_75t_R \entry0_data[0]$_DFF_P_  (
    .QN(q[0]),
    .CLK(clk),
    .D(d[0])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[1]$_DFF_P_  (
    .QN(q[1]),
    .CLK(clk),
    .D(d[1])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[2]$_DFF_P_  (
    .QN(q[2]),
    .CLK(clk),
    .D(d[2])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[3]$_DFF_P_  (
    .QN(q[3]),
    .CLK(clk),
    .D(d[3])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[4]$_DFF_P_  (
    .QN(q[4]),
    .CLK(clk),
    .D(d[4])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[5]$_DFF_P_  (
    .QN(q[5]),
    .CLK(clk),
    .D(d[5])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[6]$_DFF_P_  (
    .QN(q[6]),
    .CLK(clk),
    .D(d[6])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[7]$_DFF_P_  (
    .QN(q[7]),
    .CLK(clk),
    .D(d[7])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[8]$_DFF_P_  (
    .QN(q[8]),
    .CLK(clk),
    .D(d[8])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[9]$_DFF_P_  (
    .QN(q[9]),
    .CLK(clk),
    .D(d[9])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[10]$_DFF_P_  (
    .QN(q[10]),
    .CLK(clk),
    .D(d[10])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[11]$_DFF_P_  (
    .QN(q[11]),
    .CLK(clk),
    .D(d[11])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[12]$_DFF_P_  (
    .QN(q[12]),
    .CLK(clk),
    .D(d[12])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[13]$_DFF_P_  (
    .QN(q[13]),
    .CLK(clk),
    .D(d[13])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[14]$_DFF_P_  (
    .QN(q[14]),
    .CLK(clk),
    .D(d[14])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[15]$_DFF_P_  (
    .QN(q[15]),
    .CLK(clk),
    .D(d[15])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[16]$_DFF_P_  (
    .QN(q[16]),
    .CLK(clk),
    .D(d[16])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[17]$_DFF_P_  (
    .QN(q[17]),
    .CLK(clk),
    .D(d[17])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[18]$_DFF_P_  (
    .QN(q[18]),
    .CLK(clk),
    .D(d[18])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[19]$_DFF_P_  (
    .QN(q[19]),
    .CLK(clk),
    .D(d[19])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[20]$_DFF_P_  (
    .QN(q[20]),
    .CLK(clk),
    .D(d[20])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[21]$_DFF_P_  (
    .QN(q[21]),
    .CLK(clk),
    .D(d[21])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[22]$_DFF_P_  (
    .QN(q[22]),
    .CLK(clk),
    .D(d[22])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[23]$_DFF_P_  (
    .QN(q[23]),
    .CLK(clk),
    .D(d[23])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[24]$_DFF_P_  (
    .QN(q[24]),
    .CLK(clk),
    .D(d[24])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[25]$_DFF_P_  (
    .QN(q[25]),
    .CLK(clk),
    .D(d[25])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[26]$_DFF_P_  (
    .QN(q[26]),
    .CLK(clk),
    .D(d[26])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[27]$_DFF_P_  (
    .QN(q[27]),
    .CLK(clk),
    .D(d[27])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[28]$_DFF_P_  (
    .QN(q[28]),
    .CLK(clk),
    .D(d[28])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[29]$_DFF_P_  (
    .QN(q[29]),
    .CLK(clk),
    .D(d[29])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[30]$_DFF_P_  (
    .QN(q[30]),
    .CLK(clk),
    .D(d[30])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[31]$_DFF_P_  (
    .QN(q[31]),
    .CLK(clk),
    .D(d[31])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[32]$_DFF_P_  (
    .QN(q[32]),
    .CLK(clk),
    .D(d[32])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[33]$_DFF_P_  (
    .QN(q[33]),
    .CLK(clk),
    .D(d[33])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[34]$_DFF_P_  (
    .QN(q[34]),
    .CLK(clk),
    .D(d[34])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[35]$_DFF_P_  (
    .QN(q[35]),
    .CLK(clk),
    .D(d[35])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[36]$_DFF_P_  (
    .QN(q[36]),
    .CLK(clk),
    .D(d[36])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[37]$_DFF_P_  (
    .QN(q[37]),
    .CLK(clk),
    .D(d[37])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[38]$_DFF_P_  (
    .QN(q[38]),
    .CLK(clk),
    .D(d[38])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[39]$_DFF_P_  (
    .QN(q[39]),
    .CLK(clk),
    .D(d[39])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[40]$_DFF_P_  (
    .QN(q[40]),
    .CLK(clk),
    .D(d[40])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[41]$_DFF_P_  (
    .QN(q[41]),
    .CLK(clk),
    .D(d[41])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[42]$_DFF_P_  (
    .QN(q[42]),
    .CLK(clk),
    .D(d[42])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[43]$_DFF_P_  (
    .QN(q[43]),
    .CLK(clk),
    .D(d[43])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[44]$_DFF_P_  (
    .QN(q[44]),
    .CLK(clk),
    .D(d[44])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[45]$_DFF_P_  (
    .QN(q[45]),
    .CLK(clk),
    .D(d[45])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[46]$_DFF_P_  (
    .QN(q[46]),
    .CLK(clk),
    .D(d[46])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[47]$_DFF_P_  (
    .QN(q[47]),
    .CLK(clk),
    .D(d[47])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[48]$_DFF_P_  (
    .QN(q[48]),
    .CLK(clk),
    .D(d[48])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[49]$_DFF_P_  (
    .QN(q[49]),
    .CLK(clk),
    .D(d[49])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[50]$_DFF_P_  (
    .QN(q[50]),
    .CLK(clk),
    .D(d[50])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[51]$_DFF_P_  (
    .QN(q[51]),
    .CLK(clk),
    .D(d[51])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[52]$_DFF_P_  (
    .QN(q[52]),
    .CLK(clk),
    .D(d[52])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[53]$_DFF_P_  (
    .QN(q[53]),
    .CLK(clk),
    .D(d[53])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[54]$_DFF_P_  (
    .QN(q[54]),
    .CLK(clk),
    .D(d[54])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[55]$_DFF_P_  (
    .QN(q[55]),
    .CLK(clk),
    .D(d[55])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[56]$_DFF_P_  (
    .QN(q[56]),
    .CLK(clk),
    .D(d[56])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[57]$_DFF_P_  (
    .QN(q[57]),
    .CLK(clk),
    .D(d[57])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[58]$_DFF_P_  (
    .QN(q[58]),
    .CLK(clk),
    .D(d[58])
  );
  DFFHQNx1_ASAP7_75t_R \entry0_data[59]$_DFF_P_  (
    .QN(q[59]),
    .CLK(clk),
    .D(d[59])
  );
endmodule

module drw_lz_port$1(clk, d, q);
  input clk;
  input [0:0] d;
  output [0:0] q;
  DFFHQNx1_ASAP7_75t_R \entry0_data[0]$_DFF_P_  (
    .QN(q[0]),
    .CLK(clk),
    .D(d[0])
  );
endmodule

module drw_tile_mapper(clk, d, q);
  input clk;
  input [0:0] d;
  output [0:0] q;
  wire _001_;
  INVx1_ASAP7_75t_R _002_ (
    .A(d[0]),
    .Y(_001_)
  );
  DFFHQNx1_ASAP7_75t_R \slot_data[0]$_DFF_P_  (
    .QN(q[0]),
    .CLK(clk),
    .D(_001_)
  );
endmodule

module drw_lane_stage(clk, d, q);
  input clk;
  input [0:0] d;
  output [0:0] q;
  DFFHQNx1_ASAP7_75t_R \out_data[0]$_DFF_P_  (
    .QN(q[0]),
    .CLK(clk),
    .D(d[0])
  );
endmodule

module drw_tile_mapper$1(clk, d, q);
  input clk;
  input [0:0] d;
  output [0:0] q;
  DFFHQNx1_ASAP7_75t_R \slot_data[0]$_DFF_P_  (
    .QN(q[0]),
    .CLK(clk),
    .D(d[0])
  );
endmodule

module drw_lane_stage$1(clk, d, q);
  input clk;
  input [0:0] d;
  output [0:0] q;
  DFFHQNx1_ASAP7_75t_R \out_data[0]$_DFF_P_  (
    .QN(q[0]),
    .CLK(clk),
    .D(d[0])
  );
endmodule

module drw_distributor(clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  drw_lane_stage \u_lane0_stage  (
    .clk(clk),
    .d(d[0]),
    .q(q[0])
  );
  drw_lane_stage$1 \u_lane1_stage  (
    .clk(clk),
    .d(d[1]),
    .q(q[1])
  );
endmodule

module drw_write_port(clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  DFFHQNx1_ASAP7_75t_R \gen_entry[0].gen_word[0].data_q[0]$_DFF_P_  (
    .QN(q[0]),
    .CLK(clk),
    .D(d[0])
  );
  DFFHQNx1_ASAP7_75t_R \gen_entry[2].gen_word[0].data_q[0]$_DFF_P_  (
    .QN(q[1]),
    .CLK(clk),
    .D(d[1])
  );
endmodule

module drw_md_port(clk, d, q);
  input clk;
  input [0:0] d;
  output [0:0] q;
  DFFHQNx1_ASAP7_75t_R \entry_word[0][0]$_DFF_P_  (
    .QN(q[0]),
    .CLK(clk),
    .D(d[0])
  );
endmodule

module junco_drw(clk, d, q);
  input clk;
  input [69:0] d;
  output [69:0] q;
  drw_lz_port \gen_ingress[0].u_port  (
    .clk(clk),
    .d({ d[59], d[58], d[57], d[56], d[55], d[54], d[53], d[52], d[51], d[50], d[49], d[48], d[47], d[46], d[45], d[44], d[43], d[42], d[41], d[40], d[39], d[38], d[37], d[36], d[35], d[34], d[33], d[32], d[31], d[30], d[29], d[28], d[27], d[26], d[25], d[24], d[23], d[22], d[21], d[20], d[19], d[18], d[17], d[16], d[15], d[14], d[13], d[12], d[11], d[10], d[9], d[8], d[7], d[6], d[5], d[4], d[3], d[2], d[1], d[0] }),
    .q({ q[59], q[58], q[57], q[56], q[55], q[54], q[53], q[52], q[51], q[50], q[49], q[48], q[47], q[46], q[45], q[44], q[43], q[42], q[41], q[40], q[39], q[38], q[37], q[36], q[35], q[34], q[33], q[32], q[31], q[30], q[29], q[28], q[27], q[26], q[25], q[24], q[23], q[22], q[21], q[20], q[19], q[18], q[17], q[16], q[15], q[14], q[13], q[12], q[11], q[10], q[9], q[8], q[7], q[6], q[5], q[4], q[3], q[2], q[1], q[0] })
  );
  drw_lz_port$1 \gen_ingress[1].u_port  (
    .clk(clk),
    .d({ d[60] }),
    .q({ q[60] })
  );
  drw_tile_mapper \gen_ingress[0].u_mapper  (
    .clk(clk),
    .d({ d[63] }),
    .q({ q[63] })
  );
  drw_tile_mapper$1 \gen_ingress[1].u_mapper  (
    .clk(clk),
    .d({ d[64] }),
    .q({ q[64] })
  );
  drw_distributor \u_distributor  (
    .clk(clk),
    .d({ d[66], d[65] }),
    .q({ q[66], q[65] })
  );
  drw_write_port \u_write_port  (
    .clk(clk),
    .d({ d[68], d[67] }),
    .q({ q[68], q[67] })
  );
  drw_md_port \u_md_port  (
    .clk(clk),
    .d({ d[69] }),
    .q({ q[69] })
  );
endmodule
