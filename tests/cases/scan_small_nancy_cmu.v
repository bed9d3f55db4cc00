// Small scanned top for the scan shift check

module nancy_cmu (core_clk, core_rst_n, ring_clk, ring_rst_n, fill_tdata, fill_tid, fill_tlast, fill_tvalid,
    fill_tready, fill_credit, out_tdata, out_tkeep, out_tlast, out_tuser, out_tvalid, out_tready, ring_in_data,
    ring_in_frame, ring_out_data, ring_out_frame, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input ring_clk;
  input ring_rst_n;
  input [255:0] fill_tdata;
  input [2:0] fill_tid;
  input fill_tlast;
  input fill_tvalid;
  output fill_tready;
  output [5:0] fill_credit;
  output [255:0] out_tdata;
  output [31:0] out_tkeep;
  output out_tlast;
  output [1:0] out_tuser;
  output out_tvalid;
  input out_tready;
  input [7:0] ring_in_data;
  input ring_in_frame;
  output [7:0] ring_out_data;
  output ring_out_frame;
  input scan_en;
  input [8:0] scan_in;
  output [8:0] scan_out;
  wire high;
  wire core_sync_first;
  wire core_sync_n;
  wire core_gated_clk;
  wire q_0_0;
  wire q_1_0;
  wire q_1_1;
  wire q_2_0;
  wire q_2_1;
  wire q_2_2;
  wire q_3_0;
  wire q_4_0;
  wire q_4_1;
  wire q_5_0;
  wire q_5_1;
  wire q_5_2;
  wire q_6_0;
  wire q_7_0;
  wire q_7_1;
  wire [3:0] run0_scan_out;
  wire [3:0] run1_scan_out;
  wire [3:0] run2_scan_out;
  wire [3:0] run3_scan_out;
  wire [3:0] run4_scan_out;
  wire [3:0] run5_scan_out;
  wire q_8_0;
  wire q_8_1;
  wire q_8_1_n;

  // Reset synchronizer, outside the chains
  TIEHIx1_ASAP7_75t_L tie_high (.H(high));
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync.u_first_stage  (.CLK(core_clk), .D(high), .RESETN(core_rst_n),
    .SETN(high), .QN(core_sync_first));
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync.u_second_stage  (.CLK(core_clk), .D(core_sync_first), .RESETN(high),
    .SETN(core_rst_n), .QN(core_sync_n));
  ICGx1_ASAP7_75t_L \u_east_station.u_port_gate.u_icg  (.CLK(core_clk), .ENA(out_tready), .SE(scan_en),
    .GCLK(core_gated_clk));

  // Top segment of chain 0
  SDFHx1_ASAP7_75t_L \u_top/chain0_flop0$_DFF_P_  (.CLK(core_clk), .D(fill_tdata[0]), .SE(scan_en),
    .SI(scan_in[0]), .QN(q_0_0));

  // Top segment of chain 1
  SDFHx1_ASAP7_75t_L \u_top/chain1_flop0$_DFF_P_  (.CLK(core_gated_clk), .D(fill_tdata[8]), .SE(scan_en),
    .SI(scan_in[1]), .QN(q_1_0));
  SDFHx1_ASAP7_75t_L \u_top/chain1_flop1$_DFF_P_  (.CLK(core_clk), .D(fill_tdata[9]), .SE(scan_en),
    .SI(q_1_0), .QN(q_1_1));

  // Top segment of chain 2
  SDFHx1_ASAP7_75t_L \u_top/chain2_flop0$_DFF_P_  (.CLK(core_clk), .D(fill_tdata[16]), .SE(scan_en),
    .SI(scan_in[2]), .QN(q_2_0));
  SDFHx1_ASAP7_75t_L \u_top/chain2_flop1$_DFF_P_  (.CLK(core_gated_clk), .D(fill_tdata[17]), .SE(scan_en),
    .SI(q_2_0), .QN(q_2_1));
  SDFHx1_ASAP7_75t_L \u_top/chain2_flop2$_DFF_P_  (.CLK(core_clk), .D(fill_tdata[18]), .SE(scan_en),
    .SI(q_2_1), .QN(q_2_2));

  // Top segment of chain 3
  SDFHx1_ASAP7_75t_L \u_top/chain3_flop0$_DFF_P_  (.CLK(core_gated_clk), .D(fill_tdata[24]), .SE(scan_en),
    .SI(scan_in[3]), .QN(q_3_0));

  // Top segment of chain 4
  SDFHx1_ASAP7_75t_L \u_top/chain4_flop0$_DFF_P_  (.CLK(core_clk), .D(fill_tdata[32]), .SE(scan_en),
    .SI(scan_in[4]), .QN(q_4_0));
  SDFHx1_ASAP7_75t_L \u_top/chain4_flop1$_DFF_P_  (.CLK(core_gated_clk), .D(fill_tdata[33]), .SE(scan_en),
    .SI(q_4_0), .QN(q_4_1));

  // Top segment of chain 5
  SDFHx1_ASAP7_75t_L \u_top/chain5_flop0$_DFF_P_  (.CLK(core_gated_clk), .D(fill_tdata[40]), .SE(scan_en),
    .SI(scan_in[5]), .QN(q_5_0));
  SDFHx1_ASAP7_75t_L \u_top/chain5_flop1$_DFF_P_  (.CLK(core_clk), .D(fill_tdata[41]), .SE(scan_en),
    .SI(q_5_0), .QN(q_5_1));
  SDFHx1_ASAP7_75t_L \u_top/chain5_flop2$_DFF_P_  (.CLK(core_gated_clk), .D(fill_tdata[42]), .SE(scan_en),
    .SI(q_5_1), .QN(q_5_2));

  // Top segment of chain 6
  SDFHx1_ASAP7_75t_L \u_top/chain6_flop0$_DFF_P_  (.CLK(core_clk), .D(fill_tdata[48]), .SE(scan_en),
    .SI(scan_in[6]), .QN(q_6_0));

  // Top segment of chain 7
  SDFHx1_ASAP7_75t_L \u_top/chain7_flop0$_DFF_P_  (.CLK(core_gated_clk), .D(fill_tdata[56]), .SE(scan_en),
    .SI(scan_in[7]), .QN(q_7_0));
  SDFHx1_ASAP7_75t_L \u_top/chain7_flop1$_DFF_P_  (.CLK(core_clk), .D(fill_tdata[57]), .SE(scan_en),
    .SI(q_7_0), .QN(q_7_1));

  // Chain 8 on ring_clk, with an inverter on its last SI
  SDFHx1_ASAP7_75t_L \u_ring_node/position[0]$_SDFF_PN0_  (.CLK(ring_clk), .D(ring_in_frame), .SE(scan_en),
    .SI(scan_in[8]), .QN(q_8_0));
  INVx2_ASAP7_75t_L scan_inverter_8 (.A(q_8_0), .Y(q_8_1_n));
  SDFHx2_ASAP7_75t_L \u_ring_node/position[1]$_SDFF_PN0_  (.CLK(ring_clk), .D(q_8_0), .SE(scan_en),
    .SI(q_8_1_n), .QN(q_8_1));

  // Partitions
  run_reader u_run0 (.core_clk(core_clk), .rst_n(core_sync_n), .scan_en(scan_en), .scan_in({ q_3_0, q_2_2, q_1_1, q_0_0 }),
    .scan_out(run0_scan_out));
  run_reader u_run1 (.core_clk(core_clk), .rst_n(core_sync_n), .scan_en(scan_en), .scan_in(run0_scan_out),
    .scan_out(run1_scan_out));
  run_reader u_run2 (.core_clk(core_clk), .rst_n(core_sync_n), .scan_en(scan_en), .scan_in(run1_scan_out),
    .scan_out(run2_scan_out));
  run_reader u_run3 (.core_clk(core_clk), .rst_n(core_sync_n), .scan_en(scan_en), .scan_in(run4_scan_out),
    .scan_out(run3_scan_out));
  run_reader u_run4 (.core_clk(core_clk), .rst_n(core_sync_n), .scan_en(scan_en), .scan_in(run5_scan_out),
    .scan_out(run4_scan_out));
  run_reader u_run5 (.core_clk(core_clk), .rst_n(core_sync_n), .scan_en(scan_en), .scan_in({ q_7_1, q_6_0, q_5_2, q_4_1 }),
    .scan_out(run5_scan_out));

  // Outputs
  assign scan_out = { q_8_1, run3_scan_out, run2_scan_out };
  assign fill_tready = core_sync_n;
  assign fill_credit = 6'b000000;
  assign out_tdata = 256'h0;
  assign out_tkeep = 32'hffffffff;
  assign out_tlast = q_0_0;
  assign out_tuser = 2'b00;
  assign out_tvalid = q_1_1;
  assign ring_out_data = { 7'h00, q_8_1 };
  assign ring_out_frame = q_8_0;
endmodule
