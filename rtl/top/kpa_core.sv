// ============================================================================
// kpa_core.sv : engines, compactors, builders and record merger
// ============================================================================
module kpa_core #(
    parameter int VARIANT      = 0,
    parameter int FRAME_HEIGHT = (VARIANT == 0) ? 400 : 800
) (
    input  logic         engine_clock,
    input  logic         engine_reset_n,
    input  logic         descriptor_clock,
    input  logic         descriptor_reset_n,

    input  logic [3:0]   pixel_valid,
    output logic [3:0]   pixel_ready,
    input  logic [35:0]  pixel_data,
    input  logic [3:0]   camera_abort,
    input  logic [15:0]  camera_events,
    input  logic [127:0] frame_start_time,
    input  logic [127:0] frame_end_time,

    input  logic [7:0]   contrast_threshold,
    input  logic [7:0]   carry_limit,

    output logic         merged_valid,
    input  logic         merged_ready,
    output logic [33:0]  merged_data,
    output logic         merged_last,

    input  logic [5:0]   status_address,
    output logic [31:0]  status_read_data
);

    // ------------------------------------------------------------------------
    // Camera routing
    // ------------------------------------------------------------------------
    // Engine e serves cameras e and e + 2 in tracking and camera e alone in
    // mapping. Mapping drains cameras 2 and 3 so that the shell stays the same
    // in both variants.
    logic [1:0]  engine_pixel_valid [2];
    logic [1:0]  engine_pixel_ready [2];
    logic [17:0] engine_pixel_data  [2];
    logic [1:0]  engine_abort       [2];
    logic [63:0] engine_start_time  [2];
    logic [63:0] engine_end_time    [2];

    for (genvar engine = 0; engine < 2; engine++) begin : route
        if (VARIANT == 0) begin : tracking
            assign engine_pixel_valid[engine] = {pixel_valid[engine + 2], pixel_valid[engine]};
            assign engine_pixel_data[engine]  = {pixel_data[9 * (engine + 2) +: 9], pixel_data[9 * engine +: 9]};
            assign engine_abort[engine]       = {camera_abort[engine + 2], camera_abort[engine]};
            assign engine_start_time[engine]  = {frame_start_time[32 * (engine + 2) +: 32], frame_start_time[32 * engine +: 32]};
            assign engine_end_time[engine]    = {frame_end_time[32 * (engine + 2) +: 32], frame_end_time[32 * engine +: 32]};
            assign pixel_ready[engine]        = engine_pixel_ready[engine][0];
            assign pixel_ready[engine + 2]    = engine_pixel_ready[engine][1];
        end else begin : mapping
            assign engine_pixel_valid[engine] = {1'b0, pixel_valid[engine]};
            assign engine_pixel_data[engine]  = {9'd0, pixel_data[9 * engine +: 9]};
            assign engine_abort[engine]       = {1'b0, camera_abort[engine]};
            assign engine_start_time[engine]  = {32'd0, frame_start_time[32 * engine +: 32]};
            assign engine_end_time[engine]    = {32'd0, frame_end_time[32 * engine +: 32]};
            assign pixel_ready[engine]        = engine_pixel_ready[engine][0];
            assign pixel_ready[engine + 2]    = 1'b1;

            logic unused_lower_camera;
            assign unused_lower_camera = ^{pixel_valid[engine + 2], pixel_data[9 * (engine + 2) +: 9],
                                           camera_abort[engine + 2], camera_events[4 * (engine + 2) +: 4],
                                           frame_start_time[32 * (engine + 2) +: 32],
                                           frame_end_time[32 * (engine + 2) +: 32]};
        end
    end

    // ------------------------------------------------------------------------
    // Engine slices
    // ------------------------------------------------------------------------
    logic [1:0]   cluster_record_valid [2];
    logic [1:0]   cluster_record_ready [2];
    logic [63:0]  cluster_record_data  [2];
    logic [1:0]   cluster_record_last  [2];
    logic         cluster_token_valid  [2];
    logic         cluster_token_ready  [2];
    logic [71:0]  cluster_token_data   [2];
    logic         cluster_expired_valid  [2];
    logic [1:0]   cluster_expired_camera [2];
    logic [191:0] compactor_status     [2];
    logic [8:0]   compactor_occupancy  [2];
    logic [1:0]   engine_format_error  [2];

    for (genvar engine = 0; engine < 2; engine++) begin : slice
        logic        sample_valid;
        logic        sample_camera;
        logic [1:0]  sample_octave;
        logic [10:0] sample_x;
        logic [9:0]  sample_y;
        logic [35:0] sample_dog;
        logic [8:0]  sample_scale2;
        logic        row_done;
        logic        frame_event;
        logic [1:0]  frame_event_type;
        logic        frame_event_camera;

        logic        job_write_valid, job_write_ready, job_peer_in_reset;
        logic [71:0] job_write_data;
        logic        job_read_valid, job_read_ready;
        logic [71:0] job_read_data;

        scale_space_engine #(.VARIANT(VARIANT), .FRAME_HEIGHT(FRAME_HEIGHT)) engine_unit (
            .clock              (engine_clock),
            .reset_n            (engine_reset_n),
            .pixel_valid        (engine_pixel_valid[engine]),
            .pixel_ready        (engine_pixel_ready[engine]),
            .pixel_data         (engine_pixel_data[engine]),
            .camera_abort       (engine_abort[engine]),
            .sample_valid       (sample_valid),
            .sample_camera      (sample_camera),
            .sample_octave      (sample_octave),
            .sample_x           (sample_x),
            .sample_y           (sample_y),
            .sample_dog         (sample_dog),
            .sample_scale2      (sample_scale2),
            .row_done           (row_done),
            .frame_event        (frame_event),
            .frame_event_type   (frame_event_type),
            .frame_event_camera (frame_event_camera),
            .format_error       (engine_format_error[engine])
        );

        /* verilator lint_off PINCONNECTEMPTY */
        keypoint_compactor #(
            .VARIANT      (VARIANT),
            .ENGINE       (engine),
            .FRAME_HEIGHT (FRAME_HEIGHT)
        ) compactor_unit (
            .clock              (engine_clock),
            .reset_n            (engine_reset_n),
            .sample_valid       (sample_valid),
            .sample_camera      (sample_camera),
            .sample_octave      (sample_octave),
            .sample_x           (sample_x),
            .sample_y           (sample_y),
            .sample_dog         (sample_dog),
            .sample_scale2      (sample_scale2),
            .row_done           (row_done),
            .frame_event        (frame_event),
            .frame_event_type   (frame_event_type),
            .frame_event_camera (frame_event_camera),
            .contrast_threshold (contrast_threshold),
            .carry_limit        (carry_limit),
            .frame_start_time   (engine_start_time[engine]),
            .frame_end_time     (engine_end_time[engine]),
            .job_valid          (job_write_valid),
            .job_ready          (job_write_ready),
            .job_data           (job_write_data),
            .job_peer_in_reset  (job_peer_in_reset),
            .frame_status       (compactor_status[engine]),
            .table_occupancy    (compactor_occupancy[engine]),
            .candidate_valid    (),
            .candidate_data     ()
        );
        /* verilator lint_on PINCONNECTEMPTY */

        // Camera link errors since the camera's last token are added to the
        // error flags of its next frame-end token on the way to the FIFO,
        // and the start base of the camera goes into bits 31:16
        logic [3:0]  pending_errors [2];
        logic [71:0] job_fifo_data;
        logic        token_first;
        logic        token_local;
        logic        engine_running;
        logic [15:0] start_count [2];
        logic [15:0] start_base [2];

        assign token_first = job_write_data[71:70] == 2'd1;
        assign token_local = job_write_data[69];

        always_comb begin
            job_fifo_data = job_write_data;
            if (token_first) begin
                job_fifo_data[3:0]   = job_write_data[3:0] | pending_errors[token_local];
                job_fifo_data[31:16] = start_base[token_local];
            end
        end

        // Frame starts per camera since configuration. An engine reset
        // restarts the frame counters, so the count at the reset becomes the
        // base that the merger adds to a frame counter to give the start
        // number. The counts have no reset and freeze while the engine domain
        // is in reset, and the sum is left to the merger to keep an adder off
        // the engine clock. The running flop is kept, because synthesis would
        // otherwise merge it with the other engine's.
        (* keep *)
        always_ff @(posedge engine_clock or negedge engine_reset_n) begin
            if (!engine_reset_n) engine_running <= 1'b0;
            else                 engine_running <= 1'b1;
        end

        initial begin
            for (int l = 0; l < 2; l++) begin
                start_count[l] = '0;
                start_base[l]  = '0;
            end
        end

        always_ff @(posedge engine_clock) begin
            for (int l = 0; l < 2; l++) begin
                if (!engine_running) begin
                    start_base[l] <= start_count[l];
                end else if (frame_event && frame_event_type == 2'd0 && frame_event_camera == 1'(l)) begin
                    start_count[l] <= start_count[l] + 16'd1;
                end
            end
        end

        for (genvar local_camera = 0; local_camera < 2; local_camera++) begin : errors
            localparam int CAMERA = (VARIANT == 0) ? engine + 2 * local_camera : engine;

            always_ff @(posedge engine_clock or negedge engine_reset_n) begin
                if (!engine_reset_n) begin
                    pending_errors[local_camera] <= '0;
                end else if (job_write_valid && job_write_ready && token_first
                             && token_local == 1'(local_camera)) begin
                    pending_errors[local_camera] <= camera_events[4 * CAMERA +: 4];
                end else begin
                    pending_errors[local_camera] <= pending_errors[local_camera] | camera_events[4 * CAMERA +: 4];
                end
            end
        end

        // Job queue to the descriptor clock
        /* verilator lint_off PINCONNECTEMPTY */
        async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) job_fifo (
            .write_clock         (engine_clock),
            .write_reset_n       (engine_reset_n),
            .write_valid         (job_write_valid),
            .write_ready         (job_write_ready),
            .write_data          (job_fifo_data),
            .write_peer_in_reset (job_peer_in_reset),
            .write_free          (),
            .read_clock          (descriptor_clock),
            .read_reset_n        (descriptor_reset_n),
            .read_valid          (job_read_valid),
            .read_ready          (job_read_ready),
            .read_data           (job_read_data),
            .read_peer_in_reset  ()
        );
        /* verilator lint_on PINCONNECTEMPTY */

        descriptor_cluster #(.VARIANT(VARIANT), .ENGINE(engine)) cluster_unit (
            .engine_clock       (engine_clock),
            .engine_reset_n     (engine_reset_n),
            .sample_valid       (sample_valid),
            .sample_camera      (sample_camera),
            .sample_octave      (sample_octave),
            .sample_x           (sample_x),
            .sample_y           (sample_y),
            .sample_dog         (sample_dog),
            .sample_scale2      (sample_scale2),
            .row_done           (row_done),
            .frame_event        (frame_event),
            .frame_event_type   (frame_event_type),
            .frame_event_camera (frame_event_camera),
            .descriptor_clock   (descriptor_clock),
            .descriptor_reset_n (descriptor_reset_n),
            .job_valid          (job_read_valid),
            .job_ready          (job_read_ready),
            .job_data           (job_read_data),
            .record_valid       (cluster_record_valid[engine]),
            .record_ready       (cluster_record_ready[engine]),
            .record_data        (cluster_record_data[engine]),
            .record_last        (cluster_record_last[engine]),
            .token_valid        (cluster_token_valid[engine]),
            .token_ready        (cluster_token_ready[engine]),
            .token_data         (cluster_token_data[engine]),
            .expired_valid      (cluster_expired_valid[engine]),
            .expired_camera     (cluster_expired_camera[engine])
        );
    end

    // ------------------------------------------------------------------------
    // Record merger
    // ------------------------------------------------------------------------
    record_merger #(.VARIANT(VARIANT)) merger (
        .clock          (descriptor_clock),
        .reset_n        (descriptor_reset_n),
        .record_valid   ({cluster_record_valid[1], cluster_record_valid[0]}),
        .record_ready   ({cluster_record_ready[1], cluster_record_ready[0]}),
        .record_data    ({cluster_record_data[1], cluster_record_data[0]}),
        .record_last    ({cluster_record_last[1], cluster_record_last[0]}),
        .token_valid    ({cluster_token_valid[1], cluster_token_valid[0]}),
        .token_ready    ({cluster_token_ready[1], cluster_token_ready[0]}),
        .token_data     ({cluster_token_data[1], cluster_token_data[0]}),
        .expired_valid  ({cluster_expired_valid[1], cluster_expired_valid[0]}),
        .expired_camera ({cluster_expired_camera[1], cluster_expired_camera[0]}),
        .merged_valid   (merged_valid),
        .merged_ready   (merged_ready),
        .merged_data    (merged_data),
        .merged_last    (merged_last)
    );

    // ------------------------------------------------------------------------
    // Status window
    // ------------------------------------------------------------------------
    // Words 0 to 11 hold the last frame counts of both compactors, words 12
    // and 13 the holding table occupancy and format errors of each engine.
    always_comb begin
        status_read_data = 32'd0;
        if (status_address < 6'd6) begin
            status_read_data = compactor_status[0][32 * status_address +: 32];
        end else if (status_address < 6'd12) begin
            status_read_data = compactor_status[1][32 * (status_address - 6'd6) +: 32];
        end else if (status_address == 6'd12 || status_address == 6'd13) begin
            status_read_data = {21'd0, engine_format_error[status_address[0]], compactor_occupancy[status_address[0]]};
        end
    end

endmodule
