// ============================================================================
// kpa_shell.sv : I/O, clocks, receivers, record staging and bridge
// ============================================================================
(* keep_hierarchy *)
module kpa_shell #(
    parameter int RING_SLOTS     = 58_254,
    parameter int RING_RESERVE   = 1_024,
    parameter int RETRAIN_CYCLES = 100_000_000
) (
    // Board pins. The complement pins of the LVDS pairs are taken with their
    // true pins, so only the true pins are ports.
    input  logic         osc_clock,

    input  logic [3:0]   camera_clock_p,
    input  logic [3:0]   camera_lane0_p,
    input  logic [3:0]   camera_lane1_p,
    output logic [3:0]   camera_trigger,
    output logic [3:0]   camera_reset_n,
    inout  wire  [1:0]   i2c_scl,
    inout  wire  [1:0]   i2c_sda,

    inout  wire  [7:0]   hyperram_dq,
    inout  wire          hyperram_rwds,
    output logic         hyperram_ck_p,
    output logic         hyperram_ck_n,
    output logic         hyperram_cs_n,
    output logic         hyperram_reset_n,

    input  logic         bridge_clock,
    inout  wire  [7:0]   bridge_data,
    input  logic         bridge_rxf_n,
    input  logic         bridge_txe_n,
    output logic         bridge_rd_n,
    output logic         bridge_wr_n,
    output logic         bridge_oe_n,
    output logic         bridge_siwu_n,

    // Variant constants from the core
    input  logic         variant_mapping,
    input  logic [9:0]   line_words,
    input  logic [11:0]  frame_height,
    input  logic [11:0]  line_timeout,

    // Core clocks and resets
    output logic         engine_clock,
    output logic         engine_reset_n,
    output logic         descriptor_clock,
    output logic         descriptor_reset_n,

    // Engine domain
    output logic [3:0]   pixel_valid,
    input  logic [3:0]   pixel_ready,
    output logic [35:0]  pixel_data,
    output logic [3:0]   camera_abort,
    output logic [15:0]  camera_events,
    output logic [127:0] frame_start_time,
    output logic [127:0] frame_end_time,
    output logic [7:0]   contrast_threshold,
    output logic [7:0]   carry_limit,
    output logic [5:0]   status_address,
    input  logic [31:0]  status_read_data,

    // Descriptor domain
    input  logic         merged_valid,
    output logic         merged_ready,
    input  logic [33:0]  merged_data,
    input  logic         merged_last
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic       core_pll_locked;
    logic       hyperram_clock;
    logic       hyperram_ck_clock;
    logic       hyperram_capture_clock;
    logic       hyperram_pll_locked;
    logic [1:0] phase_select;
    logic       phase_direction;
    logic       phase_step;
    logic       phase_load;

    clock_generator clocks (
        .osc_clock              (osc_clock),
        .engine_clock           (engine_clock),
        .descriptor_clock       (descriptor_clock),
        .core_pll_locked        (core_pll_locked),
        .hyperram_clock         (hyperram_clock),
        .hyperram_ck_clock      (hyperram_ck_clock),
        .hyperram_capture_clock (hyperram_capture_clock),
        .hyperram_pll_locked    (hyperram_pll_locked),
        .phase_select           (phase_select),
        .phase_direction        (phase_direction),
        .phase_step             (phase_step),
        .phase_load             (phase_load)
    );

    logic       bridge_domain_clock;
    logic       bridge_pll_locked;
    logic       gearing_reset_n;
    logic       hyperram_reset_n_internal;
    logic       bridge_reset_n;
    logic [3:0] camera_domain_reset_n;
    logic [3:0] camera_clock;
    logic [2:0] core_reset_request;
    logic [3:0] camera_reset_request;

    reset_controller resets (
        .osc_clock                (osc_clock),
        .core_pll_locked          (core_pll_locked),
        .hyperram_pll_locked      (hyperram_pll_locked),
        .bridge_pll_locked        (bridge_pll_locked),
        .engine_clock             (engine_clock),
        .descriptor_clock         (descriptor_clock),
        .hyperram_clock           (hyperram_clock),
        .bridge_clock             (bridge_domain_clock),
        .camera_clock             (camera_clock),
        .engine_reset_request     (core_reset_request[0]),
        .descriptor_reset_request (core_reset_request[1]),
        .hyperram_reset_request   (core_reset_request[2]),
        .camera_reset_request     (camera_reset_request),
        .gearing_reset_n          (gearing_reset_n),
        .engine_reset_n           (engine_reset_n),
        .descriptor_reset_n       (descriptor_reset_n),
        .hyperram_reset_n         (hyperram_reset_n_internal),
        .bridge_reset_n           (bridge_reset_n),
        .camera_reset_n           (camera_domain_reset_n)
    );

    // ========================================================================
    // Camera ports
    // ========================================================================

    logic [3:0]  camera_lost;
    logic [3:0]  frame_active;
    logic [3:0]  camera_locked;
    logic [15:0] camera_line_errors [4];
    logic [15:0] camera_crc_errors  [4];
    logic [15:0] camera_aborts      [4];
    logic [15:0] camera_overflows   [4];

    for (genvar camera = 0; camera < 4; camera++) begin : camera_ports
        /* verilator lint_off PINCONNECTEMPTY */
        camera_port port (
            .engine_clock       (engine_clock),
            .engine_reset_n     (engine_reset_n),
            .gearing_reset_n    (gearing_reset_n),
            .camera_reset_n     (camera_domain_reset_n[camera]),
            .clock_p            (camera_clock_p[camera]),
            .clock_n            (1'b0),
            .lane0_p            (camera_lane0_p[camera]),
            .lane0_n            (1'b0),
            .lane1_p            (camera_lane1_p[camera]),
            .lane1_n            (1'b0),
            .line_words         (line_words),
            .frame_height       (frame_height),
            .line_timeout       (line_timeout),
            .camera_clock       (camera_clock[camera]),
            .pixel_valid        (pixel_valid[camera]),
            .pixel_ready        (pixel_ready[camera]),
            .pixel_data         (pixel_data[9 * camera +: 9]),
            .camera_lost        (camera_lost[camera]),
            .frame_active       (frame_active[camera]),
            .status_clear       (1'b0),
            .status_locked      (camera_locked[camera]),
            .status_errors      (),
            .status_lines       (),
            .status_line_errors (camera_line_errors[camera]),
            .status_crc_errors  (camera_crc_errors[camera]),
            .status_aborts      (camera_aborts[camera]),
            .status_overflows   (camera_overflows[camera])
        );
        /* verilator lint_on PINCONNECTEMPTY */
    end

    // A lost camera, or one whose domain is in reset, ends its frame
    logic [3:0] camera_in_reset;

    sync_bit #(.WIDTH(4)) camera_reset_sync (
        .clock    (engine_clock),
        .reset_n  (engine_reset_n),
        .data_in  (~camera_domain_reset_n),
        .data_out (camera_in_reset)
    );

    // Outputs to the core leave from registers, so that no shell LUT is
    // packed with a core flip-flop and the shell placement can be locked
    always_ff @(posedge engine_clock or negedge engine_reset_n) begin
        if (!engine_reset_n) camera_abort <= '0;
        else                 camera_abort <= camera_lost | camera_in_reset;
    end

    // Counter increments become event pulses for the frame sync counters
    logic [3:0]  frame_aborted;
    logic [3:0]  line_error;
    logic [3:0]  crc_error;
    logic [15:0] previous_line_errors [4];
    logic [15:0] previous_crc_errors  [4];
    logic [15:0] previous_aborts      [4];
    logic [15:0] previous_overflows   [4];
    logic [3:0]  overflow;
    logic [3:0]  previous_lost;

    always_ff @(posedge engine_clock or negedge engine_reset_n) begin
        if (!engine_reset_n) begin
            frame_aborted <= '0;
            line_error    <= '0;
            crc_error     <= '0;
            overflow      <= '0;
            previous_lost <= '0;
            for (int camera = 0; camera < 4; camera++) begin
                previous_line_errors[camera] <= '0;
                previous_crc_errors[camera]  <= '0;
                previous_aborts[camera]      <= '0;
                previous_overflows[camera]   <= '0;
            end
        end else begin
            previous_lost <= camera_lost;
            for (int camera = 0; camera < 4; camera++) begin
                line_error[camera]    <= camera_line_errors[camera] != previous_line_errors[camera];
                crc_error[camera]     <= camera_crc_errors[camera] != previous_crc_errors[camera];
                frame_aborted[camera] <= camera_aborts[camera] != previous_aborts[camera];
                overflow[camera]      <= camera_overflows[camera] != previous_overflows[camera];
                previous_line_errors[camera] <= camera_line_errors[camera];
                previous_crc_errors[camera]  <= camera_crc_errors[camera];
                previous_aborts[camera]      <= camera_aborts[camera];
                previous_overflows[camera]   <= camera_overflows[camera];
            end
        end
    end

    // Camera c's events in bits 4c+3:4c, in frame-end flag order: clock lost,
    // line error, CRC error, pixel FIFO overflow
    for (genvar camera = 0; camera < 4; camera++) begin : events
        assign camera_events[4 * camera +: 4] = {overflow[camera], crc_error[camera], line_error[camera],
                                                 camera_lost[camera] && !previous_lost[camera]};
    end

    // ========================================================================
    // Bridge and registers
    // ========================================================================

    logic        record_read_valid;
    logic        record_read_ready;
    logic [32:0] record_read_data;
    logic        record_read_peer_in_reset;
    logic        record_begun;

    logic [3:0]  config_camera_enable;
    logic [8:0]  config_contrast_threshold;
    logic [11:0] config_carry_limit;
    logic [23:0] config_frame_period;
    logic        config_trigger_run;
    logic [3:0]  config_camera_reset;

    logic        frame_sync_strobe, frame_sync_write;
    logic [5:0]  frame_sync_address;
    logic [31:0] frame_sync_write_data;
    logic        frame_sync_acknowledge, frame_sync_error;
    logic [31:0] frame_sync_read_data;

    logic        sensor_strobe, sensor_write;
    logic [5:0]  sensor_address;
    logic [31:0] sensor_write_data;
    logic        sensor_acknowledge, sensor_error;
    logic [31:0] sensor_read_data;

    logic        ring_strobe, ring_write;
    logic [5:0]  ring_address;
    logic [31:0] ring_write_data;
    logic        ring_acknowledge, ring_error;
    logic [31:0] ring_read_data;

    usb_bridge bridge (
        .bridge_clock              (bridge_clock),
        .bridge_data               (bridge_data),
        .bridge_rxf_n              (bridge_rxf_n),
        .bridge_txe_n              (bridge_txe_n),
        .bridge_rd_n               (bridge_rd_n),
        .bridge_wr_n               (bridge_wr_n),
        .bridge_oe_n               (bridge_oe_n),
        .bridge_siwu_n             (bridge_siwu_n),
        .variant_mapping           (variant_mapping),
        .bridge_domain_clock       (bridge_domain_clock),
        .bridge_pll_locked         (bridge_pll_locked),
        .bridge_reset_n            (bridge_reset_n),
        .rec_valid                 (record_read_valid),
        .rec_ready                 (record_read_ready),
        .rec_data                  (record_read_data),
        .rec_peer_in_reset         (record_read_peer_in_reset),
        .rec_begun                 (record_begun),
        .core_reset_request        (core_reset_request),
        .camera_reset_request      (camera_reset_request),
        .camera_locked             (camera_locked),
        .camera_lost               (camera_lost),
        .pll_locked                ({hyperram_pll_locked, core_pll_locked}),
        .engine_clock              (engine_clock),
        .engine_reset_n            (engine_reset_n),
        .config_camera_enable      (config_camera_enable),
        .config_contrast_threshold (config_contrast_threshold),
        .config_carry_limit        (config_carry_limit),
        .config_frame_period       (config_frame_period),
        .config_trigger_run        (config_trigger_run),
        .config_camera_reset       (config_camera_reset),
        .frame_sync_strobe         (frame_sync_strobe),
        .frame_sync_write          (frame_sync_write),
        .frame_sync_address        (frame_sync_address),
        .frame_sync_write_data     (frame_sync_write_data),
        .frame_sync_acknowledge    (frame_sync_acknowledge),
        .frame_sync_error          (frame_sync_error),
        .frame_sync_read_data      (frame_sync_read_data),
        .sensor_strobe             (sensor_strobe),
        .sensor_write              (sensor_write),
        .sensor_address            (sensor_address),
        .sensor_write_data         (sensor_write_data),
        .sensor_acknowledge        (sensor_acknowledge),
        .sensor_error              (sensor_error),
        .sensor_read_data          (sensor_read_data),
        .hyperram_clock            (hyperram_clock),
        .hyperram_reset_n          (hyperram_reset_n_internal),
        .ring_strobe               (ring_strobe),
        .ring_write                (ring_write),
        .ring_address              (ring_address),
        .ring_write_data           (ring_write_data),
        .ring_acknowledge          (ring_acknowledge),
        .ring_error                (ring_error),
        .ring_read_data            (ring_read_data)
    );

    // Thresholds above 255 are held at 255, the largest stored abs(D) less one
    always_ff @(posedge engine_clock or negedge engine_reset_n) begin
        if (!engine_reset_n) begin
            contrast_threshold <= 8'd16;
            carry_limit        <= 8'd48;
        end else begin
            contrast_threshold <= config_contrast_threshold[8] ? 8'd255 : config_contrast_threshold[7:0];
            carry_limit        <= |config_carry_limit[11:8] ? 8'd255 : config_carry_limit[7:0];
        end
    end

    // ========================================================================
    // Frame sync and sensor control
    // ========================================================================

    // The upper half of the frame sync window reads the core status words
    logic        timing_strobe;
    logic        timing_acknowledge, timing_error;
    logic [31:0] timing_read_data;
    logic        core_window;

    assign core_window    = frame_sync_address[5];
    assign timing_strobe  = frame_sync_strobe && !core_window;
    assign status_address = {1'b0, frame_sync_address[4:0]};

    assign frame_sync_acknowledge = core_window ? frame_sync_strobe : timing_acknowledge;
    assign frame_sync_error       = core_window ? frame_sync_write  : timing_error;
    assign frame_sync_read_data   = core_window ? status_read_data  : timing_read_data;

    /* verilator lint_off PINCONNECTEMPTY */
    frame_sync timing (
        .clock                (engine_clock),
        .reset_n              (engine_reset_n),
        .frame_active         (frame_active),
        .frame_aborted        (frame_aborted),
        .line_error           (line_error),
        .crc_error            (crc_error),
        .timebase             (),
        .frame_start_time     (frame_start_time),
        .frame_end_time       (frame_end_time),
        .camera_trigger       (camera_trigger),
        .camera_reset_n       (camera_reset_n),
        .config_camera_enable (config_camera_enable),
        .config_frame_period  (config_frame_period),
        .config_trigger_run   (config_trigger_run),
        .config_camera_reset  (config_camera_reset),
        .register_strobe      (timing_strobe),
        .register_write       (frame_sync_write),
        .register_address     (frame_sync_address),
        .register_write_data  (frame_sync_write_data),
        .register_acknowledge (timing_acknowledge),
        .register_error       (timing_error),
        .register_read_data   (timing_read_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    sensor_control sensors (
        .clock                (engine_clock),
        .reset_n              (engine_reset_n),
        .i2c_scl              (i2c_scl),
        .i2c_sda              (i2c_sda),
        .register_strobe      (sensor_strobe),
        .register_write       (sensor_write),
        .register_address     (sensor_address),
        .register_write_data  (sensor_write_data),
        .register_acknowledge (sensor_acknowledge),
        .register_error       (sensor_error),
        .register_read_data   (sensor_read_data)
    );

    // ========================================================================
    // Record staging
    // ========================================================================

    logic        stager_in_valid, stager_in_ready;
    logic [33:0] stager_in_data;

    // Two whole records fit, so the next record is decided during a write
    record_fifo #(.WIDTH(34), .DEPTH_LOG2(9)) records (
        .write_clock   (descriptor_clock),
        .write_reset_n (descriptor_reset_n),
        .write_valid   (merged_valid),
        .write_ready   (merged_ready),
        .write_data    (merged_data),
        .write_last    (merged_last),
        .read_clock    (hyperram_clock),
        .read_reset_n  (hyperram_reset_n_internal),
        .read_valid    (stager_in_valid),
        .read_ready    (stager_in_ready),
        .read_data     (stager_in_data)
    );

    logic        stager_out_valid, stager_out_ready, stager_out_peer_in_reset;
    logic [32:0] stager_out_data;
    logic [9:0]  stager_out_free;
    logic [3:0]  stager_out_taken;
    logic [3:0]  stager_out_begun;

    async_fifo #(.WIDTH(33), .DEPTH_LOG2(9)) output_fifo (
        .write_clock         (hyperram_clock),
        .write_reset_n       (hyperram_reset_n_internal),
        .write_valid         (stager_out_valid),
        .write_ready         (stager_out_ready),
        .write_data          (stager_out_data),
        .write_peer_in_reset (stager_out_peer_in_reset),
        .write_free          (stager_out_free),
        .read_clock          (bridge_domain_clock),
        .read_reset_n        (bridge_reset_n),
        .read_valid          (record_read_valid),
        .read_ready          (record_read_ready),
        .read_data           (record_read_data),
        .read_peer_in_reset  (record_read_peer_in_reset)
    );

    begun_count #(.WIDTH(4)) output_begun (
        .read_clock  (bridge_domain_clock),
        .read_taken  (record_read_valid && record_read_ready && record_read_data[32]),
        .read_begun  (record_begun),
        .write_clock (hyperram_clock),
        .write_taken (stager_out_taken),
        .write_begun (stager_out_begun)
    );

    logic        request_valid, request_ready, request_write;
    logic [15:0] request_slot;
    logic        write_next;
    logic [31:0] write_data;
    logic        read_valid;
    logic [31:0] read_data;
    logic        burst_done;
    logic        memory_ready;
    logic [5:0]  capture_phase;
    logic [5:0]  capture_window;
    logic [6:0]  read_delay;
    logic [7:0]  training_failures;

    record_stager #(
        .SLOTS   (RING_SLOTS),
        .RESERVE (RING_RESERVE)
    ) stager (
        .clock             (hyperram_clock),
        .reset_n           (hyperram_reset_n_internal),
        .in_valid          (stager_in_valid),
        .in_ready          (stager_in_ready),
        .in_data           (stager_in_data),
        .out_valid         (stager_out_valid),
        .out_ready         (stager_out_ready),
        .out_data          (stager_out_data),
        .out_peer_in_reset (stager_out_peer_in_reset),
        .out_free          (stager_out_free),
        .out_taken         (stager_out_taken),
        .out_begun         (stager_out_begun),
        .request_valid     (request_valid),
        .request_ready     (request_ready),
        .request_write     (request_write),
        .request_slot      (request_slot),
        .write_next        (write_next),
        .write_data        (write_data),
        .read_valid        (read_valid),
        .read_data         (read_data),
        .burst_done        (burst_done),
        .memory_ready      (memory_ready),
        .memory_status     ({training_failures, read_delay, capture_window, capture_phase}),
        .ring_strobe       (ring_strobe),
        .ring_write        (ring_write),
        .ring_address      (ring_address),
        .ring_write_data   (ring_write_data),
        .ring_acknowledge  (ring_acknowledge),
        .ring_error        (ring_error),
        .ring_read_data    (ring_read_data)
    );

    logic        device_reset_n, select, clock_enable, dq_drive, rwds_drive;
    logic [15:0] dq_out, dq_in;
    logic [1:0]  rwds_out;

    hyperram_controller #(
        .RETRAIN_CYCLES (RETRAIN_CYCLES)
    ) memory (
        .clock             (hyperram_clock),
        .reset_n           (hyperram_reset_n_internal),
        .request_valid     (request_valid),
        .request_ready     (request_ready),
        .request_write     (request_write),
        .request_slot      (request_slot),
        .write_next        (write_next),
        .write_data        (write_data),
        .read_valid        (read_valid),
        .read_data         (read_data),
        .burst_done        (burst_done),
        .memory_ready      (memory_ready),
        .capture_phase     (capture_phase),
        .capture_window    (capture_window),
        .read_delay        (read_delay),
        .training_failures (training_failures),
        .phase_select      (phase_select),
        .phase_direction   (phase_direction),
        .phase_step        (phase_step),
        .phase_load        (phase_load),
        .device_reset_n    (device_reset_n),
        .select            (select),
        .clock_enable      (clock_enable),
        .dq_drive          (dq_drive),
        .dq_out            (dq_out),
        .rwds_drive        (rwds_drive),
        .rwds_out          (rwds_out),
        .dq_in             (dq_in)
    );

    hyperram_phy memory_pads (
        .clock            (hyperram_clock),
        .ck_clock         (hyperram_ck_clock),
        .capture_clock    (hyperram_capture_clock),
        .reset_n          (hyperram_reset_n_internal),
        .hyperram_dq      (hyperram_dq),
        .hyperram_rwds    (hyperram_rwds),
        .hyperram_ck_p    (hyperram_ck_p),
        .hyperram_ck_n    (hyperram_ck_n),
        .hyperram_cs_n    (hyperram_cs_n),
        .hyperram_reset_n (hyperram_reset_n),
        .device_reset_n   (device_reset_n),
        .select           (select),
        .clock_enable     (clock_enable),
        .dq_drive         (dq_drive),
        .dq_out           (dq_out),
        .rwds_drive       (rwds_drive),
        .rwds_out         (rwds_out),
        .dq_in            (dq_in)
    );

endmodule
