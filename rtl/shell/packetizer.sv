// ============================================================================
// packetizer.sv : record and response byte stream to the bridge
// ============================================================================

module packetizer (
    input  logic        clock,
    input  logic        reset_n,

    input  logic        record_valid,
    output logic        record_ready,
    input  logic [32:0] record_data,
    input  logic        record_peer_in_reset,

    input  logic        response_valid,
    output logic        response_ready,
    input  logic [7:0]  response_tag,
    input  logic [15:0] response_address,
    input  logic [31:0] response_data,
    input  logic [7:0]  response_status,

    output logic        byte_valid,
    input  logic        byte_ready,
    output logic [7:0]  byte_data,

    input  logic        pin_taken,
    input  logic [7:0]  pin_data,
    output logic        record_begun,

    output logic [31:0] records_sent,
    output logic [31:0] records_cut,
    output logic [31:0] words_dropped
);

    localparam int RECORD_BYTES   = 144;
    localparam int RESPONSE_BYTES = 16;

    localparam logic [7:0] RESPONSE_CODE = 8'h52;

    typedef enum logic [2:0] {
        RESUME,
        BOUNDARY,
        RECORD,
        PAD,
        RESPONSE
    } state_t;

    state_t      state;
    logic [7:0]  position;
    logic        pad_response;
    logic        last_byte;
    logic        load;
    logic        word_start;
    logic [7:0]  lane_byte;
    logic [23:0] word_rest;
    logic [63:0] response_word;

    // ========================================================================
    // Byte selection
    // ========================================================================

    assign load       = !byte_valid || byte_ready;
    assign word_start = position[1:0] == 2'd0;

    // A word is taken from the FIFO with its first byte, and its other bytes
    // come from word_rest, so a flush of the FIFO cannot split a word.
    always_comb begin
        unique case (position[1:0])
            2'd0:    lane_byte = record_data[7:0];
            2'd1:    lane_byte = word_rest[7:0];
            2'd2:    lane_byte = word_rest[15:8];
            default: lane_byte = word_rest[23:16];
        endcase
    end

    always_comb begin
        if (state == RESPONSE || pad_response) begin
            last_byte = position == 8'(RESPONSE_BYTES - 1);
        end else begin
            last_byte = position == 8'(RECORD_BYTES - 1);
        end
    end

    // ========================================================================
    // Unit at the pins
    // ========================================================================

    // These flops have no reset, so the unit that the chip was taking
    // outlives a reset of this domain. They move only when the chip takes a
    // byte, which never happens in reset because WR_N is held high. A unit
    // is framed by its first byte, as the host frames it.
    /* verilator lint_off PROCASSINIT */
    logic [7:0] taken_position = '0;
    logic       taken_response = 1'b0;
    logic       taken_last;

    assign taken_last   = taken_position == (taken_response ? 8'(RESPONSE_BYTES - 1) :
                                                              8'(RECORD_BYTES - 1));
    assign record_begun = pin_taken && taken_position == 8'd0 && pin_data != RESPONSE_CODE;

    always_ff @(posedge clock) begin
        if (pin_taken) begin
            if (taken_position == 8'd0) begin
                taken_position <= 8'd1;
                taken_response <= pin_data == RESPONSE_CODE;
            end else if (taken_last) begin
                taken_position <= 8'd0;
            end else begin
                taken_position <= taken_position + 8'd1;
            end
        end
    end
    /* verilator lint_on PROCASSINIT */

    // ========================================================================
    // Stream control
    // ========================================================================

    // Responses go out only between records. A record cut short by a reset
    // of the record source is completed with zero bytes so that the host
    // keeps its framing. The cut shows as a first word arriving inside a
    // record, or as the source in reset with no word left.
    logic record_cut_now;

    assign record_cut_now = word_start && position != 8'd0 &&
                            ((record_valid && record_data[32]) ||
                             (!record_valid && record_peer_in_reset));

    always_comb begin
        record_ready   = 1'b0;
        response_ready = 1'b0;
        if (load) begin
            unique case (state)
                BOUNDARY: begin
                    response_ready = response_valid;
                    record_ready   = !response_valid && record_valid && !record_data[32];
                end
                RECORD: begin
                    record_ready = word_start && record_valid && !record_cut_now &&
                                   !(position == 8'd0 && !record_data[32]);
                end
                default: ;
            endcase
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state         <= RESUME;
            position      <= '0;
            pad_response  <= 1'b0;
            byte_valid    <= 1'b0;
            byte_data     <= '0;
            response_word <= '0;
            word_rest     <= '0;
            records_sent  <= '0;
            records_cut   <= '0;
            words_dropped <= '0;
        end else if (load) begin
            byte_valid <= 1'b0;

            unique case (state)
                // Finish the unit cut by the last reset
                RESUME: begin
                    if (taken_position != 8'd0) begin
                        position     <= taken_position;
                        pad_response <= taken_response;
                        state        <= PAD;
                    end else begin
                        state <= BOUNDARY;
                    end
                end

                BOUNDARY: begin
                    position <= '0;
                    if (response_valid) begin
                        response_word <= {response_status, response_data,
                                          response_address, response_tag};
                        state         <= RESPONSE;
                    end else if (record_valid) begin
                        if (record_data[32]) begin
                            state <= RECORD;
                        end else begin
                            words_dropped <= words_dropped + 32'd1;
                        end
                    end
                end

                RECORD: begin
                    if (record_cut_now) begin
                        state <= PAD;
                    end else if (position == 8'd0 && !(record_valid && record_data[32])) begin
                        state <= BOUNDARY;
                    end else if (record_valid || !word_start) begin
                        byte_valid <= 1'b1;
                        byte_data  <= lane_byte;
                        position   <= position + 8'd1;
                        if (word_start) word_rest <= record_data[31:8];
                        if (last_byte) begin
                            records_sent <= records_sent + 32'd1;
                            state        <= BOUNDARY;
                        end
                    end
                end

                PAD: begin
                    byte_valid <= 1'b1;
                    byte_data  <= 8'h00;
                    position   <= position + 8'd1;
                    if (last_byte) begin
                        if (!pad_response) records_cut <= records_cut + 32'd1;
                        pad_response <= 1'b0;
                        state        <= BOUNDARY;
                    end
                end

                RESPONSE: begin
                    byte_valid <= 1'b1;
                    position   <= position + 8'd1;
                    unique case (position[3:0])
                        4'd0:    byte_data <= RESPONSE_CODE;
                        4'd1:    byte_data <= response_word[7:0];
                        4'd2:    byte_data <= response_word[15:8];
                        4'd3:    byte_data <= response_word[23:16];
                        4'd4:    byte_data <= response_word[31:24];
                        4'd5:    byte_data <= response_word[39:32];
                        4'd6:    byte_data <= response_word[47:40];
                        4'd7:    byte_data <= response_word[55:48];
                        4'd8:    byte_data <= response_word[63:56];
                        default: byte_data <= 8'h00;
                    endcase
                    if (last_byte) state <= BOUNDARY;
                end

                default: state <= BOUNDARY;
            endcase
        end
    end

endmodule
