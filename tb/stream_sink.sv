// Output stream sink
`timescale 1ns/1ps

module stream_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] out_tdata,
  input  logic [31:0]  out_tkeep,
  input  logic         out_tlast,
  input  logic [1:0]   out_tuser,
  input  logic         out_tvalid,
  output logic         out_tready
);
  localparam int MaxBeats = 32768;
  localparam int MaxReports = 12;

  // Case beats and expected sequence
  logic [263:0] file_beats [MaxBeats];
  int file_count = 0;
  logic [263:0] expected [MaxBeats];
  int expected_job [MaxBeats];
  int expected_index [MaxBeats];
  int expected_count = 0;
  longint beat_cycle [MaxBeats];

  // Settings from the top
  int stall_percent = 0;
  int hold_beat = -1;
  logic [31:0] random_state = 32'h8765_4321;

  longint cycle = 0;
  int next_beat = 0;
  int packet_first = 0;
  int beats_checked = 0;
  int jobs_seen = 0;
  int stall_cycles = 0;
  int errors = 0;
  int reports = 0;
  bit waiting = 0;
  logic [290:0] waiting_payload = '0;

  initial out_tready = 1'b0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic load(string path);
    for (int i = 0; i < MaxBeats; i++) file_beats[i] = '1;
    $readmemh(path, file_beats);
    file_count = 0;
    while (file_count < MaxBeats && file_beats[file_count][263:260] != 4'hF) file_count++;
    $display("output: %0d expected beats loaded from %s", file_count, path);
  endtask

  // Append beats of the case file to the expected sequence
  function automatic void expect_file(int first, int count, int job);
    for (int i = 0; i < count; i++) expect_word(file_beats[first + i], job, i);
  endfunction

  function automatic void expect_word(logic [263:0] word, int job, int index);
    expected[expected_count] = word;
    expected_job[expected_count] = job;
    expected_index[expected_count] = index;
    expected_count++;
  endfunction

  // Restart the comparison at an expected beat while the core reset is low
  function automatic void rewind(int beat);
    next_beat = beat;
    packet_first = beat;
  endfunction

  function automatic void report(string text);
    errors++;
    if (reports < MaxReports) $display("ERROR output: %s (time %0t)", text, $time);
    else if (reports == MaxReports) $display("ERROR output: further output errors are counted only");
    reports++;
  endfunction

  // Compare one transferred beat with the expected one
  function automatic void compare(logic [263:0] want);
    string where;
    int differ = 0;
    int first_byte = -1;
    where = $sformatf("beat %0d (job %0d, beat %0d of the job)", next_beat, expected_job[next_beat],
                      expected_index[next_beat]);
    if (out_tlast !== want[256])
      report($sformatf("%s: TLAST is %0d, expected %0d", where, out_tlast, want[256]));
    if (out_tuser !== want[261:260])
      report($sformatf("%s: TUSER is %0d, expected %0d", where, out_tuser, want[261:260]));
    for (int i = 0; i < 32; i++)
      if (out_tdata[8*i +: 8] !== want[8*i +: 8]) begin
        differ++;
        if (first_byte < 0) first_byte = i;
      end
    if (differ > 0) begin
      report($sformatf("%s: %0d data bytes differ, first byte %0d is %02x, expected %02x", where, differ,
                       first_byte, out_tdata[8*first_byte +: 8], want[8*first_byte +: 8]));
      if (reports <= 3) $display("  got      %064x\n  expected %064x", out_tdata, want[255:0]);
    end
  endfunction

  always @(posedge clk) cycle++;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tready <= 1'b0;
      waiting = 0;
      if (next_beat != packet_first) begin
        $display("output: packet cut short by a core reset after %0d beats, dropped", next_beat - packet_first);
        next_beat = packet_first;
      end
    end else begin
      // Check the AXI4-Stream rules
      if (waiting && !out_tvalid)
        report("out_tvalid fell before the beat was taken");
      if (out_tvalid && out_tkeep !== '1)
        report($sformatf("out_tkeep is %08x, expected all ones", out_tkeep));
      if (waiting && out_tvalid && {out_tdata, out_tkeep, out_tlast, out_tuser} !== waiting_payload)
        report("payload changed while out_tvalid was high and out_tready low");

      // Compare a transferred beat
      if (out_tvalid && out_tready) begin
        if (next_beat >= expected_count) begin
          report($sformatf("unexpected beat after the %0d expected ones, TLAST %0d TUSER %0d", expected_count,
                           out_tlast, out_tuser));
        end else begin
          compare(expected[next_beat]);
          beat_cycle[next_beat] = cycle;
          next_beat++;
          if (out_tlast) packet_first = next_beat;
          if (out_tlast && out_tuser[0]) begin
            jobs_seen++;
            $display("output: job %0d complete at beat %0d", expected_job[next_beat - 1], next_beat);
          end
        end
        beats_checked++;
        if (beats_checked % 1000 == 0) $display("output: %0d beats checked", beats_checked);
        waiting = 0;
      end else begin
        waiting = out_tvalid;
        waiting_payload = {out_tdata, out_tkeep, out_tlast, out_tuser};
      end

      // Keep a chosen beat waiting at the port until the top clears hold_beat
      if (next_beat == hold_beat) out_tready <= 1'b0;
      else if (stall_percent > 0 && int'(next_random() % 100) < stall_percent) begin
        out_tready <= 1'b0;
        stall_cycles++;
      end else out_tready <= 1'b1;
    end
  end
endmodule
