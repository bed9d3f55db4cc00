// Small top without the fill_tready reset gate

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
  wire low;
  wire core_sync_first;
  wire core_sync_n;
  wire ring_sync_first;
  wire ring_sync_n;
  wire ready_n;
  wire frame_n;
  wire frame;

  TIEHIx1_ASAP7_75t_L tie_high (.H(high));
  TIELOx1_ASAP7_75t_L tie_low (.L(low));

  // Reset synchronizers
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync.u_first_stage  (.CLK(core_clk), .D(high), .RESETN(core_rst_n),
    .SETN(high), .QN(core_sync_first));
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync.u_second_stage  (.CLK(core_clk), .D(core_sync_first), .RESETN(high),
    .SETN(core_rst_n), .QN(core_sync_n));
  DFFASRHQNx1_ASAP7_75t_L \u_ring_reset_sync.u_first_stage  (.CLK(ring_clk), .D(high), .RESETN(ring_rst_n),
    .SETN(high), .QN(ring_sync_first));
  DFFASRHQNx1_ASAP7_75t_L \u_ring_reset_sync.u_second_stage  (.CLK(ring_clk), .D(ring_sync_first), .RESETN(high),
    .SETN(ring_rst_n), .QN(ring_sync_n));

  // Port register of fill_tready, straight to its pin
  SDFHx1_ASAP7_75t_L \u_fill_west_station.fill_tready_register$_SDFF_PN0_  (.CLK(core_clk), .D(core_sync_n),
    .SE(scan_en), .SI(scan_in[0]), .QN(ready_n));
  INVx1_ASAP7_75t_L ready_inverter (.A(ready_n), .Y(fill_tready));

  // Port register of ring_out_frame behind its gate
  SDFHx1_ASAP7_75t_L \u_ring_node/ring_out_frame_register$_SDFF_PN0_  (.CLK(ring_clk), .D(low), .SE(scan_en),
    .SI(scan_in[8]), .QN(frame_n));
  INVx1_ASAP7_75t_L frame_inverter (.A(frame_n), .Y(frame));
  AND2x2_ASAP7_75t_L ring_out_frame_gate (.A(frame), .B(ring_rst_n), .Y(ring_out_frame));

  assign fill_credit = 6'b000000;
  assign out_tdata = 256'h0;
  assign out_tkeep = 32'hffffffff;
  assign out_tlast = low;
  assign out_tuser = 2'b00;
  assign out_tvalid = low;
  assign ring_out_data = 8'h00;
  assign scan_out = { ready_n, 7'h00, frame_n };
endmodule
