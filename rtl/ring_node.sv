// Control ring node

module ring_node (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    input  logic [7:0]       ring_in_data,
    input  logic             ring_in_frame,
    output logic [7:0]       ring_out_data,
    output logic             ring_out_frame_register,

    input  logic             core_reset_n,
    input  logic             handover_enable,
    input  logic             start_request,
    output logic             start_acknowledge,
    output logic [55:0]      held_snapshot,
    output logic             held_bottommost,
    output logic [5:0]       held_run_enable,
    output logic [7:0]       held_block_size,

    output logic             copy_request,
    input  logic             copy_acknowledge,
    input  logic [7:0][31:0] held_counters,
    input  logic             held_busy,
    input  logic             held_last_job_error
);

    localparam logic [31:0] IDENTIFICATION = 32'h434D_5501;

    logic [7:0]       in_data;
    logic             in_frame;
    logic [2:0]       byte_index;
    logic             in_packet;
    logic [2:0]       last_index;
    logic             last_in_packet;
    logic             write_command;
    logic [6:0]       address;
    logic             target;
    logic [31:0]      read_value;
    logic             read_clk;
    logic [31:0]      register_value;
    logic [23:0]      write_data;
    logic             write_data_clk;
    logic [31:0]      write_word;
    logic             write_strobe;
    logic [7:0]       out_byte;

    logic [31:0]      snapshot_low;
    logic [23:0]      snapshot_high;
    logic             bottommost;
    logic [5:0]       run_enable;
    logic [7:0]       block_size;
    logic             start_pending;
    logic             last_job_error;
    logic             config_error;
    logic             block_size_legal;
    logic             set_start;
    logic             write_snapshot_low;
    logic             write_snapshot_high;
    logic             write_config;
    logic             write_status;
    logic             snapshot_low_clk;
    logic             snapshot_high_clk;
    logic             config_clk;

    logic             start_request_sync;
    logic             start_copy;
    logic             held_clk;
    logic             copy_acknowledge_sync;
    logic             copy_capture;
    logic             copy_clk;
    logic [7:0][31:0] counter;
    logic             busy;
    logic             busy_hold;
    logic             handoff_done;
    logic             fresh_request;

    // Port input register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_data <= '0;
            in_frame <= 1'b0;
        end else begin
            in_data <= ring_in_data;
            in_frame <= ring_in_frame;
        end
    end

    // Position within the packet
    always_comb begin
        if (in_frame) begin
            byte_index = 3'd0;
            in_packet = 1'b1;
        end else begin
            byte_index = last_index + 3'd1;
            in_packet = last_in_packet && (last_index != 3'd5);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_index <= '0;
            last_in_packet <= 1'b0;
            write_command <= 1'b0;
            address <= '0;
            target <= 1'b0;
        end else begin
            last_index <= byte_index;
            last_in_packet <= in_packet;
            if (in_packet && byte_index == 3'd0) begin
                write_command <= in_data[7];
                address <= in_data[6:0];
            end
            if (in_packet && byte_index == 3'd1) begin
                target <= (in_data == 8'd0);
            end
        end
    end

    // Register read
    always_comb begin
        register_value = '0;
        case (address)
            7'h00: register_value = IDENTIFICATION;
            7'h01: register_value[0] = start_pending;
            7'h02: register_value = snapshot_low;
            7'h03: register_value[23:0] = snapshot_high;
            7'h04: register_value = {8'd0, block_size, 2'd0, run_enable, 7'd0, bottommost};
            7'h05: register_value[2:0] = {config_error, last_job_error, busy || busy_hold};
            7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0D, 7'h0E, 7'h0F: register_value = counter[address[2:0]];
            default: register_value = '0;
        endcase
    end

    // Take the value while byte 1 is in the input register
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (in_packet && byte_index == 3'd1),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_value <= register_value;
    end

    // Collect the write data bytes
    clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (in_packet && byte_index >= 3'd2),
        .test_enable (test_enable),
        .gated_clk   (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
        write_data <= {in_data, write_data[23:8]};
    end

    // Forward the byte
    always_comb begin
        out_byte = in_data;
        if (in_packet && byte_index == 3'd1) begin
            out_byte = in_data - 8'd1;
        end else if (in_packet && byte_index >= 3'd2 && target && !write_command) begin
            out_byte = read_value[8*(byte_index-3'd2) +: 8];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_out_data <= '0;
            ring_out_frame_register <= 1'b0;
        end else begin
            ring_out_data <= out_byte;
            ring_out_frame_register <= in_frame;
        end
    end

    // Register write on byte 5
    assign write_word = {in_data, write_data};
    assign write_strobe = in_packet && byte_index == 3'd5 && target && write_command;
    assign block_size_legal = (write_word[23:16] >= 8'd16) && (write_word[23:16] <= 8'd128);
    assign set_start = write_strobe && address == 7'h01 && write_word[0];
    assign write_snapshot_low = write_strobe && address == 7'h02;
    assign write_snapshot_high = write_strobe && address == 7'h03;
    assign write_config = write_strobe && address == 7'h04;
    assign write_status = write_strobe && address == 7'h05;

    clock_gate u_snapshot_low_gate (
        .clk         (clk),
        .enable      (write_snapshot_low || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (snapshot_low_clk)
    );

    always_ff @(posedge snapshot_low_clk) begin
        if (!rst_n) begin
            snapshot_low <= 32'hFFFF_FFFF;
        end else begin
            snapshot_low <= write_word;
        end
    end

    clock_gate u_snapshot_high_gate (
        .clk         (clk),
        .enable      (write_snapshot_high || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (snapshot_high_clk)
    );

    always_ff @(posedge snapshot_high_clk) begin
        if (!rst_n) begin
            snapshot_high <= 24'hFF_FFFF;
        end else begin
            snapshot_high <= write_word[23:0];
        end
    end

    // An illegal block size leaves that field as it was
    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (write_config || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (!rst_n) begin
            bottommost <= 1'b0;
            run_enable <= 6'h3F;
            block_size <= 8'd128;
        end else begin
            bottommost <= write_word[0];
            run_enable <= write_word[13:8];
            if (block_size_legal) begin
                block_size <= write_word[23:16];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            config_error <= 1'b0;
        end else if (write_config && !block_size_legal) begin
            config_error <= 1'b1;
        end else if (write_status && write_word[2]) begin
            config_error <= 1'b0;
        end
    end

    // Start handshake
    bit_synchronizer u_start_request_sync (
        .clk      (clk),
        .data_in  (start_request),
        .data_out (start_request_sync)
    );

    // A reset that meets a handover at a ring edge may or may not stop it
    assign start_copy = start_request_sync && start_pending && !start_acknowledge && handover_enable;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_pending <= 1'b0;
        end else if (start_copy) begin
            start_pending <= 1'b0;
        end else if (set_start) begin
            start_pending <= 1'b1;
        end
    end

    // The acknowledge follows the request and takes no ring reset, so a ring
    // reset cannot withdraw a start that has been handed over before the core
    // saw it. A core reset clears it, because the core discards a start handed
    // over before its reset, and without this clear the acknowledge and the
    // core's request would hold each other unknown after power-up.
    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            start_acknowledge <= 1'b0;
        end else if (start_copy) begin
            start_acknowledge <= 1'b1;
        end else if (!start_request_sync) begin
            start_acknowledge <= 1'b0;
        end
    end

    // The held configuration has no reset, so a ring reset during the
    // handshake cannot change what the core is about to capture. It follows
    // the registers until the handover and then holds while the acknowledge is
    // high. Its clock gate is therefore never enabled by the reset gating of
    // the handover, which is asynchronous.
    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (!start_acknowledge),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_snapshot <= {snapshot_high, snapshot_low};
        held_bottommost <= bottommost;
        held_run_enable <= run_enable;
        held_block_size <= block_size;
    end

    // Status copy handshake
    bit_synchronizer u_copy_acknowledge_sync (
        .clk      (clk),
        .data_in  (copy_acknowledge),
        .data_out (copy_acknowledge_sync)
    );

    assign copy_capture = copy_request && copy_acknowledge_sync;

    // Hold the request at 0 while the core is in reset
    // The core's acknowledge clears only in reset and only once the request
    // has fallen, so without this the two would hold each other unknown
    // after power-up when the ring leaves reset first.
    always_ff @(posedge clk) begin
        if (!rst_n || !core_reset_n) begin
            copy_request <= 1'b0;
        end else if (copy_capture) begin
            copy_request <= 1'b0;
        end else if (!copy_acknowledge_sync) begin
            copy_request <= 1'b1;
        end
    end

    clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (copy_capture || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        if (!rst_n) begin
            counter <= '0;
            busy <= 1'b0;
        end else begin
            counter <= held_counters;
            busy <= held_busy;
        end
    end

    // The copied BUSY lags a start by one copy round, so BUSY is held from
    // the handoff until a copy requested after the handoff has arrived.
    // A core reset also ends the handoff, because it clears the acknowledge
    // before the ring may have seen the core's request fall.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy_hold <= 1'b0;
            handoff_done <= 1'b0;
            fresh_request <= 1'b0;
        end else if (start_copy) begin
            busy_hold <= 1'b1;
            handoff_done <= 1'b0;
            fresh_request <= 1'b0;
        end else if (fresh_request && copy_capture) begin
            busy_hold <= 1'b0;
            handoff_done <= 1'b0;
            fresh_request <= 1'b0;
        end else begin
            if ((start_acknowledge && !start_request_sync) || !core_reset_n) begin
                handoff_done <= 1'b1;
            end
            if (handoff_done && !copy_request && !copy_acknowledge_sync) begin
                fresh_request <= 1'b1;
            end
        end
    end

    // A change of the job count marks a job end, which sets LAST_JOB_ERROR
    // again. Firmware clears the ring copy only.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_job_error <= 1'b0;
        end else if (copy_capture && held_counters[7] != counter[7]) begin
            last_job_error <= held_last_job_error;
        end else if (write_status && write_word[1]) begin
            last_job_error <= 1'b0;
        end
    end

endmodule
