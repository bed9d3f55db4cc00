// Small scanned partition for the scan shift check

module run_reader (core_clk, rst_n, fill_data, fill_last, fill_valid, fill_credit, job_start, run_enable,
    stat_block, stat_drop, stat_error, stat_entry, outer_entry, outer_valid, outer_end, outer_ready,
    inner_entry, inner_valid, inner_end, inner_ready, scan_en, scan_in, scan_out);
  input core_clk;
  input rst_n;
  input [255:0] fill_data;
  input fill_last;
  input fill_valid;
  output fill_credit;
  input job_start;
  input run_enable;
  output stat_block;
  output stat_drop;
  output stat_error;
  output stat_entry;
  input [308:0] outer_entry;
  input outer_valid;
  input outer_end;
  output outer_ready;
  output [308:0] inner_entry;
  output inner_valid;
  output inner_end;
  input inner_ready;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire gated_clk;
  wire si_0;
  wire q_0a;
  wire q_0b;
  wire q_1a;
  wire q_1a_n;
  wire q_1b;
  wire q_1c;
  wire q_2a;
  wire q_3a;
  wire q_3b;
  wire q_3c;
  wire q_3d;
  wire d_0b;
  wire d_3c;
  wire \u_decoder/enable ;
  wire low;

  // Clock gate
  AND2x2_ASAP7_75t_L \u_decoder/enable_and  (.A(fill_valid), .B(rst_n), .Y(\u_decoder/enable ));
  ICGx1_ASAP7_75t_L \u_decoder/u_gate.u_icg  (.CLK(core_clk), .ENA(\u_decoder/enable ), .SE(scan_en),
    .GCLK(gated_clk));

  // Chain 0, a buffer on the first SI
  BUFx2_ASAP7_75t_L scan_buffer_0 (.A(scan_in[0]), .Y(si_0));
  SDFHx1_ASAP7_75t_L \u_receiver/beat_last$_DFF_P_  (.CLK(core_clk), .D(fill_data[0]), .SE(scan_en),
    .SI(si_0), .QN(q_0a));
  NAND2xp5_ASAP7_75t_L \u_receiver/_101_  (.A(q_0a), .B(fill_last), .Y(d_0b));
  SDFHx2_ASAP7_75t_L \u_receiver/beat_data[3]$_DFF_P_  (.CLK(gated_clk), .D(d_0b), .SE(scan_en),
    .SI(q_0a), .QN(q_0b));

  // Chain 1, an inverter between two flops
  SDFHx1_ASAP7_75t_L \u_merge/out_valid$_SDFF_PN0_  (.CLK(core_clk), .D(outer_valid), .SE(scan_en),
    .SI(scan_in[1]), .QN(q_1a));
  INVx1_ASAP7_75t_L scan_inverter_1 (.A(q_1a), .Y(q_1a_n));
  SDFHx4_ASAP7_75t_L \u_merge/out_end$_SDFF_PN0_  (.CLK(gated_clk), .D(outer_end), .SE(scan_en),
    .SI(q_1a_n), .QN(q_1b));
  SDFHx3_ASAP7_75t_L \u_entries/head_valid$_SDFF_PN0_  (.CLK(core_clk), .D(q_1a), .SE(scan_en),
    .SI(q_1b), .QN(q_1c));

  // Chain 2, one flop
  SDFHx1_ASAP7_75t_L stat_entry_reg (.CLK(core_clk), .D(job_start), .SE(scan_en), .SI(scan_in[2]),
    .QN(q_2a));

  // Chain 3, four flops and an alias at the port
  SDFHx1_ASAP7_75t_L \u_decoder/state[0]$_DFF_P_  (.CLK(gated_clk), .D(run_enable), .SE(scan_en),
    .SI(scan_in[3]), .QN(q_3a));
  SDFHx1_ASAP7_75t_L \u_decoder/state[1]$_DFF_P_  (.CLK(core_clk), .D(q_3a), .SE(scan_en), .SI(q_3a),
    .QN(q_3b));
  XOR2xp5_ASAP7_75t_L \u_decoder/_202_  (.A(q_3a), .B(q_3b), .Y(d_3c));
  SDFHx2_ASAP7_75t_L \u_decoder/state[2]$_DFF_P_  (.CLK(gated_clk), .D(d_3c), .SE(scan_en), .SI(q_3b),
    .QN(q_3c));
  SDFHx1_ASAP7_75t_L \u_decoder/state[3]$_DFF_P_  (.CLK(core_clk), .D(inner_ready), .SE(scan_en),
    .SI(q_3c), .QN(q_3d));

  // Outputs
  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(q_1c), .Y(scan_out[1]));
  assign scan_out[0] = q_0b;
  assign scan_out[2] = q_2a;
  assign scan_out[3] = q_3d;
  assign fill_credit = q_0b;
  assign stat_block = q_1c;
  assign stat_drop = low;
  assign stat_error = low;
  assign stat_entry = q_2a;
  assign outer_ready = q_3d;
  assign inner_entry = { 308'h0, q_3c };
  assign inner_valid = q_1a;
  assign inner_end = q_1b;
endmodule
