// ============================================================================
// engine_scheduler.sv : camera front ends, row scheduler and issue
// ============================================================================

module engine_scheduler
    import engine_package::*;
#(
    parameter int VARIANT      = 0,
    parameter int FRAME_HEIGHT = (VARIANT == 0) ? 400 : 800
) (
    input  logic        clock,
    input  logic        reset_n,

    input  logic [1:0]  pixel_valid,
    output logic [1:0]  pixel_ready,
    input  logic [17:0] pixel_data,
    input  logic [1:0]  camera_abort,

    input  logic        row_written,
    input  logic        row_written_camera,
    input  logic [1:0]  row_written_octave,

    output logic [2:0]  issue_kind,
    output logic        issue_camera,
    output logic [1:0]  issue_octave,
    output logic [9:0]  issue_row,
    output logic [10:0] issue_column,
    output logic        issue_first,
    output logic [1:0]  issue_event,
    output logic        issue_decimate,
    output logic [3:0]  issue_dest_slot,
    output logic        issue_live,
    output logic [2:0]  issue_store_slot,
    output logic [8:0]  issue_pixel,
    output logic [35:0] issue_select,

    output logic        read0_enable,
    output logic [10:0] read0_address,
    output logic        read12_enable,
    output logic [9:0]  read12_address,
    output logic [9:0]  read8_address,

    output logic [1:0]  format_error
);

    // ========================================================================
    // Sizes
    // ========================================================================

    localparam int CAMERAS      = (VARIANT == 0) ? 2 : 1;
    localparam int WIDTH0       = (VARIANT == 0) ? 640 : 1280;
    localparam logic [10:0] HEIGHT0 = 11'(FRAME_HEIGHT);
    localparam logic [10:0] HEIGHT1 = 11'(FRAME_HEIGHT / 2);
    localparam logic [10:0] HEIGHT2 = 11'(FRAME_HEIGHT / 4);
    localparam int DRAIN_CYCLES = 40;


    typedef enum logic [1:0] {
        CAMERA_IDLE,
        CAMERA_ACTIVE,
        CAMERA_FLUSH,
        CAMERA_DRAIN
    } camera_state_t;

    typedef enum logic [1:0] {
        HEAD_IDLE,
        HEAD_SETUP,
        HEAD_ISSUE,
        HEAD_SETTLE
    } head_state_t;

    // ========================================================================
    // Declarations
    // ========================================================================

    logic          running;
    logic [1:0]    abort_level;

    camera_state_t state         [2];
    camera_state_t state_last    [2];
    camera_state_t state_older   [2];
    logic          settled       [2];
    logic          start_pending [2];
    logic          end_pending   [2];
    logic          abort_pending [2];
    logic          restart       [2];
    logic [5:0]    drain         [2];
    logic          line_ready    [2];
    logic [10:0]   lines         [2];
    logic [10:0]   next0         [2];
    logic [9:0]    next1         [2];
    logic [8:0]    next2         [2];
    logic [9:0]    written1      [2];
    logic [8:0]    written2      [2];
    logic [3:0]    slot1         [2];
    logic [3:0]    slot2         [2];
    logic [3:0]    input1        [2];
    logic [3:0]    input2        [2];
    logic [1:0]    decimating    [2];
    logic          written_late  [2];

    logic          ready0_compare [2];
    logic          ready1_compare [2];
    logic          ready2_compare [2];
    logic          flush_done     [2];

    logic [1:0]    candidate_class      [2];
    logic [1:0]    candidate_octave     [2];
    logic          candidate_prime      [2];
    logic          candidate_live       [2];
    logic          candidate_flush      [2];
    logic [10:0]   candidate_row        [2];
    logic [10:0]   candidate_height     [2];
    logic [3:0]    candidate_base_slot  [2];
    logic          candidate_decimate   [2];
    logic [3:0]    candidate_dest_slot  [2];
    logic [2:0]    candidate_store_slot [2];

    head_state_t   head_state;
    logic          pass_camera;
    logic [1:0]    pass_octave;
    logic          pass_prime;
    logic          pass_live;
    logic          pass_flush;
    logic [10:0]   pass_row;
    logic [10:0]   pass_width;
    logic [10:0]   pass_height;
    logic [3:0]    pass_base_slot;
    logic          pass_decimate;
    logic [3:0]    pass_dest_slot;
    logic [2:0]    pass_store_slot;
    logic [35:0]   pass_select;
    logic [10:0]   column;
    logic          in_columns;
    logic [2:0]    pads_left;
    logic          last_camera;

    logic [1:0]    owned;
    logic [1:0]    fe_pop;
    logic [1:0]    head_pop;
    logic [1:0]    take;
    logic [8:0]    entry [2];

    logic          choose;
    logic          choose_camera;
    logic          event_issue;
    logic          event_camera;
    logic [1:0]    event_type;
    logic          head_marker;
    logic          head_marker_start;
    logic          head_marker_abort;

    // ========================================================================
    // Input qualification
    // ========================================================================

    // Ports refuse transfers until the cycle after reset is released. The
    // flop is kept, because synthesis would otherwise merge it with the
    // other engine's and drive both engines from one side of the die.
    (* keep *)
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) running <= 1'b0;
        else          running <= 1'b1;
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) abort_level <= 2'b00;
        else          abort_level <= camera_abort;
    end

    // Each port is a two-entry skid buffer, so that pixel_ready leaves from a
    // flip-flop and the FIFO head lands in one. The buffer is emptied while
    // camera_abort is asserted, as the shell empties the FIFO itself, and
    // what arrives meanwhile is taken and dropped.
    logic [1:0] input_ready;
    logic [1:0] entry_valid;
    logic [1:0] spare_valid;
    logic [8:0] spare      [2];
    logic [1:0] pop;

    for (genvar c = 0; c < 2; c++) begin : g_input
        logic accept;
        logic entry_free;

        assign pixel_ready[c] = input_ready[c];
        assign accept         = pixel_valid[c] && input_ready[c];
        assign entry_free     = !entry_valid[c] || take[c];

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                input_ready[c] <= 1'b0;
                entry_valid[c] <= 1'b0;
                spare_valid[c] <= 1'b0;
            end else if (camera_abort[c]) begin
                input_ready[c] <= c < CAMERAS;
                entry_valid[c] <= 1'b0;
                spare_valid[c] <= 1'b0;
            end else begin
                if (entry_free) begin
                    entry_valid[c] <= spare_valid[c] || accept;
                    spare_valid[c] <= 1'b0;
                end else if (accept) begin
                    spare_valid[c] <= 1'b1;
                end
                input_ready[c] <= c < CAMERAS && (entry_free || (!spare_valid[c] && !accept));
            end
        end

        always_ff @(posedge clock) begin
            if (entry_free) entry[c] <= spare_valid[c] ? spare[c] : pixel_data[9*c +: 9];
            if (!spare_valid[c]) spare[c] <= pixel_data[9*c +: 9];
        end

