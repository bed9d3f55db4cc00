// Stream hop receiver buffer
module stream_buffer (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_enable,
    input  logic          pin_valid,
    input  logic          pin_end,
    input  logic [308:0]  pin_entry,
    output logic          pin_ready,
    output logic          head_valid,
    output logic          head_end,
    output logic [308:0]  head_entry,
    output logic [308:48] head_candidate,
    input  logic          head_pop
);

    // Five registers stand in the loop from a pop to the refilled head
    localparam int DEPTH = 5;
    localparam int SPARE = DEPTH - 2;
    localparam int POINTER_BITS = SPARE > 2 ? 2 : 1;

    logic         in_valid;
    logic         in_end;
    logic [308:0] in_entry;
    logic         accept;
    logic [2:0]   count;
    logic         ready_1;
    logic         ready_2;
    logic [3:0]   committed;
    logic         head_clk;
    logic         load_end;
    logic [308:0] load_entry;
    logic         next_valid;
    logic         next_end;
    logic [308:0] next_entry;
    logic         next_clk;
    logic         spare_any;
    logic         spare_end;
    logic [308:0] spare_entry;

    // Input register
    // It loads on every cycle and is read only under in_valid. A clock gate
    // here would take its enable straight from the pin, and the gate's early
    // clock leaves that path less than the port budget.
    always_ff @(posedge clk) begin
        in_end <= pin_end;
        in_entry <= pin_entry;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= pin_valid;
        end
    end

    // The ready rule guarantees room for every transfer
    assign accept = in_valid;

    // Count the entries held and every transfer still allowed to arrive. Each ready of the last
    // three cycles can bring a transfer that has not reached the input register yet.
    assign committed = 4'(count) + 4'(in_valid) + 4'(pin_ready) + 4'(ready_1) + 4'(ready_2);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 3'd0;
            pin_ready <= 1'b0;
            ready_1 <= 1'b0;
            ready_2 <= 1'b0;
        end else begin
            count <= count + 3'(in_valid) - 3'(head_pop);
            pin_ready <= head_pop ? (committed <= 4'(DEPTH)) : (committed < 4'(DEPTH));
            ready_1 <= pin_ready;
            ready_2 <= ready_1;
        end
    end

    // Head register, reloaded from the next register or the input
    assign load_end = next_valid ? next_end : in_end;
    assign load_entry = next_valid ? next_entry : in_entry;
    assign head_candidate = load_entry[308:48];

    clock_gate u_head_gate (
        .clk        (clk),
        .enable     (head_pop | (~head_valid & in_valid)),
        .test_enable(test_enable),
        .gated_clk  (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_end <= load_end;
        head_entry <= load_entry;
    end

    // Next register, reloaded from the spare entries or the input
    clock_gate u_next_gate (
        .clk        (clk),
        .enable     (head_pop | (~next_valid & in_valid)),
        .test_enable(test_enable),
        .gated_clk  (next_clk)
    );

    always_ff @(posedge next_clk) begin
        if (spare_any) begin
            next_end <= spare_end;
            next_entry <= spare_entry;
        end else begin
            next_end <= in_end;
            next_entry <= in_entry;
        end
    end

    // Valid flags
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            head_valid <= (head_valid & ~head_pop) | next_valid | accept;
            if (head_pop) begin
                next_valid <= spare_any | (next_valid & accept);
            end else begin
                next_valid <= next_valid | (head_valid & accept);
            end
        end
    end

    if (SPARE > 0) begin : g_spare
        logic [POINTER_BITS-1:0] write_pointer;
        logic [POINTER_BITS-1:0] read_pointer;
        logic                    spare_push;
        logic                    spare_pop;
        logic [2:0]              spare_count;
        logic                    slot_end [SPARE];
        logic [308:0]            slot_entry [SPARE];

        // Spare entries take the input only behind a valid next register
        assign spare_push = accept & next_valid & (~head_pop | spare_any);
        assign spare_pop = head_pop & next_valid & spare_any;

        // Write every arriving entry into the free slot, where a push keeps it
        for (genvar slot = 0; slot < SPARE; slot++) begin : g_slot
            logic         slot_clk;
            logic         stored_end;
            logic [308:0] stored_entry;

            clock_gate u_slot_gate (
                .clk        (clk),
                .enable     (accept && write_pointer == POINTER_BITS'(slot)),
                .test_enable(test_enable),
                .gated_clk  (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                stored_end <= in_end;
                stored_entry <= in_entry;
            end

            assign slot_end[slot] = stored_end;
            assign slot_entry[slot] = stored_entry;
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                write_pointer <= '0;
                read_pointer <= '0;
                spare_count <= 3'd0;
            end else begin
                if (spare_push) begin
                    write_pointer <= write_pointer == POINTER_BITS'(SPARE - 1) ? '0 : write_pointer + 1'b1;
                end
                if (spare_pop) begin
                    read_pointer <= read_pointer == POINTER_BITS'(SPARE - 1) ? '0 : read_pointer + 1'b1;
                end
                spare_count <= spare_count + 3'(spare_push) - 3'(spare_pop);
            end
        end

        assign spare_any = spare_count != 3'd0;
        assign spare_end = slot_end[read_pointer];
        assign spare_entry = slot_entry[read_pointer];
    end else begin : g_no_spare
        assign spare_any = 1'b0;
        assign spare_end = 1'b0;
        assign spare_entry = '0;
    end

endmodule
