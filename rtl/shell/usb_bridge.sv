// ============================================================================
// usb_bridge.sv : synchronous FIFO bridge interface
// ============================================================================

module usb_bridge #(
    parameter int GAP_CYCLES        = 65536,
    parameter int TIMEOUT_CYCLES    = 1024,
    parameter int FLUSH_IDLE_CYCLES = 32
) (
    input  logic        bridge_clock,
    inout  wire  [7:0]  bridge_data,
    input  logic        bridge_rxf_n,
    input  logic        bridge_txe_n,
    output logic        bridge_rd_n,
    output logic        bridge_wr_n,
    output logic        bridge_oe_n,
    output logic        bridge_siwu_n,

    input  logic        variant_mapping,

    output logic        bridge_domain_clock,
    output logic        bridge_pll_locked,
    input  logic        bridge_reset_n,

    input  logic        rec_valid,
    output logic        rec_ready,
    input  logic [32:0] rec_data,
    input  logic        rec_peer_in_reset,
    output logic        rec_begun,

    output logic [2:0]  core_reset_request,
    output logic [3:0]  camera_reset_request,
    input  logic [3:0]  camera_locked,
    input  logic [3:0]  camera_lost,
    input  logic [1:0]  pll_locked,

    input  logic        engine_clock,
    input  logic        engine_reset_n,
    output logic [3:0]  config_camera_enable,
    output logic [8:0]  config_contrast_threshold,
    output logic [11:0] config_carry_limit,
    output logic [23:0] config_frame_period,
    output logic        config_trigger_run,
    output logic [3:0]  config_camera_reset,

    output logic        frame_sync_strobe,
    output logic        frame_sync_write,
    output logic [5:0]  frame_sync_address,
    output logic [31:0] frame_sync_write_data,
    input  logic        frame_sync_acknowledge,
    input  logic        frame_sync_error,
    input  logic [31:0] frame_sync_read_data,

    output logic        sensor_strobe,
    output logic        sensor_write,
    output logic [5:0]  sensor_address,
    output logic [31:0] sensor_write_data,
    input  logic        sensor_acknowledge,
    input  logic        sensor_error,
    input  logic [31:0] sensor_read_data,

    input  logic        hyperram_clock,
    input  logic        hyperram_reset_n,
    output logic        ring_strobe,
    output logic        ring_write,
    output logic [5:0]  ring_address,
    output logic [31:0] ring_write_data,
    input  logic        ring_acknowledge,
    input  logic        ring_error,
    input  logic [31:0] ring_read_data
);

    localparam int RX_DEPTH          = 16;
    localparam int RX_START_LIMIT    = 8;
    localparam int RX_CONTINUE_LIMIT = 11;
    localparam int RX_COUNT_BITS     = $clog2(RX_DEPTH + 1);

    localparam int CONFIG_WIDTH = 54;

    // Tracking defaults; the register file loads the mapping ones after reset
    localparam logic [3:0]  DEFAULT_CAMERAS = 4'b1111;
    localparam logic [23:0] DEFAULT_PERIOD  = 24'd8333;

    localparam logic [CONFIG_WIDTH-1:0] CONFIG_DEFAULT = {
        4'b0000,          // camera resets released
        1'b1,             // triggers running
        DEFAULT_PERIOD,
        12'd48,           // carry limit
        9'd16,            // contrast threshold
        DEFAULT_CAMERAS
    };

    logic clock;
    logic reset_n;

    assign bridge_domain_clock = clock;
    assign reset_n             = bridge_reset_n;

    // ========================================================================
    // Pads
    // ========================================================================

    logic       rxf_n_sampled;
    logic       txe_n;
    logic [7:0] data_in;
    logic [7:0] data_out_next;
    logic       drive_next;
    logic       rd_n_next;
    logic       wr_n_next;
    logic       oe_n_next;
    logic       siwu_n_next;
    logic [7:0] presented_data;
    logic       presented_rd_n;
    logic       presented_wr_n;

    bridge_io pads (
        .bridge_clock    (bridge_clock),
        .bridge_data     (bridge_data),
        .bridge_rxf_n    (bridge_rxf_n),
        .bridge_txe_n    (bridge_txe_n),
        .bridge_rd_n     (bridge_rd_n),
        .bridge_wr_n     (bridge_wr_n),
        .bridge_oe_n     (bridge_oe_n),
        .bridge_siwu_n   (bridge_siwu_n),
        .clock           (clock),
        .clock_locked    (bridge_pll_locked),
        .reset_n         (reset_n),
        .rxf_n_sampled   (rxf_n_sampled),
        .txe_n           (txe_n),
        .data_in         (data_in),
        .data_out_next   (data_out_next),
        .drive_next      (drive_next),
        .rd_n_next       (rd_n_next),
        .wr_n_next       (wr_n_next),
        .oe_n_next       (oe_n_next),
        .siwu_n_next     (siwu_n_next),
        .presented_data  (presented_data),
        .presented_rd_n  (presented_rd_n),
        .presented_wr_n  (presented_wr_n)
    );

    // ========================================================================
    // Bus sequencing
    // ========================================================================

    // Every pin value is computed one cycle ahead and registered in the I/O
    // cell. RXF_N is sampled in its I/O cell like the data, so a read burst
    // learns one cycle late that the chip ran empty, and the extra strobe
    // is ignored by the chip. TXE_N is used in the cycle it arrives, so the
    // next write strobe knows whether the strobe now on the pins transferred
    // and no byte needs to be replayed. The bus is released one cycle before
    // OE_N falls and driven again one cycle after it rises.
    typedef enum logic [2:0] {
        MODE_WRITE,
        MODE_RELEASE,
        MODE_ENABLE,
        MODE_READ,
        MODE_FINISH
    } mode_t;

    mode_t mode;
    mode_t mode_next;

    logic       out_pending;
    logic       accept;
    logic       start_read;
    logic       continue_read;
    logic       writing;
    logic       push;
    logic       head_valid;
    logic       tail_valid;
    logic [7:0] head_data;
    logic [7:0] tail_data;
    logic       flush_now;

    logic       byte_valid;
    logic       byte_ready;
    logic [7:0] byte_data;

    logic [RX_COUNT_BITS-1:0] rx_count;

    assign accept        = !presented_wr_n && !txe_n;
    assign start_read    = mode == MODE_WRITE && !rxf_n_sampled &&
                           rx_count <= RX_COUNT_BITS'(RX_START_LIMIT);
    assign continue_read = !rxf_n_sampled && rx_count <= RX_COUNT_BITS'(RX_CONTINUE_LIMIT);
    assign writing       = (mode == MODE_WRITE && !start_read) || mode == MODE_FINISH;

    always_comb begin
        unique case (mode)
            MODE_WRITE:   mode_next = mode_t'(start_read ? MODE_RELEASE : MODE_WRITE);
            MODE_RELEASE: mode_next = MODE_ENABLE;
            MODE_ENABLE:  mode_next = MODE_READ;
            MODE_READ:    mode_next = mode_t'(continue_read ? MODE_READ : MODE_FINISH);
            default:      mode_next = MODE_WRITE;
        endcase
    end

    // ========================================================================
    // Write path
    // ========================================================================

    // The next write state is worked out from flops for both outcomes of
    // the strobe on the pins, and TXE_N only selects between them, so the
    // path from the TXE_N pad is one LUT deep. A two-entry skid sits between
    // the packetizer and the pins with a ready from a flop.
    localparam int STEP_BITS = 28;

    logic [1:0][STEP_BITS-1:0] step_for;
    logic [STEP_BITS-1:0]      step;
    logic                      out_pending_next;
    logic                      head_valid_next;
    logic                      tail_valid_next;
    logic [7:0]                head_data_next;
    logic [7:0]                tail_data_next;

    assign byte_ready = !tail_valid;
    assign push       = byte_valid && byte_ready;

    // step_for[1] is the next state if the strobe on the pins transfers,
    // step_for[0] if it does not.
    always_comb begin
        for (int accepted = 0; accepted < 2; accepted++) begin
            logic       pop;
            logic       pending;
            logic [7:0] data;
            logic       new_head_valid;
            logic [7:0] new_head_data;
            logic       new_tail_valid;
            logic [7:0] new_tail_data;

            pop     = writing && (accepted == 1 || !out_pending) && head_valid;
            pending = pop || (out_pending && accepted == 0);
            data    = pop ? head_data : presented_data;

            new_head_valid = head_valid;
            new_head_data  = head_data;
            new_tail_valid = tail_valid;
            new_tail_data  = tail_data;
            if (pop) begin
                new_head_valid = tail_valid;
                new_head_data  = tail_data;
                new_tail_valid = 1'b0;
            end
            if (push) begin
                if (!new_head_valid) begin
                    new_head_valid = 1'b1;
                    new_head_data  = byte_data;
                end else begin
                    new_tail_valid = 1'b1;
                    new_tail_data  = byte_data;
                end
            end
            step_for[accepted] = {pending, data, new_head_valid, new_head_data, new_tail_valid,
                                  new_tail_data, !(mode_next == MODE_WRITE && pending)};
        end
    end

    assign step = step_for[accept];

    assign {out_pending_next, data_out_next, head_valid_next, head_data_next,
            tail_valid_next, tail_data_next, wr_n_next} = step;

    always_comb begin
        drive_next  = mode_next == MODE_WRITE;
        oe_n_next   = !(mode_next == MODE_ENABLE || mode_next == MODE_READ);
        rd_n_next   = mode_next != MODE_READ;
        siwu_n_next = !flush_now;
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            mode        <= MODE_FINISH;
            out_pending <= 1'b0;
            head_valid  <= 1'b0;
            head_data   <= '0;
            tail_valid  <= 1'b0;
            tail_data   <= '0;
        end else begin
            mode        <= mode_next;
            out_pending <= out_pending_next;
            head_valid  <= head_valid_next;
            head_data   <= head_data_next;
            tail_valid  <= tail_valid_next;
            tail_data   <= tail_data_next;
        end
    end

    // ========================================================================
    // Send immediate
    // ========================================================================

    // SIWU_N is pulsed once the stream has been idle for FLUSH_IDLE_CYCLES
    // after a byte was written, so a short packet leaves without waiting for
    // the chip's latency timer.
    localparam int FLUSH_BITS = $clog2(FLUSH_IDLE_CYCLES + 1);

    logic                  unsent;
    logic                  stream_idle;
    logic [FLUSH_BITS-1:0] idle_cycles;

    assign stream_idle = mode == MODE_WRITE && !out_pending && !head_valid && !byte_valid;
    assign flush_now   = unsent && stream_idle && idle_cycles == FLUSH_BITS'(FLUSH_IDLE_CYCLES);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            unsent      <= 1'b0;
            idle_cycles <= '0;
        end else begin
            if (accept) begin
                unsent <= 1'b1;
            end else if (flush_now) begin
                unsent <= 1'b0;
            end

            if (!stream_idle || !unsent || flush_now) begin
                idle_cycles <= '0;
            end else begin
                idle_cycles <= idle_cycles + FLUSH_BITS'(1);
            end
        end
    end

    // ========================================================================
    // Receive queue
    // ========================================================================

    // A byte is taken at an edge where RD_N and RXF_N were both low. In the
    // next cycle the data and RXF_N flops of the I/O cells hold that edge,
    // rd_n_at_edge holds RD_N, and the byte is queued. A read burst goes on
    // only while five entries are free, because up to three more bytes are
    // already on their way when it stops.
    logic       rd_n_at_edge;
    logic       rx_push;
    logic [7:0] rx_memory [RX_DEPTH];
    logic [3:0] rx_write_pointer;
    logic [3:0] rx_read_pointer;
    logic       rx_valid;
    logic       rx_ready;
    logic [7:0] rx_data;
    logic       rx_pop;

    assign rx_valid = rx_count != '0;
    assign rx_data  = rx_memory[rx_read_pointer];
    assign rx_pop   = rx_valid && rx_ready;
    assign rx_push  = !rd_n_at_edge && !rxf_n_sampled;

    always_ff @(posedge clock) begin
        if (rx_push) rx_memory[rx_write_pointer] <= data_in;
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            rd_n_at_edge     <= 1'b1;
            rx_write_pointer <= '0;
            rx_read_pointer  <= '0;
            rx_count         <= '0;
        end else begin
            rd_n_at_edge <= presented_rd_n;
            if (rx_push) rx_write_pointer <= rx_write_pointer + 4'd1;
            if (rx_pop)  rx_read_pointer  <= rx_read_pointer + 4'd1;
            rx_count <= rx_count + RX_COUNT_BITS'(rx_push) - RX_COUNT_BITS'(rx_pop);
        end
    end

    // ========================================================================
    // Commands, responses and records
    // ========================================================================

    logic        access_valid;
    logic        access_ready;
    logic        access_write;
    logic [15:0] access_address;
    logic [31:0] access_write_data;
    logic        access_done;
    logic [1:0]  access_status;
    logic [31:0] access_read_data;

    logic        response_valid;
    logic        response_ready;
    logic [7:0]  response_tag;
    logic [15:0] response_address;
    logic [31:0] response_data;
    logic [7:0]  response_status;

    logic [31:0] records_sent;
    logic [31:0] records_cut;
    logic [31:0] words_dropped;

    command_parser #(
        .GAP_CYCLES (GAP_CYCLES)
    ) parser (
        .clock             (clock),
        .reset_n           (reset_n),
        .rx_valid          (rx_valid),
        .rx_ready          (rx_ready),
        .rx_data           (rx_data),
        .access_valid      (access_valid),
        .access_ready      (access_ready),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_done       (access_done),
        .access_status     (access_status),
        .access_read_data  (access_read_data),
        .response_valid    (response_valid),
        .response_ready    (response_ready),
        .response_tag      (response_tag),
        .response_address  (response_address),
        .response_data     (response_data),
        .response_status   (response_status)
    );

    packetizer stream (
        .clock                (clock),
        .reset_n              (reset_n),
        .record_valid         (rec_valid),
        .record_ready         (rec_ready),
        .record_data          (rec_data),
        .record_peer_in_reset (rec_peer_in_reset),
        .response_valid       (response_valid),
        .response_ready       (response_ready),
        .response_tag         (response_tag),
        .response_address     (response_address),
        .response_data        (response_data),
        .response_status      (response_status),
        .byte_valid           (byte_valid),
        .byte_ready           (byte_ready),
        .byte_data            (byte_data),
        .pin_taken            (accept),
        .pin_data             (presented_data),
        .record_begun         (rec_begun),
        .records_sent         (records_sent),
        .records_cut          (records_cut),
        .words_dropped        (words_dropped)
    );

    // ========================================================================
    // Register file
    // ========================================================================

    logic [2:0]              window_valid;
    logic [2:0]              window_ready;
    logic                    window_write;
    logic [5:0]              window_address;
    logic [31:0]             window_write_data;
    logic [2:0]              window_done;
    logic [5:0]              window_status;
    logic [95:0]             window_read_data;
    logic [2:0]              window_peer_in_reset;
    logic                    config_valid;
    logic                    config_ready;
    logic [CONFIG_WIDTH-1:0] config_data;
    logic                    config_done;
    logic [1:0]              config_status;
    logic                    config_peer_in_reset;

    register_file #(
        .CONFIG_WIDTH   (CONFIG_WIDTH),
        .CONFIG_DEFAULT (CONFIG_DEFAULT)
    ) registers (
        .clock                (clock),
        .reset_n              (reset_n),
        .variant_mapping      (variant_mapping),
        .access_valid         (access_valid),
        .access_ready         (access_ready),
        .access_write         (access_write),
        .access_address       (access_address),
        .access_write_data    (access_write_data),
        .access_done          (access_done),
        .access_status        (access_status),
        .access_read_data     (access_read_data),
        .records_sent         (records_sent),
        .records_cut          (records_cut),
        .words_dropped        (words_dropped),
        .camera_locked        (camera_locked),
        .camera_lost          (camera_lost),
        .pll_locked           (pll_locked),
        .core_reset_request   (core_reset_request),
        .camera_reset_request (camera_reset_request),
        .window_valid         (window_valid),
        .window_ready         (window_ready),
        .window_write         (window_write),
        .window_address       (window_address),
        .window_write_data    (window_write_data),
        .window_done          (window_done),
        .window_status        (window_status),
        .window_read_data     (window_read_data),
        .window_peer_in_reset (window_peer_in_reset),
        .config_valid         (config_valid),
        .config_ready         (config_ready),
        .config_data          (config_data),
        .config_done          (config_done),
        .config_status        (config_status),
        .config_peer_in_reset (config_peer_in_reset)
    );

    // ========================================================================
    // Crossings
    // ========================================================================

    // Configuration bundle. The engine side acknowledges at once and keeps
    // the written bundle as quasi-static levels.
    logic                    config_strobe;
    logic [CONFIG_WIDTH-1:0] config_levels;

    /* verilator lint_off UNUSEDSIGNAL */
    logic                    config_slave_write;
    logic                    config_slave_address;
    logic [CONFIG_WIDTH-1:0] config_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    register_crossing #(
        .ADDRESS_WIDTH    (1),
        .DATA_WIDTH       (CONFIG_WIDTH),
        .TIMEOUT_CYCLES   (TIMEOUT_CYCLES),
        .SLAVE_RESET_DATA (CONFIG_DEFAULT)
    ) config_crossing (
        .master_clock         (clock),
        .master_reset_n       (reset_n),
        .master_valid         (config_valid),
        .master_ready         (config_ready),
        .master_write         (1'b1),
        .master_address       (1'b0),
        .master_write_data    (config_data),
        .master_done          (config_done),
        .master_status        (config_status),
        .master_read_data     (config_read_data),
        .master_peer_in_reset (config_peer_in_reset),
        .slave_clock          (engine_clock),
        .slave_reset_n        (engine_reset_n),
        .slave_strobe         (config_strobe),
        .slave_write          (config_slave_write),
        .slave_address        (config_slave_address),
        .slave_write_data     (config_levels),
        .slave_acknowledge    (config_strobe),
        .slave_error          (1'b0),
        .slave_read_data      ('0)
    );

    assign config_camera_enable      = config_levels[3:0];
    assign config_contrast_threshold = config_levels[12:4];
    assign config_carry_limit        = config_levels[24:13];
    assign config_frame_period       = config_levels[48:25];
    assign config_trigger_run        = config_levels[49];
    assign config_camera_reset       = config_levels[53:50];

    // Register windows 0x100 (frame sync), 0x200 (sensors), 0x300 (ring)
    register_crossing #(
        .ADDRESS_WIDTH  (6),
        .DATA_WIDTH     (32),
        .TIMEOUT_CYCLES (TIMEOUT_CYCLES)
    ) frame_sync_crossing (
        .master_clock         (clock),
        .master_reset_n       (reset_n),
        .master_valid         (window_valid[0]),
        .master_ready         (window_ready[0]),
        .master_write         (window_write),
        .master_address       (window_address),
        .master_write_data    (window_write_data),
        .master_done          (window_done[0]),
        .master_status        (window_status[1:0]),
        .master_read_data     (window_read_data[31:0]),
        .master_peer_in_reset (window_peer_in_reset[0]),
        .slave_clock          (engine_clock),
        .slave_reset_n        (engine_reset_n),
        .slave_strobe         (frame_sync_strobe),
        .slave_write          (frame_sync_write),
        .slave_address        (frame_sync_address),
        .slave_write_data     (frame_sync_write_data),
        .slave_acknowledge    (frame_sync_acknowledge),
        .slave_error          (frame_sync_error),
        .slave_read_data      (frame_sync_read_data)
    );

    register_crossing #(
        .ADDRESS_WIDTH  (6),
        .DATA_WIDTH     (32),
        .TIMEOUT_CYCLES (TIMEOUT_CYCLES)
    ) sensor_crossing (
        .master_clock         (clock),
        .master_reset_n       (reset_n),
        .master_valid         (window_valid[1]),
        .master_ready         (window_ready[1]),
        .master_write         (window_write),
        .master_address       (window_address),
        .master_write_data    (window_write_data),
        .master_done          (window_done[1]),
        .master_status        (window_status[3:2]),
        .master_read_data     (window_read_data[63:32]),
        .master_peer_in_reset (window_peer_in_reset[1]),
        .slave_clock          (engine_clock),
        .slave_reset_n        (engine_reset_n),
        .slave_strobe         (sensor_strobe),
        .slave_write          (sensor_write),
        .slave_address        (sensor_address),
        .slave_write_data     (sensor_write_data),
        .slave_acknowledge    (sensor_acknowledge),
        .slave_error          (sensor_error),
        .slave_read_data      (sensor_read_data)
    );

    register_crossing #(
        .ADDRESS_WIDTH  (6),
        .DATA_WIDTH     (32),
        .TIMEOUT_CYCLES (TIMEOUT_CYCLES)
    ) ring_crossing (
        .master_clock         (clock),
        .master_reset_n       (reset_n),
        .master_valid         (window_valid[2]),
        .master_ready         (window_ready[2]),
        .master_write         (window_write),
        .master_address       (window_address),
        .master_write_data    (window_write_data),
        .master_done          (window_done[2]),
        .master_status        (window_status[5:4]),
        .master_read_data     (window_read_data[95:64]),
        .master_peer_in_reset (window_peer_in_reset[2]),
        .slave_clock          (hyperram_clock),
        .slave_reset_n        (hyperram_reset_n),
        .slave_strobe         (ring_strobe),
        .slave_write          (ring_write),
        .slave_address        (ring_address),
        .slave_write_data     (ring_write_data),
        .slave_acknowledge    (ring_acknowledge),
        .slave_error          (ring_error),
        .slave_read_data      (ring_read_data)
    );

endmodule
