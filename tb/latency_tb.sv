// Fill and output latency bench
`timescale 1ns/1ps

/* verilator lint_off ZERODLY */
module latency_tb;
  localparam int Runs = 6;
  localparam int Macros = 4;
  localparam int JobWords = 10;
  localparam int MaxPending = 4096;
  localparam int CoreHighPs = 555;
  localparam int CoreLowPs = 556;

  localparam logic [6:0] RegControl = 7'h01;
  localparam logic [6:0] RegSnapshotLow = 7'h02;
  localparam logic [6:0] RegSnapshotHigh = 7'h03;
  localparam logic [6:0] RegJobConfig = 7'h04;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [255:0] fill_tdata;
  logic [2:0]   fill_tid;
  logic         fill_tlast;
  logic         fill_tvalid;
  logic         fill_tready;
  logic [5:0]   fill_credit;
  logic [255:0] out_tdata;
  logic [31:0]  out_tkeep;
  logic         out_tlast;
  logic [1:0]   out_tuser;
  logic         out_tvalid;
  logic         out_tready;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [8:0]   scan_out;

  // Probes at the SRAM pins and at the block builder's output register
  logic         sram_enable [Runs][Macros];
  logic         sram_write [Runs][Macros];
  logic [5:0]   sram_address [Runs][Macros];
  logic [255:0] sram_data [Runs][Macros];
  logic         builder_load;
  logic         builder_valid;
  logic [255:0] builder_data;

  nancy_cmu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .fill_tdata    (fill_tdata),
    .fill_tid      (fill_tid),
    .fill_tlast    (fill_tlast),
    .fill_tvalid   (fill_tvalid),
    .fill_tready   (fill_tready),
    .fill_credit   (fill_credit),
    .out_tdata     (out_tdata),
    .out_tkeep     (out_tkeep),
    .out_tlast     (out_tlast),
    .out_tuser     (out_tuser),
    .out_tvalid    (out_tvalid),
    .out_tready    (out_tready),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  fill_sender sender (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .fill_tdata  (fill_tdata),
    .fill_tid    (fill_tid),
    .fill_tlast  (fill_tlast),
    .fill_tvalid (fill_tvalid),
    .fill_tready (fill_tready),
    .fill_credit (fill_credit)
  );

  stream_sink sink (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .out_tdata  (out_tdata),
    .out_tkeep  (out_tkeep),
    .out_tlast  (out_tlast),
    .out_tuser  (out_tuser),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready)
  );

  ring_master ring (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

`include "latency_probes.svh"

  // Beats on their way, with the edge that took them
  int edge_count = 0;
  int fill_edge [Runs][MaxPending];
  logic [255:0] fill_beat [Runs][MaxPending];
  int fill_word [Runs][MaxPending];
  int fill_head [Runs] = '{default: 0};
  int fill_tail [Runs] = '{default: 0};
  int block_beat [Runs] = '{default: 0};
  int fill_count [Runs] = '{default: 0};
  int fill_lowest [Runs] = '{default: 1 << 30};
  int fill_highest [Runs] = '{default: 0};
  int build_edge [$];
  logic [255:0] build_beat [$];
  bit load_seen = 0;
  bit port_taken = 1;
  int output_count = 0;
  int output_lowest = 1 << 30;
  int output_highest = 0;
  int errors = 0;
  int trace_edges = 0;

  logic [31:0] job_words [1 + JobWords];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %s (time %0t)", text, $time);
  endfunction

  initial forever begin
    #(CoreLowPs * 1ps);
    core_clk = 1'b1;
    #(CoreHighPs * 1ps);
    core_clk = 1'b0;
  end

  initial begin
    #0.37ns;
    forever #2ns ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) begin
    edge_count++;
    if (edge_count <= trace_edges)
      $display("trace %0d: fill %b%b tid %0d data %08x, run 0 macro 0 ce %b we %b address %0d data %08x, builder %b%b data %08x, port %b%b data %08x",
               edge_count, fill_tvalid, fill_tready, fill_tid, fill_tdata[31:0], sram_enable[0][0], sram_write[0][0],
               sram_address[0][0], sram_data[0][0][31:0], builder_load, builder_valid, builder_data[31:0], out_tvalid,
               out_tready, out_tdata[31:0]);

    // Match each accepted fill beat with its SRAM write, in order for each run. The edge that accepts the beat at
    // the port counts as the first, so a write two edges later is a latency of 3.
    if (fill_tvalid && fill_tready && fill_tid < 3'(Runs)) begin
      automatic int run = int'(fill_tid);
      automatic int slot = fill_tail[run] % MaxPending;
      fill_edge[run][slot] = edge_count;
      fill_beat[run][slot] = fill_tdata;
      fill_word[run][slot] = block_beat[run];
      fill_tail[run]++;
      block_beat[run] = fill_tlast ? 0 : block_beat[run] + 1;
    end
    for (int run = 0; run < Runs; run++)
      for (int macro = 0; macro < Macros; macro++)
        if (core_rst_n && sram_enable[run][macro] === 1'b1 && sram_write[run][macro] === 1'b1) begin
          automatic int word = 64 * (macro % 2) + int'(sram_address[run][macro]);
          if (fill_head[run] == fill_tail[run])
            fail($sformatf("run %0d writes macro %0d with no beat pending", run, macro));
          else begin
            automatic int slot = fill_head[run] % MaxPending;
            automatic int latency = edge_count - fill_edge[run][slot] + 1;
            if (sram_data[run][macro] !== fill_beat[run][slot] || word != fill_word[run][slot])
              fail($sformatf("run %0d writes word %0d, the oldest pending beat is word %0d of its block", run, word,
                             fill_word[run][slot]));
            fill_head[run]++;
            fill_count[run]++;
            if (latency < fill_lowest[run]) fill_lowest[run] = latency;
            if (latency > fill_highest[run]) fill_highest[run] = latency;
          end
        end

    // Match each beat loaded into the builder's output register with the port register load, counting the edges
    // after the builder's load up to the port's load. A port beat is new when the one before it was taken.
    if (load_seen) begin
      if (builder_valid !== 1'b1) fail("the builder's output register was loaded without out_valid");
      build_edge.push_back(edge_count - 1);
      build_beat.push_back(builder_data);
    end
    load_seen = builder_load === 1'b1 && core_rst_n;

    if (out_tvalid === 1'b1 && port_taken) begin
      if (build_edge.size() == 0) fail("a beat reached the east port register before the builder loaded it");
      else begin
        automatic int latency = edge_count - 1 - build_edge[0];
        if (out_tdata !== build_beat[0]) fail($sformatf("output beat %0d differs from the builder's beat", output_count));
        void'(build_edge.pop_front());
        void'(build_beat.pop_front());
        output_count++;
        if (latency < output_lowest) output_lowest = latency;
        if (latency > output_highest) output_highest = latency;
      end
    end
    port_taken = out_tvalid !== 1'b1 || out_tready;
  end

  task automatic write_register(logic [6:0] address, logic [31:0] value);
    ring.write(address, value);
    $display("latency: register %02x written with %08x", address, value);
  endtask

  initial begin
    string case_path;
    int limit_ns = 200000;
    if (!$value$plusargs("case=%s", case_path)) begin
      $display("LATENCY FAIL: +case=PATH is missing");
      $finish;
    end
    void'($value$plusargs("timeout_ns=%d", limit_ns));
    void'($value$plusargs("trace_edges=%d", trace_edges));
    for (int i = 0; i <= JobWords; i++) job_words[i] = 32'hFFFF_FFFF;
    $readmemh({case_path, ".jobs.hex"}, job_words);
    if (job_words[0] !== 32'd1) begin
      $display("LATENCY FAIL: %s.jobs.hex does not hold exactly one job", case_path);
      $finish;
    end
    sender.load({case_path, ".fill.hex"});
    sink.load({case_path, ".out.hex"});
    sink.expect_file(0, sink.file_count, 0);

    // Hold both resets for 8 edges of each clock
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("latency: resets released");
    repeat (20) @(posedge ring_clk);

    // Configure the job and start it
    write_register(RegSnapshotLow, job_words[1]);
    write_register(RegSnapshotHigh, job_words[2]);
    write_register(RegJobConfig, job_words[3]);
    write_register(RegControl, 32'h1);

    fork
      begin
        while (sink.next_beat < sink.expected_count) @(negedge core_clk);
        repeat (20) @(negedge core_clk);
      end
      begin
        #(limit_ns * 1ns);
        fail($sformatf("no end after %0d ns, %0d of %0d output beats", limit_ns, sink.next_beat, sink.expected_count));
      end
    join_any

    for (int run = 0; run < Runs; run++) begin
      if (fill_tail[run] != fill_head[run])
        fail($sformatf("run %0d: %0d accepted beats never written", run, fill_tail[run] - fill_head[run]));
      if (fill_count[run] == 0) fail($sformatf("run %0d: no beat written", run));
      $display("FILL run %0d beats %0d lowest %0d highest %0d", run, fill_count[run], fill_lowest[run],
               fill_highest[run]);
    end
    if (output_count == 0) fail("no output beat measured");
    $display("OUTPUT beats %0d lowest %0d highest %0d", output_count, output_lowest, output_highest);
    $display("latency: %0d sender, %0d sink and %0d ring errors", sender.errors, sink.errors, ring.errors);
    errors += sender.errors + sink.errors + ring.errors;
    if (errors == 0) $display("LATENCY BENCH PASS");
    else $display("LATENCY BENCH FAIL: %0d errors", errors);
    $finish;
  end
endmodule
