// Four-state reset bench
`timescale 1ns/1ps

module reset_xcheck_tb;
  localparam int CoreHighPs = 555;
  localparam int CoreLowPs = 556;
  localparam realtime RingHalfPeriod = 2ns;
  localparam int ReleaseCycles = 12;
  localparam int Outputs = 8;
  localparam int Registers = 14;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  bit core_running = 0;
  bit ring_running = 0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [255:0] out_tdata;
  logic [31:0]  out_tkeep;
  logic         out_tlast;
  logic [1:0]   out_tuser;
  logic         out_tvalid;
  logic         fill_tready;
  logic [5:0]   fill_credit;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [7:0]   ring_in_data = 8'd0;
  logic         ring_in_frame = 1'b0;
  logic [8:0]   scan_out;

  int core_reset_edges = 5;
  int ring_reset_edges = 5;
  int idle_cycles = 400;
  int errors = 0;
  int core_edges = 0;
  int ring_edges = 0;
  int core_released_at = -1;
  int ring_released_at = -1;
  int tready_rose_at = -1;
  string names [Outputs] = '{"fill_tready", "fill_credit", "out_tvalid", "out_tlast", "out_tkeep", "out_tuser",
                             "ring_out_frame", "ring_out_data"};
  realtime first_unknown [Outputs];
  logic [6:0] addresses [Registers] = '{7'h00, 7'h01, 7'h02, 7'h03, 7'h04, 7'h05, 7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0D, 7'h0E, 7'h0F};
  string register_names [Registers] = '{"ID", "CONTROL", "SNAPSHOT_LOW", "SNAPSHOT_HIGH", "JOB_CONFIG", "STATUS", "BLOCKS_IN", "BLOCKS_DROPPED", "CRC_ERRORS",
                                        "ENTRIES_IN", "ENTRIES_DROPPED", "ENTRIES_OUT", "BLOCKS_OUT", "JOBS_DONE"};

  nancy_cmu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .fill_tdata    (256'd0),
    .fill_tid      (3'd0),
    .fill_tlast    (1'b0),
    .fill_tvalid   (1'b0),
    .fill_tready   (fill_tready),
    .fill_credit   (fill_credit),
    .out_tdata     (out_tdata),
    .out_tkeep     (out_tkeep),
    .out_tlast     (out_tlast),
    .out_tuser     (out_tuser),
    .out_tvalid    (out_tvalid),
    .out_tready    (1'b1),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  function automatic logic [31:0] value_of(int index);
    case (index)
      0: return 32'(fill_tready);
      1: return 32'(fill_credit);
      2: return 32'(out_tvalid);
      3: return 32'(out_tlast);
      4: return out_tkeep;
      5: return 32'(out_tuser);
      6: return 32'(ring_out_frame);
      default: return 32'(ring_out_data);
    endcase
  endfunction

  // Send a read packet for this node and collect its four data bytes
  task automatic read_register(logic [6:0] address, output logic [31:0] value);
    logic [7:0] bytes [6];
    int received = -1;
    bytes = '{{1'b0, address}, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0};
    value = 'x;
    fork
      for (int i = 0; i < 6; i++) begin
        @(negedge ring_clk);
        ring_in_frame = i == 0;
        ring_in_data = bytes[i];
      end
      for (int cycle = 0; cycle < 20 && received < 6; cycle++) begin
        @(negedge ring_clk);
        if (received < 0 && ring_out_frame === 1'b1) received = 0;
        if (received >= 2) value[8*(received - 2) +: 8] = ring_out_data;
        if (received >= 0) received++;
      end
    join
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
    if (received < 6) fail($sformatf("the read of register %02h did not come back", address));
  endtask

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %s (time %0t)", text, $time);
  endfunction

  // Note the first time that an output is X or Z once its domain is out of reset
  function automatic void watch(int first, int last);
    for (int i = first; i <= last; i++)
      if ($isunknown(value_of(i)) && first_unknown[i] < 0) begin
        first_unknown[i] = $realtime;
        fail($sformatf("%s is %0h out of reset", names[i], value_of(i)));
      end
  endfunction

  initial forever begin
    #(CoreLowPs * 1ps);
    if (core_running) core_clk = 1'b1;
    #(CoreHighPs * 1ps);
    core_clk = 1'b0;
  end

  initial begin
    #0.37ns;
    forever begin
      #(RingHalfPeriod);
      if (ring_running) ring_clk = ~ring_clk;
      else ring_clk = 1'b0;
    end
  end

  // Check the gated outputs and count cycles in each domain
  always @(posedge core_clk) begin
    core_edges++;
    if (!core_rst_n && (fill_tready !== 1'b0 || fill_credit !== 6'd0 || out_tvalid !== 1'b0))
      fail($sformatf("in core reset fill_tready %b, fill_credit %b, out_tvalid %b", fill_tready, fill_credit,
                     out_tvalid));
    if (core_rst_n && tready_rose_at < 0 && fill_tready === 1'b1) tready_rose_at = core_edges;
    if (core_rst_n && tready_rose_at >= 0 && fill_tready !== 1'b1) fail("fill_tready fell out of reset");
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (!ring_rst_n && ring_out_frame !== 1'b0) fail($sformatf("in ring reset ring_out_frame %b", ring_out_frame));
  end

  always @(negedge core_clk) if (core_rst_n) watch(0, 5);
  always @(negedge ring_clk) if (ring_rst_n) watch(6, 7);

  initial begin
    void'($value$plusargs("core_reset_edges=%d", core_reset_edges));
    void'($value$plusargs("ring_reset_edges=%d", ring_reset_edges));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    for (int i = 0; i < Outputs; i++) first_unknown[i] = -1;

    // Both resets low with the clocks stopped, every register unknown
    #10ns;
    $display("xcheck: resets asserted, clocks stopped: fill_tready %b, fill_credit %b, out_tvalid %b, ring_out_frame %b",
             fill_tready, fill_credit, out_tvalid, ring_out_frame);
    if (fill_tready !== 1'b0 || fill_credit !== 6'd0 || out_tvalid !== 1'b0 || ring_out_frame !== 1'b0)
      fail("gated outputs are not 0 in reset with the clocks stopped");

    // Run the clocks for the reset time, then release each reset after its falling edge
    core_running = 1;
    ring_running = 1;
    fork
      begin
        repeat (core_reset_edges) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_released_at = core_edges;
        $display("xcheck: core_rst_n released after %0d core_clk edges", core_edges);
      end
      begin
        repeat (ring_reset_edges) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_released_at = ring_edges;
        $display("xcheck: ring_rst_n released after %0d ring_clk edges", ring_edges);
      end
    join

    // Idle with no traffic
    for (int cycle = 1; cycle <= idle_cycles; cycle++) begin
      @(negedge core_clk);
      if (cycle % 100 == 0) $display("xcheck: %0d of %0d idle cycles", cycle, idle_cycles);
    end

    if (tready_rose_at < 0) fail("fill_tready never rose");
    else begin
      $display("xcheck: fill_tready rose %0d cycles after core_rst_n", tready_rose_at - core_released_at);
      if (tready_rose_at - core_released_at > ReleaseCycles)
        fail($sformatf("fill_tready rose later than %0d cycles after core_rst_n", ReleaseCycles));
    end
    // Read the control and status registers over the ring
    for (int i = 0; i < Registers; i++) begin
      logic [31:0] value;
      read_register(addresses[i], value);
      $display("xcheck: %s reads %h", register_names[i], value);
      if ($isunknown(value)) fail($sformatf("%s reads %h after reset", register_names[i], value));
    end
    repeat (4) @(negedge ring_clk);

    if (fill_credit !== 6'd0) fail("fill_credit is not 0 with no traffic");
    if (out_tvalid !== 1'b0) fail("out_tvalid is not 0 with no job");
    if (out_tkeep !== '1) fail("out_tkeep is not all ones");
    if (ring_out_frame !== 1'b0) fail("ring_out_frame is not 0 on an idle ring");
    if (ring_out_data !== 8'd0) fail("ring_out_data is not the idle byte 0");
    for (int i = 0; i < Outputs; i++)
      if (first_unknown[i] < 0) $display("OUTPUT %s %0h known", names[i], value_of(i));
      else $display("OUTPUT %s %0h unknown at %0t", names[i], value_of(i), first_unknown[i]);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end
endmodule
