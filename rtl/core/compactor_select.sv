// ============================================================================
// compactor_select.sv : candidate store and strength-order selection
// ============================================================================

module compactor_select #(
    parameter int VARIANT      = 0,
    parameter int FRAME_HEIGHT = (VARIANT == 0) ? 400 : 800
) (
    input  logic        clock,
    input  logic        reset_n,

    input  logic        store_write,
    input  logic [9:0]  store_address,
    input  logic [31:0] store_data,

    input  logic        restart,
    input  logic        restart_camera,

    input  logic        request,
    input  logic        request_camera,
    input  logic        request_slot,
    input  logic [2:0]  request_interval,
    input  logic        request_tokens,
    input  logic [8:0]  request_count0,
    input  logic [8:0]  request_count1,
    input  logic [8:0]  request_count2,
    input  logic [7:0]  request_carry_limit,
    output logic        ready,

    output logic        keep_valid,
    output logic        keep_camera,
    output logic [1:0]  keep_octave,
    output logic [31:0] keep_data,
    output logic [10:0] keep_index,
    input  logic        keep_ready,

    output logic        finish,
    output logic        finish_camera,
    output logic [1:0][10:0] kept_total
);

    // ========================================================================
    // Variant constants
    // ========================================================================

    localparam int HEIGHT0    = FRAME_HEIGHT;
    localparam int CAP        = (VARIANT == 0) ? 384 : 1536;
    localparam int BUCKET_CAP = (VARIANT == 0) ? 12 : 24;
    localparam int BASE1      = (VARIANT == 0) ? 192 : 384;
    localparam int BASE2      = (VARIANT == 0) ? 240 : 480;

    // CAP split into whole grants and a remainder of TOKEN_INTERVALS
    localparam int TOKEN_INTERVALS = HEIGHT0 / 8 - 3;
    localparam int GRANT_STEP      = CAP / TOKEN_INTERVALS;
    localparam int REMAINDER_STEP  = CAP % TOKEN_INTERVALS;

    // Store word: {level, polarity, x[10:0], y[9:0], dog[8:0]}
    function automatic logic [8:0] magnitude(input logic [8:0] dog);
        return dog[8] ? 9'(-dog) : dog;
    endfunction

    // Release bucket floor(R / 8) modulo 8
    function automatic logic [2:0] release_bucket(input logic [1:0] octave, input logic [5:0] y);
        case (octave)
            2'd0:    return 3'((y + 6'd16) >> 3);
            2'd1:    return 3'(((y << 1) + 6'd36) >> 3);
            default: return 3'(((y << 2) + 6'd12) >> 3);
        endcase
    endfunction

    // Flag of the release bucket. The flags are turned by the constant of
    // release_bucket, and y selects the flag without an adder.
    function automatic logic [7:0] turned(input logic [7:0] flags, input int turn);
        logic [7:0] result;
        for (int i = 0; i < 8; i++) result[i] = flags[(i + turn) % 8];
        return result;
    endfunction

    function automatic logic bucket_flag(input logic [7:0] flags, input logic [1:0] octave,
                                         input logic [5:0] y);
        logic [7:0] plain;
        logic [7:0] carried;
        case (octave)
            2'd0: begin
                plain = turned(flags, 2);
                return plain[y[5:3]];
            end
            2'd1: begin
                plain   = turned(flags, 4);
                carried = turned(flags, 5);
                return y[1] ? carried[y[4:2]] : plain[y[4:2]];
            end
            default: begin
                plain   = turned(flags, 1);
                carried = turned(flags, 2);
                return y[0] ? carried[y[3:1]] : plain[y[3:1]];
            end
        endcase
    endfunction

    function automatic logic [1:0] offset_octave(input logic [8:0] offset);
        if (offset >= 9'(BASE2))      return 2'd2;
        else if (offset >= 9'(BASE1)) return 2'd1;
        else                          return 2'd0;
    endfunction

    function automatic logic [9:0] store_location(input logic camera, input logic slot,
                                                  input logic [8:0] offset);
        if (VARIANT == 0) return {camera, slot, offset[7:0]};
        else              return {slot, offset};
    endfunction

    // ========================================================================
    // Memories
    // ========================================================================

    logic        store_read;
    logic [9:0]  store_read_address;
    logic [31:0] store_word;

    ram_dual_clock #(
        .WIDTH (32),
        .DEPTH (1024)
    ) candidate_store (
        .write_clock   (clock),
        .write_enable  (store_write),
        .write_address (store_address),
        .write_data    (store_data),
        .read_clock    (clock),
        .read_enable   (store_read),
        .read_address  (store_read_address),
        .read_data     (store_word)
    );

    // Histogram word: {epoch, count}. A count whose epoch differs from the
    // current one is zero, so the table needs no clearing between intervals.
    logic        histogram_write;
    logic [8:0]  histogram_write_address;
    logic [10:0] histogram_write_word;
    logic        histogram_read;
    logic [8:0]  histogram_read_address;
    logic [10:0] histogram_word;

    ram_dual_clock #(
        .WIDTH (11),
        .DEPTH (512)
    ) histogram (
        .write_clock   (clock),
        .write_enable  (histogram_write),
        .write_address (histogram_write_address),
        .write_data    (histogram_write_word),
        .read_clock    (clock),
        .read_enable   (histogram_read),
        .read_address  (histogram_read_address),
        .read_data     (histogram_word)
    );

    logic        order_write;
    logic [8:0]  order_write_address;
    logic [8:0]  order_write_offset;
    logic        order_read;
    logic [8:0]  order_read_address;
    logic [8:0]  order_offset;

    ram_dual_clock #(
        .WIDTH (9),
        .DEPTH (512)
    ) order (
        .write_clock   (clock),
        .write_enable  (order_write),
        .write_address (order_write_address),
        .write_data    (order_write_offset),
        .read_clock    (clock),
        .read_enable   (order_read),
        .read_address  (order_read_address),
        .read_data     (order_offset)
    );

    // ========================================================================
    // Sequencer
    // ========================================================================

    typedef enum logic [3:0] {
        INIT,
        IDLE,
        SETUP,
        GRANT,
        CLAMP,
        CHECK,
        COUNT,
        PREFIX,
        PLACE,
        WALK,
        DRAIN,
        DONE
    } phase_t;

    phase_t      phase;
    phase_t      phase_after_drain;
    logic [8:0]  init_address;
    logic [2:0]  drain_count;
    logic        epoch;
    logic        counted;

    logic        camera;
    logic        slot;
    logic [2:0]  interval;
    logic [8:0]  count0;
    logic [8:0]  count1;
    logic [8:0]  count2;
    logic [7:0]  carry_limit;
    logic        tokens;
    logic [9:0]  total;

    // per-camera state
    logic [1:0][8:0]       grant;
    logic [1:0][9:0]       remainder;
    logic [79:0]           bucket;
    logic [1:0][10:0]      index;
    logic [15:0]           bucket_full;
    logic [15:0]           bucket_almost;

    assign kept_total = index;
    assign ready      = (phase == IDLE);

    // ------------------------------------------------------------------------
    // Region cursor for COUNT and PLACE
    // ------------------------------------------------------------------------

    logic [1:0]  cursor_octave;
    logic [9:0]  cursor;
    logic [9:0]  cursor_end;
    logic        cursor_done;
    logic        cursor_issue;

    function automatic logic [9:0] region_end(input logic [1:0] octave, input logic [8:0] n0,
                                              input logic [8:0] n1, input logic [8:0] n2);
        case (octave)
            2'd0:    return 10'(n0);
            2'd1:    return 10'(BASE1) + 10'(n1);
            default: return 10'(BASE2) + 10'(n2);
        endcase
    endfunction

    assign cursor_done  = (cursor_octave == 2'd3);
    assign cursor_issue = (phase == COUNT || phase == PLACE) && !cursor_done && (cursor != cursor_end);

    // ------------------------------------------------------------------------
    // Count and place pipeline
    // ------------------------------------------------------------------------

    // pN_place marks items of PLACE, which may still be in flight in DRAIN
    logic        p1_valid;
    logic        p1_place;
    logic        p2_place;
    logic        p3_place;
    logic        p4_place;
    logic [8:0]  p1_offset;
    logic        p2_valid;
    logic [8:0]  p2_offset;
    logic [8:0]  p2_dog;
    logic [8:0]  p2_magnitude;
    logic        p3_valid;
    logic [8:0]  p3_offset;
    logic [8:0]  p3_magnitude;
    logic        p4_valid;
    logic [8:0]  p4_offset;
    logic [8:0]  p4_magnitude;
    logic [10:0] p4_word;

    logic        w1_valid;
    logic [8:0]  w1_magnitude;
    logic [9:0]  w1_value;
    logic [9:0]  w2_value;

    logic [9:0]  p4_base;
    logic [9:0]  p4_next;
    logic        p4_after1;
    logic        p4_after2;

    // The word read for p4 misses the writes of the two items ahead of it.
    // Their matches are found one stage early.
    always_comb begin
        if (p4_after1)
            p4_base = w1_value;
        else if (p4_after2)
            p4_base = w2_value;
        else if (p4_word[10] == epoch)
            p4_base = p4_word[9:0];
        else
            p4_base = '0;
        p4_next = p4_base + 10'd1;
    end

    // ------------------------------------------------------------------------
    // Prefix pipeline
    // ------------------------------------------------------------------------

    logic [9:0]  prefix_magnitude;
    logic        q1_valid;
    logic [8:0]  q1_magnitude;
    logic        q2_valid;
    logic [8:0]  q2_magnitude;
    logic [10:0] q2_word;
    logic [9:0]  running;
    logic [9:0]  q2_count;

    assign q2_count = (q2_word[10] == epoch) ? q2_word[9:0] : 10'd0;

    // ------------------------------------------------------------------------
    // Walk pipeline
    // ------------------------------------------------------------------------

    logic [9:0]  walk_position;
    logic        walk_stop;
    logic        walk_more;
    logic        walk_room;
    logic [3:0]  outstanding;
    logic        r1_valid;
    logic        r2_valid;
    logic [8:0]  r2_offset;
    logic        r3_valid;
    logic [8:0]  r3_offset;
    logic        r4_valid;
    logic [31:0] r4_word;
    logic        r5_valid;
    logic [31:0] r5_word;
    logic        walk_issue;
    logic        walk_drop;
    logic        walk_empty;

    assign walk_issue = (phase == WALK) && !walk_stop && walk_more && walk_room;
    assign walk_empty = !r1_valid && !r2_valid && !r3_valid && !r4_valid && !r5_valid &&
                        !keep_valid;

    logic [1:0]  r4_octave;
    logic [2:0]  r4_bucket;
    logic [1:0]  r5_octave;
    logic [7:0]  r5_bucket;
    logic [7:0]  camera_full;
    logic [7:0]  camera_almost;
    logic        r5_full;
    logic        r5_almost;
    logic        r5_filled;
    logic        grant_zero;
    logic        keep_now;

    // The full flag of the r5 keypoint is looked up at r4, and r5_filled adds
    // a fill of the same bucket by the keypoint kept at r5 in that cycle. This
    // keeps keep_now to one LUT, and it relies on a camera never being
    // restarted during its own walk.
    assign r4_bucket     = release_bucket(r4_octave, r4_word[14:9]);
    assign camera_full   = camera ? bucket_full[15:8] : bucket_full[7:0];
    assign camera_almost = camera ? bucket_almost[15:8] : bucket_almost[7:0];
    assign r5_almost     = (r5_bucket & camera_almost) != '0;
    assign keep_now      = r5_valid && !grant_zero && !r5_full && !r5_filled;

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------

    localparam int QUEUE_DEPTH = 8;

    logic [44:0] queue_memory [16];
    logic [3:0]  queue_write;
    logic [3:0]  queue_read;
    logic [3:0]  queue_count;
    logic        queue_push;
    logic        queue_pop;

    // Every entry belongs to the walking camera, because the queue drains
    // before DONE.
    assign queue_push  = keep_now;
    assign queue_pop   = keep_valid && keep_ready;
    assign keep_camera = camera;
    assign {keep_octave, keep_index, keep_data} = queue_memory[queue_read];

    // ------------------------------------------------------------------------
    // Memory ports
    // ------------------------------------------------------------------------

    assign p2_magnitude = magnitude(p2_dog);

    always_comb begin
        store_read         = cursor_issue || r2_valid;
        store_read_address = (phase == WALK) ? store_location(camera, slot, r2_offset)
                                             : store_location(camera, slot, cursor[8:0]);

        histogram_read         = p2_valid || (phase == PREFIX && !prefix_magnitude[9]);
        histogram_read_address = (phase == PREFIX) ? prefix_magnitude[8:0] : p2_magnitude;

        order_read         = walk_issue;
        order_read_address = walk_position[8:0];

        order_write         = p4_valid && p4_place;
        order_write_address = p4_base[8:0];
        order_write_offset  = p4_offset;

        if (phase == INIT) begin
            histogram_write         = 1'b1;
            histogram_write_address = init_address;
            histogram_write_word    = '0;
        end else if (q2_valid) begin
            histogram_write         = 1'b1;
            histogram_write_address = q2_magnitude;
            histogram_write_word    = {epoch, running};
        end else begin
            histogram_write         = p4_valid;
            histogram_write_address = p4_magnitude;
            histogram_write_word    = {epoch, p4_next};
        end
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    // The token update of step 1 is spread over SETUP, GRANT and CLAMP.
    logic [10:0] sum_step;
    logic [8:0]  grant_step;
    logic        clamp;

    assign clamp = (grant_step > {1'b0, carry_limit}) ||
                   (grant_step == {1'b0, carry_limit} && sum_step != '0);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            phase        <= INIT;
            init_address <= '0;
            epoch        <= 1'b1;
            p1_valid     <= 1'b0;
            p2_valid     <= 1'b0;
            p3_valid     <= 1'b0;
            p4_valid     <= 1'b0;
            w1_valid     <= 1'b0;
            q1_valid     <= 1'b0;
            q2_valid     <= 1'b0;
            r1_valid     <= 1'b0;
            r2_valid     <= 1'b0;
            r3_valid     <= 1'b0;
            r4_valid     <= 1'b0;
            r5_valid     <= 1'b0;
            walk_room    <= 1'b1;
            walk_drop    <= 1'b0;
            outstanding  <= '0;
            queue_write  <= '0;
            queue_read   <= '0;
            queue_count  <= '0;
            keep_valid   <= 1'b0;
            finish       <= 1'b0;
            grant        <= '0;
            remainder    <= '0;
            bucket       <= '0;
            bucket_full  <= '0;
            bucket_almost <= '0;
            index        <= '0;
            camera       <= 1'b0;
            slot         <= 1'b0;
            interval     <= '0;
            count0       <= '0;
            count1       <= '0;
            count2       <= '0;
            carry_limit  <= '0;
            tokens       <= 1'b0;
            total        <= '0;
            counted      <= 1'b0;
            cursor       <= '0;
            cursor_end   <= '0;
            cursor_octave <= '0;
            drain_count  <= '0;
            phase_after_drain <= IDLE;
            prefix_magnitude  <= '0;
            walk_position <= '0;
            walk_stop    <= 1'b0;
            walk_more    <= 1'b0;
            grant_step   <= '0;
            sum_step     <= '0;
            grant_zero   <= 1'b0;
            finish_camera <= 1'b0;
        end else begin
            finish <= 1'b0;

            // count and place pipeline
            p1_valid <= cursor_issue;
            p2_valid <= p1_valid;
            p3_valid <= p2_valid;
            p4_valid <= p3_valid;
            w1_valid <= p4_valid;

            // prefix pipeline
            q1_valid <= (phase == PREFIX) && !prefix_magnitude[9];
            q2_valid <= q1_valid;

            // walk pipeline
            r1_valid <= walk_issue;
            r2_valid <= r1_valid;
            r3_valid <= r2_valid;
            r4_valid <= r3_valid;
            r5_valid <= r4_valid;

            // The room flag leaves out the pop of the same cycle to keep
            // keep_ready off the issue path. It still allows an issue in every
            // cycle, because only six keypoints are outstanding at that rate.
            walk_drop   <= r5_valid && !keep_now;
            outstanding <= outstanding + 4'(walk_issue) - 4'(walk_drop) - 4'(queue_pop);
            walk_room   <= outstanding + 4'(walk_issue) - 4'(walk_drop) < 4'(QUEUE_DEPTH);

            // output queue
            if (queue_push) queue_write <= queue_write + 4'd1;
            if (queue_pop)  queue_read  <= queue_read + 4'd1;
            queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
            keep_valid  <= queue_push || queue_count > 4'(queue_pop);

            if (keep_now) begin
                grant[camera]                  <= grant[camera] - 9'd1;
                grant_zero                     <= grant[camera] == 9'd1;
                for (int b = 0; b < 16; b++) begin
                    if (camera == 1'(b / 8) && r5_bucket[b % 8]) begin
                        bucket[5 * b +: 5] <= bucket[5 * b +: 5] + 5'd1;
                        bucket_full[b]     <= bucket[5 * b +: 5] == 5'(BUCKET_CAP - 1);
                        bucket_almost[b]   <= bucket[5 * b +: 5] == 5'(BUCKET_CAP - 2);
                    end
                end
                index[camera]                  <= index[camera] + 11'd1;
            end

            if (restart) begin
                grant[restart_camera]     <= '0;
                remainder[restart_camera] <= '0;
                if (restart_camera) begin
                    bucket[79:40]       <= '0;
                    bucket_full[15:8]   <= '0;
                    bucket_almost[15:8] <= '0;
                end else begin
                    bucket[39:0]        <= '0;
                    bucket_full[7:0]    <= '0;
                    bucket_almost[7:0]  <= '0;
                end
                index[restart_camera]     <= '0;
            end

            case (phase)
                INIT: begin
                    init_address <= init_address + 9'd1;
                    if (init_address == 9'd511) phase <= IDLE;
                end

                IDLE: begin
                    if (request) begin
                        camera      <= request_camera;
                        slot        <= request_slot;
                        interval    <= request_interval;
                        count0      <= request_count0;
                        count1      <= request_count1;
                        count2      <= request_count2;
                        carry_limit <= request_carry_limit;
                        tokens      <= request_tokens;
                        counted     <= 1'b0;
                        phase       <= SETUP;
                    end
                end

                SETUP: begin
                    total      <= 10'(count0) + 10'(count1) + 10'(count2);
                    sum_step   <= 11'(remainder[camera]) + (tokens ? 11'(REMAINDER_STEP) : 11'd0);
                    grant_step <= grant[camera] + (tokens ? 9'(GRANT_STEP) : 9'd0);
                    for (int b = 0; b < 16; b++) begin
                        if ({camera, 3'(interval + 3'd6)} == 4'(b)) begin
                            bucket[5 * b +: 5] <= '0;
                            bucket_full[b]     <= 1'b0;
                            bucket_almost[b]   <= 1'b0;
                        end
                    end
                    phase <= GRANT;
                end

                GRANT: begin
                    if (sum_step >= 11'(TOKEN_INTERVALS)) begin
                        sum_step   <= sum_step - 11'(TOKEN_INTERVALS);
                        grant_step <= grant_step + 9'd1;
                    end
                    phase <= CLAMP;
                end

                CLAMP: begin
                    grant[camera]     <= clamp ? {1'b0, carry_limit} : grant_step;
                    remainder[camera] <= clamp ? '0 : 10'(sum_step);
                    phase <= CHECK;
                end

                CHECK: begin
                    grant_zero    <= grant[camera] == '0;
                    cursor_octave <= 2'd0;
                    cursor        <= '0;
                    cursor_end    <= 10'(count0);
                    if (total == '0 || grant[camera] == '0) begin
                        phase <= DONE;
                    end else begin
                        counted <= 1'b1;
                        phase   <= COUNT;
                    end
                end

                COUNT, PLACE: begin
                    if (cursor_issue) begin
                        cursor <= cursor + 10'd1;
                    end else if (!cursor_done) begin
                        cursor_octave <= cursor_octave + 2'd1;
                        cursor        <= (cursor_octave == 2'd0) ? 10'(BASE1) : 10'(BASE2);
                        cursor_end    <= region_end(cursor_octave + 2'd1, count0, count1, count2);
                    end else begin
                        drain_count       <= '0;
                        if (phase == COUNT) phase_after_drain <= PREFIX;
                        else                phase_after_drain <= WALK;
                        prefix_magnitude  <= 10'd256;
                        walk_position     <= '0;
                        walk_stop         <= 1'b0;
                        walk_more         <= 1'b1;
                        phase             <= DRAIN;
                    end
                end

                PREFIX: begin
                    if (!prefix_magnitude[9]) begin
                        prefix_magnitude <= prefix_magnitude - 10'd1;
                    end else begin
                        drain_count       <= '0;
                        phase_after_drain <= PLACE;
                        cursor_octave     <= 2'd0;
                        cursor            <= '0;
                        cursor_end        <= 10'(count0);
                        phase             <= DRAIN;
                    end
                end

                WALK: begin
                    if (walk_issue) begin
                        walk_position <= walk_position + 10'd1;
                        walk_more     <= walk_position + 10'd1 != total;
                    end
                    if (keep_now && grant[camera] == 9'd1)
                        walk_stop <= 1'b1;
                    if ((walk_stop || walk_position == total) && walk_empty)
                        phase <= DONE;
                end

                DRAIN: begin
                    drain_count <= drain_count + 3'd1;
                    if (drain_count == 3'd6) phase <= phase_after_drain;
                end

                DONE: begin
                    finish         <= 1'b1;
                    finish_camera  <= camera;
                    if (counted) epoch <= !epoch;
                    phase          <= IDLE;
                end

                default: phase <= IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline data
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        p1_place     <= (phase == PLACE);
        p2_place     <= p1_place;
        p3_place     <= p2_place;
        p4_place     <= p3_place;
        p1_offset    <= cursor[8:0];
        p2_offset    <= p1_offset;
        p2_dog       <= store_word[8:0];
        p3_offset    <= p2_offset;
        p3_magnitude <= p2_magnitude;
        p4_offset    <= p3_offset;
        p4_magnitude <= p3_magnitude;
        p4_word      <= histogram_word;
        p4_after1    <= p4_valid && p4_magnitude == p3_magnitude;
        p4_after2    <= w1_valid && w1_magnitude == p3_magnitude;

        w1_magnitude <= p4_magnitude;
        w1_value     <= p4_next;
        w2_value     <= w1_value;

        q1_magnitude <= prefix_magnitude[8:0];
        q2_magnitude <= q1_magnitude;
        q2_word      <= histogram_word;
        if (phase == CHECK)
            running <= '0;
        else if (q2_valid)
            running <= running + q2_count;

        r2_offset <= order_offset;
        r3_offset <= r2_offset;
        r4_octave <= offset_octave(r3_offset);
        r4_word   <= store_word;
        r5_octave <= r4_octave;
        r5_bucket <= 8'b1 << r4_bucket;
        r5_full   <= bucket_flag(camera_full, r4_octave, r4_word[14:9]);
        r5_filled <= keep_now && r5_almost && bucket_flag(r5_bucket, r4_octave, r4_word[14:9]);
        r5_word   <= r4_word;

        // The queue memory is written in every cycle to keep keep_now off its
        // write enable. The word written is never the head, because the
        // memory has 16 words for at most eight entries.
        queue_memory[queue_write] <= {r5_octave, index[camera], r5_word};
    end

    // ========================================================================
    // Checks
    // ========================================================================

`ifndef SYNTHESIS
    always_ff @(posedge clock) begin
        if (reset_n && queue_push && !queue_pop && queue_count == 4'(QUEUE_DEPTH))
            $error("selection output queue overflow");
    end
`endif

endmodule