`ifndef SYNTHESIS
        always_ff @(posedge clock) begin
            if (accept && spare_valid[c])
                $error("camera %0d entry accepted with both input registers full", c);
        end
`endif
    end

    for (genvar c = 0; c < 2; c++) begin : g_pop
        assign owned[c]    = (head_state == HEAD_SETUP || head_state == HEAD_ISSUE)
                             && pass_live && pass_camera == c;
        assign fe_pop[c]   = running && !owned[c]
                             && (state[c] == CAMERA_IDLE
                                 || (state[c] == CAMERA_ACTIVE && !line_ready[c] && !abort_level[c]));
        assign head_pop[c] = head_state == HEAD_ISSUE && pass_live && pass_camera == c && in_columns
                             && state[c] == CAMERA_ACTIVE && !abort_level[c];
        assign pop[c]      = (c < CAMERAS) && (fe_pop[c] || head_pop[c]);
        assign take[c]     = entry_valid[c] && pop[c];
    end

    // ========================================================================
    // Readiness
    // ========================================================================

    // Compared two cycles behind the counters. A stale compare only delays a
    // row, except for the row just chosen, and the head is busy with that row
    // meanwhile. The bottom rows can only become ready in a flush, so the
    // compares need not know the camera state.
    for (genvar c = 0; c < 2; c++) begin : g_ready
        logic [10:0] need1;
        logic [10:0] need2;
        logic        more0;
        logic        more1;
        logic        more2;
        logic        lock0;
        logic        lock1;

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                need1             <= '0;
                need2             <= '0;
                more0             <= 1'b0;
                more1             <= 1'b0;
                more2             <= 1'b0;
                lock0             <= 1'b0;
                lock1             <= 1'b0;
                ready0_compare[c] <= 1'b0;
                ready1_compare[c] <= 1'b0;
                ready2_compare[c] <= 1'b0;
                flush_done[c]     <= 1'b0;
                state_last[c]     <= CAMERA_IDLE;
                state_older[c]    <= CAMERA_IDLE;
            end else begin
                need1 <= (11'(next1[c]) + 11'd5 > HEIGHT1) ? HEIGHT1 : 11'(next1[c]) + 11'd5;
                need2 <= (11'(next2[c]) + 11'd5 > HEIGHT2) ? HEIGHT2 : 11'(next2[c]) + 11'd5;
                more0 <= next0[c] < HEIGHT0;
                more1 <= 11'(next1[c]) < HEIGHT1;
                more2 <= 11'(next2[c]) < HEIGHT2;

                // A decimated row overwrites the slot of input row j - 9, which
                // the octave below last reads for its output row j - 5.
                lock0 <= next0[c][0] || 11'(next1[c]) + 11'd4 >= (next0[c] >> 1);
                lock1 <= next1[c][0] || 10'(next2[c]) + 10'd4 >= (next1[c] >> 1);

                ready0_compare[c] <= lock0 && more0;
                ready1_compare[c] <= lock1 && more1 && 11'(written1[c]) >= need1;
                ready2_compare[c] <= more2 && 11'(written2[c]) >= need2;
                flush_done[c]     <= !more0 && !more1 && !more2;

                state_last[c]  <= state[c];
                state_older[c] <= state_last[c];
            end
        end

        assign settled[c] = state[c] == state_last[c] && state_last[c] == state_older[c];
    end

    // ========================================================================
    // Candidates
    // ========================================================================

    // Each camera offers its next row a cycle ahead, in classes: 1 for octave
    // 1 and 2 rows of an arriving frame, 2 for its octave 0 rows, 3 for the
    // rows of a flush. An octave 0 row waits while a decimated row of its
    // camera is in the pipeline, so that it cannot slip in ahead of the row
    // that the decimated row is about to release.
    for (genvar c = 0; c < 2; c++) begin : g_candidate
        logic live_state;
        logic flush_state;
        logic prime;
        logic ok0;
        logic ok1;
        logic ok2;

        assign live_state  = c < CAMERAS && state[c] == CAMERA_ACTIVE && settled[c];
        assign flush_state = c < CAMERAS && state[c] == CAMERA_FLUSH && settled[c];
        assign prime       = lines[c] <= 11'd4;
        assign ok0         = decimating[c] == 2'd0
                             && ((live_state && line_ready[c] && (prime || ready0_compare[c]))
                                 || (flush_state && ready0_compare[c]));
        assign ok1         = (live_state || flush_state) && ready1_compare[c];
        assign ok2         = (live_state || flush_state) && ready2_compare[c];

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                candidate_class[c]      <= 2'd0;
                candidate_octave[c]     <= 2'd0;
                candidate_prime[c]      <= 1'b0;
                candidate_live[c]       <= 1'b0;
                candidate_flush[c]      <= 1'b0;
                candidate_row[c]        <= '0;
                candidate_height[c]     <= '0;
                candidate_base_slot[c]  <= '0;
                candidate_decimate[c]   <= 1'b0;
                candidate_dest_slot[c]  <= '0;
                candidate_store_slot[c] <= '0;
            end else begin
                if (live_state && (ok1 || ok2))                candidate_class[c] <= 2'd1;
                else if (live_state && ok0)                    candidate_class[c] <= 2'd2;
                else if (flush_state && (ok0 || ok1 || ok2))   candidate_class[c] <= 2'd3;
                else                                           candidate_class[c] <= 2'd0;

                candidate_live[c]  <= !ok2 && !ok1 && live_state;
                candidate_flush[c] <= flush_state;
                candidate_prime[c] <= !ok2 && !ok1 && live_state && prime;

                if (ok2) begin
                    candidate_octave[c]    <= 2'd2;
                    candidate_row[c]       <= 11'(next2[c]);
                    candidate_height[c]    <= HEIGHT2;
                    candidate_base_slot[c] <= slot2[c];
                    candidate_decimate[c]  <= 1'b0;
                    candidate_dest_slot[c] <= '0;
                end else if (ok1) begin
                    candidate_octave[c]    <= 2'd1;
                    candidate_row[c]       <= 11'(next1[c]);
                    candidate_height[c]    <= HEIGHT1;
                    candidate_base_slot[c] <= slot1[c];
                    candidate_decimate[c]  <= !next1[c][0];
                    candidate_dest_slot[c] <= input2[c];
                end else begin
                    candidate_octave[c]    <= 2'd0;
                    candidate_row[c]       <= (live_state && prime) ? lines[c] - 11'd1 : next0[c];
                    candidate_height[c]    <= HEIGHT0;
                    candidate_base_slot[c] <= '0;
                    candidate_decimate[c]  <= !(live_state && prime) && !next0[c][0];
                    candidate_dest_slot[c] <= input1[c];
                end
                candidate_store_slot[c] <= (live_state && prime) ? 3'(lines[c] - 11'd1) : 3'(next0[c] + 11'd4);
            end
        end
    end

    // ========================================================================
    // Choice
    // ========================================================================

    always_comb begin
        logic [1:0] class1;
        logic [1:0] class2;
        logic [1:0] class3;
        logic [1:0] candidates;
        logic [1:0] pending;
        logic       prefer;

        for (int c = 0; c < 2; c++) begin
            class1[c]  = candidate_class[c] == 2'd1;
            class2[c]  = candidate_class[c] == 2'd2;
            class3[c]  = candidate_class[c] == 2'd3;
            pending[c] = start_pending[c] || end_pending[c] || abort_pending[c];
        end

        if (class1 != 2'b00)      candidates = class1;
        else if (class2 != 2'b00) candidates = class2;
        else                      candidates = class3;

        prefer = !last_camera;

        event_issue   = 1'b0;
        event_camera  = !pending[0];
        event_type    = EVENT_END;
        choose        = 1'b0;
        choose_camera = candidates[prefer] ? prefer : !prefer;

        if (start_pending[event_camera])      event_type = EVENT_START;
        else if (abort_pending[event_camera]) event_type = EVENT_ABORT;

        if (head_state == HEAD_IDLE) begin
            if (pending != 2'b00)         event_issue = 1'b1;
            else if (candidates != 2'b00) choose      = 1'b1;
        end
    end

    // ========================================================================
    // Camera front ends
    // ========================================================================

    for (genvar c = 0; c < 2; c++) begin : g_camera
        logic       chosen;
        logic       written;
        logic       event_taken;
        logic       marker;
        logic [7:0] code;

        assign chosen      = choose && choose_camera == c;
        assign written     = row_written && row_written_camera == c;
        assign event_taken = event_issue && event_camera == c;
        assign marker      = entry[c][8];
        assign code        = entry[c][7:0];

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                state[c]         <= CAMERA_IDLE;
                start_pending[c] <= 1'b0;
                end_pending[c]   <= 1'b0;
                abort_pending[c] <= 1'b0;
                restart[c]       <= 1'b0;
                drain[c]         <= '0;
                line_ready[c]    <= 1'b0;
                lines[c]         <= '0;
                next0[c]         <= '0;
                next1[c]         <= '0;
                next2[c]         <= '0;
                written1[c]      <= '0;
                written2[c]      <= '0;
                slot1[c]         <= '0;
                slot2[c]         <= '0;
                input1[c]        <= '0;
                input2[c]        <= '0;
                decimating[c]    <= '0;
                written_late[c]  <= 1'b0;
                format_error[c]  <= 1'b0;
            end else begin
                format_error[c] <= 1'b0;

                // events leave in order, start first
                if (event_taken) begin
                    if (start_pending[c])      start_pending[c] <= 1'b0;
                    else if (abort_pending[c]) abort_pending[c] <= 1'b0;
                    else                       end_pending[c]   <= 1'b0;
                end

                // row issued
                if (chosen) begin
                    case (candidate_octave[c])
                        2'd0: begin
                            line_ready[c] <= 1'b0;
                            if (!candidate_prime[c]) next0[c] <= next0[c] + 11'd1;
                            if (candidate_decimate[c])
                                input1[c] <= (input1[c] == 4'd8) ? 4'd0 : input1[c] + 4'd1;
                        end
                        2'd1: begin
                            next1[c] <= next1[c] + 10'd1;
                            slot1[c] <= (slot1[c] == 4'd8) ? 4'd0 : slot1[c] + 4'd1;
                            if (candidate_decimate[c])
                                input2[c] <= (input2[c] == 4'd8) ? 4'd0 : input2[c] + 4'd1;
                        end
                        default: begin
                            next2[c] <= next2[c] + 9'd1;
                            slot2[c] <= (slot2[c] == 4'd8) ? 4'd0 : slot2[c] + 4'd1;
                        end
                    endcase
                end

                // Decimated rows in flight. The count drops a cycle after the
                // written count rises, once the readiness compares have seen it.
                written_late[c] <= written;
                if (chosen && candidate_decimate[c] && !written_late[c])
                    decimating[c] <= decimating[c] + 2'd1;
                else if (!(chosen && candidate_decimate[c]) && written_late[c])
                    decimating[c] <= decimating[c] - 2'd1;

                // decimated row complete at the tail
                if (written) begin
                    if (row_written_octave == 2'd1) written1[c] <= written1[c] + 10'd1;
                    else                            written2[c] <= written2[c] + 9'd1;
                end

                case (state[c])
                    CAMERA_IDLE: begin
                        if (take[c] && marker && code == MARKER_FRAME_START && !abort_level[c]) begin
                            state[c]         <= CAMERA_ACTIVE;
                            start_pending[c] <= 1'b1;
                            line_ready[c]    <= 1'b0;
                            lines[c]         <= '0;
                            next0[c]         <= '0;
                            next1[c]         <= '0;
                            next2[c]         <= '0;
                            written1[c]      <= '0;
                            written2[c]      <= '0;
                            slot1[c]         <= '0;
                            slot2[c]         <= '0;
                            input1[c]        <= '0;
                            input2[c]        <= '0;
                            decimating[c]    <= '0;
                        end
                    end

                    CAMERA_ACTIVE: begin
                        if (abort_level[c] || (head_marker && pass_camera == c)) begin
                            state[c]         <= CAMERA_DRAIN;
                            abort_pending[c] <= 1'b1;
                            line_ready[c]    <= 1'b0;
                            drain[c]         <= 6'(DRAIN_CYCLES);
                            restart[c]       <= !abort_level[c] && head_marker_start;
                            format_error[c]  <= !abort_level[c] && !head_marker_abort;
                        end else if (take[c] && fe_pop[c]) begin
                            if (marker && code == MARKER_LINE_START && lines[c] != HEIGHT0) begin
                                line_ready[c] <= 1'b1;
                                lines[c]      <= lines[c] + 11'd1;
                            end else if (marker && code == MARKER_FRAME_END && lines[c] == HEIGHT0) begin
                                state[c] <= CAMERA_FLUSH;
                            end else begin
                                state[c]         <= CAMERA_DRAIN;
                                abort_pending[c] <= 1'b1;
                                drain[c]         <= 6'(DRAIN_CYCLES);
                                restart[c]       <= marker && code == MARKER_FRAME_START;
                                format_error[c]  <= !(marker && code == MARKER_FRAME_ABORT);
                            end
                        end
                    end

                    CAMERA_FLUSH: begin
                        if (flush_done[c] && settled[c]) begin
                            state[c]       <= CAMERA_DRAIN;
                            end_pending[c] <= 1'b1;
                            drain[c]       <= 6'(DRAIN_CYCLES);
                            restart[c]     <= 1'b0;
                        end
                    end

                    default: begin
                        // Wait until the frame's last token has passed the tail
                        // before the counters may be cleared for the next frame.
                        if (!start_pending[c] && !end_pending[c] && !abort_pending[c]) begin
                            if (drain[c] != '0) begin
                                drain[c] <= drain[c] - 6'd1;
                            end else if (restart[c]) begin
                                state[c]         <= CAMERA_ACTIVE;
                                start_pending[c] <= 1'b1;
                                restart[c]       <= 1'b0;
                                lines[c]         <= '0;
                                next0[c]         <= '0;
                                next1[c]         <= '0;
                                next2[c]         <= '0;
                                written1[c]      <= '0;
                                written2[c]      <= '0;
                                slot1[c]         <= '0;
                                slot2[c]         <= '0;
                                input1[c]        <= '0;
                                input2[c]        <= '0;
                                decimating[c]    <= '0;
                            end else begin
                                state[c] <= CAMERA_IDLE;
                            end
                        end
                    end
                endcase
            end
        end
    end

    // ========================================================================
    // Tap selects
    // ========================================================================

    // Worked out over three setup cycles: the rows that exist above and below
    // the output row, each tap's clamped offset, then the store slot it reads.
    logic [1:0]        setup_step;
    logic [2:0]        reach_up;
    logic [2:0]        reach_down;
    logic [10:0]       rows_below;
    logic signed [4:0] tap_offset [9];
    logic [35:0]       select_value;

    assign rows_below = pass_height - 11'd1 - pass_row;

    always_comb begin
        for (int k = 0; k < 9; k++) begin
            logic signed [5:0] slot;
            slot = 6'(signed'({2'b00, pass_base_slot})) + 6'(tap_offset[k]);
            if (slot < 0)       slot = slot + 6'sd9;
            else if (slot >= 9) slot = slot - 6'sd9;
            if (pass_octave == 2'd0) begin
                if (k == 8 && pass_live) select_value[4*k +: 4] = 4'd8;
                else select_value[4*k +: 4] = {1'b0, 3'(pass_row[2:0] + 3'(tap_offset[k]))};
            end else begin
                select_value[4*k +: 4] = 4'(slot);
            end
        end
    end

    always_ff @(posedge clock) begin
        if (head_state == HEAD_SETUP) begin
            case (setup_step)
                2'd0: begin
                    reach_up   <= (pass_row < 11'd4) ? pass_row[2:0] : 3'd4;
                    reach_down <= (pass_flush && rows_below < 11'd4) ? rows_below[2:0] : 3'd4;
                end
                2'd1: begin
                    for (int k = 0; k < 9; k++) begin
                        if (k < 4 && 3'(4 - k) > reach_up)        tap_offset[k] <= -5'(signed'({2'b00, reach_up}));
                        else if (k > 4 && 3'(k - 4) > reach_down) tap_offset[k] <= 5'(signed'({2'b00, reach_down}));
                        else                                      tap_offset[k] <= 5'(k - 4);
                    end
                end
                default: begin
                    pass_select <= select_value;
                end
            endcase
        end
    end

    // ========================================================================
    // Head
    // ========================================================================

    logic       issue_take;
    logic       issue_marker;
    logic [8:0] issue_entry;
    logic       head_cut;
    logic [9:0] pair_base;
    logic [9:0] camera_pairs;

    assign issue_entry  = entry[pass_camera];
    assign issue_take   = take[pass_camera] && head_pop[pass_camera];
    assign issue_marker = issue_take && issue_entry[8];
    assign head_cut     = pass_live && in_columns && state[pass_camera] != CAMERA_ACTIVE;

    assign head_marker       = head_state == HEAD_ISSUE && issue_marker;
    assign head_marker_start = issue_entry[7:0] == MARKER_FRAME_START;
    assign head_marker_abort = issue_entry[7:0] == MARKER_FRAME_ABORT;

    assign pair_base    = 10'((pass_octave == 2'd1) ? (column[0] ? STORE_BASE_1B : STORE_BASE_1A)
                                                    : (column[0] ? STORE_BASE_2B : STORE_BASE_2A));
    assign camera_pairs = pass_camera ? 10'(WIDTH0 >> (pass_octave + 2'd1)) : 10'd0;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            head_state       <= HEAD_IDLE;
            pass_camera      <= 1'b0;
            pass_octave      <= 2'd0;
            pass_prime       <= 1'b0;
            pass_live        <= 1'b0;
            pass_flush       <= 1'b0;
            pass_row         <= '0;
            pass_width       <= '0;
            pass_height      <= '0;
            pass_base_slot   <= '0;
            pass_decimate    <= 1'b0;
            pass_dest_slot   <= '0;
            pass_store_slot  <= '0;
            column           <= '0;
            in_columns       <= 1'b0;
            pads_left        <= '0;
            setup_step       <= 2'd0;
            last_camera      <= 1'b1;
            issue_kind       <= KIND_NONE;
            issue_camera     <= 1'b0;
            issue_octave     <= 2'd0;
            issue_row        <= '0;
            issue_column     <= '0;
            issue_first      <= 1'b0;
            issue_event      <= EVENT_START;
            issue_decimate   <= 1'b0;
            issue_dest_slot  <= '0;
            issue_live       <= 1'b0;
            issue_store_slot <= '0;
            issue_pixel      <= '0;
            issue_select     <= '0;
            read0_enable     <= 1'b0;
            read0_address    <= '0;
            read12_enable    <= 1'b0;
            read12_address   <= '0;
            read8_address    <= '0;
        end else begin
            issue_kind    <= KIND_NONE;
            read0_enable  <= 1'b0;
            read12_enable <= 1'b0;

            // Every field but the kind follows the pass, so the token is
            // complete whenever the kind says it is valid.
            issue_camera     <= pass_camera;
            issue_octave     <= pass_octave;
            issue_row        <= pass_row[9:0];
            issue_column     <= column;
            issue_first      <= column == '0;
            issue_decimate   <= pass_decimate;
            issue_dest_slot  <= pass_dest_slot;
            issue_live       <= pass_live;
            issue_store_slot <= pass_store_slot;
            issue_pixel      <= {issue_entry[7:0], 1'b0};
            issue_select     <= pass_select;
            read0_address    <= (pass_camera ? 11'(WIDTH0) : 11'd0) + column;
            read12_address   <= pair_base + camera_pairs + 10'(column >> 1);
            read8_address    <= 10'((pass_octave == 2'd1) ? STORE_BASE_1A : STORE_BASE_2A)
                                + camera_pairs + 10'(column >> 1);

            case (head_state)
                HEAD_IDLE: begin
                    if (event_issue) begin
                        issue_kind   <= KIND_EVENT;
                        issue_camera <= event_camera;
                        issue_event  <= event_type;
                        head_state   <= HEAD_SETTLE;
                    end else if (choose) begin
                        pass_camera     <= choose_camera;
                        pass_octave     <= candidate_octave[choose_camera];
                        pass_prime      <= candidate_prime[choose_camera];
                        pass_live       <= candidate_live[choose_camera];
                        pass_flush      <= candidate_flush[choose_camera];
                        pass_width      <= 11'(WIDTH0) >> candidate_octave[choose_camera];
                        pass_row        <= candidate_row[choose_camera];
                        pass_height     <= candidate_height[choose_camera];
                        pass_base_slot  <= candidate_base_slot[choose_camera];
                        pass_decimate   <= candidate_decimate[choose_camera];
                        pass_dest_slot  <= candidate_dest_slot[choose_camera];
                        pass_store_slot <= candidate_store_slot[choose_camera];
                        last_camera     <= choose_camera;
                        setup_step      <= 2'd0;
                        head_state      <= HEAD_SETUP;
                    end
                end

                HEAD_SETUP: begin
                    column     <= '0;
                    in_columns <= 1'b1;
                    pads_left  <= pass_prime ? 3'd0 : 3'd4;
                    setup_step <= setup_step + 2'd1;
                    if (setup_step == 2'd2) head_state <= HEAD_ISSUE;
                end

                HEAD_ISSUE: begin
                    if (head_cut || issue_marker) begin
                        // A broken line ends here without its row_done, and the
                        // abort event follows it down the pipeline.
                        issue_kind <= pass_prime ? KIND_NONE : KIND_CUT;
                        head_state <= HEAD_SETTLE;
                    end else if (in_columns) begin
                        if (!pass_live || issue_take) begin
                            issue_kind    <= pass_prime ? KIND_PRIME : KIND_COLUMN;
                            column        <= column + 11'd1;
                            in_columns    <= column + 11'd1 != pass_width;
                            read0_enable  <= pass_octave == 2'd0 && !pass_prime;
                            read12_enable <= pass_octave != 2'd0;
                            if (pass_prime && column + 11'd1 == pass_width) head_state <= HEAD_SETTLE;
                        end
                    end else if (pads_left != 3'd0) begin
                        issue_kind <= KIND_PAD;
                        column     <= column + 11'd1;
                        pads_left  <= pads_left - 3'd1;
                    end else begin
                        issue_kind <= KIND_DONE;
                        head_state <= HEAD_SETTLE;
                    end
                end

                default: begin
                    head_state <= HEAD_IDLE;
                end
            endcase
        end
    end

endmodule
