// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;
`ifdef NANCY_CMU
  localparam int Chains = 9;
`else
  localparam int Chains = 4;
`endif
  localparam int MaxCycles = 65536;
  localparam realtime HalfPeriod = 5ns;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  int cycles = 0;
  int length [Chains];
  bit invert [Chains];
  bit pattern [Chains][MaxCycles];
  logic [31:0] state [Chains];
  int compared [Chains];
  int first_error [Chains];
  logic got [Chains];
  bit want [Chains];

`ifdef NANCY_CMU
  nancy_cmu dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .ring_clk      (clk),
    .ring_rst_n    (1'b1),
    .fill_tdata    (256'd0),
    .fill_tid      (3'd0),
    .fill_tlast    (1'b0),
    .fill_tvalid   (1'b0),
    .fill_tready   (),
    .fill_credit   (),
    .out_tdata     (),
    .out_tkeep     (),
    .out_tlast     (),
    .out_tuser     (),
    .out_tvalid    (),
    .out_tready    (1'b1),
    .ring_in_data  (8'd0),
    .ring_in_frame (1'b0),
    .ring_out_data (),
    .ring_out_frame(),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  run_reader dut (
    .core_clk    (clk),
    .rst_n       (1'b1),
    .fill_data   (256'd0),
    .fill_last   (1'b0),
    .fill_valid  (1'b0),
    .fill_credit (),
    .job_start   (1'b0),
    .run_enable  (1'b0),
    .stat_block  (),
    .stat_drop   (),
    .stat_error  (),
    .stat_entry  (),
    .outer_entry (309'd0),
    .outer_valid (1'b0),
    .outer_end   (1'b0),
    .outer_ready (),
    .inner_entry (),
    .inner_valid (),
    .inner_end   (),
    .inner_ready (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  int errors = 0;
  int longest = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MaxCycles) begin
      $display("SCAN FAIL: +cycles=N is missing or above %0d", MaxCycles);
      $finish;
    end
    for (int k = 0; k < Chains; k++) begin
      int count;
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), count) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), value)) begin
        $display("SCAN FAIL: +length%0d and +invert%0d are needed", k, k);
        $finish;
      end
      length[k] = count;
      invert[k] = value[0];
      if (length[k] > longest) longest = length[k];
      state[k] = 32'h9E37_79B9 ^ (32'(k + 1) * 32'h0101_0101);
      compared[k] = 0;
      first_error[k] = -1;
    end
    if (cycles < longest + 16) begin
      $display("SCAN FAIL: %0d cycles do not cover the longest chain of %0d flops", cycles, longest);
      $finish;
    end
    $display("scan: shifting %0d cycles through %0d chains, longest %0d flops", cycles, Chains, longest);

    // Shift, with scan_in set at the falling edge and scan_out read before the next one
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < Chains; k++) begin
        pattern[k][t] = next_bit(k);
        scan_in[k] = pattern[k][t];
      end
      #(HalfPeriod);
      clk = 1'b1;
      #(HalfPeriod);
      clk = 1'b0;

      // After edge t the last flop holds the bit that entered at edge t - length + 1
      for (int k = 0; k < Chains; k++) begin
        if (t >= length[k] - 1) begin
          got[k] = scan_out[k];
          want[k] = pattern[k][t - length[k] + 1] ^ invert[k];
          compared[k]++;
          if (got[k] !== 1'(want[k]) && first_error[k] < 0) begin
            first_error[k] = t;
            $display("scan: chain %0d: scan_out is %b after edge %0d, expected %b", k, got[k], t, want[k]);
          end
        end
      end
      if ((t + 1) % 1000 == 0) $display("scan: %0d of %0d cycles shifted", t + 1, cycles);
    end

    for (int k = 0; k < Chains; k++) begin
      if (first_error[k] >= 0) begin
        errors++;
        $display("CHAIN %0d length %0d invert %0d FAIL first wrong bit after edge %0d of %0d compared", k, length[k],
                 invert[k], first_error[k], compared[k]);
      end else
        $display("CHAIN %0d length %0d invert %0d PASS %0d bits compared", k, length[k], invert[k], compared[k]);
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d chains", errors);
    $finish;
  end
endmodule
