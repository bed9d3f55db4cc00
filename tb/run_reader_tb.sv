// Run reader partition testbench
`timescale 1ns/1ps

module run_reader_tb;
  localparam int BlockBeats = 128;
  localparam int BlockBytes = 4096;
  localparam int MaxLines = 12288;
  localparam int QuietLimit = 3000;
  localparam int MaxErrors = 20;
  localparam int ResetHold = 8;
  localparam int FlipByte = 20;

  // Case files, by number
  localparam int CaseFilter = 0;
  localparam int CaseMultijob = 1;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] fill_data = '0;
  logic         fill_last = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_credit;
  logic         job_start = 1'b0;
  logic         run_enable = 1'b0;
  logic         stat_block;
  logic         stat_drop;
  logic         stat_error;
  logic         stat_entry;
  logic [308:0] outer_entry = '0;
  logic         outer_valid = 1'b0;
  logic         outer_end = 1'b0;
  logic         outer_ready;
  logic [308:0] inner_entry;
  logic         inner_valid;
  logic         inner_end;
  logic         inner_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 4'd0;
  logic [3:0]   scan_out;

  run_reader dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .fill_data  (fill_data),
    .fill_last  (fill_last),
    .fill_valid (fill_valid),
    .fill_credit(fill_credit),
    .job_start  (job_start),
    .run_enable (run_enable),
    .stat_block (stat_block),
    .stat_drop  (stat_drop),
    .stat_error (stat_error),
    .stat_entry (stat_entry),
    .outer_entry(outer_entry),
    .outer_valid(outer_valid),
    .outer_end  (outer_end),
    .outer_ready(outer_ready),
    .inner_entry(inner_entry),
    .inner_valid(inner_valid),
    .inner_end  (inner_end),
    .inner_ready(inner_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Settings
  string test_name = "jobs";
  real core_period_ns = 1.111;
  int stall_percent = 0;
  int gap_percent = 0;
  int outer_delay = 1;
  logic [31:0] random_state = 32'h2545_F491;

  // Blocks of both cases
  logic [263:0] lines [MaxLines];
  logic [255:0] beat_store [$];
  int case_blocks [2][8][$];

  // Fill sender
  int send_block [$];
  int send_flip [$];
  bit send_uncredited [$];
  int send_allow = 0;
  int send_next = 0;
  int sent_count = 0;
  bit sending = 1'b0;
  int send_beat = 0;
  int credits = 2;
  int first_beat_edge = -1;
  int last_beat_edge = 0;

  // Outer sender
  logic [308:0] outer_items [$];
  bit outer_item_end [$];
  int outer_next = 0;
  bit outer_grant_old = 1'b0;

  // Inner receiver
  logic [308:0] expected_entry [$];
  bit expected_end [$];
  int expected_job [$];
  int job_hold_block [$];
  bit job_seen [$];
  int inner_grants [$];
  bit inner_hold = 1'b0;
  int inner_transfers = 0;
  int jobs_done = 0;
  int jobs_started = 0;
  int end_edge = -1;

  // Plan staging
  logic [308:0] own_stage [$];
  logic [308:0] outer_stage [$];
  logic [308:0] decoded [$];
  int planned_jobs = 0;

  // Counts since the partition last entered reset
  int count_block = 0;
  int count_drop = 0;
  int count_error = 0;
  int count_entry = 0;
  int expect_block = 0;
  int expect_drop = 0;
  int expect_error = 0;
  int expect_entry = 0;

  int edge_count = 0;
  logic [7:0] reset_history = 8'd0;
  int leave_edge = 0;
  int quiet_cycles = 0;
  int errors = 0;

  // Clock, split into whole picoseconds
  initial begin
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.111;
    high_ps = int'(core_period_ns * 500.0);
    low_ps = int'(core_period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      core_clk = 1'b1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return percent > 0 && int'(next_random() % 100) < percent;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s (edge %0d, time %0t)", text, edge_count, $time);
    if (errors >= MaxErrors) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Case loading and block decoding

  task automatic load_case(int number, string path);
    int count;
    int open_first [8];
    for (int i = 0; i < MaxLines; i++) lines[i] = '1;
    $readmemh(path, lines);
    count = 0;
    while (count < MaxLines && lines[count][263:260] != 4'hF) count++;
    for (int t = 0; t < 8; t++) open_first[t] = -1;
    for (int i = 0; i < count; i++) begin
      int t = int'(lines[i][262:260]);
      if (open_first[t] < 0) open_first[t] = beat_store.size();
      beat_store.push_back(lines[i][255:0]);
      // Each run's beats are whole blocks in a row, so a block is its first beat's index
      if (lines[i][256]) begin
        case_blocks[number][t].push_back(open_first[t]);
        open_first[t] = -1;
      end
    end
    $display("case %s: %0d beats, %0d and %0d blocks on runs 0 and 1", path, count,
             case_blocks[number][0].size(), case_blocks[number][1].size());
  endtask

  function automatic int block_of(int number, int run, int index);
    return case_blocks[number][run][index];
  endfunction

  function automatic logic [7:0] block_byte(int block, int offset);
    return beat_store[block + offset / 32][8 * (offset % 32) +: 8];
  endfunction

  function automatic void decode_block(int block);
    logic [7:0] key [24];
    int data_end = int'(block_byte(block, BlockBytes - 7)) | int'(block_byte(block, BlockBytes - 6)) << 8;
    int offset = 0;
    for (int i = 0; i < 24; i++) key[i] = 8'd0;
    while (offset < data_end) begin
      int shared = int'(block_byte(block, offset));
      int suffix = int'(block_byte(block, offset + 1));
      int length = shared + suffix;
      logic [308:0] entry = '0;
      for (int i = 0; i < suffix; i++) key[shared + i] = block_byte(block, offset + 2 + i);
      for (int i = 0; i < length; i++) entry[308 - 8 * i -: 8] = key[i];
      entry[116:112] = 5'(length);
      for (int i = 0; i < 8; i++) entry[48 + 8 * i +: 8] = block_byte(block, offset + 2 + suffix + i);
      for (int i = 0; i < 6; i++) entry[8 * i +: 8] = block_byte(block, offset + 10 + suffix + i);
      decoded.push_back(entry);
      offset += 16 + suffix;
    end
  endfunction

  // Merge order word, with the sequence and type inverted
  function automatic logic [260:0] order_word(logic [308:0] entry);
    return {entry[308:112], ~entry[111:48]};
  endfunction

  // Planning

  function automatic int queue_block(int block, int flip = -1, bit uncredited = 1'b0);
    send_block.push_back(block);
    send_flip.push_back(flip);
    send_uncredited.push_back(uncredited);
    return send_block.size() - 1;
  endfunction

  function automatic void stage_own(int block);
    decoded.delete();
    decode_block(block);
    foreach (decoded[i]) own_stage.push_back(decoded[i]);
  endfunction

  function automatic void stage_outer(int block);
    decoded.delete();
    decode_block(block);
    foreach (decoded[i]) outer_stage.push_back(decoded[i]);
  endfunction

  // Merge the staged streams into the expected inner stream, outer first on a full tie
  function automatic void commit_job(bit own_error, bit outer_error, int hold_block = -1);
    int own_index = 0;
    int outer_index = 0;
    int job = planned_jobs;
    string note;
    while (own_index < own_stage.size() || outer_index < outer_stage.size()) begin
      bit take_outer = own_index == own_stage.size() ||
                       outer_index < outer_stage.size() &&
                       order_word(outer_stage[outer_index]) <= order_word(own_stage[own_index]);
      expected_entry.push_back(take_outer ? outer_stage[outer_index] : own_stage[own_index]);
      expected_end.push_back(1'b0);
      expected_job.push_back(job);
      if (take_outer) outer_index++;
      else own_index++;
    end
    expected_entry.push_back({308'd0, own_error | outer_error});
    expected_end.push_back(1'b1);
    expected_job.push_back(job);
    job_hold_block.push_back(hold_block);
    job_seen.push_back(1'b0);

    foreach (outer_stage[i]) begin
      outer_items.push_back(outer_stage[i]);
      outer_item_end.push_back(1'b0);
    end
    outer_items.push_back({308'd0, outer_error});
    outer_item_end.push_back(1'b1);

    note = "";
    if (own_error) note = ", own stream ends on a CRC error";
    else if (outer_error) note = ", outer marker has the error bit";
    $display("job %0d: planned with %0d own and %0d outer entries%s", job, own_stage.size(), outer_stage.size(), note);
    expect_entry += own_stage.size();
    own_stage.delete();
    outer_stage.delete();
    planned_jobs++;
  endfunction

  // Bench state that the partition's reset clears
  function automatic void clear_state();
    send_block.delete();
    send_flip.delete();
    send_uncredited.delete();
    send_allow = 0;
    send_next = 0;
    sent_count = 0;
    sending = 1'b0;
    credits = 2;
    outer_items.delete();
    outer_item_end.delete();
    outer_next = 0;
    outer_grant_old = 1'b0;
    expected_entry.delete();
    expected_end.delete();
    expected_job.delete();
    job_hold_block.delete();
    job_seen.delete();
    inner_grants.delete();
    inner_transfers = 0;
    jobs_done = 0;
    jobs_started = 0;
    planned_jobs = 0;
    count_block = 0;
    count_drop = 0;
    count_error = 0;
    count_entry = 0;
    expect_block = 0;
    expect_drop = 0;
    expect_error = 0;
    expect_entry = 0;
  endfunction

  // Port checks and stream models, all on the rising edge
  //
  // reset_history[k] holds rst_n as sampled k edges ago. The partition's registers are in reset at
  // an edge when rst_n was low two edges before it, so outputs seen now come from reset when bit 3 is clear.

  function automatic void check_reset_outputs();
    string high = "";
    if (fill_credit) high = {high, " fill_credit"};
    if (stat_block) high = {high, " stat_block"};
    if (stat_drop) high = {high, " stat_drop"};
    if (stat_error) high = {high, " stat_error"};
    if (stat_entry) high = {high, " stat_entry"};
    if (outer_ready) high = {high, " outer_ready"};
    if (inner_valid) high = {high, " inner_valid"};
    if (inner_end) high = {high, " inner_end"};
    if (high != "") fail($sformatf("partition in reset at edge %0d, but%s high after it", edge_count - 1, high));
  endfunction

  function automatic void count_outputs();
    if (stat_block) count_block++;
    if (stat_drop) count_drop++;
    if (stat_error) count_error++;
    if (stat_entry) count_entry++;
    if (fill_credit) begin
      credits++;
      if (credits > 2) fail("fill_credit pulse while the sender already holds two credits");
    end
  endfunction

  function automatic void receive_inner();
    int job;
    // Match the transfer with a ready cycle one or two cycles before
    while (inner_grants.size() > 0 && inner_grants[0] < edge_count - 2) void'(inner_grants.pop_front());
    if (inner_grants.size() == 0 || inner_grants[0] > edge_count - 1) begin
      fail("inner transfer without inner_ready one or two cycles before");
      return;
    end
    void'(inner_grants.pop_front());
    inner_transfers++;
    quiet_cycles = 0;

    if (expected_entry.size() == 0) begin
      fail($sformatf("unexpected inner transfer, end %0b, entry %h", inner_end, inner_entry));
      return;
    end
    job = expected_job[0];
    if (!job_seen[job]) begin
      job_seen[job] = 1'b1;
      if (job_hold_block[job] >= 0 && sent_count <= job_hold_block[job])
        fail($sformatf("job %0d: first transfer before the discard has ended", job));
    end
    if (inner_end != expected_end[0])
      fail($sformatf("job %0d: inner_end %0b, expected %0b", job, inner_end, expected_end[0]));
    else if (inner_entry != expected_entry[0])
      fail($sformatf("job %0d: inner_entry %h, expected %h", job, inner_entry, expected_entry[0]));
    if (expected_end[0]) begin
      jobs_done++;
      end_edge = edge_count - 1;
      $display("job %0d: end marker with error bit %0b at edge %0d", job, inner_entry[0], end_edge);
    end
    void'(expected_entry.pop_front());
    void'(expected_end.pop_front());
    void'(expected_job.pop_front());
  endfunction

  function automatic void drive_fill();
    int block;
    int flip;
    logic [255:0] data;

    // Offer junk while the partition is in reset, which it must not count
    if (!reset_history[1]) begin
      sending = 1'b0;
      credits = 2;
      fill_valid <= 1'b1;
      fill_data <= {8{next_random()}};
      fill_last <= 1'(next_random());
      return;
    end

    if (!sending && send_next < send_block.size() && send_next < send_allow &&
        (credits > 0 || send_uncredited[send_next]) && (first_beat_edge < 0 || !chance(gap_percent))) begin
      sending = 1'b1;
      send_beat = 0;
      if (send_uncredited[send_next]) begin
        expect_drop++;
      end else begin
        credits--;
        expect_block++;
        if (send_flip[send_next] >= 0) expect_error++;
      end
      if (first_beat_edge < 0) first_beat_edge = edge_count + 1;
    end else if (sending && send_beat > 0 && chance(gap_percent)) begin
      fill_valid <= 1'b0;
      return;
    end

    if (!sending) begin
      fill_valid <= 1'b0;
      return;
    end
    block = send_block[send_next];
    flip = send_flip[send_next];
    data = beat_store[block + send_beat];
    if (flip >= 0 && flip / 32 == send_beat) data[8 * (flip % 32) + 4] = !data[8 * (flip % 32) + 4];
    fill_valid <= 1'b1;
    fill_data <= data;
    fill_last <= send_beat == BlockBeats - 1;
    quiet_cycles = 0;
    last_beat_edge = edge_count;
    send_beat++;
    if (send_beat == BlockBeats) begin
      sending = 1'b0;
      send_next++;
      sent_count++;
    end
  endfunction

  // Send one or two cycles after each cycle with outer_ready high
  function automatic void drive_outer();
    bit grant_new = reset_history[3] && outer_ready;
    bit send = 1'b0;
    if (!reset_history[1]) begin
      outer_grant_old = 1'b0;
      outer_valid <= 1'b0;
      outer_end <= 1'b0;
      return;
    end
    if (outer_next < outer_items.size()) begin
      if (outer_grant_old) begin
        send = 1'b1;
        outer_grant_old = grant_new;
      end else if (grant_new) begin
        send = outer_delay == 1 || outer_delay == 0 && next_random() % 2 == 0;
        outer_grant_old = !send;
      end
    end else begin
      outer_grant_old = grant_new;
    end
    if (send) begin
      outer_valid <= 1'b1;
      outer_end <= outer_item_end[outer_next];
      outer_entry <= outer_items[outer_next];
      outer_next++;
    end else begin
      outer_valid <= 1'b0;
      outer_end <= 1'b0;
      outer_entry <= {next_random(), 277'd0};
    end
  endfunction

  always @(posedge core_clk) begin
    edge_count++;
    reset_history = {reset_history[6:0], rst_n};
    quiet_cycles++;

    if (reset_history[2] && inner_ready) inner_grants.push_back(edge_count);
    if (!reset_history[3]) begin
      if (edge_count > 3) check_reset_outputs();
    end else begin
      count_outputs();
      if (inner_valid) receive_inner();
    end

    // Clear bench state at the edge that puts the partition in reset
    if (!reset_history[2] && reset_history[3] && edge_count > 3) clear_state();

    drive_fill();
    drive_outer();
    inner_ready <= !inner_hold && !chance(stall_percent);

    if (quiet_cycles >= QuietLimit) begin
      $display("BENCH FAIL: no fill beat or inner transfer for %0d cycles, %0d of %0d jobs ended", QuietLimit,
               jobs_done, planned_jobs);
      $finish;
    end
  end

  // Sequencing, on the falling edge

  task automatic wait_edges(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_jobs(int count);
    while (jobs_done < count) @(negedge core_clk);
  endtask

  // Callers are at a falling edge, so job_start is sampled at the next rising edge
  task automatic start_job(bit enable, string note = "");
    job_start = 1'b1;
    run_enable = enable;
    $display("job %0d: job_start with run_enable %0b at edge %0d%s", jobs_started, enable, edge_count + 1, note);
    jobs_started++;
    @(negedge core_clk);
    job_start = 1'b0;
    run_enable = !enable;
  endtask

  task automatic reset_begin(string note);
    rst_n = 1'b0;
    $display("reset: rst_n falls after edge %0d, partition enters reset at edge %0d%s", edge_count, edge_count + 3,
             note);
    wait_edges(ResetHold);
  endtask

  // Release rst_n and return at the edge where the partition leaves reset
  task automatic reset_end();
    first_beat_edge = -1;
    rst_n = 1'b1;
    leave_edge = edge_count + 3;
    while (edge_count < leave_edge) @(negedge core_clk);
    $display("reset: partition leaves reset at edge %0d", leave_edge);
  endtask

  task automatic check_first_beat();
    wait_edges(1);
    if (first_beat_edge != leave_edge) fail($sformatf("bench offered the first block at edge %0d", first_beat_edge));
    else $display("fill: first beat of a block at the leave-reset edge");
  endtask

  task automatic wait_sent(int count);
    while (sent_count < count) @(negedge core_clk);
  endtask

  // Compare once the fill port has been idle for a while
  task automatic check_counts(string where);
    do wait_edges(1); while (sending || edge_count - last_beat_edge < 40);
    if (count_block != expect_block || count_drop != expect_drop || count_error != expect_error)
      fail($sformatf("%s: stat_block, stat_drop and stat_error pulsed %0d, %0d and %0d times, expected %0d, %0d and %0d",
                     where, count_block, count_drop, count_error, expect_block, expect_drop, expect_error));
    if (count_entry != expect_entry)
      fail($sformatf("%s: stat_entry pulsed %0d times, expected %0d", where, count_entry, expect_entry));
    $display("counts %s: %0d blocks, %0d dropped, %0d errors, %0d entries, %0d credits held", where, count_block,
             count_drop, count_error, count_entry, credits);
  endtask

  task automatic finish_run();
    wait_edges(40);
    if (expected_entry.size() != 0) fail($sformatf("%0d inner transfers still expected", expected_entry.size()));
    if (sending || send_next != send_block.size()) fail("fill blocks left unsent");
    if (credits != 2) fail($sformatf("sender holds %0d credits at the end", credits));
    check_counts("at the end");
    $display("bench: %0d inner transfers, %0d jobs checked", inner_transfers, jobs_done);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Jobs, from blocks buffered before a start to starts held through a discard

  task automatic test_jobs();
    int bad_block;
    int last_discard;
    int filter_drop = block_of(CaseFilter, 1, 3);

    // Two blocks fill both halves before the first start, and a third has no credit
    void'(queue_block(block_of(CaseMultijob, 1, 0)));
    void'(queue_block(block_of(CaseMultijob, 1, 1)));
    void'(queue_block(filter_drop, -1, 1'b1));
    void'(queue_block(block_of(CaseMultijob, 1, 2)));
    send_allow = 1 << 30;
    wait_edges(ResetHold);
    reset_end();
    check_first_beat();
    wait_sent(3);
    check_counts("before the first start");

    // Run job 0 on three blocks
    stage_own(block_of(CaseMultijob, 1, 0));
    stage_own(block_of(CaseMultijob, 1, 1));
    stage_own(block_of(CaseMultijob, 1, 2));
    stage_outer(block_of(CaseMultijob, 0, 0));
    stage_outer(block_of(CaseMultijob, 0, 1));
    start_job(1'b1);
    commit_job(1'b0, 1'b0);

    // Run job 1 with full ties, its outer stream right behind the end marker of job 0
    void'(queue_block(block_of(CaseFilter, 1, 0)));
    stage_own(block_of(CaseFilter, 1, 0));
    stage_outer(block_of(CaseFilter, 0, 0));
    commit_job(1'b0, 1'b0);
    wait_jobs(1);
    start_job(1'b1, ", the cycle after the last end marker");

    // Run job 2 disabled while the next block waits
    void'(queue_block(block_of(CaseMultijob, 1, 3)));
    stage_outer(block_of(CaseFilter, 0, 1));
    commit_job(1'b0, 1'b1);
    wait_jobs(2);
    wait_edges(next_random() % 8);
    start_job(1'b0);
    wait_jobs(3);
    check_counts("after the disabled job");

    // Fail the second block of job 3 after its start
    bad_block = queue_block(block_of(CaseMultijob, 1, 4), FlipByte);
    last_discard = queue_block(block_of(CaseMultijob, 1, 5));
    send_allow = bad_block;
    stage_own(block_of(CaseMultijob, 1, 3));
    for (int i = 2; i < 5; i++) stage_outer(block_of(CaseMultijob, 0, i));
    commit_job(1'b1, 1'b0);
    inner_hold = 1'b1;
    start_job(1'b1, ", inner_ready held low");
    wait_edges(10);
    send_allow = 1 << 30;
    while (count_error == 0) @(negedge core_clk);
    wait_edges(4);

    // Start job 4 while job 3 still holds its entries and error marker. The start must wait for the discard.
    void'(queue_block(block_of(CaseMultijob, 1, 6)));
    void'(queue_block(block_of(CaseMultijob, 1, 7)));
    stage_own(block_of(CaseMultijob, 1, 6));
    stage_own(block_of(CaseMultijob, 1, 7));
    stage_outer(block_of(CaseMultijob, 0, 5));
    commit_job(1'b0, 1'b0, last_discard);
    start_job(1'b1, ", stat_error seen, error marker not yet sent");
    wait_edges(16);
    inner_hold = 1'b0;
    wait_jobs(5);

    // Fail the first block of job 5 and hold back its flagged block
    bad_block = queue_block(block_of(CaseMultijob, 2, 0), FlipByte);
    void'(queue_block(block_of(CaseMultijob, 2, 1)));
    last_discard = queue_block(block_of(CaseMultijob, 2, 2));
    send_allow = last_discard;
    stage_outer(block_of(CaseFilter, 0, 2));
    commit_job(1'b1, 1'b0);
    wait_edges(next_random() % 8);
    start_job(1'b1);
    wait_jobs(6);

    // Start job 6 disabled during the discard
    stage_outer(block_of(CaseFilter, 0, 3));
    commit_job(1'b0, 1'b0, last_discard);
    start_job(1'b0, ", the discard waits for its flagged block");
    wait_edges(24);
    send_allow = 1 << 30;
    wait_jobs(7);

    // Run job 7 on the next block
    void'(queue_block(block_of(CaseMultijob, 1, 8)));
    stage_own(block_of(CaseMultijob, 1, 8));
    stage_outer(block_of(CaseMultijob, 0, 6));
    commit_job(1'b0, 1'b0);
    start_job(1'b1);
    wait_jobs(8);

    // Fail the flagged last block of job 8
    void'(queue_block(block_of(CaseMultijob, 1, 9), FlipByte));
    stage_outer(block_of(CaseMultijob, 0, 7));
    commit_job(1'b1, 1'b0);
    start_job(1'b1);
    wait_jobs(9);

    // Run job 9
    void'(queue_block(block_of(CaseMultijob, 1, 10)));
    stage_own(block_of(CaseMultijob, 1, 10));
    stage_outer(block_of(CaseMultijob, 0, 8));
    commit_job(1'b0, 1'b0);
    start_job(1'b1);
    wait_jobs(10);
    finish_run();
  endtask

  // Resets, one of them at the edge on which the partition would send an end marker

  task automatic disabled_job();
    void'(queue_block(block_of(CaseFilter, 1, 0)));
    send_allow = 1 << 30;
    reset_end();
    wait_edges(6);
    start_job(1'b0);
    commit_job(1'b0, 1'b0);
  endtask

  task automatic test_reset();
    int marker_offset;
    int fall_edge;

    // Measure the edge of the end marker of a disabled job after reset
    wait_edges(ResetHold);
    disabled_job();
    check_first_beat();
    wait_jobs(1);
    marker_offset = end_edge - leave_edge;
    $display("reset: end marker sent %0d edges after the partition left reset", marker_offset);

    // Repeat the job and enter reset one edge before, at and after the marker's edge
    for (int shift = -1; shift <= 1; shift++) begin
      reset_begin("");
      disabled_job();
      fall_edge = leave_edge + marker_offset + shift - 3;
      if (edge_count > fall_edge) begin
        $display("BENCH FAIL: the job takes too few cycles to place the reset");
        $finish;
      end
      while (edge_count < fall_edge) @(negedge core_clk);
      reset_begin($sformatf(", %0d from the end marker's edge", shift));
    end

    // Cut a job in mid-stream
    for (int i = 0; i < 3; i++) void'(queue_block(block_of(CaseMultijob, 1, i)));
    for (int i = 0; i < 3; i++) stage_own(block_of(CaseMultijob, 1, i));
    for (int i = 0; i < 2; i++) stage_outer(block_of(CaseMultijob, 0, i));
    send_allow = 1 << 30;
    reset_end();
    check_first_beat();
    start_job(1'b1);
    commit_job(1'b0, 1'b0);
    while (inner_transfers < 30) @(negedge core_clk);
    reset_begin(", 30 inner transfers into job 0");

    // Two clean jobs after the cut
    for (int i = 1; i < 3; i++) void'(queue_block(block_of(CaseFilter, 1, i)));
    send_allow = 1 << 30;
    reset_end();
    check_first_beat();
    start_job(1'b1);
    for (int i = 1; i < 3; i++) begin
      stage_own(block_of(CaseFilter, 1, i));
      stage_outer(block_of(CaseFilter, 0, i));
      commit_job(1'b0, 1'b0);
    end
    wait_jobs(1);
    start_job(1'b1);
    wait_jobs(2);
    finish_run();
  endtask

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545_F491 ^ seed;
      outer_delay = 0;
    end
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("outer_delay=%d", outer_delay));
    for (int i = 0; i < 8; i++) void'(next_random());
    $display("bench: test %s, core_clk %0.3f ns, inner_ready low in %0d%% of cycles, fill gaps %0d%%, outer_delay %0d",
             test_name, core_period_ns, stall_percent, gap_percent, outer_delay);

    load_case(CaseFilter, "tests/cases/filter.fill.hex");
    load_case(CaseMultijob, "tests/cases/multijob.fill.hex");

    case (test_name)
      "jobs": test_jobs();
      "reset": test_reset();
      default: begin
        $display("BENCH FAIL: no test %s", test_name);
        $finish;
      end
    endcase
  end

  // Stop a run that does not end
  initial begin
    #200us;
    $display("BENCH FAIL: time limit reached, %0d of %0d jobs ended", jobs_done, planned_jobs);
    $finish;
  end

endmodule
