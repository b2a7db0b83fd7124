// ============================================================================
// keypoint_compactor.sv : candidate selection, holding table and release
// ============================================================================

// Kept whole in synthesis to avoid cells shared between instances
(* keep_hierarchy *)
module keypoint_compactor #(
    parameter int VARIANT      = 0,
    parameter int ENGINE       = 0,
    parameter int FRAME_HEIGHT = (VARIANT == 0) ? 400 : 800
) (
    input  logic         clock,
    input  logic         reset_n,

    input  logic         sample_valid,
    input  logic         sample_camera,
    input  logic [1:0]   sample_octave,
    input  logic [10:0]  sample_x,
    input  logic [9:0]   sample_y,
    input  logic [35:0]  sample_dog,
    /* verilator lint_off UNUSEDSIGNAL */
    // band sample, carried on the same bus for the patch row band
    input  logic [8:0]   sample_scale2,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         row_done,
    input  logic         frame_event,
    input  logic [1:0]   frame_event_type,
    input  logic         frame_event_camera,

    input  logic [7:0]   contrast_threshold,
    input  logic [7:0]   carry_limit,
    input  logic [63:0]  frame_start_time,
    input  logic [63:0]  frame_end_time,

    output logic         job_valid,
    input  logic         job_ready,
    output logic [71:0]  job_data,
    input  logic         job_peer_in_reset,

    output logic [191:0] frame_status,
    output logic [8:0]   table_occupancy,

    output logic         candidate_valid,
    output logic [34:0]  candidate_data
);

    // ========================================================================
    // Variant constants
    // ========================================================================

    localparam int HEIGHT0   = FRAME_HEIGHT;
    localparam int INTERVALS = HEIGHT0 / 8;

    // Last interval k whose rows of each octave lie inside the tested area
    localparam int LAST_FULL0 = (HEIGHT0 - 15) / 8;
    localparam int LAST_FULL1 = ((HEIGHT0 >> 1) - 9) / 4;
    localparam int LAST_FULL2 = ((HEIGHT0 >> 2) - 6) / 2;

    localparam logic [1:0] EVENT_START = 2'd0;
    localparam logic [1:0] EVENT_END   = 2'd1;
    localparam logic [1:0] EVENT_ABORT = 2'd2;

    function automatic logic [8:0] buffer_capacity(input logic [1:0] octave);
        case (octave)
            2'd0:    return (VARIANT == 0) ? 9'd192 : 9'd384;
            2'd1:    return (VARIANT == 0) ? 9'd48  : 9'd96;
            default: return (VARIANT == 0) ? 9'd16  : 9'd32;
        endcase
    endfunction

    function automatic logic [8:0] buffer_base(input logic [1:0] octave);
        case (octave)
            2'd0:    return 9'd0;
            2'd1:    return (VARIANT == 0) ? 9'd192 : 9'd384;
            default: return (VARIANT == 0) ? 9'd240 : 9'd480;
        endcase
    endfunction

    function automatic logic [9:0] store_location(input logic camera, input logic slot,
                                                  input logic [8:0] offset);
        if (VARIANT == 0) return {camera, slot, offset[7:0]};
        else              return {slot, offset};
    endfunction

    // Selection interval floor(L / 8) of a candidate
    function automatic logic [6:0] interval_of(input logic [1:0] octave, input logic [9:0] y);
        case (octave)
            2'd0:    return 7'((10'(y) + 10'd5) >> 3);
            2'd1:    return 7'(((10'(y) << 1) + 10'd14) >> 3);
            default: return 7'(((10'(y) << 2) + 10'd32) >> 3);
        endcase
    endfunction

    // Interval k may close once each octave has completed the rows that test
    // every row with L <= 8k + 7: 8k + 4, 4k - 2 and 2k - 5 rows, clipped to
    // the last tested row plus two.
    function automatic logic interval_tested(input logic [6:0] k, input logic [2:0][9:0] rows);
        logic [9:0] need0;
        logic [9:0] need1;
        logic [9:0] need2;
        need0 = (int'(k) > LAST_FULL0) ? 10'(HEIGHT0 - 11)        : {k, 3'b100};
        need1 = (int'(k) > LAST_FULL1) ? 10'((HEIGHT0 >> 1) - 11) : {1'b0, k - 7'd1, 2'b10};
        need2 = (int'(k) > LAST_FULL2) ? 10'((HEIGHT0 >> 2) - 11) : {2'b0, k - 7'd3, 1'b1};
        return (k < 7'd2  || rows[0] >= need0) &&
               (k < 7'd4  || rows[1] >= need1) &&
               (k < 7'd10 || rows[2] >= need2);
    endfunction

    // The per-stream and per-buffer arrays are flat, entry 3 camera + octave
    // or 6 camera + 3 slot + octave, and are read through these selects.
    function automatic logic [8:0] buffer_fill(input logic [107:0] fills, input logic camera,
                                               input logic slot, input logic [1:0] octave);
        logic [8:0] value;
        value = '0;
        for (int b = 0; b < 12; b++)
            if ({camera, slot} == 2'(b / 3) && octave == 2'(b % 3)) value = fills[9 * b +: 9];
        return value;
    endfunction

    function automatic logic [26:0] slot_fills(input logic [107:0] fills, input logic camera,
                                               input logic slot);
        logic [26:0] value;
        value = '0;
        for (int b = 0; b < 4; b++)
            if ({camera, slot} == 2'(b)) value = fills[27 * b +: 27];
        return value;
    endfunction

    function automatic logic [1:0] global_camera(input logic camera);
        if (VARIANT == 0) return {camera, 1'(ENGINE)};
        else              return 2'(ENGINE);
    endfunction

    function automatic logic [15:0] saturate(input logic [20:0] value);
        return (value[20:16] != '0) ? 16'hFFFF : value[15:0];
    endfunction

    // ========================================================================
    // Extremum test
    // ========================================================================

    logic [1:0]  camera_open;

    logic        found_valid;
    logic        found_camera;
    logic [1:0]  found_octave;
    logic        found_level;
    logic        found_polarity;
    logic [10:0] found_x;
    logic [9:0]  found_y;
    logic [8:0]  found_dog;

    logic        rows_valid;
    logic        rows_camera;
    logic [1:0]  rows_octave;
    logic [9:0]  rows_count;

    logic        event_valid;
    logic [1:0]  event_type;
    logic        event_camera;
    logic        event_accepted;
    logic [7:0]  event_carry_limit;

    extremum_test #(
        .VARIANT      (VARIANT),
        .FRAME_HEIGHT (FRAME_HEIGHT)
    ) extremum (
        .clock              (clock),
        .reset_n            (reset_n),
        .sample_valid       (sample_valid),
        .sample_camera      (sample_camera),
        .sample_octave      (sample_octave),
        .sample_x           (sample_x),
        .sample_y           (sample_y),
        .sample_dog         (sample_dog),
        .row_done           (row_done),
        .frame_event        (frame_event),
        .frame_event_type   (frame_event_type),
        .frame_event_camera (frame_event_camera),
        .contrast_threshold (contrast_threshold),
        .carry_limit        (carry_limit),
        .camera_open        (camera_open),
        .candidate_valid    (found_valid),
        .candidate_camera   (found_camera),
        .candidate_octave   (found_octave),
        .candidate_level    (found_level),
        .candidate_polarity (found_polarity),
        .candidate_x        (found_x),
        .candidate_y        (found_y),
        .candidate_dog      (found_dog),
        .rows_valid         (rows_valid),
        .rows_camera        (rows_camera),
        .rows_octave        (rows_octave),
        .rows_count         (rows_count),
        .event_valid        (event_valid),
        .event_type         (event_type),
        .event_camera       (event_camera),
        .event_accepted     (event_accepted),
        .event_carry_limit  (event_carry_limit)
    );

    assign candidate_valid = found_valid;
    assign candidate_data  = {found_camera, found_octave, found_level, found_polarity,
                              found_x, found_y, found_dog};

    // ========================================================================
    // Frame state
    // ========================================================================

    // live frame of each camera
    logic [1:0]                live_busy;
    logic [1:0]                live_ended;
    logic [1:0]                live_aborted;
    logic [1:0]                live_tag;
    logic [1:0]                live_overrun;
    logic [1:0][31:0]          live_frame;
    logic [1:0][7:0]           live_carry_limit;
    logic [1:0][31:0]          live_start_time;
    logic [1:0][31:0]          live_end_time;
    logic [59:0]               rows_done;
    logic [59:0]               release_limit;
    logic [1:0][6:0]           closed;
    logic [1:0]                tested;
    logic [1:0]                just_closed;
    logic [1:0][6:0]           selected;
    logic [107:0]              fill;
    logic [1:0][20:0]          count_candidates;
    logic [1:0][15:0]          count_overflow;
    logic [1:0][31:0]          frame_count;
    logic [1:0]                overrun_pending;

    // per camera and frame tag, indexed by {camera, tag}
    logic [35:0]               held;
    logic [3:0]                held_more;
    logic [7:0]                held_fewer;
    logic [43:0]               delivered;
    logic [3:0]                cut;
    logic [3:0]                purge;
    logic [3:0]                frame_done;

    // ended frame waiting for its token
    logic [1:0]                closing_valid;
    logic [1:0]                closing_tag;
    logic [1:0]                closing_aborted;
    logic [1:0]                closing_overrun;
    logic [1:0][31:0]          closing_frame;
    logic [1:0][31:0]          closing_start_time;
    logic [1:0][31:0]          closing_end_time;
    logic [1:0][15:0]          closing_candidates;
    logic [1:0][10:0]          closing_kept;
    logic [1:0][15:0]          closing_dropped;
    logic [1:0][15:0]          closing_overflow;

    assign camera_open = ~live_busy;

    // ========================================================================
    // Selection engine
    // ========================================================================

    logic        store_write;
    logic [9:0]  store_address;
    logic [31:0] store_data;

    logic        restart;
    logic        restart_camera;

    logic        request;
    logic        request_camera;
    logic        request_slot;
    logic [2:0]  request_interval;
    logic        request_tokens;
    logic [2:0][8:0] request_count;
    logic [7:0]  request_carry_limit;
    logic        request_next;
    logic        request_next_camera;
    logic        picked;
    logic        picked_camera;
    logic        select_ready;
    logic [1:0]  select_active;
    logic        select_last;

    logic        keep_valid;
    logic        keep_camera;
    logic [1:0]  keep_octave;
    logic [31:0] keep_data;
    logic [10:0] keep_index;
    logic        keep_ready;

    logic        finish;
    logic        finish_camera;
    logic [1:0][10:0] kept_total;

    compactor_select #(
        .VARIANT      (VARIANT),
        .FRAME_HEIGHT (FRAME_HEIGHT)
    ) select (
        .clock               (clock),
        .reset_n             (reset_n),
        .store_write         (store_write),
        .store_address       (store_address),
        .store_data          (store_data),
        .restart             (restart),
        .restart_camera      (restart_camera),
        .request             (request),
        .request_camera      (request_camera),
        .request_slot        (request_slot),
        .request_interval    (request_interval),
        .request_tokens      (request_tokens),
        .request_count0      (request_count[0]),
        .request_count1      (request_count[1]),
        .request_count2      (request_count[2]),
        .request_carry_limit (request_carry_limit),
        .ready               (select_ready),
        .keep_valid          (keep_valid),
        .keep_camera         (keep_camera),
        .keep_octave         (keep_octave),
        .keep_data           (keep_data),
        .keep_index          (keep_index),
        .keep_ready          (keep_ready),
        .finish              (finish),
        .finish_camera       (finish_camera),
        .kept_total          (kept_total)
    );

    // ------------------------------------------------------------------------
    // Request arbitration
    // ------------------------------------------------------------------------

    logic [1:0] pending;

    // A camera is picked in one cycle and its request registered in the
    // next, and the engine takes it while it is idle.
    always_comb begin
        for (int c = 0; c < 2; c++)
            pending[c] = live_busy[c] && !live_aborted[c] && !select_active[c] &&
                         (selected[c] != closed[c]);
        request_next        = select_ready && !picked && !request && (pending != '0);
        request_next_camera = pending[1] && (!pending[0] || !select_last);
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            picked  <= 1'b0;
            request <= 1'b0;
        end else begin
            picked  <= request_next;
            request <= picked;
        end
    end

    logic [2:0] picked_interval;

    assign picked_interval = 3'(selected[picked_camera]);

    always_ff @(posedge clock) begin
        picked_camera       <= request_next_camera;
        request_camera      <= picked_camera;
        request_slot        <= picked_interval[0];
        request_interval    <= picked_interval[2:0];
        request_tokens      <= selected[picked_camera] >= 7'd2 &&
                               selected[picked_camera] <= 7'(INTERVALS - 2);
        request_count       <= slot_fills(fill, picked_camera, picked_interval[0]);
        request_carry_limit <= live_carry_limit[picked_camera];
    end

    // ========================================================================
    // Holding table
    // ========================================================================

    logic        insert_valid;
    logic        insert_ready;
    logic [62:0] insert_entry;

    logic        release_valid;
    logic [62:0] release_entry;
    logic        release_ready;

    logic        purge_valid;
    logic        purge_camera;
    logic        purge_tag;
    logic        refuse_valid;
    logic        refuse_camera;
    logic        refuse_tag;

    // Keypoints of an aborted frame are taken at once and never inserted.
    assign insert_valid = keep_valid && !live_aborted[keep_camera];
    assign keep_ready   = insert_ready || live_aborted[keep_camera];
    logic [15:0] keep_frame;

    assign keep_frame   = 16'(live_frame[keep_camera]);
    assign insert_entry = {keep_camera, live_tag[keep_camera], keep_frame,
                           keep_octave, keep_index, keep_data};

    compactor_holding holding (
        .clock         (clock),
        .reset_n       (reset_n),
        .insert_valid  (insert_valid),
        .insert_entry  (insert_entry),
        .insert_ready  (insert_ready),
        .release_valid (release_valid),
        .release_entry (release_entry),
        .release_ready (release_ready),
        .purge_valid   (purge_valid),
        .purge_camera  (purge_camera),
        .purge_tag     (purge_tag),
        .refuse_valid  (refuse_valid),
        .refuse_camera (refuse_camera),
        .refuse_tag    (refuse_tag),
        .release_limit (release_limit),
        .live_tag      (live_tag),
        .closing_valid (closing_valid),
        .closing_tag   (closing_tag),
        .frame_done    (frame_done),
        .purge         (purge),
        .occupancy     (table_occupancy)
    );

    // ========================================================================
    // Candidate intake
    // ========================================================================

    logic        intake_valid;
    logic        intake_camera;
    logic [1:0]  intake_octave;
    logic [6:0]  intake_interval;
    logic        intake_window;
    logic [31:0] intake_word;
    logic [15:0] room;
    logic [6:0]  found_interval;

    assign found_interval = interval_of(found_octave, found_y);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) intake_valid <= 1'b0;
        else          intake_valid <= found_valid;
    end

    always_ff @(posedge clock) begin
        intake_camera   <= found_camera;
        intake_octave   <= found_octave;
        intake_interval <= found_interval;
        intake_window   <= (found_interval >= closed[found_camera]) &&
                           (found_interval < selected[found_camera] + 7'd2);
        intake_word     <= {found_level, found_polarity, found_x, found_y, found_dog};
    end

    logic       intake_live;
    logic       intake_slot;
    logic [8:0] intake_fill;
    logic       intake_store;

    // Candidates of an interval two ahead of the one being selected find its
    // buffer still in use. They are counted as overflow and flag an overrun.
    always_comb begin
        intake_live   = intake_valid && live_busy[intake_camera] && !live_aborted[intake_camera];
        intake_slot   = intake_interval[0];
        intake_fill   = buffer_fill(fill, intake_camera, intake_slot, intake_octave);
        intake_store  = intake_live && intake_window &&
                        room[{intake_camera, intake_slot, intake_octave}];
    end

    // The store is written two cycles after the decision, long before the
    // interval can close.
    logic        place_valid;
    logic        place_camera;
    logic        place_slot;
    logic [1:0]  place_octave;
    logic [8:0]  place_fill;
    logic [31:0] place_word;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            place_valid <= 1'b0;
            store_write <= 1'b0;
        end else begin
            place_valid <= intake_store;
            store_write <= place_valid;
        end
    end

    always_ff @(posedge clock) begin
        place_camera  <= intake_camera;
        place_slot    <= intake_slot;
        place_octave  <= intake_octave;
        place_fill    <= intake_fill;
        place_word    <= intake_word;
        store_address <= store_location(place_camera, place_slot,
                                        buffer_base(place_octave) + place_fill);
        store_data    <= place_word;
    end

    // ========================================================================
    // Job output
    // ========================================================================

    logic        token_active;
    logic        token_camera;
    logic [1:0]  token_word;
    logic [1:0]  token_ready;
    logic        token_start;
    logic        token_pick;

    logic        output_free;
    logic        job_is_token;
    logic [1:0]  job_word;
    logic        job_camera;
    logic        job_tag;
    logic [1:0][15:0] issued;

    assign output_free = !job_valid || job_ready;

    always_comb begin
        for (int c = 0; c < 2; c++)
            token_ready[c] = closing_valid[c] && !held_more[2 * c + closing_tag[c]] &&
                             (closing_tag[c] ? held[9 * (2 * c + 1) +: 9] == '0
                                             : held[9 * (2 * c) +: 9] == '0);
        token_start   = !token_active && (token_ready != '0) && !job_peer_in_reset &&
                        !(job_valid && job_is_token);
        token_pick    = token_ready[1] && (!token_ready[0] || token_camera == 1'b0);
    end

    // A release is staged in a register before the job output, and the
    // holding table sees only whether that register is empty. job_ready comes
    // from the job FIFO's full compare, which would otherwise run on through
    // the table's sweep and free list. A staged keypoint still counts as
    // held, so its frame's token cannot pass it.
    logic        staged;
    logic [62:0] staged_entry;
    logic        staged_taken;
    logic        staged_out;
    logic [1:0]  staged_owner;

    assign release_ready = !staged;
    assign staged_taken  = staged && output_free && !token_active && !job_peer_in_reset;

    // Keypoints leave the table for the output, or are dropped while the
    // descriptor side is in reset
    assign staged_out    = staged ? (staged_taken || job_peer_in_reset) : (release_valid && job_peer_in_reset);
    assign staged_owner  = staged ? staged_entry[62:61] : release_entry[62:61];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n)                              staged <= 1'b0;
        else if (job_peer_in_reset)                staged <= 1'b0;
        else if (release_valid && release_ready)   staged <= 1'b1;
        else if (staged_taken)                     staged <= 1'b0;
    end

    always_ff @(posedge clock) begin
        if (release_ready) staged_entry <= release_entry;
    end

    // The token payload is an AND-OR of the eight words of both cameras
    // under a one-hot select, which maps to fewer LUTs than a case mux.
    logic [71:0]          token_data;
    logic [7:0]           token_select;
    logic [1:0][3:0][63:0] token_words;
    logic [63:0]          token_payload;

    for (genvar c = 0; c < 2; c++) begin : words
        logic [10:0] lost;
        assign lost = closing_kept[c] - (closing_tag[c] ? delivered[11 * (2 * c + 1) +: 11]
                                                        : delivered[11 * (2 * c) +: 11]);
        assign token_words[c][0] = {closing_frame[c], 16'd0, 8'd0, closing_overrun[c], 1'b0,
                                    cut[2 * c + closing_tag[c]], closing_aborted[c], 4'd0};
        assign token_words[c][1] = {closing_candidates[c], 5'd0, closing_kept[c],
                                    closing_dropped[c], closing_overflow[c]};
        assign token_words[c][2] = {closing_start_time[c], closing_end_time[c]};
        assign token_words[c][3] = {5'd0, lost, issued[c], 32'd0};
    end

    logic [7:0][63:0] token_masked;

    for (genvar i = 0; i < 8; i++) begin : mask
        assign token_masked[i] = token_words[i / 4][i % 4] & {64{token_select[i]}};
    end

    always_comb begin
        token_payload = '0;
        for (int i = 0; i < 8; i++) token_payload = token_payload | token_masked[i];
        token_data = (token_word == 2'd0) ? {2'd1, global_camera(token_camera), 4'd0, token_payload}
                                          : {2'd2, 6'd0, token_payload};
    end

    logic [71:0] release_data;

    assign release_data = {2'd0, global_camera(staged_entry[62]), staged_entry[44:43],
                           staged_entry[31], staged_entry[30], staged_entry[29:19],
                           staged_entry[18:9], staged_entry[8:0], staged_entry[42:32],
                           staged_entry[60:45], 7'd0};

    logic job_taken;
    logic token_done;

    assign job_taken  = job_valid && job_ready && !job_peer_in_reset;
    assign token_done = job_taken && job_is_token && job_word == 2'd3;

    // Keypoint jobs per camera since configuration. The counts have no reset
    // and stand still while the engine domain is in reset, because job_valid
    // is cleared then, so that the merger can tell the jobs a reset destroyed.
    initial issued = '0;

    always_ff @(posedge clock) begin
        for (int c = 0; c < 2; c++)
            if (job_taken && !job_is_token && job_camera == 1'(c)) issued[c] <= issued[c] + 16'd1;
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            job_valid    <= 1'b0;
            job_is_token <= 1'b0;
            job_word     <= '0;
            token_active <= 1'b0;
            token_word   <= '0;
            token_camera <= 1'b0;
            token_select <= '0;
            frame_status <= '0;
        end else begin
            if (job_peer_in_reset) begin
                job_valid    <= 1'b0;
                token_active <= 1'b0;
                token_word   <= '0;
                token_select <= '0;
            end else if (output_free) begin
                if (token_active) begin
                    job_valid    <= 1'b1;
                    job_is_token <= 1'b1;
                    job_word     <= token_word;
                    token_word   <= token_word + 2'd1;
                    token_select <= {token_select[6:0], 1'b0};
                    if (token_word == 2'd3) token_active <= 1'b0;
                end else begin
                    job_valid    <= staged;
                    job_is_token <= 1'b0;
                end
            end

            if (token_start) begin
                token_active <= 1'b1;
                token_word   <= '0;
                token_camera <= token_pick;
                token_select <= token_pick ? 8'b0001_0000 : 8'b0000_0001;
            end

            // status of the last frame, taken from its token as it leaves
            if (job_taken && job_is_token) begin
                case (job_word)
                    2'd0:    frame_status[96*job_camera + 80 +: 16] <= job_data[47:32];
                    2'd1:    frame_status[96*job_camera + 16 +: 64] <= job_data[63:0];
                    2'd3:    frame_status[96*job_camera +: 16]      <= job_data[63:48];
                    default: ;
                endcase
            end
        end
    end

    always_ff @(posedge clock) begin
        if (output_free && !job_peer_in_reset) begin
            if (token_active) begin
                job_data   <= token_data;
                job_camera <= token_camera;
            end else begin
                job_data   <= release_data;
                job_camera <= staged_entry[62];
                job_tag    <= staged_entry[61];
            end
        end
    end

    // ========================================================================
    // Frame control
    // ========================================================================

    logic [1:0] handoff;
    logic       finish_slot;

    assign finish_slot = 1'(selected[finish_camera]);
    logic [1:0] frame_live;

    assign frame_live = live_busy & ~live_ended & ~live_aborted;

    always_comb begin
        for (int c = 0; c < 2; c++)
            handoff[c] = live_busy[c] && (live_ended[c] || live_aborted[c]) &&
                         !select_active[c] &&
                         (live_aborted[c] || selected[c] == 7'(INTERVALS)) && !closing_valid[c];
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            live_busy       <= '0;
            live_ended      <= '0;
            live_aborted    <= '0;
            live_tag        <= '0;
            live_overrun    <= '0;
            frame_count     <= '0;
            overrun_pending <= '0;
            select_active   <= '0;
            select_last     <= 1'b0;
            closed          <= '0;
            tested          <= '0;
            just_closed     <= '0;
            selected        <= '0;
            fill            <= '0;
            room            <= '1;
            held            <= '0;
            held_more       <= '0;
            held_fewer      <= '0;
            delivered       <= '0;
            cut             <= '0;
            purge           <= '0;
            frame_done      <= '0;
            closing_valid      <= '0;
            closing_tag        <= '0;
            closing_aborted    <= '0;
            closing_overrun    <= '0;
            closing_frame      <= '0;
            closing_start_time <= '0;
            closing_end_time   <= '0;
            closing_candidates <= '0;
            closing_kept       <= '0;
            closing_dropped    <= '0;
            closing_overflow   <= '0;
            count_candidates   <= '0;
            count_overflow     <= '0;
            live_carry_limit   <= '0;
            live_start_time    <= '0;
            live_end_time      <= '0;
            live_frame         <= '0;
            rows_done          <= '0;
            release_limit      <= '0;
            restart_camera     <= 1'b0;
            restart            <= 1'b0;
        end else begin
            restart <= 1'b0;

            // candidate intake
            if (intake_live) begin
                count_candidates[intake_camera] <= count_candidates[intake_camera] + 21'd1;
                if (intake_store) begin
                    for (int b = 0; b < 12; b++) begin
                        if ({intake_camera, intake_slot} == 2'(b / 3) && intake_octave == 2'(b % 3)) begin
                            fill[9 * b +: 9]            <= fill[9 * b +: 9] + 9'd1;
                            room[4 * (b / 3) + (b % 3)] <= fill[9 * b +: 9] != buffer_capacity(2'(b % 3)) - 9'd1;
                        end
                    end
                end else begin
                    if (count_overflow[intake_camera] != 16'hFFFF)
                        count_overflow[intake_camera] <= count_overflow[intake_camera] + 16'd1;
                    if (!intake_window) live_overrun[intake_camera] <= 1'b1;
                end
            end

            // interval close; the registered test is stale for a cycle after a close
            for (int c = 0; c < 2; c++) begin
                tested[c]      <= interval_tested(closed[c], rows_done[30 * c +: 30]);
                just_closed[c] <= 1'b0;
                if (live_busy[c] && !live_aborted[c] && closed[c] != 7'(INTERVALS) &&
                    !just_closed[c] && (live_ended[c] || tested[c])) begin
                    closed[c]      <= closed[c] + 7'd1;
                    just_closed[c] <= 1'b1;
                end
            end

            // selection
            if (request_next) begin
                select_active[request_next_camera] <= 1'b1;
                select_last                        <= request_next_camera;
            end
            if (finish) begin
                select_active[finish_camera] <= 1'b0;
                selected[finish_camera]      <= selected[finish_camera] + 7'd1;
                for (int b = 0; b < 4; b++) begin
                    if ({finish_camera, finish_slot} == 2'(b)) begin
                        fill[27 * b +: 27] <= '0;
                        room[4 * b +: 4]   <= '1;
                    end
                end
            end

            // rows
            if (rows_valid && frame_live[rows_camera]) begin
                for (int r = 0; r < 6; r++) begin
                    if (rows_camera == 1'(r / 3) && rows_octave == 2'(r % 3)) begin
                        rows_done[10 * r +: 10]     <= rows_count;
                        release_limit[10 * r +: 10] <= (rows_count > 10'd12) ? rows_count - 10'd12 : '0;
                    end
                end
            end

            // frame events
            for (int c = 0; c < 2; c++) begin
                if (event_valid && event_camera == 1'(c)) begin
                    if (event_type == EVENT_START) begin
                        frame_count[c] <= frame_count[c] + 32'd1;
                        if (event_accepted) begin
                            live_busy[c]           <= 1'b1;
                            live_ended[c]          <= 1'b0;
                            live_aborted[c]        <= 1'b0;
                            live_tag[c]            <= !live_tag[c];
                            live_overrun[c]        <= overrun_pending[c];
                            overrun_pending[c]     <= 1'b0;
                            live_frame[c]          <= frame_count[c];
                            live_carry_limit[c]    <= event_carry_limit;
                            live_start_time[c]     <= frame_start_time[32*c +: 32];
                            rows_done[30 * c +: 30]     <= '0;
                            release_limit[30 * c +: 30] <= '0;
                            closed[c]              <= '0;
                            selected[c]            <= '0;
                            fill[54 * c +: 54]     <= '0;
                            room[8 * c +: 8]       <= '1;
                            count_candidates[c]    <= '0;
                            count_overflow[c]      <= '0;
                            if (live_tag[c]) delivered[11 * (2 * c) +: 11]     <= '0;
                            else             delivered[11 * (2 * c + 1) +: 11] <= '0;
                            cut[2 * c + !live_tag[c]]                  <= job_peer_in_reset;
                            purge[2 * c + !live_tag[c]]                <= 1'b0;
                            frame_done[2 * c + !live_tag[c]]           <= 1'b0;
                            restart                <= 1'b1;
                            restart_camera         <= 1'(c);
                        end else begin
                            // a start without an end aborts the frame in progress
                            overrun_pending[c] <= 1'b1;
                            if (frame_live[c]) begin
                                live_aborted[c]  <= 1'b1;
                                live_end_time[c] <= frame_end_time[32*c +: 32];
                                purge[2 * c + live_tag[c]] <= 1'b1;
                            end
                        end
                    end

                    if (frame_live[c] && event_type == EVENT_END) begin
                        live_ended[c]      <= 1'b1;
                        live_end_time[c]   <= frame_end_time[32*c +: 32];
                        frame_done[2 * c + live_tag[c]] <= 1'b1;
                    end

                    if (frame_live[c] && event_type == EVENT_ABORT) begin
                        live_aborted[c]  <= 1'b1;
                        live_end_time[c] <= frame_end_time[32*c +: 32];
                        purge[2 * c + live_tag[c]] <= 1'b1;
                    end
                end
            end

            // hand-off to the token stage; every candidate not kept was dropped
            for (int c = 0; c < 2; c++) begin
                if (handoff[c]) begin
                    live_busy[c]          <= 1'b0;
                    closing_valid[c]      <= 1'b1;
                    closing_tag[c]        <= live_tag[c];
                    closing_aborted[c]    <= live_aborted[c];
                    closing_overrun[c]    <= live_overrun[c];
                    closing_frame[c]      <= live_frame[c];
                    closing_start_time[c] <= live_start_time[c];
                    closing_end_time[c]   <= live_end_time[c];
                    closing_candidates[c] <= saturate(count_candidates[c]);
                    closing_kept[c]       <= kept_total[c];
                    closing_dropped[c]    <= saturate(count_candidates[c] - 21'(kept_total[c]));
                    closing_overflow[c]   <= count_overflow[c];
                end
            end

            // a reset of the descriptor side cuts every frame in progress
            if (job_peer_in_reset) begin
                for (int c = 0; c < 2; c++) begin
                    if (live_busy[c])     cut[2 * c + live_tag[c]]    <= 1'b1;
                    if (closing_valid[c]) cut[2 * c + closing_tag[c]] <= 1'b1;
                end
            end

            if (token_done) begin
                closing_valid[job_camera]                  <= 1'b0;
                purge[{job_camera, closing_tag[job_camera]}] <= 1'b0;
            end

            // keypoints held per frame, counted a cycle after they move, and
            // those written to the job queue
            for (int c = 0; c < 2; c++) begin
                for (int t = 0; t < 2; t++) begin
                    held_more[2 * c + t]      <= insert_valid && insert_ready && keep_camera == 1'(c) &&
                                                 live_tag[c] == 1'(t);
                    held_fewer[2 * (2 * c + t) +: 2] <= 2'(staged_out && staged_owner == {1'(c), 1'(t)}) +
                                        2'(purge_valid && purge_camera == 1'(c) &&
                                           purge_tag == 1'(t)) +
                                        2'(refuse_valid && refuse_camera == 1'(c) &&
                                           refuse_tag == 1'(t));
                    held[9 * (2 * c + t) +: 9] <= held[9 * (2 * c + t) +: 9] + 9'(held_more[2 * c + t]) -
                                                  9'(held_fewer[2 * (2 * c + t) +: 2]);
                    if (job_taken && !job_is_token && job_camera == 1'(c) && job_tag == 1'(t))
                        delivered[11 * (2 * c + t) +: 11] <= delivered[11 * (2 * c + t) +: 11] + 11'd1;
                end
            end
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

`ifndef SYNTHESIS
    always_ff @(posedge clock) begin
        if (event_valid && event_type == EVENT_START && event_accepted && live_busy[event_camera])
            $error("start accepted while frame busy");
        if (intake_live && intake_interval < selected[intake_camera])
            $error("candidate for a selected interval");
    end
`endif

endmodule
