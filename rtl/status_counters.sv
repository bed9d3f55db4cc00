// Status counters

module status_counters (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    input  logic [5:0]       stat_block,
    input  logic [5:0]       stat_drop,
    input  logic [5:0]       stat_error,
    input  logic [5:0]       stat_entry,
    input  logic             entry_dropped,
    input  logic             entry_written,
    input  logic             block_written,
    input  logic             job_done,
    input  logic             busy,
    input  logic             last_job_error,

    input  logic             copy_request,
    output logic             copy_acknowledge,
    output logic [7:0][31:0] held_counters,
    output logic             held_busy,
    output logic             held_last_job_error
);

    localparam int BLOCKS_IN = 0;
    localparam int BLOCKS_DROPPED = 1;
    localparam int CRC_ERRORS = 2;
    localparam int ENTRIES_IN = 3;
    localparam int ENTRIES_DROPPED = 4;
    localparam int ENTRIES_OUT = 5;
    localparam int BLOCKS_OUT = 6;
    localparam int JOBS_DONE = 7;

    logic [5:0]       block_pulse;
    logic [5:0]       drop_pulse;
    logic [5:0]       error_pulse;
    logic [5:0]       entry_pulse;
    logic             dropped_pulse;
    logic             written_pulse;
    logic             block_written_pulse;
    logic             job_done_pulse;
    logic [7:0][2:0]  pulse_count;
    logic [7:0][2:0]  increment;
    logic [7:0][31:0] counter;
    logic [7:0]       counter_clk;
    logic             request_sync;
    logic             hold;
    logic             hold_clk;
    logic [2:0]       busy_delay;
    logic [2:0]       error_delay;

    // Register the event pulses
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            block_pulse <= '0;
            drop_pulse <= '0;
            error_pulse <= '0;
            entry_pulse <= '0;
            dropped_pulse <= 1'b0;
            written_pulse <= 1'b0;
            block_written_pulse <= 1'b0;
            job_done_pulse <= 1'b0;
        end else begin
            block_pulse <= stat_block;
            drop_pulse <= stat_drop;
            error_pulse <= stat_error;
            entry_pulse <= stat_entry;
            dropped_pulse <= entry_dropped;
            written_pulse <= entry_written;
            block_written_pulse <= block_written;
            job_done_pulse <= job_done;
        end
    end

    // Count the pulses of each cycle, one stage ahead of the adders
    always_comb begin
        pulse_count = '0;
        for (int r = 0; r < 6; r++) begin
            pulse_count[BLOCKS_IN] = pulse_count[BLOCKS_IN] + 3'(block_pulse[r]);
            pulse_count[BLOCKS_DROPPED] = pulse_count[BLOCKS_DROPPED] + 3'(drop_pulse[r]);
            pulse_count[CRC_ERRORS] = pulse_count[CRC_ERRORS] + 3'(error_pulse[r]);
            pulse_count[ENTRIES_IN] = pulse_count[ENTRIES_IN] + 3'(entry_pulse[r]);
        end
        pulse_count[ENTRIES_DROPPED] = 3'(dropped_pulse);
        pulse_count[ENTRIES_OUT] = 3'(written_pulse);
        pulse_count[BLOCKS_OUT] = 3'(block_written_pulse);
        pulse_count[JOBS_DONE] = 3'(job_done_pulse);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            increment <= '0;
        end else begin
            increment <= pulse_count;
        end
    end

    for (genvar c = 0; c < 8; c++) begin : g_counter
        clock_gate u_counter_gate (
            .clk         (clk),
            .enable      ((increment[c] != 3'd0) || !rst_n),
            .test_enable (test_enable),
            .gated_clk   (counter_clk[c])
        );

        logic [31:0] count;

        always_ff @(posedge counter_clk[c]) begin
            if (!rst_n) begin
                count <= '0;
            end else begin
                count <= count + 32'(increment[c]);
            end
        end

        assign counter[c] = count;
    end

    // Copy for the ring node
    bit_synchronizer u_request_sync (
        .clk      (clk),
        .data_in  (copy_request),
        .data_out (request_sync)
    );

    // The acknowledge follows the request. In reset it only clears, and only
    // once the request has fallen, so a core reset can neither reopen the
    // copy while the ring node may be capturing it nor acknowledge a copy
    // that was not loaded.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            copy_acknowledge <= request_sync;
        end else if (!request_sync) begin
            copy_acknowledge <= 1'b0;
        end
    end

    assign hold = request_sync && !copy_acknowledge && rst_n;

    // Delay BUSY and the error flag as far as the counts
    // A job end reaches JOBS_DONE three cycles after busy falls. The copied
    // BUSY stays 1 until the delayed flag has fallen too, so a copy that shows
    // BUSY 0 holds the count and the error flag of the job that ended, and a
    // copy taken just after a start still shows BUSY 1.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy_delay <= '0;
            error_delay <= '0;
        end else begin
            busy_delay <= {busy_delay[1:0], busy};
            error_delay <= {error_delay[1:0], last_job_error};
        end
    end

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        held_counters <= counter;
        held_busy <= busy || (busy_delay != '0);
        held_last_job_error <= error_delay[2];
    end

endmodule
