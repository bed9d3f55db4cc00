// Control ring master and checker
`timescale 1ns/1ps

module ring_master (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);
  localparam int Tags = 1024;
  localparam int LeaveReset = 6;
  localparam int Outside = 6;
  localparam int MaxReports = 12;

  typedef struct packed {
    logic       frame;
    logic [7:0] data;
    int         tag;
    int         position;
    logic [1:0] action;
    logic       in_reset;
    logic       uncertain;
  } entered_t;

  localparam logic [1:0] Pass = 2'd0;
  localparam logic [1:0] Decrement = 2'd1;
  localparam logic [1:0] Replace = 2'd2;

  // Send queue
  logic [8:0] send_bytes [$];
  int send_tags [$];
  int ring_in_tag = -1;
  int drive_position = 0;
  bit hold = 0;
  bit idle_noise = 0;
  logic [31:0] random_state = 32'h0BAD_5EED;
  int packets = 0;

  // Results by tag
  bit done [Tags];
  realtime byte1_time [Tags];
  bit lost [Tags];
  logic [31:0] read_value [Tags];

  // Checker state
  entered_t history [2];
  int position = Outside;
  bit packet_read = 0;
  bit packet_target = 0;
  int since_release = 0;
  int lost_tag = -1;
  int bytes_checked = 0;
  int errors = 0;
  int reports = 0;

  initial begin
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
    for (int i = 0; i < 2; i++) history[i] = '{frame: 0, data: 0, tag: -1, position: Outside, action: Pass, in_reset: 1,
                                               uncertain: 1};
    for (int i = 0; i < Tags; i++) begin
      done[i] = 0;
      lost[i] = 0;
      read_value[i] = '0;
    end
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void report(string text);
    errors++;
    if (reports < MaxReports) $display("ERROR ring: %s (time %0t)", text, $time);
    else if (reports == MaxReports) $display("ERROR ring: further ring errors are counted only");
    reports++;
  endfunction

  // Queue a packet of up to six bytes and return its tag
  function automatic int send(bit write, logic [6:0] address, logic [7:0] hop, logic [31:0] data, int length = 6);
    logic [7:0] bytes [6];
    int tag = packets++;
    done[tag % Tags] = 0;
    lost[tag % Tags] = 0;
    read_value[tag % Tags] = '0;
    bytes[0] = {write, address};
    bytes[1] = hop;
    for (int i = 0; i < 4; i++) bytes[2 + i] = data[8*i +: 8];
    for (int i = 0; i < length; i++) begin
      send_bytes.push_back({i == 0, bytes[i]});
      send_tags.push_back(tag);
    end
    return tag;
  endfunction

  // Queue loose bytes outside any packet
  function automatic void send_idle(int count);
    for (int i = 0; i < count; i++) begin
      send_bytes.push_back({1'b0, 8'(next_random())});
      send_tags.push_back(-1);
    end
  endfunction

  // Wait until a packet has come back round
  task automatic finish(int tag, output logic [31:0] value, output bit was_lost);
    int limit = 40 + 2 * send_bytes.size();
    while (!done[tag % Tags] && limit > 0) begin
      @(negedge clk);
      if (rst_n) limit--;
    end
    if (!done[tag % Tags]) begin
      report($sformatf("packet %0d did not come back", tag));
      was_lost = 1;
    end else was_lost = lost[tag % Tags];
    value = read_value[tag % Tags];
  endtask

  task automatic write(logic [6:0] address, logic [31:0] data);
    logic [31:0] value;
    bit was_lost;
    finish(send(1, address, 8'd0, data), value, was_lost);
    if (was_lost) report($sformatf("write of %08x to register %02x was lost", data, address));
  endtask

  task automatic read(logic [6:0] address, output logic [31:0] value);
    bit was_lost;
    finish(send(0, address, 8'd0, next_random()), value, was_lost);
    if (was_lost) report($sformatf("read of register %02x was lost", address));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Drive queued bytes, or idle bytes between packets
  always @(posedge clk) begin
    if (!hold && send_bytes.size() > 0) begin
      drive_position = send_bytes[0][8] ? 0 : drive_position + 1;
      if (drive_position == 1 && send_tags[0] >= 0) byte1_time[send_tags[0] % Tags] = $realtime;
      {ring_in_frame, ring_in_data} <= send_bytes.pop_front();
      ring_in_tag <= send_tags.pop_front();
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= idle_noise ? 8'(next_random()) : 8'h00;
      ring_in_tag <= -1;
    end
  end

  // Check every byte two ring cycles after it entered
  always @(posedge clk) begin
    entered_t now;
    entered_t old;

    // Describe the byte entering now
    since_release = rst_n ? since_release + 1 : 0;
    now.frame = ring_in_frame;
    now.data = ring_in_data;
    now.tag = ring_in_tag;
    now.in_reset = !rst_n;
    now.uncertain = rst_n && since_release <= LeaveReset;
    now.action = Pass;
    if (!rst_n) position = Outside;
    else if (ring_in_frame) begin
      position = 0;
      packet_read = !ring_in_data[7];
    end else if (position < Outside) begin
      position++;
      if (position == 1) begin
        packet_target = ring_in_data == 8'h00;
        now.action = Decrement;
      end else if (position <= 5 && packet_read && packet_target) now.action = Replace;
    end
    now.position = position;
    if (!rst_n && ring_in_frame && ring_in_tag >= 0) begin
      lost[ring_in_tag % Tags] = 1;
      done[ring_in_tag % Tags] = 1;
    end
    if (position == Outside || !rst_n) now.tag = -1;

    // Check the byte leaving now
    old = history[1];
    if (!rst_n) begin
      if (ring_out_frame) report("ring_out_frame high during ring reset");
      if (old.tag >= 0 && !done[old.tag % Tags]) begin
        lost[old.tag % Tags] = 1;
        done[old.tag % Tags] = 1;
      end
    end else if (old.in_reset) begin
      if (ring_out_frame) report("frame bit out for a byte that entered during ring reset");
    end else if (old.tag >= 0 && (old.tag == lost_tag || done[old.tag % Tags] && lost[old.tag % Tags])) begin
      // Skip the rest of a lost packet
    end else if (old.uncertain && old.frame && !ring_out_frame) begin
      $display("ring: packet %0d entered while the node left reset and was not forwarded", old.tag);
      lost_tag = old.tag;
      lost[old.tag % Tags] = 1;
      done[old.tag % Tags] = 1;
    end else if (old.uncertain && old.tag < 0) begin
      if (ring_out_frame) report("frame bit out for a byte without one");
    end else begin
      logic [7:0] want;
      want = old.action == Decrement ? old.data - 8'd1 : old.data;
      bytes_checked++;
      if (ring_out_frame !== old.frame)
        report($sformatf("frame bit out is %0d, expected %0d two cycles after the byte %02x entered",
                         ring_out_frame, old.frame, old.data));
      else if (old.action != Replace && ring_out_data !== want) begin
        if (old.tag >= 0)
          report($sformatf("byte %0d of packet %0d is %02x, expected %02x", old.position, old.tag, ring_out_data, want));
        else report($sformatf("byte outside a packet is %02x, expected %02x", ring_out_data, want));
      end
      if (old.position >= 2 && old.position <= 5 && old.tag >= 0)
        read_value[old.tag % Tags][8*(old.position - 2) +: 8] = ring_out_data;
      if (old.position == 5 && old.tag >= 0) done[old.tag % Tags] = 1;
    end

    history[1] = history[0];
    history[0] = now;
  end
endmodule
