// ============================================================================
// kpa_top.sv : headset tracking processor, both variants
// ============================================================================
module kpa_top #(
    parameter int VARIANT        = 0,
    parameter int FRAME_HEIGHT   = 0,
    parameter int RING_SLOTS     = 58_254,
    parameter int RING_RESERVE   = 1_024,
    parameter int RETRAIN_CYCLES = 100_000_000
) (
    input  logic       osc_clock,

    input  logic [3:0] camera_clock_p,
    input  logic [3:0] camera_lane0_p,
    input  logic [3:0] camera_lane1_p,
    output logic [3:0] camera_trigger,
    output logic [3:0] camera_reset_n,
    inout  wire  [1:0] i2c_scl,
    inout  wire  [1:0] i2c_sda,

    inout  wire  [7:0] hyperram_dq,
    inout  wire        hyperram_rwds,
    output logic       hyperram_ck_p,
    output logic       hyperram_ck_n,
    output logic       hyperram_cs_n,
    output logic       hyperram_reset_n,

    input  logic       bridge_clock,
    inout  wire  [7:0] bridge_data,
    input  logic       bridge_rxf_n,
    input  logic       bridge_txe_n,
    output logic       bridge_rd_n,
    output logic       bridge_wr_n,
    output logic       bridge_oe_n,
    output logic       bridge_siwu_n
);

    // ========================================================================
    // Variant constants
    // ========================================================================

    localparam int HEIGHT       = FRAME_HEIGHT != 0 ? FRAME_HEIGHT : (VARIANT == 0 ? 400 : 800);
    localparam int WIDTH        = VARIANT == 0 ? 640 : 1280;

    // 1.5 line periods of 96 MHz camera clock (1,923 or 1,961 per line)
    localparam int LINE_TIMEOUT = VARIANT == 0 ? 2885 : 2941;

    // ========================================================================
    // Shell
    // ========================================================================

    logic         engine_clock, engine_reset_n;
    logic         descriptor_clock, descriptor_reset_n;
    logic [3:0]   pixel_valid, pixel_ready, camera_abort;
    logic [15:0]  camera_events;
    logic [35:0]  pixel_data;
    logic [127:0] frame_start_time, frame_end_time;
    logic [7:0]   contrast_threshold, carry_limit;
    logic [5:0]   status_address;
    logic [31:0]  status_read_data;
    logic         merged_valid, merged_ready, merged_last;
    logic [33:0]  merged_data;

    kpa_shell #(
        .RING_SLOTS     (RING_SLOTS),
        .RING_RESERVE   (RING_RESERVE),
        .RETRAIN_CYCLES (RETRAIN_CYCLES)
    ) shell (
        .osc_clock          (osc_clock),
        .camera_clock_p     (camera_clock_p),
        .camera_lane0_p     (camera_lane0_p),
        .camera_lane1_p     (camera_lane1_p),
        .camera_trigger     (camera_trigger),
        .camera_reset_n     (camera_reset_n),
        .i2c_scl            (i2c_scl),
        .i2c_sda            (i2c_sda),
        .hyperram_dq        (hyperram_dq),
        .hyperram_rwds      (hyperram_rwds),
        .hyperram_ck_p      (hyperram_ck_p),
        .hyperram_ck_n      (hyperram_ck_n),
        .hyperram_cs_n      (hyperram_cs_n),
        .hyperram_reset_n   (hyperram_reset_n),
        .bridge_clock       (bridge_clock),
        .bridge_data        (bridge_data),
        .bridge_rxf_n       (bridge_rxf_n),
        .bridge_txe_n       (bridge_txe_n),
        .bridge_rd_n        (bridge_rd_n),
        .bridge_wr_n        (bridge_wr_n),
        .bridge_oe_n        (bridge_oe_n),
        .bridge_siwu_n      (bridge_siwu_n),
        .variant_mapping    (VARIANT != 0),
        .line_words         (10'(WIDTH / 2)),
        .frame_height       (12'(HEIGHT)),
        .line_timeout       (12'(LINE_TIMEOUT)),
        .engine_clock       (engine_clock),
        .engine_reset_n     (engine_reset_n),
        .descriptor_clock   (descriptor_clock),
        .descriptor_reset_n (descriptor_reset_n),
        .pixel_valid        (pixel_valid),
        .pixel_ready        (pixel_ready),
        .pixel_data         (pixel_data),
        .camera_abort       (camera_abort),
        .camera_events      (camera_events),
        .frame_start_time   (frame_start_time),
        .frame_end_time     (frame_end_time),
        .contrast_threshold (contrast_threshold),
        .carry_limit        (carry_limit),
        .status_address     (status_address),
        .status_read_data   (status_read_data),
        .merged_valid       (merged_valid),
        .merged_ready       (merged_ready),
        .merged_data        (merged_data),
        .merged_last        (merged_last)
    );

    // ========================================================================
    // Core
    // ========================================================================

    kpa_core #(
        .VARIANT      (VARIANT),
        .FRAME_HEIGHT (HEIGHT)
    ) core (
        .engine_clock       (engine_clock),
        .engine_reset_n     (engine_reset_n),
        .descriptor_clock   (descriptor_clock),
        .descriptor_reset_n (descriptor_reset_n),
        .pixel_valid        (pixel_valid),
        .pixel_ready        (pixel_ready),
        .pixel_data         (pixel_data),
        .camera_abort       (camera_abort),
        .camera_events      (camera_events),
        .frame_start_time   (frame_start_time),
        .frame_end_time     (frame_end_time),
        .contrast_threshold (contrast_threshold),
        .carry_limit        (carry_limit),
        .merged_valid       (merged_valid),
        .merged_ready       (merged_ready),
        .merged_data        (merged_data),
        .merged_last        (merged_last),
        .status_address     (status_address),
        .status_read_data   (status_read_data)
    );

endmodule
