// nancy_cmu testbench
`timescale 1ns/1ps

/* verilator lint_off ZERODLY */
module nancy_cmu_tb;
  localparam int MaxJobs = 64;
  localparam int JobWords = 10;
  localparam int MaxErrors = 40;
  localparam int QuietLimit = 20000;
  localparam int RaceFirstJob = 3;
  localparam int RaceGaps = 8;
  localparam int SenderLag = 32;
  localparam int StallBeforeReset = 64;
  localparam int LeaveResetEdge = 7;
  localparam int AddedJobFirst = 100;
  localparam int EmptyBeats = 16;
  localparam int RingPs = 4000;

  // Release held beats at core edges 1,666 ps after a ring edge, where core and ring edges stay at least 79 ps apart
  // for 300 core cycles either side, so that repeated releases see the same order of edges
  localparam int HandoverPhasePs = 1666;
  localparam int PhaseTolerancePs = 30;
  localparam int HandoverResetSteps = 24;
  localparam int HandoverHold = 30;
  localparam int HandoverRingBefore = 9;
  localparam int HandoverRingAfter = 11;
  localparam int LostJobWait = 200;
  localparam int StatusResets = 15;
  localparam int StatusReads = 40;
  localparam int StatusHold = 150;
  localparam int StatusSettle = 40;
  localparam int ShortJobs = 90;

  // Allow for the ring node's copy of the core status, which may be about 20 ring cycles old
  localparam realtime StatusAge = 120ns;

  localparam logic [6:0] RegId = 7'h00;
  localparam logic [6:0] RegControl = 7'h01;
  localparam logic [6:0] RegSnapshotLow = 7'h02;
  localparam logic [6:0] RegSnapshotHigh = 7'h03;
  localparam logic [6:0] RegJobConfig = 7'h04;
  localparam logic [6:0] RegStatus = 7'h05;
  localparam logic [6:0] RegBlocksIn = 7'h08;
  localparam logic [6:0] RegBlocksDropped = 7'h09;
  localparam logic [6:0] RegCrcErrors = 7'h0A;
  localparam logic [6:0] RegEntriesIn = 7'h0B;
  localparam logic [6:0] RegEntriesDropped = 7'h0C;
  localparam logic [6:0] RegEntriesOut = 7'h0D;
  localparam logic [6:0] RegBlocksOut = 7'h0E;
  localparam logic [6:0] RegJobsDone = 7'h0F;

  localparam logic [31:0] IdValue = 32'h434D_5501;
  localparam logic [31:0] JobConfigReset = 32'h0080_3F00;
  localparam logic [31:0] EmptyJobConfig = 32'h0010_0000;
  localparam logic [31:0] AllRunsEmptyConfig = 32'h0010_3F00;
  localparam logic [31:0] ShortJobConfig = 32'h0010_0100;

  // Job words of a case
  localparam int WordSnapshotLow = 0;
  localparam int WordSnapshotHigh = 1;
  localparam int WordJobConfig = 2;
  localparam int WordBeats = 3;
  localparam int WordEntriesIn = 4;
  localparam int WordEntriesDropped = 5;
  localparam int WordEntriesOut = 6;
  localparam int WordSpan = 7;
  localparam int WordLastBeat = 8;
  localparam int WordFirstBeat = 9;

  // Clocks and resets
  real core_period_ns = 1.111;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  bit core_clock_on = 1;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic sender_rst_n = 1'b1;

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
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  nancy_cmu dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .fill_tdata     (fill_tdata),
    .fill_tid       (fill_tid),
    .fill_tlast     (fill_tlast),
    .fill_tvalid    (fill_tvalid),
    .fill_tready    (fill_tready),
    .fill_credit    (fill_credit),
    .out_tdata      (out_tdata),
    .out_tkeep      (out_tkeep),
    .out_tlast      (out_tlast),
    .out_tuser      (out_tuser),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  fill_sender sender (
    .clk         (core_clk),
    .rst_n       (sender_rst_n),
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

  // Split the core clock period into whole picoseconds, so that the period is exact
  initial begin
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.111;
    high_ps = int'(core_period_ns * 500.0);
    low_ps = int'(core_period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      if (core_clock_on) core_clk = 1'b1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // Offset the ring clock from the core clock
  initial begin
    #0.37ns;
    forever #2ns ring_clk = ~ring_clk;
  end

  // Case data
  string test_name = "workload";
  string case_name = "";
  string sender_reset = "with";
  logic [31:0] job_words [1 + JobWords * MaxJobs];
  int job_count = 0;
  int job_file_first [MaxJobs];
  int job_sink_first [MaxJobs];
  int job_blocks_out [MaxJobs];
  bit job_input_error [MaxJobs];
  bit busy_seen [MaxJobs];

  // Counters expected since the last core reset
  int expect_entries_in = 0;
  int expect_entries_dropped = 0;
  int expect_entries_out = 0;
  int expect_blocks_out = 0;
  int expect_jobs_done = 0;
  int expect_crc_errors = 0;
  bit expect_last_error = 0;

  // Blocks started and credits returned at the fill port since the last core reset
  int port_blocks [6] = '{default: 0};
  int port_credits [6] = '{default: 0};
  bit port_in_block [8] = '{default: 0};

  int errors = 0;
  int quiet_cycles = 0;
  realtime busy_from = 0;
  bit core_up = 0;
  int release_cycles = 0;
  int added_jobs = 0;
  logic [31:0] random_state = 32'h3C6E_F372;
  realtime core_edge = 0;
  realtime ring_edge = 0;

  always @(posedge core_clk) core_edge = $realtime;
  always @(posedge ring_clk) ring_edge = $realtime;

  function automatic logic [31:0] job_word(int job, int word);
    return job_words[1 + JobWords * job + word];
  endfunction

  function automatic string register_name(logic [6:0] address);
    case (address)
      RegId: return "ID";
      RegControl: return "CONTROL";
      RegSnapshotLow: return "SNAPSHOT_LOW";
      RegSnapshotHigh: return "SNAPSHOT_HIGH";
      RegJobConfig: return "JOB_CONFIG";
      RegStatus: return "STATUS";
      RegBlocksIn: return "BLOCKS_IN";
      RegBlocksDropped: return "BLOCKS_DROPPED";
      RegCrcErrors: return "CRC_ERRORS";
      RegEntriesIn: return "ENTRIES_IN";
      RegEntriesDropped: return "ENTRIES_DROPPED";
      RegEntriesOut: return "ENTRIES_OUT";
      RegBlocksOut: return "BLOCKS_OUT";
      RegJobsDone: return "JOBS_DONE";
      default: return $sformatf("address %02x", address);
    endcase
  endfunction

  function automatic int total_errors();
    return errors + sender.errors + sink.errors + ring.errors;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s (time %0t)", text, $time);
  endfunction

  // Stop the run early once errors pile up
  always @(posedge ring_clk)
    if (total_errors() > MaxErrors) begin
      $display("BENCH FAIL: stopped after %0d errors", total_errors());
      $finish;
    end

  // End a run in which neither stream has moved for a long time
  always @(posedge core_clk) begin
    if (fill_tvalid && fill_tready || out_tvalid && out_tready) quiet_cycles = 0;
    else quiet_cycles++;
    if (quiet_cycles == QuietLimit) begin
      $display("BENCH FAIL: no fill or output beat for %0d cycles", QuietLimit);
      $finish;
    end
  end

  // Check that outputs fall with core_rst_n, without a clock
  always @(negedge core_rst_n) begin
    core_up = 0;
    release_cycles = 0;
    #1ps;
    if (fill_tready || fill_credit != 6'd0 || out_tvalid)
      fail("fill_tready, fill_credit or out_tvalid did not fall with core_rst_n");
  end

  // Check outputs in core reset and at the edge where the design leaves it
  // The bench releases core_rst_n only at a falling edge of core_clk, half a
  // period away from the synchronizer's recovery window, so fill_tready must
  // rise at exactly the 7th rising edge.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (fill_tready || fill_credit != 6'd0 || out_tvalid)
        fail($sformatf("fill_tready %0d, fill_credit %02x, out_tvalid %0d during core reset", fill_tready, fill_credit,
                       out_tvalid));
    end else if (!core_up) begin
      release_cycles++;
      if (fill_tready) begin
        core_up = 1;
        if (fill_tvalid) $display("core: fill_tready rose at edge %0d after core reset, fill beat sent at the next edge",
                                  release_cycles - 1);
        else $display("core: fill_tready rose at edge %0d after core reset", release_cycles - 1);
        if (release_cycles - 1 < LeaveResetEdge)
          fail($sformatf("fill_tready rose at edge %0d after core_rst_n rose, before edge %0d", release_cycles - 1,
                         LeaveResetEdge));
        if (!fill_tvalid && sender_rst_n && !sender.hold && sender.blocks_left() > 0)
          fail("the sender had no beat ready in the first cycle after core reset");
      end else begin
        if (fill_credit != 6'd0 || out_tvalid) fail("fill_credit or out_tvalid high before fill_tready after core reset");
        if (release_cycles == LeaveResetEdge + 1)
          fail($sformatf("fill_tready still low after edge %0d after core_rst_n rose", LeaveResetEdge));
      end
    end else if (!fill_tready) fail("fill_tready low outside core reset");
  end

  // Assert the sender's reset with the core reset, and release it with, after or before the design
  initial forever begin
    int lag;
    @(negedge core_rst_n);
    sender_rst_n = 1'b0;
    lag = 0;
    case (sender_reset)
      "late": begin
        @(posedge core_rst_n);
        wait (fill_tready === 1'b1);
        repeat (SenderLag) @(negedge core_clk);
        sender_rst_n = 1'b1;
        $display("fill: sender left reset %0d cycles after fill_tready rose", SenderLag);
      end
      "early": begin
        // Leave reset after the tests' rewind 1 ns into the reset, while the reset is still reaching the design
        repeat (2) @(negedge core_clk);
        sender_rst_n = 1'b1;
        while (!core_rst_n) begin
          @(negedge core_clk);
          lag++;
        end
        $display("fill: sender left reset %0d cycles before core_rst_n rose", lag);
      end
      default: begin
        @(posedge core_rst_n);
        sender_rst_n = 1'b1;
      end
    endcase
  end

  // Check that no credit comes back for a block not sent since the core reset
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_blocks = '{default: 0};
      port_credits = '{default: 0};
      port_in_block = '{default: 0};
    end else begin
      for (int r = 0; r < 6; r++)
        if (fill_credit[r]) begin
          port_credits[r]++;
          if (port_credits[r] > port_blocks[r])
            fail($sformatf("fill_credit[%0d] pulse %0d since core reset, but only %0d blocks were sent to run %0d", r,
                           port_credits[r], port_blocks[r], r));
        end
      if (fill_tvalid && fill_tready) begin
        if (fill_tid < 3'd6 && !port_in_block[fill_tid]) port_blocks[fill_tid]++;
        port_in_block[fill_tid] = !fill_tlast;
      end
    end
  end

  // Check that ring_out_frame falls with ring_rst_n
  always @(negedge ring_rst_n) begin
    #1ps;
    if (ring_out_frame) fail("ring_out_frame did not fall with ring_rst_n");
  end

  // Register access
  //
  // Every access is made by one process, because Verilator inlines a task at each place that calls it, and the
  // ring master's wait loop at each of several hundred accesses makes the bench slow to compile
  bit access_pending = 0;
  bit access_write = 0;
  bit access_check = 0;
  logic [6:0] access_address;
  logic [31:0] access_data;
  logic [31:0] access_mask;
  string access_when;

  initial forever begin
    logic [31:0] want;
    wait (access_pending);
    want = access_data;
    if (access_write) ring.write(access_address, access_data);
    else begin
      ring.read(access_address, access_data);
      if (access_check && (access_data & access_mask) !== (want & access_mask))
        fail($sformatf("%s reads %08x, expected %08x (mask %08x)%s", register_name(access_address), access_data, want,
                       access_mask, access_when));
    end
    access_pending = 0;
  end

  task automatic reg_access(bit write, bit check, logic [6:0] address, logic [31:0] data, logic [31:0] mask,
                            string when);
    access_write = write;
    access_check = check;
    access_address = address;
    access_data = data;
    access_mask = mask;
    access_when = when;
    access_pending = 1;
    wait (!access_pending);
  endtask

  task automatic reg_read(logic [6:0] address, output logic [31:0] value);
    reg_access(0, 0, address, '0, '0, "");
    value = access_data;
  endtask

  task automatic reg_write(logic [6:0] address, logic [31:0] value);
    reg_access(1, 0, address, value, '0, "");
  endtask

  task automatic reg_check(logic [6:0] address, logic [31:0] want, logic [31:0] mask = '1, string when = "");
    reg_access(0, 1, address, want, mask, when);
  endtask

  // Load the three files of a case
  task automatic load_case(string name);
    string path = {"tests/cases/", name};
    int beats = 0;
    for (int i = 0; i < 1 + JobWords * MaxJobs; i++) job_words[i] = '0;
    $readmemh({path, ".jobs.hex"}, job_words);
    job_count = int'(job_words[0]);
    if (job_count < 1 || job_count > MaxJobs) begin
      $display("BENCH FAIL: %s.jobs.hex gives %0d jobs", path, job_count);
      $finish;
    end
    sender.load({path, ".fill.hex"});
    sink.load({path, ".out.hex"});
    for (int j = 0; j < job_count; j++) begin
      job_file_first[j] = beats;
      job_blocks_out[j] = 0;
      for (int i = 0; i < int'(job_word(j, WordBeats)); i++) job_blocks_out[j] += int'(sink.file_beats[beats + i][256]);
      beats += int'(job_word(j, WordBeats));
      job_input_error[j] = sink.file_beats[beats - 1][261];
      busy_seen[j] = 0;
      $display("case %s: job %0d has JOB_CONFIG %08x, %0d entries in, %0d out, %0d output beats", name, j,
               job_word(j, WordJobConfig), job_word(j, WordEntriesIn), job_word(j, WordEntriesOut),
               job_word(j, WordBeats));
    end
    if (beats != sink.file_count) fail($sformatf("%s: jobs give %0d output beats, out.hex has %0d", name, beats,
                                                 sink.file_count));
    plan_jobs();
  endtask

  function automatic void plan_jobs();
    sender.clear_plan();
    for (int j = 0; j < job_count; j++) begin
      logic [31:0] config_word = job_word(j, WordJobConfig);
      sender.plan_job(j, config_word[13:8]);
    end
  endfunction

  // Give runs 0 to 2 of the last job a bad CRC, an early TLAST and a late TLAST. The job must keep no entries, so its
  // output is the same empty block, now marked with an input error.
  task automatic break_last_job();
    int job = job_count - 1;
    int last = job_file_first[job] + int'(job_word(job, WordBeats)) - 1;
    logic [31:0] config_word = job_word(job, WordJobConfig);
    if (job_word(job, WordEntriesOut) != 0 || config_word[10:8] != 3'b111) begin
      $display("BENCH FAIL: the last job of case %s does not suit block faults", case_name);
      $finish;
    end
    sender.break_crc(0, sender.job_first_block[job][0]);
    sender.end_early(1, sender.job_first_block[job][1], 77);
    sender.end_late(2, sender.job_first_block[job][2], 5);
    plan_jobs();
    sink.file_beats[last][261] = 1'b1;
    job_input_error[job] = 1;
    $display("case %s: job %0d gets a bad CRC on run 0, TLAST at beat 77 on run 1 and at beat 133 on run 2", case_name,
             job);
  endtask

  // Add the case jobs from a given one to the expected output
  function automatic void expect_jobs(int first);
    for (int j = first; j < job_count; j++) begin
      job_sink_first[j] = sink.expected_count;
      sink.expect_file(job_file_first[j], int'(job_word(j, WordBeats)), j);
    end
  endfunction

  function automatic void clear_expectations();
    expect_entries_in = 0;
    expect_entries_dropped = 0;
    expect_entries_out = 0;
    expect_blocks_out = 0;
    expect_jobs_done = 0;
    expect_crc_errors = 0;
    expect_last_error = 0;
  endfunction

  function automatic void count_job(int job);
    expect_entries_in += int'(job_word(job, WordEntriesIn));
    expect_entries_dropped += int'(job_word(job, WordEntriesDropped));
    expect_entries_out += int'(job_word(job, WordEntriesOut));
    expect_blocks_out += job_blocks_out[job];
    expect_jobs_done++;
    expect_crc_errors += sender.job_errors[job];
    expect_last_error = job_input_error[job];
  endfunction

  // Expect the empty block of a job that keeps no entries
  function automatic void expect_empty_block(int block_size, int job, bit input_error = 0);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int b = 0; b < block_size; b++) begin
      logic [255:0] beat = '0;
      bit last = b == block_size - 1;
      if (last) beat[8*27 +: 8] = 8'h01;
      for (int i = 0; i < 32; i++) if (!(last && i >= 28)) crc = sender.crc32c_byte(crc, beat[8*i +: 8]);
      if (last) beat[255:224] = crc ^ 32'hFFFF_FFFF;
      sink.expect_word({2'd0, last && input_error, last, 3'd0, last, beat}, job, b);
    end
  endfunction

  // Hold the core reset with core_clk stopped
  task automatic stop_core_clock(realtime length);
    @(negedge core_clk);
    core_clock_on = 0;
    for (int i = 0; i < 4; i++) begin
      #(length / 4);
      if (fill_tready || fill_credit != 6'd0 || out_tvalid)
        fail("fill_tready, fill_credit or out_tvalid high in core reset with core_clk stopped");
    end
    core_clock_on = 1;
    $display("core: core_clk stopped for %0.1f ns in reset", length);
  endtask

  task automatic release_core();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("core: reset released");
  endtask

  // Release the ring reset with a read of ID entering in the first ring cycle after it
  task automatic release_ring();
    int tag;
    logic [31:0] value;
    bit was_lost;
    while (ring.send_bytes.size() > 0) @(negedge ring_clk);
    ring.hold = 1;
    tag = ring.send(0, RegId, 8'd0, 32'h0);
    @(negedge ring_clk);
    ring.hold = 0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    busy_from = $realtime + StatusAge;
    ring.finish(tag, value, was_lost);
    if (was_lost) $display("ring: reset released, read of ID in the first cycle was not answered");
    else begin
      $display("ring: reset released, read of ID in the first cycle answered %08x", value);
      if (value !== IdValue) fail($sformatf("ID read in the first ring cycle after reset is %08x", value));
    end
  endtask

  task automatic assert_ring_reset(realtime phase);
    @(negedge ring_clk);
    #(phase);
    ring_rst_n = 1'b0;
    $display("ring: reset asserted");
  endtask

  // Apply both resets at start, with a ring packet offered during them
  task automatic bench_reset();
    #0.1ns;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    void'(ring.send(1, RegSnapshotLow, 8'd0, 32'h1234_5678));
    stop_core_clock(20ns);
    repeat (4) @(negedge core_clk);
    release_ring();
    release_core();
    ring.wait_cycles(4);
  endtask

  // Write a job's registers and START
  task automatic start_job(int job);
    reg_write(RegSnapshotLow, job_word(job, WordSnapshotLow));
    reg_write(RegSnapshotHigh, job_word(job, WordSnapshotHigh));
    reg_write(RegJobConfig, job_word(job, WordJobConfig));
    reg_write(RegControl, 32'h1);
    $display("job %0d: START written, SNAPSHOT %06x%08x, JOB_CONFIG %08x", job, job_word(job, WordSnapshotHigh),
             job_word(job, WordSnapshotLow), job_word(job, WordJobConfig));
  endtask

  task automatic wait_start_taken(int job);
    logic [31:0] value = 32'h1;
    for (int poll = 0; poll < 2000 && value[0]; poll++) reg_read(RegControl, value);
    if (value[0]) fail($sformatf("job %0d: CONTROL.START still pending", job));
    else $display("job %0d: start taken", job);
    busy_from = $realtime + StatusAge;
  endtask

  // Poll STATUS until the output of a job has been checked
  task automatic wait_output(int job, int beats, bit strict = 1);
    logic [31:0] value;
    realtime sent;
    int last_print = sink.next_beat;
    while (sink.next_beat < job_sink_first[job] + beats) begin
      sent = $realtime;
      reg_read(RegStatus, value);
      if (value[0]) busy_seen[job] = 1;
      else if (strict && sent >= busy_from && sink.next_beat < job_sink_first[job] + beats)
        fail($sformatf("job %0d: STATUS.BUSY reads 0 while the job runs", job));
      if (sink.next_beat - last_print >= 2000) begin
        $display("job %0d: %0d of %0d beats out", job, sink.next_beat - job_sink_first[job], beats);
        last_print = sink.next_beat;
      end
    end
    if (busy_seen[job]) $display("job %0d: output complete, STATUS.BUSY seen", job);
    else $display("job %0d: output complete", job);
    if (beats >= 512 && !busy_seen[job]) fail($sformatf("job %0d: STATUS.BUSY never read 1 during the job", job));
  endtask

  task automatic wait_jobs_done(int count);
    logic [31:0] value = '0;
    int poll;
    for (poll = 0; poll < 200; poll++) begin
      reg_read(RegJobsDone, value);
      if (value >= count) break;
    end
    if (value != count) fail($sformatf("JOBS_DONE reads %0d, expected %0d", value, count));
  endtask

  task automatic check_counters(bit final_check);
    ring.wait_cycles(40);
    reg_check(RegEntriesIn, expect_entries_in);
    reg_check(RegEntriesDropped, expect_entries_dropped);
    reg_check(RegEntriesOut, expect_entries_out);
    reg_check(RegBlocksOut, expect_blocks_out);
    reg_check(RegJobsDone, expect_jobs_done);
    reg_check(RegStatus, {30'd0, expect_last_error, 1'b0});
    if (final_check) begin
      if (sender.blocks_left() != 0 || !sender.idle())
        fail($sformatf("%0d fill blocks were never sent", sender.blocks_left()));
      reg_check(RegBlocksIn, sender.blocks_accepted);
      reg_check(RegBlocksDropped, sender.blocks_uncredited);
      reg_check(RegCrcErrors, expect_crc_errors);

      // Every half is free once the last job has ended
      for (int r = 0; r < 6; r++)
        if (sender.credits[r] != 2)
          fail($sformatf("run %0d: the sender holds %0d credits at the end, expected 2 (%0d blocks, %0d credits)", r,
                         sender.credits[r], port_blocks[r], port_credits[r]));
    end
    $display("counters: %0d jobs, %0d entries in, %0d dropped, %0d out, %0d blocks out checked", expect_jobs_done,
             expect_entries_in, expect_entries_dropped, expect_entries_out, expect_blocks_out);
  endtask

  // Count a finished job, check the registers and clear LAST_JOB_ERROR as firmware would
  task automatic close_job(int job);
    count_job(job);
    wait_jobs_done(expect_jobs_done);
    check_counters(0);
    if (job_input_error[job]) begin
      reg_write(RegStatus, 32'h2);
      ring.wait_cycles(40);
      expect_last_error = 0;
      reg_check(RegStatus, 32'h0, 32'h2, " after writing 1 to LAST_JOB_ERROR");
    end
  endtask

  task automatic run_jobs(int first, bit back_to_back, int last = MaxJobs - 1);
    if (last >= job_count) last = job_count - 1;
    for (int j = first; j <= last; j++) begin
      start_job(j);
      wait_start_taken(j);
      if (!back_to_back) begin
        wait_output(j, int'(job_word(j, WordBeats)));
        close_job(j);
      end
    end
    if (back_to_back) begin
      for (int j = first; j <= last; j++) begin
        wait_output(j, int'(job_word(j, WordBeats)), 0);
        count_job(j);
      end
      wait_jobs_done(expect_jobs_done);
    end
  endtask

  // Report the rate over the kept entries of each job
  task automatic report_rate();
    real best = -1.0;
    int best_span = 0;
    for (int j = 0; j < job_count; j++) begin
      int span = int'(job_word(j, WordSpan));
      if (span > 0 && sink.next_beat > job_sink_first[j] + int'(job_word(j, WordLastBeat))) begin
        int first = job_sink_first[j] + int'(job_word(j, WordFirstBeat));
        int last = job_sink_first[j] + int'(job_word(j, WordLastBeat));
        longint cycles = sink.beat_cycle[last] - sink.beat_cycle[first] + 1;
        real rate = real'(span) / real'(cycles);
        $display("job %0d: %0d entries over %0d cycles, %0.3f input entries a cycle", j, span, cycles, rate);
        if (span > best_span) begin
          best_span = span;
          best = rate;
        end
      end
    end
    // Hold a hop that carries one run alone to the same rate
    if (test_name == "hop" && best < 0.85) fail($sformatf("one run alone reached %0.3f input entries a cycle", best));
    if (test_name == "workload") begin
      $display("FIGURE input_entries_per_cycle %0.3f", best);
      if (best > 1.0) fail($sformatf("input entries a cycle %0.3f is above 1.0", best));
      if (best < 0.85) fail($sformatf("input entries a cycle %0.3f is below 0.85", best));
    end
  endtask

  task automatic finish_bench();
    $display("bench: %0d output beats, %0d fill beats, %0d ring bytes checked", sink.beats_checked, sender.beats_sent,
             ring.bytes_checked);
    $display("bench: %0d errors in output, %0d in fill, %0d on the ring, %0d in registers and resets", sink.errors,
             sender.errors, ring.errors, errors);
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endtask

  // Run the case jobs one by one
  task automatic test_cases();
    if (test_name == "empty") break_last_job();
    expect_jobs(0);
    bench_reset();
    if (test_name == "hop") ring_hops();
    run_jobs(0, 0);
    if (test_name == "crc") status_after_short_jobs();
    check_counters(1);
  endtask

  // Hold the last beats of runs 0 and 1 in every race job before the sender reaches them
  function automatic void hold_race_blocks();
    for (int j = RaceFirstJob; j < job_count; j++) begin
      logic [31:0] config_word = job_word(j, WordJobConfig);
      bit single = 1;
      for (int r = 0; r < 2; r++)
        if (j + 1 < job_count && sender.job_first_block[j + 1][r] != sender.job_first_block[j][r] + 1) single = 0;
      if (config_word[13:8] != 6'b000011 || !single) begin
        $display("BENCH FAIL: job %0d of case %s is not one block on each of runs 0 and 1", j, case_name);
        $finish;
      end
      for (int r = 0; r < 2; r++) sender.hold_last_beat(r, sender.job_first_block[j][r], 1);
    end
  endfunction

  // Take the START with both blocks short of their last beat, then send run 0's last beat and run 1's 1 to 8
  // cycles later. One of the gaps brings the first entries of both runs to the merge node of run 1 in the same cycle.
  task automatic run_race_jobs();
    for (int j = RaceFirstJob; j < job_count; j++) begin
      int gap = 1 + (j - RaceFirstJob) % RaceGaps;
      int limit = 0;
      while (limit < 20000 && !(sender.last_beat_held(0) && sender.last_beat_held(1) && sender.idle_but_held())) begin
        @(negedge core_clk);
        limit++;
      end
      for (int r = 0; r < 2; r++)
        if (!sender.last_beat_held(r) || sender.active_block[r] != sender.job_first_block[j][r])
          fail($sformatf("job %0d: the block of run %0d is not waiting for its last beat", j, r));
      start_job(j);
      wait_start_taken(j);

      // Keep new blocks off the port until both last beats are out
      sender.hold = 1;
      @(negedge core_clk);
      sender.hold_last_beat(0, sender.job_first_block[j][0], 0);
      repeat (gap) @(negedge core_clk);
      sender.hold_last_beat(1, sender.job_first_block[j][1], 0);
      while (sender.active[1]) @(negedge core_clk);
      sender.hold = 0;
      $display("job %0d: last beat of run 1 sent %0d cycles after that of run 0", j, gap);
      wait_output(j, int'(job_word(j, WordBeats)));
      count_job(j);
      wait_jobs_done(expect_jobs_done);
    end
  endtask

  task automatic test_multijob();
    expect_jobs(0);
    hold_race_blocks();
    bench_reset();
    run_jobs(0, 1, RaceFirstJob - 1);
    run_race_jobs();
    check_counters(1);
  endtask

  // Send packets for other nodes, loose bytes and cut packets
  task automatic ring_hops();
    logic [7:0] hops [4] = '{8'd1, 8'd2, 8'h80, 8'hFF};
    logic [31:0] value;
    bit was_lost;
    int tags [4];
    ring.idle_noise = 1;
    foreach (hops[i]) begin
      ring.finish(ring.send(1, RegSnapshotLow, hops[i], 32'hA5A5_0000 | i), value, was_lost);
      ring.finish(ring.send(0, RegId, hops[i], 32'h1122_3344), value, was_lost);
      if (value !== 32'h1122_3344) fail($sformatf("read for hop count %0d came back as %08x", hops[i], value));
    end
    reg_check(RegSnapshotLow, 32'hFFFF_FFFF, '1, " after writes for other nodes");

    // Cut packets by a new frame
    void'(ring.send(1, RegSnapshotLow, 8'd3, 32'h0, 3));
    void'(ring.send(0, RegJobConfig, 8'd0, 32'h0, 4));
    reg_check(RegJobConfig, JobConfigReset, '1, " after cut packets");

    // Read back to back
    foreach (tags[i]) tags[i] = ring.send(0, RegId + 7'(i), 8'd0, 32'h0);
    foreach (tags[i]) begin
      ring.finish(tags[i], value, was_lost);
      if (value !== (i == 0 ? IdValue : i == 2 ? 32'hFFFF_FFFF : i == 3 ? 32'h00FF_FFFF : 32'h0))
        fail($sformatf("back-to-back read %0d came back as %08x", i, value));
    end
    $display("ring: hop counts, loose bytes and cut packets checked");
  endtask

  task automatic core_reset_pass(int job);
    int cut_beat;
    int cycles;
    int stall_kept = sink.stall_percent;
    for (int j = 0; j < job; j++) begin
      start_job(j);
      wait_start_taken(j);
      wait_output(j, int'(job_word(j, WordBeats)));
      close_job(j);
    end

    // Cut the job in mid-traffic
    start_job(job);
    wait_start_taken(job);
    cut_beat = job_sink_first[job] + int'(job_word(job, WordBeats)) / 3;
    cycles = 0;
    while (cycles < 20000 && !(sink.next_beat >= cut_beat && sink.next_beat != sink.packet_first && fill_tvalid)) begin
      @(negedge core_clk);
      cycles++;
    end

    // Hold the output back in the passes with a skewed sender, so that the reset finds the block builder stalled
    if (sender_reset != "with") begin
      sink.stall_percent = 100;
      repeat (StallBeforeReset) @(negedge core_clk);
      $display("core: out_tready held low for %0d cycles", StallBeforeReset);
    end
    $display("core: reset at output beat %0d, fill_tvalid %0d", sink.next_beat - job_sink_first[job], fill_tvalid);
    #0.3ns;
    core_rst_n = 1'b0;

    // Rewind only after the sender and sink have seen the reset, because their own reset would undo it
    #1ns;
    sender.rewind(job);
    sink.rewind(job_sink_first[job]);
    sink.stall_percent = stall_kept;
    clear_expectations();
    reg_check(RegSnapshotLow, job_word(job, WordSnapshotLow), '1, " in core reset");
    reg_check(RegSnapshotHigh, job_word(job, WordSnapshotHigh), '1, " in core reset");
    reg_check(RegJobConfig, job_word(job, WordJobConfig), '1, " in core reset");
    stop_core_clock(15ns);
    repeat (3) @(negedge core_clk);
    release_core();

    // Check that the job ended and the counters cleared
    ring.wait_cycles(40);
    reg_check(RegControl, 32'h0, '1, " after core reset");
    reg_check(RegStatus, 32'h0, '1, " after core reset");
    reg_check(RegJobsDone, 32'h0, '1, " after core reset");
    reg_check(RegEntriesIn, 32'h0, '1, " after core reset");
    reg_check(RegEntriesOut, 32'h0, '1, " after core reset");
    reg_check(RegBlocksOut, 32'h0, '1, " after core reset");
    if (sink.next_beat != job_sink_first[job]) fail("output beats after the core reset before a new START");

    // Restart with the configuration kept in the ring node
    reg_write(RegControl, 32'h1);
    $display("job %0d: START written again after core reset", job);
    wait_start_taken(job);
    wait_output(job, int'(job_word(job, WordBeats)));
    close_job(job);

    // Reset while idle with the next job's blocks buffered, and write START during the reset
    if (job + 1 < job_count) begin
      ring.wait_cycles(20);
      @(negedge core_clk);
      #0.4ns;
      core_rst_n = 1'b0;
      $display("core: reset asserted between jobs");
      #1ns;
      sender.rewind(job + 1);
      clear_expectations();
      start_job(job + 1);
      reg_check(RegControl, 32'h1, '1, " with a start pending in core reset");
      repeat (5) @(negedge core_clk);
      release_core();
      wait_start_taken(job + 1);
      wait_output(job + 1, int'(job_word(job + 1, WordBeats)));
      close_job(job + 1);
      run_jobs(job + 2, 0);
    end
    check_counters(1);
  endtask

  // Run the case once for each order in which the fill sender and the design leave core reset
  task automatic test_core_reset(int job);
    string orders [$] = '{"with", "late", "early"};
    if ($test$plusargs("sender_reset=")) orders = '{sender_reset};
    foreach (orders[pass]) begin
      string relation = orders[pass] == "late" ? "after" : orders[pass] == "early" ? "before" : "with";
      sender_reset = orders[pass];
      $display("core: pass %0d, the fill sender leaves each core reset %s the design", pass + 1, relation);
      if (pass == 0) begin
        expect_jobs(0);
        bench_reset();
      end else begin
        // Reset while idle and send the case again
        ring.wait_cycles(20);
        @(negedge core_clk);
        #0.2ns;
        core_rst_n = 1'b0;
        #1ns;
        sender.rewind(0);
        clear_expectations();
        expect_jobs(0);
        repeat (8) @(negedge core_clk);
        release_core();
      end
      core_reset_pass(job);
    end
    start_in_stopped_reset();
    core_reset_at_handover();
    status_through_core_reset();
    check_counters(1);
  endtask

  task automatic test_ring_reset();
    logic [31:0] config_word = job_word(0, WordJobConfig);
    int end_beat;
    realtime delay = 2ns;
    if ($value$plusargs("cancel_delay_ns=%f", delay)) delay = delay * 1ns;
    if (job_count < 3) begin
      $display("BENCH FAIL: the ring reset test needs a case of three jobs");
      $finish;
    end
    expect_jobs(0);
    bench_reset();

    // Reset the ring in the middle of job 0, after writes meant for the next start
    start_job(0);
    wait_start_taken(0);
    while (sink.next_beat < job_sink_first[0] + int'(job_word(0, WordBeats)) / 3) @(negedge core_clk);
    reg_write(RegSnapshotLow, 32'h0BAD_F00D);
    reg_write(RegJobConfig, 32'h00FF_2A01);
    reg_check(RegJobConfig, {8'd0, config_word[23:16], 16'h2A01});
    reg_check(RegStatus, 32'h4, 32'h4, " after an illegal BLOCK_SIZE");
    assert_ring_reset(1.3ns);
    void'(ring.send(1, RegSnapshotHigh, 8'd0, 32'h0000_0042));
    ring.wait_cycles(8);
    release_ring();
    reg_check(RegId, IdValue, '1, " after ring reset");
    reg_check(RegControl, 32'h0, '1, " after ring reset");
    reg_check(RegSnapshotLow, 32'hFFFF_FFFF, '1, " after ring reset");
    reg_check(RegSnapshotHigh, 32'h00FF_FFFF, '1, " after ring reset");
    reg_check(RegJobConfig, JobConfigReset, '1, " after ring reset");
    reg_check(RegStatus, 32'h0, 32'hFFFF_FFFE, " after ring reset");
    wait_output(0, int'(job_word(0, WordBeats)));
    close_job(0);

    // Reset the ring while the core takes a pending start at the end of job 1
    start_job(1);
    wait_start_taken(1);
    reg_write(RegJobConfig, 32'h0010_0000);
    reg_write(RegControl, 32'h1);
    end_beat = job_sink_first[1] + int'(job_word(1, WordBeats));
    if (sink.next_beat >= end_beat) fail("job 1 ended before its pending start was in place");
    reg_check(RegControl, 32'h1, '1, " with a start pending");
    while (sink.next_beat < end_beat) @(posedge core_clk);

    // Assert the reset a little after the last beat, well before a clock-crossing handshake could finish. A later
    // reset may legally find the start already taken, which would then run the empty job.
    #(delay);
    ring_rst_n = 1'b0;
    $display("ring: reset asserted %0.1f ns after the last beat of job 1", delay);
    ring.wait_cycles(6);
    release_ring();
    count_job(1);
    ring.wait_cycles(300);
    wait_jobs_done(expect_jobs_done);
    check_counters(0);
    reg_check(RegControl, 32'h0, '1, " after the cancelled start");
    if (sink.next_beat != end_beat) fail("output beats from a start cancelled by ring reset");
    $display("ring: start cancelled by ring reset, no job ran");

    // Start job 2 by a new START
    run_jobs(2, 0);
    ring_reset_at_handover();
    check_counters(1);
  endtask

  // Queue the output block of an added empty job
  function automatic int expect_added_job(bit input_error = 0);
    int label = AddedJobFirst + added_jobs;
    added_jobs++;
    expect_empty_block(EmptyBeats, label, input_error);
    return label;
  endfunction

  function automatic void count_added_job();
    expect_jobs_done++;
    expect_blocks_out++;
    expect_last_error = 0;
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int ring_phase_ps(realtime t);
    longint ps = longint'((t - ring_edge) * 1000.0);
    longint period = longint'(RingPs);
    return int'((ps % period + period) % period);
  endfunction

  task automatic wait_control_clear(string when);
    logic [31:0] value = 32'h1;
    for (int poll = 0; poll < 200 && value[0]; poll++) reg_read(RegControl, value);
    if (value[0]) fail({"CONTROL.START still pending ", when});
  endtask

  // Wait for the expected output to be complete, and return 0 if it is not within the limit
  task automatic wait_added_output(int ring_cycles, output bit complete);
    for (int cycle = 0; cycle < ring_cycles && sink.next_beat < sink.expected_count; cycle++) @(negedge ring_clk);
    complete = sink.next_beat >= sink.expected_count;
  endtask

  task automatic run_added_job(string when);
    bit complete;
    reg_write(RegControl, 32'h1);
    wait_control_clear(when);
    wait_added_output(1000, complete);
    if (!complete) fail({"an empty job started ", when, " did not end"});
    count_added_job();
  endtask

  // Start an empty job, hold its last beat at the east port and leave a second empty job pending behind it
  task automatic pend_behind_held_beat();
    int limit = 0;
    reg_write(RegJobConfig, EmptyJobConfig);
    void'(expect_added_job());
    sink.hold_beat = sink.expected_count - 1;
    reg_write(RegControl, 32'h1);
    wait_control_clear("for the job ahead of the held beat");
    reg_write(RegControl, 32'h1);
    void'(expect_added_job());
    reg_check(RegControl, 32'h1, '1, " with a job waiting for its last beat");
    while (limit < 5000 && !(sink.next_beat == sink.hold_beat && out_tvalid)) begin
      @(negedge core_clk);
      limit++;
    end
    if (limit == 5000) fail("the last beat of the empty job never reached the east port");
    count_added_job();
  endtask

  // Choose a core edge at least lead ahead that lies HandoverPhasePs after a ring edge, or the nearest one at
  // another core period
  function automatic realtime plan_release(realtime lead);
    int period_ps = int'(core_period_ns * 1000.0);
    realtime moved = core_edge;
    realtime best;
    int best_offset = RingPs;
    while (moved < $realtime + lead) moved += period_ps * 1ps;
    for (int candidate = 0; candidate < 2 * RingPs; candidate++) begin
      int offset = ring_phase_ps(moved) - HandoverPhasePs;
      if (offset < 0) offset = -offset;
      if (offset < best_offset) begin
        best = moved;
        best_offset = offset;
      end
      if (offset <= PhaseTolerancePs) break;
      moved += period_ps * 1ps;
    end
    return best;
  endfunction

  // Let the held beat move at the planned core edge
  task automatic release_held_beat(realtime moved);
    int period_ps = int'(core_period_ns * 1000.0);
    int beat = sink.hold_beat;
    #(moved - 1.5 * period_ps * 1ps - $realtime);
    sink.hold_beat = -1;
    #(moved - $realtime + 1ps);
    if (sink.next_beat != beat + 1) fail("the held beat did not move at the planned core edge");
  endtask

  // Send back-to-back reads of CONTROL, the first with byte 1 at the given ring edge
  task automatic send_control_reads(realtime byte1, int count, ref int tags [$]);
    if (count <= 0) return;
    #(byte1 - 6ns - $realtime);
    if (ring.send_bytes.size() != 0) fail("ring busy when a read of CONTROL was to be placed");
    for (int i = 0; i < count; i++) tags.push_back(ring.send(0, RegControl, 8'd0, 32'h0));
  endtask

  // Collect placed reads as the ring edge of byte 1, counted from base, and START
  task automatic collect_control_reads(int tags [$], realtime base, ref int edges [$], ref bit starts [$]);
    foreach (tags[i]) begin
      logic [31:0] value;
      bit was_lost;
      ring.finish(tags[i], value, was_lost);
      if (was_lost) continue;
      edges.push_back(int'((ring.byte1_time[tags[i] % 1024] - base) / 4ns));
      starts.push_back(value[0]);
    end
  endtask

  // Find the last ring edge, counted from the one before the released beat, at which byte 1 of a read of CONTROL
  // still sees START 1. Every later read sees 0, so the handover comes at the end of the cycle that this read
  // samples, two edges later.
  task automatic probe_handover(output int last_one);
    int first_zero = 40;
    last_one = -6;
    while (first_zero - last_one > 1) begin
      int tags [$];
      int edges [$];
      bit starts [$];
      int first = first_zero - last_one > 6 ? last_one + 1 : (last_one + first_zero) / 2;
      int count = first_zero - last_one > 6 ? (first_zero - first + 5) / 6 : 1;
      realtime moved;
      realtime base;
      bit complete;
      pend_behind_held_beat();
      moved = plan_release(40ns);
      base = moved - ring_phase_ps(moved) * 1ps;
      fork
        release_held_beat(moved);
        send_control_reads(base + first * 4ns, count, tags);
      join
      collect_control_reads(tags, base, edges, starts);
      foreach (edges[i]) begin
        if (starts[i] && edges[i] > last_one) last_one = edges[i];
        if (!starts[i] && edges[i] < first_zero) first_zero = edges[i];
      end
      if (last_one >= first_zero || last_one < -5 || first_zero == 40) begin
        fail($sformatf("CONTROL.START reads 1 up to edge %0d and 0 from edge %0d after the last beat", last_one,
                       first_zero));
        break;
      end
      wait_added_output(1000, complete);
      if (!complete) fail("the job pending behind the held beat did not end");
      count_added_job();
    end
    $display("handover: byte 1 at ring edge %0d sees START 1 and at edge %0d sees 0, handover at edge %0d", last_one,
             last_one + 1, last_one + 2);
  endtask

  // Check placed reads taken before a reset against the probe
  function automatic void check_reads_before(int edges [$], bit starts [$], int last_one, realtime base,
                                             realtime asserted);
    foreach (edges[i])
      if (base + edges[i] * 4ns + 8ns <= asserted && starts[i] != (edges[i] <= last_one))
        fail($sformatf("CONTROL.START reads %0d at ring edge %0d, which the probe did not show", starts[i], edges[i]));
  endfunction

  // Reset the core at steps of 1 ns after the last beat of a job, with the next start pending and then handed over
  task automatic core_reset_at_handover();
    int last_one;
    probe_handover(last_one);
    for (int step = 1; step <= HandoverResetSteps; step++) begin
      int tags [$];
      int edges [$];
      bit starts [$];
      int ones = 0;
      int zeros = 0;
      realtime moved;
      realtime base;
      realtime handover;
      realtime asserted;
      realtime released;
      bit pending;
      bit taken;
      bit expect_run;
      bit complete;
      string relation;
      string where;
      pend_behind_held_beat();
      moved = plan_release(40ns);
      base = moved - ring_phase_ps(moved) * 1ps;
      handover = base + (last_one + 2) * 4ns;
      asserted = moved + step * 1ns;
      fork
        release_held_beat(moved);
        send_control_reads(base - 20ns, int'((asserted - base + 20ns + HandoverHold * 4ns) / 24ns) + 2, tags);
        begin
          #(asserted - $realtime);
          core_rst_n = 1'b0;
          ring.wait_cycles(HandoverHold);
          release_core();
          released = $realtime;
        end
      join
      clear_expectations();
      collect_control_reads(tags, base, edges, starts);
      check_reads_before(edges, starts, last_one, base, asserted);

      // Count the reads that sample a cycle inside the reset
      foreach (edges[i]) begin
        realtime byte1 = base + edges[i] * 4ns;
        if (byte1 + 4ns >= asserted && byte1 + 12ns <= released) begin
          if (starts[i]) ones++;
          else zeros++;
        end
      end
      pending = asserted <= handover - 1ns;
      taken = asserted >= handover + 5ns;
      if (asserted < handover) relation = $sformatf("%0.1f ns before", (handover - asserted) / 1ns);
      else relation = $sformatf("%0.1f ns after", (asserted - handover) / 1ns);
      where = $sformatf("core reset %0d ns after the last beat, %s the handover", step, relation);
      if (pending && zeros > 0) fail({where, ": CONTROL.START reads 0 in the reset"});
      else if (taken && ones > 0) fail({where, ": CONTROL.START reads 1 in the reset"});
      else if (ones > 0 && zeros > 0) fail({where, ": CONTROL.START changed during the reset"});

      // Expect the pending job to run once the core is out of reset, and a job taken before the reset to be lost
      expect_run = pending || !taken && ones > 0;
      if (expect_run) wait_control_clear("after the core reset");
      wait_added_output(expect_run ? 1000 : LostJobWait, complete);
      if (expect_run && !complete) fail({where, ": the pending job did not run"});
      if (!expect_run && complete) fail({where, ": the job taken before the reset ran"});
      if (!complete) begin
        reg_check(RegControl, 32'h0, '1, " with no job running after a core reset");
        reg_check(RegStatus, 32'h0, 32'h1, {" with no job running after a ", where});
        if (sink.next_beat != sink.expected_count - EmptyBeats) fail({where, ": part of the lost job came out"});
        run_added_job("again after the core reset");
      end else begin
        count_added_job();
        ring.wait_cycles(StatusSettle);
        reg_check(RegStatus, 32'h0, 32'h1, {" after the job that ran after a ", where});
      end
      if (complete) $display("core: reset %0d ns after the last beat, %s the handover, START read %0d in reset, job ran",
                             step, relation, ones > 0);
      else $display("core: reset %0d ns after the last beat, %s the handover, START read %0d in reset, job lost",
                    step, relation, ones > 0);
    end
    check_counters(0);
  endtask

  // Reset the ring at steps of 1 ns around the handover of a pending start
  task automatic ring_reset_at_handover();
    int last_one;
    probe_handover(last_one);
    for (int step = -HandoverRingBefore; step < HandoverRingAfter; step++) begin
      int tags [$];
      int edges [$];
      bit starts [$];
      realtime moved;
      realtime base;
      realtime asserted;
      real offset;
      bit cancel;
      bit run;
      bit complete;
      pend_behind_held_beat();
      moved = plan_release(40ns);
      base = moved - ring_phase_ps(moved) * 1ps;
      offset = step + 0.5;
      asserted = base + (last_one + 2) * 4ns + offset * 1ns;
      fork
        release_held_beat(moved);
        send_control_reads(base - 20ns, int'((asserted - base - 8ns) / 24ns), tags);
        begin
          #(asserted - $realtime);
          ring_rst_n = 1'b0;
        end
      join
      ring.wait_cycles(6);
      release_ring();
      collect_control_reads(tags, base, edges, starts);
      check_reads_before(edges, starts, last_one, base, asserted);

      // Expect a start still pending at the reset to be cancelled, and one handed over to run
      cancel = offset <= -1.0;
      run = offset >= 5.0;
      wait_added_output(LostJobWait, complete);
      if (cancel && complete)
        fail($sformatf("ring reset %0.1f ns before the handover, with START still 1: the cancelled job ran", -offset));
      if (run && !complete)
        fail($sformatf("ring reset %0.1f ns after the handover: the job handed over did not run", offset));
      if (!complete) begin
        reg_check(RegControl, 32'h0, '1, " after a start cancelled by ring reset");
        reg_check(RegStatus, 32'h0, 32'h1, " after a start cancelled by ring reset");
        if (sink.next_beat != sink.expected_count - EmptyBeats) fail("output beats from a start cancelled by ring reset");
        reg_write(RegJobConfig, EmptyJobConfig);
        run_added_job("again after the ring reset");
      end else count_added_job();
      if (complete) $display("ring: reset %0.1f ns from the handover, the job ran", offset);
      else $display("ring: reset %0.1f ns from the handover, the start was cancelled and written again", offset);
    end
    check_counters(0);
  endtask

  // Write a job and its START during a core reset with core_clk stopped
  task automatic start_in_stopped_reset();
    logic [31:0] value;
    reg_check(RegStatus, 32'h0, 32'h1, " before the core reset with core_clk stopped");
    reg_check(RegControl, 32'h0, '1, " before the core reset with core_clk stopped");
    @(negedge core_clk);
    core_clock_on = 0;
    #1ns;
    core_rst_n = 1'b0;
    $display("core: core_clk stopped, then reset asserted");
    #1ns;
    sender.rewind(0);
    clear_expectations();
    expect_jobs(0);
    start_job(0);
    repeat (4) reg_check(RegControl, 32'h1, '1, " after START written in core reset with core_clk stopped");
    core_clock_on = 1;
    repeat (6) @(posedge core_clk);
    release_core();
    wait_start_taken(0);

    // Start the job again if it is not running, so that the rest of the run goes on
    ring.wait_cycles(40);
    reg_read(RegStatus, value);
    if (!value[0] && sink.next_beat == job_sink_first[0]) begin
      fail("job 0: the START written during the core reset was not taken after it");
      reg_write(RegControl, 32'h1);
      wait_start_taken(0);
    end
    wait_output(0, int'(job_word(0, WordBeats)));
    close_job(0);
    run_jobs(1, 0);
  endtask

  // Check that the status copy holds its values through a core reset
  task automatic status_through_core_reset();
    reg_write(RegJobConfig, AllRunsEmptyConfig);
    for (int pass = 0; pass < StatusResets; pass++) begin
      int tags [$];
      bit addresses [$];
      realtime asserted;
      realtime released;
      int held = 0;
      int cleared = 0;
      int wrong_reads = 0;
      string first_wrong = "";
      bit zero_seen [2] = '{0, 0};
      logic [31:0] kept [2];
      int offset_ps = int'(next_random() % (24 * RingPs));
      for (int r = 0; r < 6; r++) sender.add_empty_block(r, 0);
      void'(expect_added_job());
      run_added_job("with an empty block on every run");
      wait_jobs_done(expect_jobs_done);
      kept = '{sender.blocks_accepted, expect_jobs_done};
      reg_check(RegBlocksIn, kept[0], '1, " before the core reset");

      // Read BLOCKS_IN and JOBS_DONE back to back through the reset and after it
      for (int i = 0; i < StatusReads; i++) begin
        addresses.push_back(i[0]);
        tags.push_back(ring.send(0, i[0] ? RegJobsDone : RegBlocksIn, 8'd0, 32'h0));
      end
      #(offset_ps * 1ps);
      core_rst_n = 1'b0;
      asserted = $realtime;
      ring.wait_cycles(StatusHold);
      release_core();
      released = $realtime;
      clear_expectations();
      foreach (tags[i]) begin
        logic [31:0] value;
        logic [31:0] want;
        bit was_lost;
        realtime sampled;
        string name = addresses[i] ? "JOBS_DONE" : "BLOCKS_IN";
        string wrong = "";
        ring.finish(tags[i], value, was_lost);
        sampled = ring.byte1_time[tags[i] % 1024] + 4ns;
        want = kept[addresses[i]];
        if (sampled + 8ns <= released) begin
          if (value != want && sampled < asserted) wrong = $sformatf("%s reads %0d before a core reset", name, value);
          else if (value != want)
            wrong = $sformatf("%s reads %0d %0.0f ns into a core reset, expected the %0d copied before it", name,
                              value, (sampled - asserted) / 1ns, want);
          else if (sampled >= asserted) held++;
        end else begin
          if (value != 0 && (value != want || zero_seen[addresses[i]]))
            wrong = $sformatf("%s reads %0d after a core reset", name, value);
          else if (value != 0 && sampled >= released + StatusSettle * 4ns)
            wrong = $sformatf("%s still reads %0d %0.0f ns after a core reset", name, value, (sampled - released) / 1ns);
          if (value == 0) begin
            zero_seen[addresses[i]] = 1;
            cleared++;
          end
        end
        if (wrong != "" && first_wrong == "") first_wrong = wrong;
        if (wrong != "") wrong_reads++;
      end
      if (wrong_reads > 0) fail($sformatf("%s (%0d of %0d reads wrong)", first_wrong, wrong_reads, StatusReads));
      $display("core: reset %0.3f ns into the reads, %0d reads held the copy in reset, %0d read 0 after it",
               offset_ps / 1000.0, held, cleared);
    end
  endtask

  // Poll STATUS after each of many short jobs on run 0, most of which end on a CRC error in their only block
  task automatic status_after_short_jobs();
    int errors_seen = 0;
    reg_write(RegJobConfig, ShortJobConfig);
    for (int j = 0; j < ShortJobs; j++) begin
      bit bad = next_random() % 4 != 0;
      int label = expect_added_job(bad);
      logic [31:0] value = 32'h1;
      int polls = 0;
      sender.add_empty_block(0, bad);
      expect_crc_errors += int'(bad);
      ring.wait_cycles(int'(next_random() % 16));
      reg_write(RegControl, 32'h1);
      wait_control_clear($sformatf("for short job %0d", label));

      // Poll STATUS back to back until BUSY reads 0
      while (value[0] && polls < 400) begin
        reg_read(RegStatus, value);
        polls++;
      end
      if (value[0]) fail($sformatf("job %0d: STATUS.BUSY still 1 after %0d reads", label, polls));
      else if (value[1] !== bad && bad)
        fail($sformatf("job %0d: the first STATUS read with BUSY 0 has LAST_JOB_ERROR 0 after a CRC error", label));
      else if (value[1] !== bad)
        fail($sformatf("job %0d: the first STATUS read with BUSY 0 has LAST_JOB_ERROR 1 after a good job", label));
      if (sink.next_beat < sink.expected_count)
        fail($sformatf("job %0d: STATUS.BUSY reads 0 before the last output beat", label));
      if (bad) errors_seen++;
      count_added_job();
      reg_write(RegStatus, 32'h2);
    end
    $display("crc: %0d short jobs, %0d with a CRC error, STATUS checked as each ended", ShortJobs, errors_seen);
    check_counters(0);
  endtask

  task automatic test_config();
    logic [6:0] undefined [6] = '{7'h06, 7'h07, 7'h10, 7'h20, 7'h40, 7'h7F};
    int illegal [4] = '{0, 15, 129, 255};
    int run = 0;
    int limit;
    expect_jobs(0);
    sender.hold = 1;
    bench_reset();

    // Read the reset values
    reg_check(RegId, IdValue);
    reg_check(RegControl, 32'h0);
    reg_check(RegSnapshotLow, 32'hFFFF_FFFF);
    reg_check(RegSnapshotHigh, 32'h00FF_FFFF);
    reg_check(RegJobConfig, JobConfigReset);
    reg_check(RegStatus, 32'h0);
    for (int a = 8; a < 16; a++) reg_check(7'(a), 32'h0, '1, " after reset");
    foreach (undefined[i]) reg_check(undefined[i], 32'h0, '1, " (undefined)");

    // Write fields, unnamed bits and read-only registers
    reg_write(RegSnapshotLow, 32'h1234_5678);
    reg_check(RegSnapshotLow, 32'h1234_5678);
    reg_write(RegSnapshotHigh, 32'hFFFF_FFFF);
    reg_check(RegSnapshotHigh, 32'h00FF_FFFF);
    reg_write(RegSnapshotHigh, 32'hA512_3456);
    reg_check(RegSnapshotHigh, 32'h0012_3456);
    reg_write(RegJobConfig, 32'hFF30_FFFE);
    reg_check(RegJobConfig, 32'h0030_3F00);
    reg_check(RegStatus, 32'h0, '1, " after a legal JOB_CONFIG");
    reg_write(RegControl, 32'hFFFF_FFFE);
    reg_check(RegControl, 32'h0);
    reg_write(RegId, 32'h0);
    reg_check(RegId, IdValue, '1, " after a write");
    reg_write(RegEntriesOut, 32'h55);
    reg_check(RegEntriesOut, 32'h0, '1, " after a write");
    reg_write(7'h06, 32'hFFFF_FFFF);
    reg_check(7'h06, 32'h0, '1, " after a write");

    // Write illegal block sizes, then clear CONFIG_ERROR
    foreach (illegal[i]) begin
      int size = illegal[i];
      reg_write(RegJobConfig, {8'd0, 8'(size), 2'd0, 6'(i + 1), 7'd0, 1'(i)});
      reg_check(RegJobConfig, {8'd0, 8'h30, 2'd0, 6'(i + 1), 7'd0, 1'(i)}, '1, $sformatf(" after BLOCK_SIZE %0d", size));
      reg_check(RegStatus, 32'h4, '1, $sformatf(" after BLOCK_SIZE %0d", size));
    end
    reg_write(RegJobConfig, 32'h0010_3F00);
    reg_check(RegJobConfig, 32'h0010_3F00);
    reg_write(RegJobConfig, 32'h0080_3F00);
    reg_check(RegJobConfig, 32'h0080_3F00);
    reg_write(RegStatus, 32'h3);
    reg_check(RegStatus, 32'h4, '1, " after writing 0 to CONFIG_ERROR");
    reg_write(RegStatus, 32'h4);
    reg_check(RegStatus, 32'h0, '1, " after writing 1 to CONFIG_ERROR");

    // Send a block to a run with both halves full
    for (int r = 0; r < 6; r++) if (sender.block_first[r].size() > sender.block_first[run].size()) run = r;
    sender.hold = 0;
    limit = 0;
    while (limit < 5000 && (sender.credits[run] != 0 || sender.active[run])) begin
      @(negedge core_clk);
      limit++;
    end
    sender.uncredited_tid = run;
    sender.uncredited_request = 1;
    limit = 0;
    while (limit < 5000 && (sender.blocks_uncredited == 0 || !sender.idle())) begin
      @(negedge core_clk);
      limit++;
    end
    sender.hold = 1;
    while (!sender.idle()) @(negedge core_clk);
    ring.wait_cycles(40);
    reg_check(RegBlocksDropped, 32'd1, '1, $sformatf(" after a block without a credit to run %0d", run));
    reg_check(RegBlocksIn, sender.blocks_accepted, '1, " before any job");
    if (sender.credit_pulses != 0) fail("fill_credit pulsed before any job started");
    sender.hold = 0;

    // Write START twice during job 0, with an empty job's configuration for the next start
    start_job(0);
    wait_start_taken(0);
    reg_write(RegJobConfig, 32'h0010_0000);
    reg_write(RegControl, 32'h1);
    reg_write(RegControl, 32'h1);
    if (sink.next_beat >= job_sink_first[0] + int'(job_word(0, WordBeats))) fail("job 0 ended before the second START");
    reg_check(RegControl, 32'h1, '1, " with a start pending");
    reg_check(RegStatus, 32'h1, 32'h1, " during job 0");
    job_sink_first[1] = sink.expected_count;
    expect_empty_block(16, 1);
    wait_output(0, int'(job_word(0, WordBeats)));
    count_job(0);
    wait_output(1, 16, 0);
    expect_jobs_done++;
    expect_blocks_out++;
    expect_last_error = 0;
    ring.wait_cycles(200);
    wait_jobs_done(expect_jobs_done);
    check_counters(1);
  endtask

  // End a run that hangs
  task automatic watchdog(realtime limit);
    fork
      begin
        #(limit);
        $display("BENCH FAIL: watchdog, no verdict after %0.0f ns", limit);
        $finish;
      end
    join_none
  endtask

  initial begin
    automatic int seed = 0;
    automatic int stall = 0;
    automatic int gap = 0;
    automatic int discard = 0;
    automatic string interleave = "block";
    automatic string order = "rr";
    automatic realtime limit;

    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "stalls", "config": case_name = "small";
      "core_reset": case_name = "sizes";
      "ring_reset": case_name = "multijob";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    if (test_name == "stalls") stall = 30;
    if ($value$plusargs("seed=%d", seed)) order = "random";
    if (test_name == "filter") interleave = "beat";
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("gap=%d", gap));
    if (test_name == "filter" || test_name == "empty") discard = 6;
    void'($value$plusargs("discard=%d", discard));
    void'($value$plusargs("interleave=%s", interleave));
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("sender_reset=%s", sender_reset));
    if (sender_reset != "with" && sender_reset != "late" && sender_reset != "early") begin
      $display("BENCH FAIL: +sender_reset=%s, expected with, late or early", sender_reset);
      $finish;
    end

    sender.random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    sink.random_state = 32'h7F4A_7C15 ^ (seed * 32'h0100_0193 + 3);
    ring.random_state = 32'h2545_F491 ^ (seed * 32'h0001_0003 + 7);
    random_state = 32'h3C6E_F372 ^ (seed * 32'h0100_0007 + 5);
    sender.beat_interleave = interleave == "beat";
    sender.random_order = order == "random";
    sender.gap_percent = gap;
    sink.stall_percent = stall;
    $display("bench: test %s, case %s, core period %0.3f ns, seed %0d, %s interleave, %s order, %0d%% stalls", test_name,
             case_name, core_period_ns, seed, interleave, order, stall);

    load_case(case_name);
    if (discard > 0) begin
      sender.add_discarded(discard);
      $display("fill: %0d blocks for TIDs 6 and 7 added", discard);
    end
    limit = (40_000.0 + 6.0 * real'(sender.line_count + sink.file_count) * core_period_ns + 20_000.0 * job_count) * 1ns;
    case (test_name)
      "core_reset": limit += 2_000ns * (HandoverResetSteps + StatusResets + 8);
      "ring_reset": limit += 2_000ns * (HandoverRingBefore + HandoverRingAfter + 8);
      "crc": limit += 1_000ns * ShortJobs;
      default: ;
    endcase
    if ($value$plusargs("timeout_ns=%f", limit)) limit = limit * 1ns;
    watchdog(limit);

    case (test_name)
      "multijob": test_multijob();
      "core_reset": test_core_reset(1);
      "ring_reset": test_ring_reset();
      "config": test_config();
      default: test_cases();
    endcase
    report_rate();
    finish_bench();
  end
endmodule
