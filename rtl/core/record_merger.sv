// ============================================================================
// record_merger.sv : builder records and frame-end records, round-robin
// ============================================================================

module record_merger #(
    parameter int VARIANT = 0
) (
    input  logic         clock,
    input  logic         reset_n,

    // Builder records, builder b of cluster c at index 2c + b
    input  logic [3:0]   record_valid,
    output logic [3:0]   record_ready,
    input  logic [127:0] record_data,
    input  logic [3:0]   record_last,

    // Frame-end tokens and expiry notices, cluster c at index c
    input  logic [1:0]   token_valid,
    output logic [1:0]   token_ready,
    input  logic [143:0] token_data,
    input  logic [1:0]   expired_valid,
    input  logic [3:0]   expired_camera,

    // Record FIFO towards the stager
    output logic         merged_valid,
    input  logic         merged_ready,
    output logic [33:0]  merged_data,
    output logic         merged_last
);

    localparam int CAMERAS       = VARIANT == 0 ? 4 : 2;
    localparam int SOURCES       = 6;
    localparam int RECORD_WORDS  = 36;

    localparam logic [1:0] TYPE_TOKEN_FIRST = 2'd1;
    localparam logic [1:0] TYPE_TOKEN_NEXT  = 2'd2;

    localparam int RESTARTED_FLAG  = 8;
    localparam int DESCRIPTOR_FLAG = 9;

    // ========================================================================
    // Token collection
    // ========================================================================

    // Each cluster's token is gathered on its own, so a token cut by a reset
    // upstream never holds the output. A first word always starts over, and a
    // following word without a first word is dropped.
    logic [1:0]  collect_index [2];
    logic [1:0]  token_camera [2];
    logic [31:0] token_frame [2];
    logic [15:0] token_flags [2];
    logic [15:0] token_start [2];
    logic [15:0] token_base [2];
    logic [63:0] token_counts [2];
    logic [63:0] token_times [2];
    logic [15:0] token_lost [2];
    logic [15:0] token_expired [2];
    logic [15:0] token_passed [2];
    logic [15:0] token_balance [2];
    logic [1:0]  pending;
    logic        closing_in_output;
    logic [1:0]  token_take;
    logic [1:0]  token_complete;
    logic [1:0]  pending_clear;
    logic        running;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) running <= 1'b0;
        else          running <= 1'b1;
    end

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            token_ready[c]    = running && !pending[c] && !closing_in_output;
            token_take[c]     = token_valid[c] && token_ready[c];
            token_complete[c] = token_take[c] && token_data[72*c+70 +: 2] == TYPE_TOKEN_NEXT &&
                                collect_index[c] == 2'd3;
        end
    end

    // ========================================================================
    // Per-camera counts
    // ========================================================================

    // The passed and expired counts run from configuration, modulo 65,536,
    // and are taken in the cycle that a token completes, whose increments
    // belong to the closing frame. A record carries their increase since the
    // last frame-end record of its camera written whole, so a record cut by a
    // reset leaves its jobs to the next one. The counts, the start numbers
    // and the flags below survive a domain reset and freeze while it is
    // asserted.
    logic [15:0] passed_count [CAMERAS];
    logic [15:0] expired_count [CAMERAS];
    logic [1:0]  expired_increment [CAMERAS];
    logic [15:0] passed_total [CAMERAS];
    logic [15:0] expired_total [CAMERAS];
    logic        record_closed;
    logic [1:0]  record_camera;

    always_comb begin
        for (int k = 0; k < CAMERAS; k++) begin
            expired_increment[k] = 2'(expired_valid[0] && expired_camera[1:0] == 2'(k)) +
                                   2'(expired_valid[1] && expired_camera[3:2] == 2'(k));
            passed_total[k]      = passed_count[k] + 16'(record_closed && record_camera == 2'(k));
            expired_total[k]     = expired_count[k] + 16'(expired_increment[k]);
        end
    end

    initial begin
        for (int k = 0; k < CAMERAS; k++) begin
            passed_count[k]  = '0;
            expired_count[k] = '0;
        end
    end

    // A record closed in the last cycle before a reset is counted in the
    // first cycle of the reset, because the close is registered.
    always_ff @(posedge clock) begin
        for (int k = 0; k < CAMERAS; k++) begin
            if (running) begin
                passed_count[k]  <= passed_total[k];
                expired_count[k] <= expired_total[k];
            end else if (record_closed) begin
                passed_count[k]  <= passed_total[k];
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int c = 0; c < 2; c++) begin
                collect_index[c] <= '0;
                token_camera[c]  <= '0;
                token_frame[c]   <= '0;
                token_flags[c]   <= '0;
                token_start[c]   <= '0;
                token_base[c]    <= '0;
                token_counts[c]  <= '0;
                token_times[c]   <= '0;
                token_lost[c]    <= '0;
                token_expired[c] <= '0;
                token_passed[c]  <= '0;
                token_balance[c] <= '0;
                pending[c]       <= 1'b0;
            end
        end else begin
            for (int c = 0; c < 2; c++) begin
                if (pending_clear[c]) pending[c] <= 1'b0;

                if (token_take[c]) begin
                    if (token_data[72*c+70 +: 2] == TYPE_TOKEN_FIRST) begin
                        token_camera[c]  <= token_data[72*c+68 +: 2];
                        token_frame[c]   <= token_data[72*c+32 +: 32];
                        token_flags[c]   <= token_data[72*c +: 16];
                        token_base[c]    <= token_data[72*c+16 +: 16];
                        token_start[c]   <= token_data[72*c+16 +: 16] + token_data[72*c+32 +: 16];
                        collect_index[c] <= 2'd1;
                    end else if (token_data[72*c+70 +: 2] == TYPE_TOKEN_NEXT &&
                                 collect_index[c] != '0) begin
                        unique case (collect_index[c])
                            2'd1:    token_counts[c] <= token_data[72*c +: 64];
                            2'd2:    token_times[c]  <= token_data[72*c +: 64];
                            default: token_lost[c]   <= token_data[72*c+48 +: 16];
                        endcase
                        collect_index[c] <= collect_index[c] + 2'd1;
                    end
                end

                // Counts since configuration, and issued less finished jobs
                if (token_complete[c]) begin
                    token_expired[c] <= '0;
                    token_passed[c]  <= '0;
                    token_balance[c] <= '0;
                    for (int k = 0; k < CAMERAS; k++) begin
                        if (token_camera[c] == 2'(k)) begin
                            token_expired[c] <= expired_total[k];
                            token_passed[c]  <= passed_total[k];
                            token_balance[c] <= token_data[72*c+32 +: 16] - passed_total[k] -
                                                expired_total[k];
                        end
                    end
                    pending[c] <= 1'b1;
                end
            end
        end
    end

    // ========================================================================
    // Arbitration
    // ========================================================================

    // Sources 0 to 3 are the builders and 4, 5 the frame-end records of
    // clusters 0 and 1. A cluster with a frame-end record waiting has its
    // builders held back until it has gone, so that no record of the next
    // frame can pass it.
    logic [SOURCES-1:0] request;
    logic [2:0]         last_grant;
    logic [2:0]         grant;
    logic [2:0]         choice;
    logic               choice_found;
    logic               busy;
    logic               first;
    logic [5:0]         word_index;
    logic               token_source;
    logic               token_cluster;
    logic               source_valid;
    logic               source_last;
    logic [31:0]        source_word;
    logic [31:0]        end_word;
    logic               output_free;
    logic               advance;
    logic               out_valid;
    logic [33:0]        out_data;
    logic               out_last;
    logic [1:0]         open_camera;

    always_comb begin
        request[0] = record_valid[0] && !pending[0];
        request[1] = record_valid[1] && !pending[0];
        request[2] = record_valid[2] && !pending[1];
        request[3] = record_valid[3] && !pending[1];
        request[4] = pending[0];
        request[5] = pending[1];
    end

    always_comb begin
        logic [3:0] index;
        choice       = '0;
        choice_found = 1'b0;
        for (int step = 1; step <= SOURCES; step++) begin
            index = 4'(last_grant) + 4'(step);
            if (index >= 4'(SOURCES)) index = index - 4'(SOURCES);
            if (!choice_found && request[index[2:0]]) begin
                choice       = index[2:0];
                choice_found = 1'b1;
            end
        end
    end

    // ========================================================================
    // Frames and jobs without a record
    // ========================================================================

    // The start number, the start base, the passed and expired counts and
    // the issued less finished jobs of the last frame-end record written
    // whole. The base changes only when an engine reset restarts the frame
    // counter. All of them move at the last word of the record, so a record
    // cut by a reset leaves its frame counted as lost and its jobs to the
    // next record.
    logic [15:0]        last_start [CAMERAS];
    logic [15:0]        last_base [CAMERAS];
    logic [15:0]        last_passed [CAMERAS];
    logic [15:0]        last_expired [CAMERAS];
    logic [15:0]        last_balance [CAMERAS];
    logic [CAMERAS-1:0] descriptor_reset_seen;
    logic               configured;
    logic [1:0]         end_camera;
    logic [15:0]        end_base;
    logic [15:0]        end_lost;
    logic [15:0]        end_destroyed;
    logic [15:0]        end_passed;
    logic [15:0]        end_expired;
    logic               end_restarted;
    logic               end_reset_seen;
    logic               end_taken;
    logic               end_written;
    logic [1:0]         written_camera;
    logic [15:0]        written_start;
    logic [15:0]        written_base;
    logic [15:0]        written_balance;
    logic [15:0]        written_passed;
    logic [15:0]        written_expired;

    assign token_source  = grant >= 3'd4;
    assign token_cluster = grant[0];

    always_comb begin
        end_camera     = token_camera[token_cluster];
        end_base       = token_base[token_cluster];
        end_lost       = '0;
        end_destroyed  = '0;
        end_passed     = '0;
        end_expired    = '0;
        end_restarted  = 1'b0;
        end_reset_seen = 1'b0;
        for (int k = 0; k < CAMERAS; k++) begin
            if (end_camera == 2'(k)) begin
                end_lost       = token_start[token_cluster] - last_start[k] - 16'd1;
                end_destroyed  = token_balance[token_cluster] - last_balance[k];
                end_passed     = token_passed[token_cluster] - last_passed[k];
                end_expired    = token_expired[token_cluster] - last_expired[k];
                end_restarted  = end_base != last_base[k];
                end_reset_seen = descriptor_reset_seen[k];
            end
        end
    end

    // The first start of a camera is number 0, so the last one starts at -1
    initial begin
        configured            = 1'b0;
        descriptor_reset_seen = '0;
        for (int k = 0; k < CAMERAS; k++) begin
            last_start[k]   = 16'hFFFF;
            last_base[k]    = '0;
            last_balance[k] = '0;
            last_passed[k]  = '0;
            last_expired[k] = '0;
        end
    end

    // end_written is registered and can arrive in the first cycle of a
    // reset, so the reset flags are set after it is applied
    always_ff @(posedge clock) begin
        if (running) configured <= 1'b1;
        for (int k = 0; k < CAMERAS; k++) begin
            if (end_written && written_camera == 2'(k)) begin
                last_start[k]            <= written_start;
                last_base[k]             <= written_base;
                last_balance[k]          <= written_balance;
                last_passed[k]           <= written_passed;
                last_expired[k]          <= written_expired;
                descriptor_reset_seen[k] <= 1'b0;
            end
        end
        if (!running && configured) descriptor_reset_seen <= '1;
    end

    // Held from the last word taken until it is written into the FIFO
    always_ff @(posedge clock) begin
        if (end_taken) begin
            written_camera  <= end_camera;
            written_start   <= token_start[token_cluster];
            written_base    <= end_base;
            written_balance <= token_balance[token_cluster];
            written_passed  <= token_passed[token_cluster];
            written_expired <= token_expired[token_cluster];
        end
    end

    // ========================================================================
    // Frame-end record words
    // ========================================================================

    always_comb begin
        logic c;
        c = token_cluster;
        unique case (word_index)
            6'd0:    end_word = {token_frame[c][15:0], 6'd0, token_camera[c], 8'h46};
            6'd4:    end_word = token_frame[c];
            6'd5:    end_word = token_times[c][63:32];
            6'd6:    end_word = token_times[c][31:0];
            6'd7:    end_word = {token_counts[c][47:32], token_counts[c][63:48]};
            6'd8:    end_word = {token_counts[c][15:0], token_counts[c][31:16]};
            6'd9:    end_word = {token_lost[c], end_expired};
            6'd11: begin
                end_word = {end_passed, token_flags[c]};
                end_word[RESTARTED_FLAG]  = end_restarted;
                end_word[DESCRIPTOR_FLAG] = end_reset_seen;
            end
            6'd12:   end_word = {token_start[c], end_lost};
            6'd13:   end_word = {16'd0, end_destroyed};
            default: end_word = '0;
        endcase
    end

    // ========================================================================
    // Output stage
    // ========================================================================

    // The output is two registers deep. merged_ready comes late from the
    // record FIFO's full compare, so it only moves words into and between
    // the two registers, and the sources are ready while the spare is empty.
    logic        spare_valid;
    logic [33:0] spare_data;
    logic        spare_last;
    logic [1:0]  spare_camera;
    logic [1:0]  out_camera;
    logic [1:0]  entry_camera;
    logic        output_take;

    assign source_valid = token_source ? 1'b1 : record_valid[grant[1:0]];
    assign source_last  = token_source ? word_index == 6'(RECORD_WORDS - 1) : record_last[grant[1:0]];
    assign source_word  = token_source ? end_word : record_data[32*grant[1:0] +: 32];
    assign output_free  = !spare_valid;
    assign advance      = busy && source_valid && output_free;
    assign output_take  = out_valid && merged_ready;
    assign entry_camera = first ? source_word[9:8] : open_camera;

    // A record counts once its last word is in the FIFO, because the FIFO
    // withdraws an unfinished record at a reset. The count follows a cycle
    // later. A token is not completed while a keypoint record's last word
    // waits in either register or its count is still on the way, so that the
    // record is counted in its own frame.
    initial begin
        record_closed = 1'b0;
        end_written   = 1'b0;
    end

    always_ff @(posedge clock) begin
        record_closed <= output_take && out_last && !out_data[32];
        end_written   <= output_take && out_last && out_data[32];
        if (output_take) record_camera <= out_camera;
    end

    assign closing_in_output = (out_valid && out_last && !out_data[32])
                            || (spare_valid && spare_last && !spare_data[32])
                            || record_closed;
    assign end_taken         = advance && source_last && token_source;

    always_comb begin
        record_ready = '0;
        if (busy && !token_source) record_ready[grant[1:0]] = output_free;
        pending_clear = '0;
        if (advance && token_source && source_last) pending_clear[token_cluster] = 1'b1;
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            busy       <= 1'b0;
            grant      <= '0;
            last_grant <= 3'(SOURCES - 1);
            first      <= 1'b0;
            word_index <= '0;
            out_valid    <= 1'b0;
            out_data     <= '0;
            out_last     <= 1'b0;
            out_camera   <= '0;
            spare_valid  <= 1'b0;
            spare_data   <= '0;
            spare_last   <= 1'b0;
            spare_camera <= '0;
            open_camera  <= '0;
        end else begin
            if (!busy && choice_found) begin
                busy       <= 1'b1;
                grant      <= choice;
                last_grant <= choice;
                first      <= 1'b1;
                word_index <= '0;
            end

            if (advance) begin
                first      <= 1'b0;
                if (first) open_camera <= source_word[9:8];
                word_index <= word_index + 6'd1;
                if (source_last) busy <= 1'b0;
            end

            if (!out_valid || merged_ready) begin
                if (spare_valid) begin
                    out_valid  <= 1'b1;
                    out_data   <= spare_data;
                    out_last   <= spare_last;
                    out_camera <= spare_camera;
                end else begin
                    out_valid  <= advance;
                    out_data   <= {first, token_source, source_word};
                    out_last   <= source_last;
                    out_camera <= entry_camera;
                end
            end

            if (spare_valid) begin
                if (merged_ready) spare_valid <= 1'b0;
            end else if (advance && out_valid && !merged_ready) begin
                spare_valid  <= 1'b1;
                spare_data   <= {first, token_source, source_word};
                spare_last   <= source_last;
                spare_camera <= entry_camera;
            end
        end
    end

    assign merged_valid = out_valid;
    assign merged_data  = out_data;
    assign merged_last  = out_last;

    // ========================================================================
    // Checks
    // ========================================================================

`ifndef SYNTHESIS
    // Each engine's job FIFO, dispatcher, builders and this unit hold about
    // 520 jobs, so a count above four such flushes is a negative difference.
    always_ff @(posedge clock) begin
        if (advance && token_source && word_index == 6'd13 && end_destroyed > 16'd2048)
            $error("camera %0d jobs destroyed %0d, above the jobs that can be outstanding",
                   end_camera, end_destroyed);
    end
`endif

endmodule
