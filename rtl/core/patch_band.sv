// ============================================================================
// patch_band.sv : last 42 rows of scale 2, dual-clock banks
// ============================================================================

// Kept whole in synthesis to avoid cells shared between instances
(* keep_hierarchy *)
module patch_band #(
    parameter int VARIANT = 0
) (
    // Each reset is also sampled as data by the other side's synchronizer
    /* verilator lint_off SYNCASYNCNET */

    // Engine side
    input  logic        engine_clock,
    input  logic        engine_reset_n,
    input  logic        sample_valid,
    input  logic        sample_camera,
    input  logic [1:0]  sample_octave,
    input  logic [10:0] sample_x,
    input  logic [9:0]  sample_y,
    input  logic [8:0]  sample_scale2,
    input  logic        row_done,

    // Descriptor side
    input  logic        descriptor_clock,
    input  logic        descriptor_reset_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic [1:0]  request_valid,
    output logic [1:0]  request_ready,
    input  logic [5:0]  request_stream,
    input  logic [21:0] request_x,
    input  logic [19:0] request_y,
    output logic        patch_valid,
    output logic        patch_owner,
    output logic [4:0]  patch_column,
    output logic [1:0]  patch_group,
    output logic [62:0] patch_data,
    output logic        patch_last,
    output logic [59:0] row_counts,
    output logic [5:0]  row_pending
);

    localparam int BANKS      = 7;
    localparam int BLOCKS     = 7;
    localparam int STREAMS    = 6;
    localparam int WIDTH_LOG2 = (VARIANT == 0) ? 7 : 8;

    // ========================================================================
    // Row placement
    // ========================================================================

    // Row r of a stream sits in bank r mod 7 at slot (r div 7) mod 6, both
    // taken from r mod 42. A stream's six slots of width W are packed from
    // the region base of its octave, camera 1 after camera 0 in tracking.
    function automatic logic [5:0] sixty_four_mod(input logic [3:0] high);
        case (high)
            4'd0:  return 6'd0;
            4'd1:  return 6'd22;
            4'd2:  return 6'd2;
            4'd3:  return 6'd24;
            4'd4:  return 6'd4;
            4'd5:  return 6'd26;
            4'd6:  return 6'd6;
            4'd7:  return 6'd28;
            4'd8:  return 6'd8;
            4'd9:  return 6'd30;
            4'd10: return 6'd10;
            4'd11: return 6'd32;
            4'd12: return 6'd12;
            4'd13: return 6'd34;
            4'd14: return 6'd14;
            default: return 6'd36;
        endcase
    endfunction

    // {slot, bank} of a residue 0 to 41
    function automatic logic [5:0] place(input logic [5:0] residue);
        case (residue)
            6'd0:  return {3'd0, 3'd0};
            6'd1:  return {3'd0, 3'd1};
            6'd2:  return {3'd0, 3'd2};
            6'd3:  return {3'd0, 3'd3};
            6'd4:  return {3'd0, 3'd4};
            6'd5:  return {3'd0, 3'd5};
            6'd6:  return {3'd0, 3'd6};
            6'd7:  return {3'd1, 3'd0};
            6'd8:  return {3'd1, 3'd1};
            6'd9:  return {3'd1, 3'd2};
            6'd10: return {3'd1, 3'd3};
            6'd11: return {3'd1, 3'd4};
            6'd12: return {3'd1, 3'd5};
            6'd13: return {3'd1, 3'd6};
            6'd14: return {3'd2, 3'd0};
            6'd15: return {3'd2, 3'd1};
            6'd16: return {3'd2, 3'd2};
            6'd17: return {3'd2, 3'd3};
            6'd18: return {3'd2, 3'd4};
            6'd19: return {3'd2, 3'd5};
            6'd20: return {3'd2, 3'd6};
            6'd21: return {3'd3, 3'd0};
            6'd22: return {3'd3, 3'd1};
            6'd23: return {3'd3, 3'd2};
            6'd24: return {3'd3, 3'd3};
            6'd25: return {3'd3, 3'd4};
            6'd26: return {3'd3, 3'd5};
            6'd27: return {3'd3, 3'd6};
            6'd28: return {3'd4, 3'd0};
            6'd29: return {3'd4, 3'd1};
            6'd30: return {3'd4, 3'd2};
            6'd31: return {3'd4, 3'd3};
            6'd32: return {3'd4, 3'd4};
            6'd33: return {3'd4, 3'd5};
            6'd34: return {3'd4, 3'd6};
            6'd35: return {3'd5, 3'd0};
            6'd36: return {3'd5, 3'd1};
            6'd37: return {3'd5, 3'd2};
            6'd38: return {3'd5, 3'd3};
            6'd39: return {3'd5, 3'd4};
            6'd40: return {3'd5, 3'd5};
            6'd41: return {3'd5, 3'd6};
            default: return 6'd0;
        endcase
    endfunction

    function automatic logic [13:0] stream_base(input logic [2:0] stream);
        logic [13:0] base;
        case (stream[2:1])
            2'd0:    base = 14'd0;
            2'd1:    base = 14'd7680;
            default: base = 14'd11520;
        endcase
        if (VARIANT == 0 && stream[0]) base = base + (14'd3840 >> stream[2:1]);
        return base;
    endfunction

    function automatic logic [13:0] slot_offset(input logic [2:0] slot, input logic [1:0] octave);
        logic [4:0] times_five;
        times_five = 5'({slot, 2'b00}) + 5'(slot);
        return 14'({times_five, 8'd0} >> (8 - WIDTH_LOG2 + int'(octave)));
    endfunction

    // ========================================================================
    // Flush of the crossing
    // ========================================================================

    // Each side sees the other side's reset through a two-flop synchronizer
    // and clears its pointer flops on its own clock, so no flop changes at a
    // moment that another clock sets.
    logic engine_flush_n;
    logic descriptor_flush_n;

    sync_bit engine_flush_sync (
        .clock    (engine_clock),
        .reset_n  (engine_reset_n),
        .data_in  (descriptor_reset_n),
        .data_out (engine_flush_n)
    );

    sync_bit descriptor_flush_sync (
        .clock    (descriptor_clock),
        .reset_n  (descriptor_reset_n),
        .data_in  (engine_reset_n),
        .data_out (descriptor_flush_n)
    );

    // ========================================================================
    // Write pipeline
    // ========================================================================

    // Stage 1 inputs, stage 2 partial residue, stage 3 residue, stage 4
    // bank and row base, stage 5 per-bank address registers.
    logic        valid_1, done_1;
    logic [2:0]  stream_1;
    logic [10:0] x_1;
    logic [9:0]  y_1;
    logic [8:0]  data_1;

    always_ff @(posedge engine_clock or negedge engine_reset_n) begin
        if (!engine_reset_n) begin
            valid_1 <= 1'b0;
            done_1  <= 1'b0;
        end else begin
            valid_1 <= sample_valid;
            done_1  <= row_done;
        end
    end

    always_ff @(posedge engine_clock) begin
        stream_1 <= {sample_octave, (VARIANT == 0) ? sample_camera : 1'b0};
        x_1      <= sample_x;
        y_1      <= sample_y;
        data_1   <= sample_scale2;
    end

    logic        valid_2, done_2;
    logic [2:0]  stream_2;
    logic [10:0] x_2;
    logic [9:0]  y_2;
    logic [8:0]  data_2;
    logic [6:0]  partial_2;

    logic        valid_3, done_3;
    logic [2:0]  stream_3;
    logic [10:0] x_3;
    logic [9:0]  y_3;
    logic [8:0]  data_3;
    logic [5:0]  residue_3;

    logic        valid_4, done_4;
    logic [2:0]  stream_4;
    logic [9:0]  y_4;
    logic [8:0]  data_4;
    logic [2:0]  bank_4;
    logic [13:0] row_base_4;
    logic [10:0] x_4;

    logic [5:0]  placed_3;

    assign placed_3 = place(residue_3);

    always_ff @(posedge engine_clock or negedge engine_reset_n) begin
        if (!engine_reset_n) begin
            {valid_2, done_2, valid_3, done_3, valid_4, done_4} <= '0;
        end else begin
            {valid_2, done_2} <= {valid_1, done_1};
            {valid_3, done_3} <= {valid_2, done_2};
            {valid_4, done_4} <= {valid_3, done_3};
        end
    end

    always_ff @(posedge engine_clock) begin
        stream_2  <= stream_1;
        x_2       <= x_1;
        y_2       <= y_1;
        data_2    <= data_1;
        partial_2 <= 7'(sixty_four_mod(y_1[9:6])) + 7'(y_1[5:0]);

        stream_3  <= stream_2;
        x_3       <= x_2;
        y_3       <= y_2;
        data_3    <= data_2;
        residue_3 <= (partial_2 >= 7'd84) ? 6'(partial_2 - 7'd84)
                   : (partial_2 >= 7'd42) ? 6'(partial_2 - 7'd42) : 6'(partial_2);

        stream_4   <= stream_3;
        x_4        <= x_3;
        y_4        <= y_3;
        data_4     <= data_3;
        bank_4     <= placed_3[2:0];
        row_base_4 <= stream_base(stream_3) + slot_offset(placed_3[5:3], stream_3[2:1]);
    end

    // Each bank gets its own copy of the address and data to keep the fanout
    // to seven block RAMs.
    logic [BANKS-1:0] bank_write;
    logic [13:0]      bank_write_address [BANKS];
    logic [8:0]       bank_write_data [BANKS];
    logic [13:0]      write_address_4;

    assign write_address_4 = row_base_4 + 14'(x_4);

    always_ff @(posedge engine_clock or negedge engine_reset_n) begin
        if (!engine_reset_n) begin
            bank_write <= '0;
        end else begin
            for (int b = 0; b < BANKS; b++) bank_write[b] <= valid_4 && bank_4 == 3'(b);
        end
    end

    always_ff @(posedge engine_clock) begin
        for (int b = 0; b < BANKS; b++) begin
            bank_write_address[b] <= write_address_4;
            bank_write_data[b]    <= data_4;
        end
    end

    // ========================================================================
    // Complete-row pointers
    // ========================================================================

    // The count of a stream is set to y+1 when row y completes and to y when a
    // row below the count starts (the next frame). The crossing pointer then
    // steps by one per cycle towards that count, upwards through the wrap at
    // 1024, so the descriptor side only ever sees single-bit Gray steps, and a
    // pending level tells it that the pointer is still stepping. Counting
    // starts at row 0 of a frame after a reset of the engine side, because
    // rows cut by the reset may be incomplete. A reset of the descriptor side
    // clears only the pointer, which then steps back up to the count.
    logic               in_row;
    logic [2:0]         row_stream;
    logic [9:0]         row_y;
    logic [STREAMS-1:0] synced;
    logic [9:0]         target [STREAMS];
    logic [9:0]         pointer [STREAMS];
    logic [9:0]         pointer_gray [STREAMS];
    logic [STREAMS-1:0] pending;
    logic               row_start;

    assign row_start = valid_4 && (!in_row || stream_4 != row_stream || y_4 != row_y);

    always_ff @(posedge engine_clock or negedge engine_reset_n) begin
        if (!engine_reset_n) begin
            in_row     <= 1'b0;
            synced     <= '0;
            row_stream <= '0;
            row_y      <= '0;
        end else begin
            if (row_start) begin
                in_row     <= 1'b1;
                row_stream <= stream_4;
                row_y      <= y_4;
                if (y_4 == 10'd0) synced[stream_4] <= 1'b1;
            end else if (done_4) begin
                in_row <= 1'b0;
            end
        end
    end

    for (genvar s = 0; s < STREAMS; s++) begin : g_pointer
        always_ff @(posedge engine_clock or negedge engine_reset_n) begin
            if (!engine_reset_n) begin
                target[s] <= '0;
            end else if (row_start && stream_4 == 3'(s) && y_4 < target[s]) begin
                target[s] <= y_4;
            end else if (done_4 && in_row && row_stream == 3'(s) && synced[s]) begin
                target[s] <= row_y + 10'd1;
            end
        end

        always_ff @(posedge engine_clock or negedge engine_reset_n) begin
            if (!engine_reset_n) begin
                pointer[s]      <= '0;
                pointer_gray[s] <= '0;
                pending[s]      <= 1'b0;
            end else if (!engine_flush_n) begin
                pointer[s]      <= '0;
                pointer_gray[s] <= '0;
                pending[s]      <= 1'b0;
            end else begin
                if (pointer[s] != target[s]) pointer[s] <= pointer[s] + 10'd1;
                pointer_gray[s] <= pointer[s] ^ (pointer[s] >> 1);
                pending[s]      <= pointer[s] != target[s];
            end
        end
    end

    sync_bit #(.WIDTH(STREAMS)) pending_sync (
        .clock    (descriptor_clock),
        .reset_n  (descriptor_reset_n),
        .data_in  (pending),
        .data_out (row_pending)
    );

    // ========================================================================
    // Banks
    // ========================================================================

    logic [13:0] bank_read_address [BANKS];
    logic        bank_read;
    logic [8:0]  block_data [BANKS][BLOCKS];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        for (genvar e = 0; e < BLOCKS; e++) begin : g_block
            ram_dual_clock #(.WIDTH(9), .DEPTH(2048)) block (
                .write_clock   (engine_clock),
                .write_enable  (bank_write[b] && bank_write_address[b][13:11] == 3'(e)),
                .write_address (bank_write_address[b][10:0]),
                .write_data    (bank_write_data[b]),
                .read_clock    (descriptor_clock),
                .read_enable   (bank_read),
                .read_address  (bank_read_address[b][10:0]),
                .read_data     (block_data[b][e])
            );
        end
    end

    // ========================================================================
    // Pointer synchronizers
    // ========================================================================

    // A pointer that the engine reset clears can be taken half old, half
    // new. It passes one stage more than the flush, so such a value is
    // replaced by the flush before it reaches the counts.
    for (genvar s = 0; s < STREAMS; s++) begin : g_count
        logic [9:0] gray_meta;
        logic [9:0] gray_synced;
        logic [9:0] binary;

        sync_bit #(.WIDTH(10)) pointer_sync (
            .clock    (descriptor_clock),
            .reset_n  (descriptor_reset_n),
            .data_in  (pointer_gray[s]),
            .data_out (gray_meta)
        );

        always_ff @(posedge descriptor_clock or negedge descriptor_reset_n) begin
            if (!descriptor_reset_n) gray_synced <= '0;
            else                     gray_synced <= gray_meta;
        end

        for (genvar i = 0; i < 10; i++) begin : g_bit
            assign binary[i] = ^gray_synced[9:i];
        end

        always_ff @(posedge descriptor_clock or negedge descriptor_reset_n) begin
            if (!descriptor_reset_n)      row_counts[10*s +: 10] <= '0;
            else if (!descriptor_flush_n) row_counts[10*s +: 10] <= '0;
            else                          row_counts[10*s +: 10] <= binary;
        end
    end

    // ========================================================================
    // Patch reads
    // ========================================================================

    // A load reads 25 columns of four cycles each. In cycle j of a column
    // every bank returns the one row of y0+7j .. y0+7j+6 that it holds, at
    // slot (y0 div 7 + j) mod 6, or one slot further for the banks below
    // y0 mod 7.
    typedef enum logic [1:0] {READ_IDLE, READ_SETUP, READ_RUN} read_state_t;

    read_state_t read_state;
    logic        owner;
    logic        next_owner;
    logic [2:0]  read_stream;
    logic [10:0] read_x0;
    logic [9:0]  read_y0;
    logic [6:0]  read_partial;
    logic [5:0]  read_residue;
    logic [1:0]  setup_step;
    logic [2:0]  first_slot;
    logic [2:0]  rotation;
    logic [4:0]  column;
    logic [1:0]  group;
    logic [2:0]  slot;
    logic [2:0]  slot_after;
    logic        issuing;
    logic        issue_last;
    logic [5:0]  read_placed;

    assign read_placed  = place(read_residue);
    assign slot_after   = (slot == 3'd5) ? 3'd0 : slot + 3'd1;
    assign issuing      = read_state == READ_RUN;
    assign issue_last   = column == 5'd24 && group == 2'd3;
    assign next_owner   = (request_valid == 2'b11) ? !owner : request_valid[1];

    always_comb begin
        request_ready = '0;
        if (read_state == READ_IDLE && request_valid != '0) request_ready[next_owner] = 1'b1;
    end

    always_ff @(posedge descriptor_clock or negedge descriptor_reset_n) begin
        if (!descriptor_reset_n) begin
            read_state <= READ_IDLE;
            owner      <= 1'b1;
        end else begin
            case (read_state)
                READ_IDLE: begin
                    if (request_valid != '0) begin
                        owner      <= next_owner;
                        read_state <= READ_SETUP;
                    end
                end
                READ_SETUP: if (setup_step == 2'd2) read_state <= READ_RUN;
                READ_RUN:   if (issue_last) read_state <= READ_IDLE;
                default:    read_state <= READ_IDLE;
            endcase
        end
    end

    always_ff @(posedge descriptor_clock) begin
        case (read_state)
            READ_IDLE: begin
                read_stream <= request_stream[3*next_owner +: 3];
                read_x0     <= request_x[11*next_owner +: 11] - 11'd12;
                read_y0     <= request_y[10*next_owner +: 10] - 10'd12;
                setup_step  <= 2'd0;
            end
            READ_SETUP: begin
                setup_step   <= setup_step + 2'd1;
                read_partial <= 7'(sixty_four_mod(read_y0[9:6])) + 7'(read_y0[5:0]);
                read_residue <= (read_partial >= 7'd84) ? 6'(read_partial - 7'd84)
                              : (read_partial >= 7'd42) ? 6'(read_partial - 7'd42) : 6'(read_partial);
                first_slot   <= read_placed[5:3];
                rotation     <= read_placed[2:0];
                slot         <= read_placed[5:3];
                column       <= 5'd0;
                group        <= 2'd0;
            end
            READ_RUN: begin
                group <= group + 2'd1;
                if (group == 2'd3) begin
                    column <= column + 5'd1;
                    slot   <= first_slot;
                end else begin
                    slot   <= slot_after;
                end
            end
            default: ;
        endcase
    end

    // Stage A: row bases of the two slots in use and the column address
    logic        valid_a;
    logic [13:0] base_a;
    logic [13:0] base_after_a;
    logic [13:0] column_a;
    logic [2:0]  rotation_a;
    logic        owner_a;
    logic [4:0]  column_index_a;
    logic [1:0]  group_a;
    logic        last_a;

    // Stage B: addresses of the two slots
    logic        valid_b;
    logic [13:0] address_b;
    logic [13:0] address_after_b;
    logic [2:0]  rotation_b;
    logic        owner_b;
    logic [4:0]  column_index_b;
    logic [1:0]  group_b;
    logic        last_b;

    // Stage C: per-bank addresses, stage D: block RAM read, stage E: bank
    // output registers, stage F: rotation into row order
    logic [2:0]  rotation_c, rotation_d, rotation_e;
    logic        owner_c, owner_d, owner_e;
    logic [4:0]  column_c, column_d, column_e;
    logic [1:0]  group_c, group_d, group_e;
    logic        last_c, last_d, last_e;
    logic        valid_c, valid_d, valid_e;
    logic [2:0]  block_d [BANKS];
    logic [8:0]  bank_data_e [BANKS];

    // Row m of the group comes from bank (y0 + m) mod 7, a rotation by
    // y0 mod 7 done in steps of 1, 2 and 4 banks.
    logic [62:0] rotated;

    always_comb begin
        logic [62:0] step [4];
        for (int b = 0; b < BANKS; b++) step[0][9*b +: 9] = bank_data_e[b];
        for (int level = 0; level < 3; level++) begin
            for (int m = 0; m < BANKS; m++) begin
                step[level+1][9*m +: 9] = rotation_e[level] ? step[level][9*((m + (1 << level)) % BANKS) +: 9]
                                                            : step[level][9*m +: 9];
            end
        end
        rotated = step[3];
    end

    always_ff @(posedge descriptor_clock or negedge descriptor_reset_n) begin
        if (!descriptor_reset_n) begin
            {valid_a, valid_b, valid_c, valid_d, valid_e, patch_valid} <= '0;
        end else begin
            valid_a     <= issuing;
            valid_b     <= valid_a;
            valid_c     <= valid_b;
            valid_d     <= valid_c;
            valid_e     <= valid_d;
            patch_valid <= valid_e;
        end
    end

    assign bank_read = valid_c;

    always_ff @(posedge descriptor_clock) begin
        base_a         <= stream_base(read_stream) + slot_offset(slot, read_stream[2:1]);
        base_after_a   <= stream_base(read_stream) + slot_offset(slot_after, read_stream[2:1]);
        column_a       <= 14'(read_x0) + 14'(column);
        rotation_a     <= rotation;
        owner_a        <= owner;
        column_index_a <= column;
        group_a        <= group;
        last_a         <= issue_last;

        address_b       <= base_a + column_a;
        address_after_b <= base_after_a + column_a;
        {rotation_b, owner_b, column_index_b, group_b, last_b}
            <= {rotation_a, owner_a, column_index_a, group_a, last_a};

        for (int b = 0; b < BANKS; b++) begin
            bank_read_address[b] <= (3'(b) < rotation_b) ? address_after_b : address_b;
        end
        {rotation_c, owner_c, column_c, group_c, last_c}
            <= {rotation_b, owner_b, column_index_b, group_b, last_b};

        for (int b = 0; b < BANKS; b++) block_d[b] <= bank_read_address[b][13:11];
        {rotation_d, owner_d, column_d, group_d, last_d}
            <= {rotation_c, owner_c, column_c, group_c, last_c};

        for (int b = 0; b < BANKS; b++) bank_data_e[b] <= block_data[b][block_d[b]];
        {rotation_e, owner_e, column_e, group_e, last_e}
            <= {rotation_d, owner_d, column_d, group_d, last_d};

        patch_data <= rotated;
        {patch_owner, patch_column, patch_group, patch_last}
            <= {owner_e, column_e, group_e, last_e};
    end

endmodule
