// Fill stream sender
`timescale 1ns/1ps

module fill_sender (
  input  logic         clk,
  input  logic         rst_n,
  output logic [255:0] fill_tdata,
  output logic [2:0]   fill_tid,
  output logic         fill_tlast,
  output logic         fill_tvalid,
  input  logic         fill_tready,
  input  logic [5:0]   fill_credit
);
  localparam int MaxLines = 32768;
  localparam int MaxJobs = 64;
  localparam int BlockBeats = 128;

  logic [263:0] lines [MaxLines];
  int line_count = 0;
  logic [31:0] crc_table [256];

  // Blocks of each TID
  int tid_lines [8][$];
  int block_first [8][$];
  int block_length [8][$];
  bit block_good [8][$];
  bit block_final [8][$];
  bit block_held [8][$];

  // Settings from the top
  bit beat_interleave = 0;
  bit random_order = 0;
  int gap_percent = 0;
  bit hold = 0;
  logic [31:0] random_state = 32'h1234_5678;

  // Job plan
  int plan_next [6] = '{default: 0};
  int job_first_block [MaxJobs][6];
  int job_errors [MaxJobs];

  // Sender state
  int credits [6] = '{default: 2};
  int next_block [8] = '{default: 0};
  bit active [8] = '{default: 0};
  int active_block [8] = '{default: 0};
  int active_beat [8] = '{default: 0};
  bit active_uncredited [8] = '{default: 0};
  int port_tid = -1;
  int last_pick = 7;
  bit uncredited_request = 0;
  int uncredited_tid = 0;

  // Counts since the last core reset
  int blocks_accepted = 0;
  int blocks_uncredited = 0;
  int blocks_sent = 0;
  int credit_pulses = 0;
  int beats_sent = 0;
  int errors = 0;

  initial begin
    fill_tdata = '0;
    fill_tid = '0;
    fill_tlast = 1'b0;
    fill_tvalid = 1'b0;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Fill the CRC32C table once, because a bitwise loop inlined at every caller makes the bench slow to compile
  function automatic void fill_crc_table();
    for (int value = 0; value < 256; value++) begin
      logic [31:0] crc = value;
      for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
      crc_table[value] = crc;
    end
  endfunction

  function automatic logic [31:0] crc32c_byte(logic [31:0] crc, logic [7:0] data);
    return crc_table[crc[7:0] ^ data] ^ (crc >> 8);
  endfunction

  function automatic logic [255:0] block_beat(int tid, int block, int beat);
    return lines[tid_lines[tid][block_first[tid][block] + beat]][255:0];
  endfunction

  // Load the fill beats of a case and split them into blocks
  task automatic load(string path);
    logic [31:0] crc;
    int open_first [8];
    fill_crc_table();
    for (int i = 0; i < MaxLines; i++) lines[i] = '1;
    $readmemh(path, lines);
    line_count = 0;
    while (line_count < MaxLines && lines[line_count][263:260] != 4'hF) line_count++;

    for (int t = 0; t < 8; t++) begin
      tid_lines[t].delete();
      block_first[t].delete();
      block_length[t].delete();
      block_good[t].delete();
      block_final[t].delete();
      block_held[t].delete();
      open_first[t] = 0;
    end
    for (int i = 0; i < line_count; i++) begin
      int t = int'(lines[i][262:260]);
      tid_lines[t].push_back(i);
      if (lines[i][256]) begin
        block_first[t].push_back(open_first[t]);
        block_length[t].push_back(tid_lines[t].size() - open_first[t]);
        open_first[t] = tid_lines[t].size();
      end
    end
    for (int t = 0; t < 8; t++)
      if (open_first[t] < tid_lines[t].size()) begin
        block_first[t].push_back(open_first[t]);
        block_length[t].push_back(tid_lines[t].size() - open_first[t]);
      end

    // Check the CRC and trailer flag of each block
    for (int t = 0; t < 8; t++)
      for (int b = 0; b < block_first[t].size(); b++) begin
        logic [255:0] data;
        crc = 32'hFFFF_FFFF;
        for (int beat = 0; beat < block_length[t][b]; beat++) begin
          data = block_beat(t, b, beat);
          for (int i = 0; i < 32; i++) crc = crc32c_byte(crc, data[8*i +: 8]);
        end
        crc ^= 32'hFFFF_FFFF;
        block_good[t].push_back(block_length[t][b] == BlockBeats && crc == 32'h4867_4BC7);
        block_final[t].push_back(block_length[t][b] == BlockBeats && block_beat(t, b, BlockBeats - 1)[216]);
        block_held[t].push_back(0);
      end
    $display("fill: %0d beats loaded from %s", line_count, path);
    for (int t = 0; t < 8; t++)
      if (block_first[t].size() > 0) begin
        int bad = 0;
        foreach (block_good[t][b]) if (!block_good[t][b]) bad++;
        $display("fill: run %0d has %0d blocks, %0d with a bad CRC or length", t, block_first[t].size(), bad);
      end
  endtask

  // Break a block by a flipped bit, an early TLAST or a late TLAST
  function automatic void break_crc(int t, int b);
    lines[tid_lines[t][block_first[t][b] + 64]][0] ^= 1'b1;
    block_good[t][b] = 0;
  endfunction

  function automatic void end_early(int t, int b, int beats);
    lines[tid_lines[t][block_first[t][b] + beats - 1]][256] = 1'b1;
    block_length[t][b] = beats;
    block_good[t][b] = 0;
  endfunction

  function automatic void end_late(int t, int b, int extra);
    int position = block_first[t][b] + block_length[t][b];
    lines[tid_lines[t][position - 1]][256] = 1'b0;
    for (int i = 0; i < extra; i++) begin
      lines[line_count] = {1'b0, 3'(t), 3'd0, i == extra - 1, {8{next_random()}}};
      tid_lines[t].insert(position + i, line_count);
      line_count++;
    end
    for (int later = b + 1; later < block_first[t].size(); later++) block_first[t][later] += extra;
    block_length[t][b] += extra;
    block_good[t][b] = 0;
  endfunction

  // Add blocks for TIDs 6 and 7, which the design discards
  function automatic void add_discarded(int count);
    for (int k = 0; k < count; k++) begin
      int t = 6 + k % 2;
      int beats = 1 + int'(next_random() % 40);
      block_first[t].push_back(tid_lines[t].size());
      block_length[t].push_back(beats);
      block_good[t].push_back(0);
      block_final[t].push_back(0);
      block_held[t].push_back(0);
      for (int i = 0; i < beats; i++) begin
        lines[line_count] = {1'b0, 3'(t), 3'd0, i == beats - 1, {8{next_random()}}};
        tid_lines[t].push_back(line_count);
        line_count++;
      end
    end
  endfunction

  // Append an empty block with the last-block flag to run t, with bit 0 of its first beat flipped when bad
  function automatic void add_empty_block(int t, bit bad);
    logic [31:0] crc = 32'hFFFF_FFFF;
    block_first[t].push_back(tid_lines[t].size());
    block_length[t].push_back(BlockBeats);
    block_good[t].push_back(!bad);
    block_final[t].push_back(1);
    block_held[t].push_back(0);
    for (int beat = 0; beat < BlockBeats; beat++) begin
      logic [255:0] data = '0;
      bit last = beat == BlockBeats - 1;
      if (last) data[8*27 +: 8] = 8'h01;
      for (int i = 0; i < 32; i++) if (!(last && i >= 28)) crc = crc32c_byte(crc, data[8*i +: 8]);
      if (last) data[255:224] = crc ^ 32'hFFFF_FFFF;
      if (bad && beat == 0) data[0] = 1'b1;
      lines[line_count] = {1'b0, 3'(t), 3'd0, last, data};
      tid_lines[t].push_back(line_count);
      line_count++;
    end
  endfunction

  // Keep the last beat of a block back until the top releases it
  function automatic void hold_last_beat(int t, int b, bit on);
    block_held[t][b] = on;
  endfunction

  function automatic bit last_beat_held(int t);
    return active[t] && !active_uncredited[t] && block_held[t][active_block[t]] &&
           active_beat[t] == block_length[t][active_block[t]] - 1;
  endfunction

  function automatic void clear_plan();
    for (int r = 0; r < 6; r++) plan_next[r] = 0;
  endfunction

  // Assign the next blocks of each enabled run to a job
  function automatic void plan_job(int job, logic [5:0] enable);
    job_errors[job] = 0;
    for (int r = 0; r < 6; r++) begin
      bit bad = 0;
      job_first_block[job][r] = plan_next[r];
      if (enable[r])
        while (plan_next[r] < block_first[r].size()) begin
          int b = plan_next[r];
          plan_next[r]++;
          if (!block_good[r][b]) bad = 1;
          if (block_final[r][b]) break;
        end
      if (bad) job_errors[job]++;
    end
  endfunction

  // Return every run to the first block of a job while the core reset is low
  function automatic void rewind(int job);
    for (int r = 0; r < 6; r++) next_block[r] = job_first_block[job][r];
  endfunction

  function automatic int blocks_left();
    int left = 0;
    for (int t = 0; t < 8; t++) left += block_first[t].size() - next_block[t];
    return left;
  endfunction

  function automatic bit idle();
    for (int t = 0; t < 8; t++) if (active[t]) return 0;
    return 1;
  endfunction

  function automatic bit idle_but_held();
    for (int t = 0; t < 8; t++) if (active[t] && !last_beat_held(t)) return 0;
    return 1;
  endfunction

  function automatic bit can_start(int t);
    if (hold || active[t] || next_block[t] >= block_first[t].size()) return 0;
    return t > 5 || credits[t] > 0;
  endfunction

  // Choose the TID for the next beat, or -1
  function automatic int choose();
    int candidates [$];
    int pick;
    if (!beat_interleave && port_tid >= 0 && !last_beat_held(port_tid)) return port_tid;
    if (uncredited_request && !active[uncredited_tid]) return uncredited_tid;
    for (int step = 1; step <= 8; step++) begin
      int t = (last_pick + step) % 8;
      if (active[t] ? !last_beat_held(t) : can_start(t)) candidates.push_back(t);
    end
    if (candidates.size() == 0) return -1;
    if (!random_order) return candidates[0];
    pick = int'(next_random() % candidates.size());
    return candidates[pick];
  endfunction

  // Present the next beat of a TID, starting a block if none is open
  function automatic void present(int t);
    logic [263:0] word;
    if (!active[t]) begin
      active[t] = 1;
      active_beat[t] = 0;
      if (uncredited_request && t == uncredited_tid) begin
        active_uncredited[t] = 1;
        active_block[t] = 0;
        uncredited_request = 0;
      end else begin
        active_uncredited[t] = 0;
        active_block[t] = next_block[t];
        next_block[t]++;
        if (t < 6) credits[t]--;
      end
    end
    word = lines[tid_lines[t][block_first[t][active_block[t]] + active_beat[t]]];
    fill_tdata <= word[255:0];
    fill_tid <= 3'(t);
    fill_tlast <= word[256];
    fill_tvalid <= 1'b1;
    port_tid = t;
    last_pick = t;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_tvalid <= 1'b0;
      for (int r = 0; r < 6; r++) credits[r] = 2;

      // Resend a block cut by the reset from its first beat
      for (int t = 0; t < 8; t++) begin
        if (active[t] && !active_uncredited[t]) next_block[t] = active_block[t];
        active[t] = 0;
      end
      port_tid = -1;
      blocks_accepted = 0;
      blocks_uncredited = 0;
      credit_pulses = 0;
    end else begin
      // Take returned credits
      for (int r = 0; r < 6; r++)
        if (fill_credit[r]) begin
          credits[r]++;
          credit_pulses++;
          if (credits[r] > 2) begin
            errors++;
            $display("ERROR fill: credit pulse on run %0d while the sender already held 2 credits (time %0t)", r, $time);
            credits[r] = 2;
          end
        end

      // Retire the beat on the port
      if (fill_tvalid && fill_tready) begin
        automatic int t = port_tid;
        beats_sent++;
        active_beat[t]++;
        if (active_beat[t] == block_length[t][active_block[t]]) begin
          active[t] = 0;
          if (active_uncredited[t]) begin
            blocks_uncredited++;
            $display("fill: block without a credit sent to run %0d", t);
          end else begin
            blocks_sent++;
            if (t < 6) blocks_accepted++;
            if (blocks_sent % 16 == 0 || blocks_left() == 0 && idle())
              $display("fill: %0d blocks sent, %0d to go", blocks_sent, blocks_left());
          end
        end
        if (beat_interleave || !active[t]) port_tid = -1;
      end

      // Present the next beat unless one is waiting
      if (!(fill_tvalid && !fill_tready)) begin
        automatic int t = -1;
        if (gap_percent == 0 || int'(next_random() % 100) >= gap_percent) t = choose();
        if (t >= 0) present(t);
        else fill_tvalid <= 1'b0;
      end
    end
  end
endmodule
