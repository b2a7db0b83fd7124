// ============================================================================
// async_fifo.sv : dual-clock FIFO with Gray pointers and flush
// ============================================================================

module async_fifo #(
    parameter int WIDTH      = 8,
    parameter int DEPTH_LOG2 = 9
) (
    // Each reset is also sampled as data by the other side's synchronizer
    /* verilator lint_off SYNCASYNCNET */
    input  logic             write_clock,
    input  logic             write_reset_n,
    input  logic             write_valid,
    output logic             write_ready,
    input  logic [WIDTH-1:0] write_data,
    output logic             write_peer_in_reset,
    output logic [DEPTH_LOG2:0] write_free,

    input  logic             read_clock,
    input  logic             read_reset_n,
    /* verilator lint_on SYNCASYNCNET */
    output logic             read_valid,
    input  logic             read_ready,
    output logic [WIDTH-1:0] read_data,
    output logic             read_peer_in_reset
);

    localparam int POINTER_BITS = DEPTH_LOG2 + 1;

    // ========================================================================
    // Flush of each side
    // ========================================================================

    // Each side is cleared asynchronously only by its own reset. The other
    // side's reset arrives through a two-flop synchronizer and clears this
    // side on its own clock, so no flop here changes at a moment that another
    // clock sets. Each side then refuses transfers until it has seen the
    // other side's flush end. Every domain reset lasts far longer than the
    // four cycles that the other side needs to see it.
    logic write_flush_n;
    logic read_flush_n;
    logic write_peer_released;
    logic read_peer_released;
    logic write_peer_running;
    logic read_peer_running;

    sync_bit write_peer_reset_sync (
        .clock    (write_clock),
        .reset_n  (write_reset_n),
        .data_in  (read_reset_n),
        .data_out (write_peer_released)
    );

    sync_bit read_peer_reset_sync (
        .clock    (read_clock),
        .reset_n  (read_reset_n),
        .data_in  (write_reset_n),
        .data_out (read_peer_released)
    );

    always_ff @(posedge write_clock or negedge write_reset_n) begin
        if (!write_reset_n) write_flush_n <= 1'b0;
        else                write_flush_n <= write_peer_released;
    end

    always_ff @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) read_flush_n <= 1'b0;
        else               read_flush_n <= read_peer_released;
    end

    sync_bit write_peer_sync (
        .clock    (write_clock),
        .reset_n  (write_reset_n),
        .data_in  (read_flush_n),
        .data_out (write_peer_running)
    );

    sync_bit read_peer_sync (
        .clock    (read_clock),
        .reset_n  (read_reset_n),
        .data_in  (write_flush_n),
        .data_out (read_peer_running)
    );

    assign write_peer_in_reset = !write_peer_running;
    assign read_peer_in_reset  = !read_peer_running;

    // ========================================================================
    // Write side
    // ========================================================================

    // A pointer that the other side's reset clears can be taken half old,
    // half new. It passes one stage more than the running level, so such a
    // value reaches the logic only after the level has stopped transfers.
    logic [POINTER_BITS-1:0] write_binary;
    logic [POINTER_BITS-1:0] write_gray;
    logic [POINTER_BITS-1:0] write_binary_next;
    logic [POINTER_BITS-1:0] read_gray;
    logic [POINTER_BITS-1:0] read_gray_meta;
    logic [POINTER_BITS-1:0] read_gray_synced;
    logic                    write_running;
    logic                    full;
    logic                    write_accept;

    sync_bit #(.WIDTH(POINTER_BITS)) read_pointer_sync (
        .clock    (write_clock),
        .reset_n  (write_reset_n),
        .data_in  (read_gray),
        .data_out (read_gray_meta)
    );

    always_ff @(posedge write_clock or negedge write_reset_n) begin
        if (!write_reset_n) read_gray_synced <= '0;
        else                read_gray_synced <= read_gray_meta;
    end

    assign full = write_gray == {~read_gray_synced[POINTER_BITS-1 -: 2],
                                 read_gray_synced[POINTER_BITS-3:0]};

    assign write_running     = write_flush_n && write_peer_running;
    assign write_ready       = write_running && !full;
    assign write_accept      = write_valid && write_ready;
    assign write_binary_next = write_binary + POINTER_BITS'(1);

    always_ff @(posedge write_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (!write_flush_n) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_accept) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Free entries as seen from the write side, counting a write in this
    // cycle. The read pointer is late by its synchronizer, so the count can
    // only be low, never high.
    logic [POINTER_BITS-1:0] read_binary_synced;

    always_comb begin
        for (int bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin
            read_binary_synced[bit_index] = ^(read_gray_synced >> bit_index);
        end
    end

    always_ff @(posedge write_clock or negedge write_reset_n) begin
        if (!write_reset_n)      write_free <= '0;
        else if (!write_running) write_free <= '0;
        else                     write_free <= POINTER_BITS'(1 << DEPTH_LOG2) -
                                               ((write_accept ? write_binary_next : write_binary) - read_binary_synced);
    end

    // ========================================================================
    // Storage
    // ========================================================================

    logic                    fetch;
    logic [POINTER_BITS-1:0] read_binary;
    logic [WIDTH-1:0]        stored_data;

    ram_dual_clock #(
        .WIDTH (WIDTH),
        .DEPTH (1 << DEPTH_LOG2)
    ) storage (
        .write_clock   (write_clock),
        .write_enable  (write_accept),
        .write_address (write_binary[DEPTH_LOG2-1:0]),
        .write_data    (write_data),
        .read_clock    (read_clock),
        .read_enable   (fetch),
        .read_address  (read_binary[DEPTH_LOG2-1:0]),
        .read_data     (stored_data)
    );

    // ========================================================================
    // Read side
    // ========================================================================

    // Two stages make the first-word fall-through output: the RAM output
    // register, which holds its word while read_enable is low, and a fabric
    // register, which keeps the block RAM clock-to-output delay away from
    // the reader's logic.
    logic [POINTER_BITS-1:0] read_binary_next;
    logic [POINTER_BITS-1:0] write_gray_meta;
    logic [POINTER_BITS-1:0] write_gray_synced;
    logic                    read_running;
    logic                    empty;
    logic                    stored;
    logic                    output_valid;
    logic                    advance;

    sync_bit #(.WIDTH(POINTER_BITS)) write_pointer_sync (
        .clock    (read_clock),
        .reset_n  (read_reset_n),
        .data_in  (write_gray),
        .data_out (write_gray_meta)
    );

    always_ff @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) write_gray_synced <= '0;
        else               write_gray_synced <= write_gray_meta;
    end

    assign read_running     = read_flush_n && read_peer_running;
    assign empty            = read_gray == write_gray_synced;
    assign advance          = stored && (!output_valid || read_ready);
    assign fetch            = read_running && !empty && (!stored || advance);
    assign read_binary_next = read_binary + POINTER_BITS'(1);
    assign read_valid       = output_valid && read_running;

    always_ff @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_binary  <= '0;
            read_gray    <= '0;
            stored       <= 1'b0;
            output_valid <= 1'b0;
            read_data    <= '0;
        end else if (!read_flush_n) begin
            read_binary  <= '0;
            read_gray    <= '0;
            stored       <= 1'b0;
            output_valid <= 1'b0;
            read_data    <= '0;
        end else begin
            if (fetch) begin
                read_binary <= read_binary_next;
                read_gray   <= read_binary_next ^ (read_binary_next >> 1);
            end
            stored <= fetch || (stored && !advance);
            if (advance) begin
                output_valid <= 1'b1;
                read_data    <= stored_data;
            end else if (read_ready) begin
                output_valid <= 1'b0;
            end
        end
    end

endmodule
