// ============================================================================
// reset_case.sv : joint reset into unreset logic, and its mended twin
// ============================================================================

module reset_case #(
    parameter int MENDED = 0
) (
    input  logic       source_clock,
    input  logic       sink_clock,
    input  logic       reset_pin_n,
    input  logic       source_request,
    input  logic [3:0] source_data,
    output logic [3:0] sink_data
);

    // ========================================================================
    // Domain resets
    // ========================================================================

    logic source_reset_n;
    logic sink_reset_n;

    reset_sync source_reset_sync (
        .clock         (source_clock),
        .async_reset_n (reset_pin_n & !source_request),
        .reset_n       (source_reset_n)
    );

    reset_sync sink_reset_sync (
        .clock         (sink_clock),
        .async_reset_n (reset_pin_n),
        .reset_n       (sink_reset_n)
    );

    // ========================================================================
    // Source side
    // ========================================================================

    logic [3:0] source_word;

    always_ff @(posedge source_clock or negedge source_reset_n) begin
        if (!source_reset_n) source_word <= '0;
        else                 source_word <= source_data;
    end

    // ========================================================================
    // Sink flush
    // ========================================================================

    logic flush_n;
    logic source_running;

    sync_bit source_running_sync (
        .clock    (sink_clock),
        .reset_n  (sink_reset_n),
        .data_in  (source_reset_n),
        .data_out (source_running)
    );

    if (MENDED != 0) begin : own_flush
        // The source reset reaches the flush only through the sink's own
        // synchronizer, so the flush is asserted on a sink clock edge.
        reset_sync flush_sync (
            .clock         (sink_clock),
            .async_reset_n (sink_reset_n & source_running),
            .reset_n       (flush_n)
        );
    end else begin : joint_flush
        reset_sync flush_sync (
            .clock         (sink_clock),
            .async_reset_n (sink_reset_n & source_reset_n),
            .reset_n       (flush_n)
        );
    end

    // ========================================================================
    // Sink side
    // ========================================================================

    logic [3:0] held;
    logic [3:0] counted;
    logic [3:0] consumer;

    sync_bit #(.WIDTH(4)) word_sync (
        .clock    (sink_clock),
        .reset_n  (flush_n),
        .data_in  (source_word),
        .data_out (held)
    );

    // Synchronous clear from the synchronized source reset
    always_ff @(posedge sink_clock or negedge sink_reset_n) begin
        if (!sink_reset_n)        counted <= '0;
        else if (!source_running) counted <= '0;
        else                      counted <= counted + 4'd1;
    end

    always_ff @(posedge sink_clock) consumer <= held ^ counted;

    assign sink_data = consumer;

endmodule
