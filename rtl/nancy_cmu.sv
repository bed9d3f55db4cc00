// Compaction merge unit top level

module nancy_cmu (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic [255:0] fill_tdata,
    input  logic [2:0]   fill_tid,
    input  logic         fill_tlast,
    input  logic         fill_tvalid,
    output logic         fill_tready,
    output logic [5:0]   fill_credit,

    output logic [255:0] out_tdata,
    output logic [31:0]  out_tkeep,
    output logic         out_tlast,
    output logic [1:0]   out_tuser,
    output logic         out_tvalid,
    input  logic         out_tready,

    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_frame,
    output logic [7:0]   ring_out_data,
    output logic         ring_out_frame,

    input  logic         scan_en,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // Four beats cover the credit round trip from the block builder to the
    // east port register and back, so the output runs at one beat a cycle.
    localparam int OUTPUT_CAPACITY = 4;
    localparam int PARTITION_RESET_STAGES = 2;

    logic             core_reset_sync_n;
    logic             core_reset_root_n;
    logic [5:0]       run_reset_n;
    logic             west_reset_n;
    logic             mid_reset_n;
    logic             merge_reset_n;
    logic             builder_reset_n;
    logic             control_reset_n;
    logic             south_reset_n;
    logic             east_reset_n;
    logic             ring_reset_sync_n;
    logic             ring_reset_n;
    logic             core_reset_ring_sync_n;
    logic             core_reset_ring_delay_n;
    logic             handover_enable;

    logic             fill_tready_register;
    logic [5:0]       fill_credit_register;
    logic             out_tvalid_register;
    logic             ring_out_frame_register;

    logic [255:0]     west_beat_data;
    logic             west_beat_last;
    logic [5:0]       west_beat_valid;
    logic [255:0]     mid_beat_data;
    logic             mid_beat_last;
    logic [5:3]       mid_beat_valid;
    logic [5:0]       run_credit;
    logic [5:3]       mid_credit;

    logic             job_start;
    logic             busy;
    logic             job_done;
    logic             last_job_error;
    logic [55:0]      snapshot;
    logic             bottommost;
    logic [5:0]       run_enable;
    logic [7:0]       block_size;
    logic [5:0]       stat_block;
    logic [5:0]       stat_drop;
    logic [5:0]       stat_error;
    logic [5:0]       stat_entry;

    logic [308:0]     outer_entry [6];
    logic [5:0]       outer_valid;
    logic [5:0]       outer_end;
    logic [5:0]       outer_ready;
    logic [308:0]     inner_entry [6];
    logic [5:0]       inner_valid;
    logic [5:0]       inner_end;
    logic [5:0]       inner_ready;
    logic [3:0]       run_scan_out [6];

    logic             west_head_valid;
    logic             west_head_end;
    logic [308:0]     west_head_entry;
    logic [308:48]    west_head_candidate;
    logic             west_head_pop;
    logic             east_head_valid;
    logic             east_head_end;
    logic [308:0]     east_head_entry;
    logic [308:48]    east_head_candidate;
    logic             east_head_pop;
    logic             merge_valid;
    logic             merge_end;
    logic [308:0]     merge_entry;
    logic             merge_ready;
    logic             kept_valid;
    logic             kept_end;
    logic [308:0]     kept_entry;
    logic             kept_ready;
    logic             entry_dropped;

    logic             builder_valid;
    logic [255:0]     builder_data;
    logic             builder_last;
    logic [1:0]       builder_user;
    logic             builder_ready;
    logic             entry_written;
    logic             block_written;
    logic             station_valid;
    logic [255:0]     station_data;
    logic             station_last;
    logic [1:0]       station_user;
    logic             credit_return;
    logic             job_end;
    logic             job_error;

    logic             start_request;
    logic             start_acknowledge;
    logic [55:0]      held_snapshot;
    logic             held_bottommost;
    logic [5:0]       held_run_enable;
    logic [7:0]       held_block_size;
    logic             copy_request;
    logic             copy_acknowledge;
    logic [7:0][31:0] held_counters;
    logic             held_busy;
    logic             held_last_job_error;

    // Core reset tree
    reset_synchronizer u_core_reset_sync (
        .clk           (core_clk),
        .async_reset_n (core_rst_n),
        .sync_reset_n  (core_reset_sync_n)
    );

    reset_pipeline #(.DEPTH(1)) u_core_reset_root (
        .clk         (core_clk),
        .reset_n_in  (core_reset_sync_n),
        .reset_n_out (core_reset_root_n)
    );

    // A partition registers rst_n at its pin and again for each unit group,
    // so the branches of the top logic are longer by those two stages.
    for (genvar r = 0; r < 6; r++) begin : g_run_reset
        reset_pipeline #(.DEPTH(1)) u_reset (
            .clk         (core_clk),
            .reset_n_in  (core_reset_root_n),
            .reset_n_out (run_reset_n[r])
        );
    end

    reset_pipeline #(.DEPTH(1 + PARTITION_RESET_STAGES)) u_west_reset (
        .clk         (core_clk),
        .reset_n_in  (core_reset_root_n),
        .reset_n_out (west_reset_n)
    );

    reset_pipeline #(.DEPTH(1 + PARTITION_RESET_STAGES)) u_mid_reset (
        .clk         (core_clk),
        .reset_n_in  (core_reset_root_n),
        .reset_n_out (mid_reset_n)
    );

    reset_pipeline #(.DEPTH(1 + PARTITION_RESET_STAGES)) u_merge_reset (
        .clk         (core_clk),
        .reset_n_in  (core_reset_root_n),
        .reset_n_out (merge_reset_n)
    );

    reset_pipeline #(.DEPTH(1 + PARTITION_RESET_STAGES)) u_builder_reset (
        .clk         (core_clk),
        .reset_n_in  (core_reset_root_n),
        .reset_n_out (builder_reset_n)
    );

    reset_pipeline #(.DEPTH(1 + PARTITION_RESET_STAGES)) u_control_reset (
        .clk         (core_clk),
        .reset_n_in  (core_reset_root_n),
        .reset_n_out (control_reset_n)
    );

    reset_pipeline #(.DEPTH(1 + PARTITION_RESET_STAGES)) u_south_reset (
        .clk         (core_clk),
        .reset_n_in  (core_reset_root_n),
        .reset_n_out (south_reset_n)
    );

    reset_pipeline #(.DEPTH(1 + PARTITION_RESET_STAGES)) u_east_reset (
        .clk         (core_clk),
        .reset_n_in  (core_reset_root_n),
        .reset_n_out (east_reset_n)
    );

    // Ring reset tree
    reset_synchronizer u_ring_reset_sync (
        .clk           (ring_clk),
        .async_reset_n (ring_rst_n),
        .sync_reset_n  (ring_reset_sync_n)
    );

    reset_pipeline #(.DEPTH(1)) u_ring_reset (
        .clk         (ring_clk),
        .reset_n_in  (ring_reset_sync_n),
        .reset_n_out (ring_reset_n)
    );

    // Core reset seen by the ring node
    // No start may be handed to a core in reset, with core_clk running or
    // stopped, so this view is asserted asynchronously. Its release waits one
    // ring cycle longer than the start request's synchronizer, so that a
    // request from before the reset has gone when handovers resume.
    reset_synchronizer u_core_reset_ring_sync (
        .clk           (ring_clk),
        .async_reset_n (core_rst_n),
        .sync_reset_n  (core_reset_ring_sync_n)
    );

    reset_pipeline #(.DEPTH(1)) u_core_reset_ring (
        .clk         (ring_clk),
        .reset_n_in  (core_reset_ring_sync_n),
        .reset_n_out (core_reset_ring_delay_n)
    );

    // Stop start handovers as soon as either reset is asserted
    assign handover_enable = core_reset_ring_sync_n && core_reset_ring_delay_n && ring_reset_sync_n;

    // Port gates
    reset_gate u_fill_tready_gate (
        .data_in  (fill_tready_register),
        .reset_n  (core_rst_n),
        .data_out (fill_tready)
    );

    for (genvar r = 0; r < 6; r++) begin : g_fill_credit_gate
        reset_gate u_gate (
            .data_in  (fill_credit_register[r]),
            .reset_n  (core_rst_n),
            .data_out (fill_credit[r])
        );
    end

    reset_gate u_out_tvalid_gate (
        .data_in  (out_tvalid_register),
        .reset_n  (core_rst_n),
        .data_out (out_tvalid)
    );

    reset_gate u_ring_out_frame_gate (
        .data_in  (ring_out_frame_register),
        .reset_n  (ring_rst_n),
        .data_out (ring_out_frame)
    );

    // Fill stations
    fill_west_station u_fill_west_station (
        .clk                  (core_clk),
        .rst_n                (west_reset_n),
        .test_enable          (scan_en),
        .fill_tdata           (fill_tdata),
        .fill_tid             (fill_tid),
        .fill_tlast           (fill_tlast),
        .fill_tvalid          (fill_tvalid),
        .fill_tready_register (fill_tready_register),
        .fill_credit_register (fill_credit_register),
        .beat_data            (west_beat_data),
        .beat_last            (west_beat_last),
        .beat_valid           (west_beat_valid),
        .credit_in            ({mid_credit, run_credit[2:0]})
    );

    fill_mid_station u_fill_mid_station (
        .clk            (core_clk),
        .rst_n          (mid_reset_n),
        .test_enable    (scan_en),
        .beat_data_in   (west_beat_data),
        .beat_last_in   (west_beat_last),
        .beat_valid_in  (west_beat_valid[5:3]),
        .beat_data_out  (mid_beat_data),
        .beat_last_out  (mid_beat_last),
        .beat_valid_out (mid_beat_valid),
        .credit_in      (run_credit[5:3]),
        .credit_out     (mid_credit)
    );

    // Chain ends
    end_source u_west_end_source (
        .clk       (core_clk),
        .rst_n     (west_reset_n),
        .job_start (job_start),
        .out_ready (outer_ready[0]),
        .out_valid (outer_valid[0]),
        .out_end   (outer_end[0]),
        .out_entry (outer_entry[0])
    );

    end_source u_east_end_source (
        .clk       (core_clk),
        .rst_n     (east_reset_n),
        .job_start (job_start),
        .out_ready (outer_ready[5]),
        .out_valid (outer_valid[5]),
        .out_end   (outer_end[5]),
        .out_entry (outer_entry[5])
    );

    // West chain hops
    assign outer_entry[1] = inner_entry[0];
    assign outer_valid[1] = inner_valid[0];
    assign outer_end[1] = inner_end[0];
    assign inner_ready[0] = outer_ready[1];
    assign outer_entry[2] = inner_entry[1];
    assign outer_valid[2] = inner_valid[1];
    assign outer_end[2] = inner_end[1];
    assign inner_ready[1] = outer_ready[2];

    // East chain hops
    assign outer_entry[4] = inner_entry[5];
    assign outer_valid[4] = inner_valid[5];
    assign outer_end[4] = inner_end[5];
    assign inner_ready[5] = outer_ready[4];
    assign outer_entry[3] = inner_entry[4];
    assign outer_valid[3] = inner_valid[4];
    assign outer_end[3] = inner_end[4];
    assign inner_ready[4] = outer_ready[3];

    // Partitions
    run_reader u_run0 (
        .core_clk    (core_clk),
        .rst_n       (run_reset_n[0]),
        .fill_data   (west_beat_data),
        .fill_last   (west_beat_last),
        .fill_valid  (west_beat_valid[0]),
        .fill_credit (run_credit[0]),
        .job_start   (job_start),
        .run_enable  (run_enable[0]),
        .stat_block  (stat_block[0]),
        .stat_drop   (stat_drop[0]),
        .stat_error  (stat_error[0]),
        .stat_entry  (stat_entry[0]),
        .outer_entry (outer_entry[0]),
        .outer_valid (outer_valid[0]),
        .outer_end   (outer_end[0]),
        .outer_ready (outer_ready[0]),
        .inner_entry (inner_entry[0]),
        .inner_valid (inner_valid[0]),
        .inner_end   (inner_end[0]),
        .inner_ready (inner_ready[0]),
        .scan_en     (scan_en),
        .scan_in     (4'd0),
        .scan_out    (run_scan_out[0])
    );

    run_reader u_run1 (
        .core_clk    (core_clk),
        .rst_n       (run_reset_n[1]),
        .fill_data   (west_beat_data),
        .fill_last   (west_beat_last),
        .fill_valid  (west_beat_valid[1]),
        .fill_credit (run_credit[1]),
        .job_start   (job_start),
        .run_enable  (run_enable[1]),
        .stat_block  (stat_block[1]),
        .stat_drop   (stat_drop[1]),
        .stat_error  (stat_error[1]),
        .stat_entry  (stat_entry[1]),
        .outer_entry (outer_entry[1]),
        .outer_valid (outer_valid[1]),
        .outer_end   (outer_end[1]),
        .outer_ready (outer_ready[1]),
        .inner_entry (inner_entry[1]),
        .inner_valid (inner_valid[1]),
        .inner_end   (inner_end[1]),
        .inner_ready (inner_ready[1]),
        .scan_en     (scan_en),
        .scan_in     (4'd0),
        .scan_out    (run_scan_out[1])
    );

    run_reader u_run2 (
        .core_clk    (core_clk),
        .rst_n       (run_reset_n[2]),
        .fill_data   (west_beat_data),
        .fill_last   (west_beat_last),
        .fill_valid  (west_beat_valid[2]),
        .fill_credit (run_credit[2]),
        .job_start   (job_start),
        .run_enable  (run_enable[2]),
        .stat_block  (stat_block[2]),
        .stat_drop   (stat_drop[2]),
        .stat_error  (stat_error[2]),
        .stat_entry  (stat_entry[2]),
        .outer_entry (outer_entry[2]),
        .outer_valid (outer_valid[2]),
        .outer_end   (outer_end[2]),
        .outer_ready (outer_ready[2]),
        .inner_entry (inner_entry[2]),
        .inner_valid (inner_valid[2]),
        .inner_end   (inner_end[2]),
        .inner_ready (inner_ready[2]),
        .scan_en     (scan_en),
        .scan_in     (4'd0),
        .scan_out    (run_scan_out[2])
    );

    run_reader u_run3 (
        .core_clk    (core_clk),
        .rst_n       (run_reset_n[3]),
        .fill_data   (mid_beat_data),
        .fill_last   (mid_beat_last),
        .fill_valid  (mid_beat_valid[3]),
        .fill_credit (run_credit[3]),
        .job_start   (job_start),
        .run_enable  (run_enable[3]),
        .stat_block  (stat_block[3]),
        .stat_drop   (stat_drop[3]),
        .stat_error  (stat_error[3]),
        .stat_entry  (stat_entry[3]),
        .outer_entry (outer_entry[3]),
        .outer_valid (outer_valid[3]),
        .outer_end   (outer_end[3]),
        .outer_ready (outer_ready[3]),
        .inner_entry (inner_entry[3]),
        .inner_valid (inner_valid[3]),
        .inner_end   (inner_end[3]),
        .inner_ready (inner_ready[3]),
        .scan_en     (scan_en),
        .scan_in     (4'd0),
        .scan_out    (run_scan_out[3])
    );

    run_reader u_run4 (
        .core_clk    (core_clk),
        .rst_n       (run_reset_n[4]),
        .fill_data   (mid_beat_data),
        .fill_last   (mid_beat_last),
        .fill_valid  (mid_beat_valid[4]),
        .fill_credit (run_credit[4]),
        .job_start   (job_start),
        .run_enable  (run_enable[4]),
        .stat_block  (stat_block[4]),
        .stat_drop   (stat_drop[4]),
        .stat_error  (stat_error[4]),
        .stat_entry  (stat_entry[4]),
        .outer_entry (outer_entry[4]),
        .outer_valid (outer_valid[4]),
        .outer_end   (outer_end[4]),
        .outer_ready (outer_ready[4]),
        .inner_entry (inner_entry[4]),
        .inner_valid (inner_valid[4]),
        .inner_end   (inner_end[4]),
        .inner_ready (inner_ready[4]),
        .scan_en     (scan_en),
        .scan_in     (4'd0),
        .scan_out    (run_scan_out[4])
    );

    run_reader u_run5 (
        .core_clk    (core_clk),
        .rst_n       (run_reset_n[5]),
        .fill_data   (mid_beat_data),
        .fill_last   (mid_beat_last),
        .fill_valid  (mid_beat_valid[5]),
        .fill_credit (run_credit[5]),
        .job_start   (job_start),
        .run_enable  (run_enable[5]),
        .stat_block  (stat_block[5]),
        .stat_drop   (stat_drop[5]),
        .stat_error  (stat_error[5]),
        .stat_entry  (stat_entry[5]),
        .outer_entry (outer_entry[5]),
        .outer_valid (outer_valid[5]),
        .outer_end   (outer_end[5]),
        .outer_ready (outer_ready[5]),
        .inner_entry (inner_entry[5]),
        .inner_valid (inner_valid[5]),
        .inner_end   (inner_end[5]),
        .inner_ready (inner_ready[5]),
        .scan_en     (scan_en),
        .scan_in     (4'd0),
        .scan_out    (run_scan_out[5])
    );

    // Root merge
    stream_buffer u_root_west_buffer (
        .clk            (core_clk),
        .rst_n          (merge_reset_n),
        .test_enable    (scan_en),
        .pin_valid      (inner_valid[2]),
        .pin_end        (inner_end[2]),
        .pin_entry      (inner_entry[2]),
        .pin_ready      (inner_ready[2]),
        .head_valid     (west_head_valid),
        .head_end       (west_head_end),
        .head_entry     (west_head_entry),
        .head_candidate (west_head_candidate),
        .head_pop       (west_head_pop)
    );

    stream_buffer u_root_east_buffer (
        .clk            (core_clk),
        .rst_n          (merge_reset_n),
        .test_enable    (scan_en),
        .pin_valid      (inner_valid[3]),
        .pin_end        (inner_end[3]),
        .pin_entry      (inner_entry[3]),
        .pin_ready      (inner_ready[3]),
        .head_valid     (east_head_valid),
        .head_end       (east_head_end),
        .head_entry     (east_head_entry),
        .head_candidate (east_head_candidate),
        .head_pop       (east_head_pop)
    );

    merge_node u_root_merge (
        .clk         (core_clk),
        .rst_n       (merge_reset_n),
        .test_enable (scan_en),
        .a_valid     (west_head_valid),
        .a_end       (west_head_end),
        .a_entry     (west_head_entry),
        .a_candidate (west_head_candidate),
        .a_pop       (west_head_pop),
        .b_valid     (east_head_valid),
        .b_end       (east_head_end),
        .b_entry     (east_head_entry),
        .b_candidate (east_head_candidate),
        .b_pop       (east_head_pop),
        .out_ready   (merge_ready),
        .out_valid   (merge_valid),
        .out_end     (merge_end),
        .out_entry   (merge_entry)
    );

    version_filter u_version_filter (
        .clk         (core_clk),
        .rst_n       (merge_reset_n),
        .test_enable (scan_en),
        .snapshot    (snapshot),
        .bottommost  (bottommost),
        .in_valid    (merge_valid),
        .in_end      (merge_end),
        .in_entry    (merge_entry),
        .in_ready    (merge_ready),
        .out_valid   (kept_valid),
        .out_end     (kept_end),
        .out_entry   (kept_entry),
        .out_ready   (kept_ready),
        .stat_drop   (entry_dropped)
    );

    // Output blocks
    block_builder u_block_builder (
        .clk         (core_clk),
        .rst_n       (builder_reset_n),
        .test_enable (scan_en),
        .block_size  (block_size),
        .in_valid    (kept_valid),
        .in_end      (kept_end),
        .in_entry    (kept_entry),
        .in_ready    (kept_ready),
        .out_valid   (builder_valid),
        .out_data    (builder_data),
        .out_last    (builder_last),
        .out_user    (builder_user),
        .out_ready   (builder_ready),
        .stat_entry  (entry_written),
        .stat_block  (block_written),
        .job_done    ()
    );

    output_credit #(.CAPACITY(OUTPUT_CAPACITY)) u_output_credit (
        .clk           (core_clk),
        .rst_n         (builder_reset_n),
        .beat_valid    (builder_valid),
        .beat_ready    (builder_ready),
        .credit_return (credit_return)
    );

    output_station u_output_station (
        .clk         (core_clk),
        .rst_n       (south_reset_n),
        .test_enable (scan_en),
        .in_valid    (builder_valid && builder_ready),
        .in_data     (builder_data),
        .in_last     (builder_last),
        .in_user     (builder_user),
        .out_valid   (station_valid),
        .out_data    (station_data),
        .out_last    (station_last),
        .out_user    (station_user)
    );

    east_station #(.CAPACITY(OUTPUT_CAPACITY)) u_east_station (
        .clk                 (core_clk),
        .rst_n               (east_reset_n),
        .test_enable         (scan_en),
        .in_valid            (station_valid),
        .in_data             (station_data),
        .in_last             (station_last),
        .in_user             (station_user),
        .credit_return       (credit_return),
        .out_tdata           (out_tdata),
        .out_tlast           (out_tlast),
        .out_tuser           (out_tuser),
        .out_tvalid_register (out_tvalid_register),
        .out_tready          (out_tready),
        .job_end             (job_end),
        .job_error           (job_error)
    );

    assign out_tkeep = '1;

    // Jobs and status
    job_control u_job_control (
        .clk               (core_clk),
        .rst_n             (control_reset_n),
        .test_enable       (scan_en),
        .start_request     (start_request),
        .start_acknowledge (start_acknowledge),
        .held_snapshot     (held_snapshot),
        .held_bottommost   (held_bottommost),
        .held_run_enable   (held_run_enable),
        .held_block_size   (held_block_size),
        .snapshot          (snapshot),
        .bottommost        (bottommost),
        .run_enable        (run_enable),
        .block_size        (block_size),
        .job_start         (job_start),
        .busy              (busy),
        .job_end           (job_end),
        .job_error         (job_error),
        .job_done          (job_done),
        .last_job_error    (last_job_error)
    );

    status_counters u_status_counters (
        .clk                 (core_clk),
        .rst_n               (control_reset_n),
        .test_enable         (scan_en),
        .stat_block          (stat_block),
        .stat_drop           (stat_drop),
        .stat_error          (stat_error),
        .stat_entry          (stat_entry),
        .entry_dropped       (entry_dropped),
        .entry_written       (entry_written),
        .block_written       (block_written),
        .job_done            (job_done),
        .busy                (busy),
        .last_job_error      (last_job_error),
        .copy_request        (copy_request),
        .copy_acknowledge    (copy_acknowledge),
        .held_counters       (held_counters),
        .held_busy           (held_busy),
        .held_last_job_error (held_last_job_error)
    );

    // Control ring
    ring_node u_ring_node (
        .clk                     (ring_clk),
        .rst_n                   (ring_reset_n),
        .test_enable             (scan_en),
        .ring_in_data            (ring_in_data),
        .ring_in_frame           (ring_in_frame),
        .ring_out_data           (ring_out_data),
        .ring_out_frame_register (ring_out_frame_register),
        .core_reset_n            (core_reset_ring_sync_n),
        .handover_enable         (handover_enable),
        .start_request           (start_request),
        .start_acknowledge       (start_acknowledge),
        .held_snapshot           (held_snapshot),
        .held_bottommost         (held_bottommost),
        .held_run_enable         (held_run_enable),
        .held_block_size         (held_block_size),
        .copy_request            (copy_request),
        .copy_acknowledge        (copy_acknowledge),
        .held_counters           (held_counters),
        .held_busy               (held_busy),
        .held_last_job_error     (held_last_job_error)
    );

    // Scan chains are stitched at layout
    assign scan_out = '0;

endmodule
