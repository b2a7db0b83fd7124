// ============================================================================
// register_crossing.sv : four-phase register access between clock domains
// ============================================================================

module register_crossing #(
    parameter int                    ADDRESS_WIDTH    = 6,
    parameter int                    DATA_WIDTH       = 32,
    parameter int                    TIMEOUT_CYCLES   = 1024,
    parameter logic [DATA_WIDTH-1:0] SLAVE_RESET_DATA = '0
) (
    // Each reset is also sampled as data by the other side's synchronizer
    /* verilator lint_off SYNCASYNCNET */
    input  logic                     master_clock,
    input  logic                     master_reset_n,
    input  logic                     master_valid,
    output logic                     master_ready,
    input  logic                     master_write,
    input  logic [ADDRESS_WIDTH-1:0] master_address,
    input  logic [DATA_WIDTH-1:0]    master_write_data,
    output logic                     master_done,
    output logic [1:0]               master_status,
    output logic [DATA_WIDTH-1:0]    master_read_data,
    output logic                     master_peer_in_reset,

    input  logic                     slave_clock,
    input  logic                     slave_reset_n,
    /* verilator lint_on SYNCASYNCNET */
    output logic                     slave_strobe,
    output logic                     slave_write,
    output logic [ADDRESS_WIDTH-1:0] slave_address,
    output logic [DATA_WIDTH-1:0]    slave_write_data,
    input  logic                     slave_acknowledge,
    input  logic                     slave_error,
    input  logic [DATA_WIDTH-1:0]    slave_read_data
);

    localparam logic [1:0] STATUS_OK      = 2'd0;
    localparam logic [1:0] STATUS_ERROR   = 2'd1;
    localparam logic [1:0] STATUS_TIMEOUT = 2'd3;

    localparam int TIMER_BITS = $clog2(TIMEOUT_CYCLES + 1);

    // ========================================================================
    // Flush of each side
    // ========================================================================

    // A reset of either side flushes the handshake flops of both sides, so
    // that no request or acknowledge level survives on one side only. A
    // request left high would otherwise replay the last access. Each side is
    // cleared asynchronously only by its own reset and sees the other side's
    // reset through a two-flop synchronizer, which clears it on its own
    // clock. The bundle and the response have no reset, so a side that
    // copies one just after the other side's reset still takes the value
    // that was stable under the handshake.
    logic master_peer_released;
    logic slave_peer_released;
    logic slave_flush_n;
    logic master_peer_running;

    sync_bit master_peer_reset_sync (
        .clock    (master_clock),
        .reset_n  (master_reset_n),
        .data_in  (slave_reset_n),
        .data_out (master_peer_released)
    );

    sync_bit slave_peer_reset_sync (
        .clock    (slave_clock),
        .reset_n  (slave_reset_n),
        .data_in  (master_reset_n),
        .data_out (slave_peer_released)
    );

    always_ff @(posedge slave_clock or negedge slave_reset_n) begin
        if (!slave_reset_n) slave_flush_n <= 1'b0;
        else                slave_flush_n <= slave_peer_released;
    end

    sync_bit master_peer_sync (
        .clock    (master_clock),
        .reset_n  (master_reset_n),
        .data_in  (slave_flush_n),
        .data_out (master_peer_running)
    );

    assign master_peer_in_reset = !master_peer_running;

    // ========================================================================
    // Master side
    // ========================================================================

    // The handshake runs on its own once request is raised. request falls
    // only after acknowledge was seen or on a flush, never on a timeout, so
    // the slave cannot be left with a stale request. An access that times
    // out ends with status 3, and a later access waits until the abandoned
    // handshake has returned to idle. The access is held in the pending
    // registers until then, because the bundle must not change under a
    // request that the slave may still take.
    typedef enum logic [1:0] {
        MASTER_IDLE,
        MASTER_START,
        MASTER_WAIT
    } master_state_t;

    master_state_t master_state;

    logic                     request;
    logic                     acknowledge;
    logic                     acknowledge_synced;
    logic                     handshake_idle;
    logic                     raise_request;
    logic                     drop_request;
    logic [TIMER_BITS-1:0]    timer;
    logic                     timer_expired;
    logic                     pending_write;
    logic [ADDRESS_WIDTH-1:0] pending_address;
    logic [DATA_WIDTH-1:0]    pending_write_data;
    logic                     bundle_write;
    logic [ADDRESS_WIDTH-1:0] bundle_address;
    logic [DATA_WIDTH-1:0]    bundle_write_data;
    logic                     response_error;
    logic [DATA_WIDTH-1:0]    response_data;

    sync_bit acknowledge_sync (
        .clock    (master_clock),
        .reset_n  (master_reset_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    assign master_ready   = master_state == MASTER_IDLE;
    assign timer_expired  = timer == TIMER_BITS'(TIMEOUT_CYCLES);
    assign handshake_idle = !request && !acknowledge_synced;
    assign raise_request  = master_state == MASTER_START && !timer_expired &&
                            master_peer_released && master_peer_running && handshake_idle;
    assign drop_request   = request && acknowledge_synced;

    // request is the only master flop cleared by the flush
    always_ff @(posedge master_clock or negedge master_reset_n) begin
        if (!master_reset_n) begin
            request <= 1'b0;
        end else if (!master_peer_released) begin
            request <= 1'b0;
        end else if (raise_request) begin
            request <= 1'b1;
        end else if (drop_request) begin
            request <= 1'b0;
        end
    end

    always_ff @(posedge master_clock or negedge master_reset_n) begin
        if (!master_reset_n) begin
            master_state       <= MASTER_IDLE;
            timer              <= '0;
            pending_write      <= 1'b0;
            pending_address    <= '0;
            pending_write_data <= '0;
            master_done        <= 1'b0;
            master_status     <= STATUS_OK;
            master_read_data  <= '0;
        end else begin
            master_done <= 1'b0;
            if (!timer_expired) timer <= timer + TIMER_BITS'(1);

            unique case (master_state)
                MASTER_IDLE: begin
                    if (master_valid) begin
                        pending_write      <= master_write;
                        pending_address    <= master_address;
                        pending_write_data <= master_write_data;
                        timer              <= '0;
                        master_state       <= MASTER_START;
                    end
                end

                MASTER_START: begin
                    if (timer_expired) begin
                        master_done   <= 1'b1;
                        master_status <= STATUS_TIMEOUT;
                        master_state  <= MASTER_IDLE;
                    end else if (raise_request) begin
                        master_state <= MASTER_WAIT;
                    end
                end

                // A flush clears request while the access waits, which ends
                // the access as a timeout.
                MASTER_WAIT: begin
                    if (drop_request) begin
                        master_done      <= 1'b1;
                        master_status    <= response_error ? STATUS_ERROR : STATUS_OK;
                        master_read_data <= response_data;
                        master_state     <= MASTER_IDLE;
                    end else if (!request || timer_expired) begin
                        master_done   <= 1'b1;
                        master_status <= STATUS_TIMEOUT;
                        master_state  <= MASTER_IDLE;
                    end
                end

                default: master_state <= MASTER_IDLE;
            endcase
        end
    end

    always_ff @(posedge master_clock) begin
        if (raise_request) begin
            bundle_write      <= pending_write;
            bundle_address    <= pending_address;
            bundle_write_data <= pending_write_data;
        end
    end

    // ========================================================================
    // Slave side
    // ========================================================================

    // The bundle is stable from before request rises until the master has
    // seen acknowledge, and the response is stable from before acknowledge
    // rises until request falls, so both cross as plain data.
    typedef enum logic [1:0] {
        SLAVE_IDLE,
        SLAVE_STROBE,
        SLAVE_ACKNOWLEDGE
    } slave_state_t;

    slave_state_t slave_state;
    logic         request_synced;

    sync_bit request_sync (
        .clock    (slave_clock),
        .reset_n  (slave_reset_n),
        .data_in  (request),
        .data_out (request_synced)
    );

    always_ff @(posedge slave_clock or negedge slave_reset_n) begin
        if (!slave_reset_n) begin
            slave_state      <= SLAVE_IDLE;
            slave_strobe     <= 1'b0;
            slave_write      <= 1'b0;
            slave_address    <= '0;
            slave_write_data <= SLAVE_RESET_DATA;
            acknowledge      <= 1'b0;
        end else if (!slave_peer_released) begin
            slave_state      <= SLAVE_IDLE;
            slave_strobe     <= 1'b0;
            slave_write      <= 1'b0;
            slave_address    <= '0;
            slave_write_data <= SLAVE_RESET_DATA;
            acknowledge      <= 1'b0;
        end else begin
            unique case (slave_state)
                SLAVE_IDLE: begin
                    if (request_synced) begin
                        slave_write      <= bundle_write;
                        slave_address    <= bundle_address;
                        slave_write_data <= bundle_write_data;
                        slave_strobe     <= 1'b1;
                        slave_state      <= SLAVE_STROBE;
                    end
                end

                SLAVE_STROBE: begin
                    if (slave_acknowledge) begin
                        slave_strobe <= 1'b0;
                        acknowledge  <= 1'b1;
                        slave_state  <= SLAVE_ACKNOWLEDGE;
                    end
                end

                SLAVE_ACKNOWLEDGE: begin
                    if (!request_synced) begin
                        acknowledge <= 1'b0;
                        slave_state <= SLAVE_IDLE;
                    end
                end

                default: slave_state <= SLAVE_IDLE;
            endcase
        end
    end

    always_ff @(posedge slave_clock) begin
        if (slave_state == SLAVE_STROBE && slave_acknowledge) begin
            response_error <= slave_error;
            response_data  <= slave_read_data;
        end
    end

endmodule
