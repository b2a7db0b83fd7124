// ============================================================================
// record_stager.sv : HyperRAM record ring with frame-end reserve
// ============================================================================

module record_stager #(
    parameter int SLOTS        = 58_254,
    parameter int RESERVE      = 1_024,
    parameter int OUTPUT_WORDS = 512,
    parameter int FREE_BITS    = $clog2(OUTPUT_WORDS + 1),
    parameter int LIST_BITS    = $clog2(OUTPUT_WORDS / 36 + 2)
) (
    input  logic                 clock,
    input  logic                 reset_n,

    // Record FIFO from the merger
    input  logic                 in_valid,
    output logic                 in_ready,
    input  logic [33:0]          in_data,

    // Output FIFO towards the bridge
    output logic                 out_valid,
    input  logic                 out_ready,
    output logic [32:0]          out_data,
    input  logic                 out_peer_in_reset,
    input  logic [FREE_BITS-1:0] out_free,
    input  logic [LIST_BITS-1:0] out_taken,
    input  logic [LIST_BITS-1:0] out_begun,

    // HyperRAM controller
    output logic                 request_valid,
    input  logic                 request_ready,
    output logic                 request_write,
    output logic [15:0]          request_slot,
    input  logic                 write_next,
    output logic [31:0]          write_data,
    input  logic                 read_valid,
    input  logic [31:0]          read_data,
    input  logic                 burst_done,
    input  logic                 memory_ready,
    input  logic [26:0]          memory_status,

    // Ring status registers
    input  logic                 ring_strobe,
    input  logic                 ring_write,
    input  logic [5:0]           ring_address,
    input  logic [31:0]          ring_write_data,
    output logic                 ring_acknowledge,
    output logic                 ring_error,
    output logic [31:0]          ring_read_data
);

    localparam int RECORD_WORDS   = 36;
    localparam int SHADOW_ENTRIES = 1 << LIST_BITS;

    localparam logic [15:0] LAST_SLOT     = 16'(SLOTS - 1);
    localparam logic [16:0] KEYPOINT_ROOM = 17'(SLOTS - RESERVE);
    localparam logic [16:0] RING_ROOM     = 17'(SLOTS);

    // Frame-end record: type in word 0, carried counts in word 10, error
    // flags in word 11, frames lost upstream in word 12, and the job counts
    // in word 9 (expired, bits 15:0), word 11 (passed, bits 31:16) and word
    // 13 (jobs destroyed, bits 15:0)
    localparam logic [7:0] TYPE_FRAME_END = 8'h46;
    localparam int         EXPIRED_WORD   = 9;
    localparam int         COUNT_WORD     = 10;
    localparam int         FLAG_WORD      = 11;
    localparam int         FRAMES_WORD    = 12;
    localparam int         DESTROYED_WORD = 13;
    localparam int         RING_RESET_BIT = 6;

    function automatic logic [15:0] saturating_sum(logic [15:0] first, logic [15:0] second);
        logic [16:0] sum;
        sum = {1'b0, first} + {1'b0, second};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    // The domain reset clears everything below except the counts, the ring
    // tallies, the output shadow and the totals, which only configuration
    // clears. running gates every change to those, so they freeze while the
    // reset is asserted.
    logic running;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) running <= 1'b0;
        else          running <= 1'b1;
    end

    typedef enum logic [2:0] {
        WALK_START,
        WALK_TALLIES,
        WALK_SHADOW,
        WALK_FLAGS,
        WALK_DONE
    } walk_t;

    walk_t      walk;
    logic       bridge_walk;
    logic       configured;
    logic [15:0] ring_resets;

    // ========================================================================
    // Ring registers
    // ========================================================================

    logic [15:0] allocation_pointer;
    logic [15:0] read_pointer;
    logic [16:0] used;
    logic [16:0] readable;
    logic [16:0] high_water;
    logic        accept;
    logic        abandon;
    logic        write_done;
    logic        read_start;
    logic        read_done;
    logic        high_water_clear;
    logic [16:0] used_next;
    logic        keypoint_room;
    logic        ring_room;

    // The room flags follow the used count in flops, so the decision reads
    // the count at the start of its cycle without a compare. The compares
    // for each possible change of the count run in parallel.
    logic [3:0] keypoint_room_after;
    logic [3:0] ring_room_after;
    logic [1:0] change;

    assign used_next = used + 17'(accept) - 17'(abandon) - 17'(read_done);

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            keypoint_room_after[k] = {1'b0, used} + 18'(k) < 18'(KEYPOINT_ROOM) + 18'd2;
            ring_room_after[k]     = {1'b0, used} + 18'(k) < 18'(RING_ROOM) + 18'd2;
        end

        // Index 3 is one more, 2 the same, 1 one less, 0 two less
        if (accept)                    change = 2'd3;
        else if (abandon && read_done) change = 2'd0;
        else if (abandon || read_done) change = 2'd1;
        else                           change = 2'd2;
    end

    // Job counts are three 16-bit fields taken modulo 65,536
    function automatic logic [47:0] job_sum(logic [47:0] first, logic [47:0] second);
        for (int field = 0; field < 3; field++) begin
            job_sum[16*field +: 16] = first[16*field +: 16] + second[16*field +: 16];
        end
    endfunction

    function automatic logic [15:0] next_slot(logic [15:0] slot);
        return slot == LAST_SLOT ? 16'd0 : slot + 16'd1;
    endfunction

    function automatic logic [15:0] previous_slot(logic [15:0] slot);
        return slot == 16'd0 ? LAST_SLOT : slot - 16'd1;
    endfunction

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            allocation_pointer <= '0;
            read_pointer       <= '0;
            used               <= '0;
            readable           <= '0;
            high_water         <= '0;
            keypoint_room      <= 1'b1;
            ring_room          <= 1'b1;
        end else begin
            if (accept)       allocation_pointer <= next_slot(allocation_pointer);
            else if (abandon) allocation_pointer <= previous_slot(allocation_pointer);
            if (read_done)    read_pointer  <= next_slot(read_pointer);

            used          <= used_next;
            keypoint_room <= keypoint_room_after[change];
            ring_room     <= ring_room_after[change];
            readable <= readable + 17'(write_done) - 17'(read_start);

            if (high_water_clear)     high_water <= used;
            else if (used > high_water) high_water <= used;
        end
    end

    // ========================================================================
    // Accept stage
    // ========================================================================

    // A record is decided when its first word is at the head of the record
    // FIFO. An accepted record is copied into the staging buffer and written
    // once all 36 words are there, because a burst cannot wait for data. A
    // dropped record is taken from the FIFO and thrown away word by word.
    typedef enum logic [1:0] {
        STAGE_IDLE,
        STAGE_COPY,
        STAGE_DROP,
        STAGE_FULL
    } stage_t;

    stage_t      stage;
    logic        open;
    logic        head_first;
    logic        head_end;
    logic [1:0]  head_camera;
    logic        decide;
    logic        drop;
    logic        pop;
    logic [5:0]  word_index;
    logic        current_end;
    logic [1:0]  current_camera;
    logic [15:0] patch_dropped;
    logic [15:0] patch_lost;
    logic [15:0] patch_frames;
    logic        patch_flag;
    logic        frames_copied;
    logic        frames_dropped;
    logic [47:0] patch_jobs;
    logic        job_word;
    logic [1:0]  job_field;
    logic [15:0] job_sums [3];
    logic [15:0] job_patched;
    logic        fill_done;
    logic        jobs_tallied;
    logic        jobs_dropped;
    logic        jobs_held;
    logic [1:0]  held_camera;
    logic        walk_held;
    logic        cut;
    logic [31:0] buffer_data;
    logic [5:0]  fetch_index;
    logic        fetch;
    logic        buffer_drained;

    // Counts read at the head for the frame-end patch. A count change is
    // applied one cycle after its event, and a decision waits for it. A
    // decision also waits while a record leaves the ring tallies, so the two
    // never share a cycle.
    logic [15:0] dropped_count [4];
    logic [15:0] lost_count [4];
    logic [15:0] head_dropped;
    logic [15:0] head_lost;
    logic [47:0] job_count [4];
    logic        count_pending;
    logic        leaving;
    logic [3:0]  ring_was_reset;

    assign head_dropped = dropped_count[head_camera];
    assign head_lost    = lost_count[head_camera];

    assign head_first  = in_valid && in_data[33];
    assign head_end    = in_data[32];
    assign head_camera = in_data[9:8];
    assign decide      = open && stage == STAGE_IDLE && head_first && !count_pending && !leaving;
    assign accept      = decide && (head_end ? ring_room : keypoint_room);
    assign drop        = decide && !accept;

    // The record FIFO passes whole records only. A first word before the
    // last word of a record is still taken as a cut upstream, and that record
    // is destroyed and counted, and its slot is handed back.
    assign cut     = (stage == STAGE_COPY || stage == STAGE_DROP) && head_first &&
                     !(stage == STAGE_COPY && count_pending);
    assign abandon = stage == STAGE_COPY && cut;

    // The frames lost that a frame-end record carries join the lost-frame
    // count if the ring drops or destroys the record, like its own counts.
    // They arrive in word 12, after the decision.
    assign frames_copied  = stage == STAGE_COPY && pop && current_end && word_index == 6'(FRAMES_WORD);
    assign frames_dropped = stage == STAGE_DROP && pop && current_end && word_index == 6'(FRAMES_WORD);

    // The job counts of a frame-end record take those carried from dropped
    // and destroyed records, field by field as their words pass. patch_jobs
    // starts from zero, and for an accepted record it takes the carried
    // counts in the cycle after the decision, as the counts are cleared. A
    // cut waits for that cycle. The sum joins the ring tally with the last
    // word, and until then it is held across a reset, which hands it back
    // to the counts.
    assign job_word     = current_end && (word_index == 6'(EXPIRED_WORD) || word_index == 6'(FLAG_WORD) ||
                                          word_index == 6'(DESTROYED_WORD));
    assign job_field    = word_index == 6'(EXPIRED_WORD) ? 2'd0 : word_index == 6'(FLAG_WORD) ? 2'd1 : 2'd2;

    // The three sums are formed before the field is known, to keep the
    // word decode out of the adders on the way to the buffer
    assign job_sums[0]  = patch_jobs[15:0] + in_data[15:0];
    assign job_sums[1]  = patch_jobs[31:16] + in_data[31:16];
    assign job_sums[2]  = patch_jobs[47:32] + in_data[15:0];
    assign job_patched  = job_sums[job_field];
    assign jobs_tallied = fill_done && current_end;
    assign jobs_dropped = stage == STAGE_DROP && pop && current_end && word_index == 6'(DESTROYED_WORD);

    always_comb begin
        pop = 1'b0;
        unique case (stage)
            STAGE_IDLE:              pop = open && in_valid && (!in_data[33] || decide);
            STAGE_COPY, STAGE_DROP:  pop = open && in_valid && !in_data[33];
            default:                 pop = 1'b0;
        endcase
    end

    assign in_ready = pop;

    always_comb begin
        buffer_data = in_data[31:0];
        if (current_end && word_index == 6'(COUNT_WORD)) buffer_data = {patch_lost, patch_dropped};
        if (current_end && word_index == 6'(FLAG_WORD) && patch_flag) begin
            buffer_data[RING_RESET_BIT] = 1'b1;
        end
        if (job_word) begin
            if (job_field == 2'd1) buffer_data[31:16] = job_patched;
            else                   buffer_data[15:0]  = job_patched;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage          <= STAGE_IDLE;
            word_index     <= '0;
            current_end    <= 1'b0;
            current_camera <= '0;
            patch_dropped  <= '0;
            patch_lost     <= '0;
            patch_frames   <= '0;
            patch_flag     <= 1'b0;
        end else begin
            if (frames_copied) patch_frames <= in_data[15:0];

            unique case (stage)
                STAGE_IDLE: begin
                    if (decide) begin
                        current_end    <= head_end;
                        current_camera <= head_camera;
                        patch_dropped  <= head_dropped;
                        patch_lost     <= head_lost;
                        patch_frames   <= '0;
                        patch_flag     <= ring_was_reset[head_camera];
                        word_index     <= 6'd1;
                        if (accept) stage <= STAGE_COPY;
                        else        stage <= STAGE_DROP;
                    end
                end

                STAGE_COPY, STAGE_DROP: begin
                    if (cut) begin
                        stage <= STAGE_IDLE;
                    end else if (pop) begin
                        word_index <= word_index + 6'd1;
                        if (word_index == 6'(RECORD_WORDS - 1)) begin
                            if (stage == STAGE_COPY) stage <= STAGE_FULL;
                            else                     stage <= STAGE_IDLE;
                        end
                    end
                end

                // The buffer is free once the burst has taken its last word
                STAGE_FULL: begin
                    if (buffer_drained) stage <= STAGE_IDLE;
                end

                default: stage <= STAGE_IDLE;
            endcase
        end
    end

    // ========================================================================
    // Staging buffer
    // ========================================================================

    // Word 0 is fetched as the buffer fills, and each write_next fetches the
    // next word, which the RAM presents one cycle later.
    logic buffer_write;

    assign buffer_write   = (decide && accept) || (stage == STAGE_COPY && pop);
    assign fill_done      = stage == STAGE_COPY && pop && word_index == 6'(RECORD_WORDS - 1);
    assign fetch          = fill_done || (stage == STAGE_FULL && write_next);
    assign buffer_drained = stage == STAGE_FULL && write_next && fetch_index == 6'(RECORD_WORDS);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n)       fetch_index <= '0;
        else if (fill_done) fetch_index <= 6'd1;
        else if (fetch)     fetch_index <= fetch_index + 6'd1;
    end

    ram_dual_clock #(
        .WIDTH (32),
        .DEPTH (64)
    ) buffer (
        .write_clock   (clock),
        .write_enable  (buffer_write),
        .write_address (decide ? 6'd0 : word_index),
        .write_data    (decide ? in_data[31:0] : buffer_data),
        .read_clock    (clock),
        .read_enable   (fetch),
        .read_address  (fill_done ? 6'd0 : fetch_index),
        .read_data     (write_data)
    );

    // ========================================================================
    // Bursts
    // ========================================================================

    // One burst at a time. When a write and a read both wait, the one not
    // served last goes first. A read starts only with room for a whole
    // record in the output FIFO.
    logic                 burst_busy;
    logic                 burst_write;
    logic                 last_was_write;
    logic                 pending_request;
    logic                 write_wanted;
    logic                 read_wanted;
    logic                 choose_write;
    logic                 request_accepted;
    logic [5:0]           pushed;
    logic [FREE_BITS:0]   room;

    // The request is registered and held until the controller takes it. A
    // read still waiting is withdrawn if the bridge side goes into reset.
    assign room             = {1'b0, out_free};
    assign write_wanted     = stage == STAGE_FULL && memory_ready;
    assign read_wanted      = readable != '0 && memory_ready && running && !out_peer_in_reset && !bridge_walk &&
                              room >= (FREE_BITS + 1)'(RECORD_WORDS);
    assign choose_write     = write_wanted && (!read_wanted || !last_was_write);
    assign request_valid    = pending_request && (request_write || !out_peer_in_reset);
    assign request_accepted = request_valid && request_ready;
    assign read_start       = request_accepted && !request_write;
    assign write_done       = burst_done && burst_write;
    assign read_done        = burst_done && !burst_write;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pending_request <= 1'b0;
            request_write   <= 1'b0;
            request_slot    <= '0;
            burst_busy      <= 1'b0;
            burst_write     <= 1'b0;
            last_was_write  <= 1'b0;
        end else begin
            if (request_accepted) begin
                pending_request <= 1'b0;
                burst_busy      <= 1'b1;
                burst_write     <= request_write;
                last_was_write  <= request_write;
            end else if (pending_request && !request_write && out_peer_in_reset) begin
                pending_request <= 1'b0;
            end else if (!pending_request && !burst_busy && (write_wanted || read_wanted)) begin
                pending_request <= 1'b1;
                request_write   <= choose_write;
                request_slot    <= choose_write ? previous_slot(allocation_pointer) : read_pointer;
            end

            if (burst_done) burst_busy <= 1'b0;
        end
    end

    // Read words go straight into the output FIFO, the first one marked.
    // While the walk after a bridge-side reset runs, they are withheld, so
    // that every record read meanwhile is destroyed and counted by the walk
    // and none can reach the bridge behind the records it counts.
    logic        read_word;
    logic        read_end;
    logic [1:0]  read_camera;
    logic [15:0] read_dropped;
    logic [15:0] read_lost;
    logic [47:0] read_jobs;
    logic        first_pushed;
    logic        reading;

    assign read_word = read_valid && burst_busy && !burst_write;
    assign out_valid = read_word && !bridge_walk;
    assign out_data  = {pushed == '0, read_data};

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pushed       <= '0;
            read_end     <= 1'b0;
            read_camera  <= '0;
            read_dropped <= '0;
            read_lost    <= '0;
            read_jobs    <= '0;
            first_pushed <= 1'b0;
            reading      <= 1'b0;
        end else begin
            first_pushed <= read_word && pushed == '0;
            if (first_pushed) reading <= 1'b1;
            if (read_done)    reading <= 1'b0;

            if (read_done) pushed <= '0;
            if (read_word) begin
                pushed <= pushed + 6'd1;
                if (pushed == '0) begin
                    read_end    <= read_data[7:0] == TYPE_FRAME_END;
                    read_camera <= read_data[9:8];
                end
                if (pushed == 6'(COUNT_WORD)) begin
                    read_dropped <= read_data[15:0];
                    read_lost    <= read_data[31:16];
                end
                if (pushed == 6'(FRAMES_WORD) && read_end) begin
                    read_lost <= saturating_sum(read_lost, read_data[15:0]);
                end
                if (pushed == 6'(EXPIRED_WORD))   read_jobs[15:0]  <= read_data[15:0];
                if (pushed == 6'(FLAG_WORD))      read_jobs[31:16] <= read_data[31:16];
                if (pushed == 6'(DESTROYED_WORD)) read_jobs[47:32] <= read_data[15:0];
            end
        end
    end

    // The output FIFO has room for every pushed word, because a read starts
    // only with a whole record free, and a write of word 1 carries no value.
    logic unused_inputs;

    assign unused_inputs = ^{out_ready, ring_write_data};

    // ========================================================================
    // Counts
    // ========================================================================

    // The counts of a camera change by one event per cycle: a drop, a
    // frame-end record taking them, a cut record, or a step of the walk
    // after a reset, which adds what the reset destroyed. Each event adds a
    // 16-bit value and a carry to each count, and a wider value saturates.
    // The job counts ride on the same events and wrap instead.
    logic        count_event;
    logic [1:0]  count_camera;
    logic        count_clear;
    logic [15:0] add_dropped;
    logic [15:0] add_lost;
    logic        carry_dropped;
    logic        carry_lost;
    logic        force_dropped;
    logic        force_lost;
    logic [47:0] add_jobs;
    logic [16:0] sum_dropped;
    logic [16:0] sum_lost;

    // Ring tallies and output shadow, read by the walk
    logic        walk_tally;
    logic        walk_high;
    logic        walk_shadow;
    logic [1:0]  walk_camera;
    logic [143:0] tally_read;
    logic [82:0]  shadow_read;

    // The seven sources are exclusive, so the event is an AND-OR of them
    // rather than a priority chain, which keeps the decision shallow
    logic        count_from_decide;
    logic        count_from_abandon;
    logic        count_from_walk;

    assign count_from_decide  = decide && (head_end || drop);
    assign count_from_abandon = abandon;
    assign count_from_walk    = walk_tally || walk_held || walk_shadow;

    always_comb begin
        count_event   = count_from_decide || count_from_abandon || frames_dropped || jobs_dropped ||
                        count_from_walk;
        count_camera  = ({2{decide}} & head_camera) |
                        ({2{abandon || frames_dropped || jobs_dropped}} & current_camera) |
                        ({2{walk_tally}} & walk_camera) |
                        ({2{walk_held}} & held_camera) |
                        ({2{walk_shadow}} & shadow_read[1:0]);
        count_clear   = accept;
        add_dropped   = ({16{abandon && current_end}} & patch_dropped) |
                        ({16{walk_tally}} & (walk_high ? tally_read[47:32] : tally_read[15:0])) |
                        ({16{walk_shadow && shadow_read[2]}} & shadow_read[18:3]);
        add_lost      = ({16{abandon && current_end}} & saturating_sum(patch_lost, patch_frames)) |
                        ({16{frames_dropped}} & in_data[15:0]) |
                        ({16{walk_tally}} & (walk_high ? tally_read[79:64] : tally_read[31:16])) |
                        ({16{walk_shadow && shadow_read[2]}} & shadow_read[34:19]);
        carry_dropped = (decide && !head_end) || (abandon && !current_end) || (walk_shadow && !shadow_read[2]);
        carry_lost    = (decide && head_end) || (abandon && current_end) || (walk_shadow && shadow_read[2]);
        force_dropped = walk_tally && walk_high && tally_read[63:48] != '0;
        force_lost    = walk_tally && walk_high && tally_read[95:80] != '0;
        add_jobs      = ({48{abandon && current_end}} & patch_jobs) |
                        ({48{jobs_dropped}} & {job_patched, patch_jobs[31:0]}) |
                        ({48{walk_tally && walk_high}} & tally_read[143:96]) |
                        ({48{walk_held}} & patch_jobs) |
                        ({48{walk_shadow && shadow_read[2]}} & shadow_read[82:35]);
    end

`ifndef SYNTHESIS
    always_ff @(posedge clock) begin
        if (running === 1'b1 && 3'(decide) + 3'(abandon) + 3'(frames_dropped) + 3'(jobs_dropped) +
                                3'(walk_tally) + 3'(walk_held) + 3'(walk_shadow) > 3'd1)
            $error("count events meet in one cycle: %b", {decide, abandon, frames_dropped, jobs_dropped,
                                                          walk_tally, walk_held, walk_shadow});
    end
`endif

    // The event is held in flops that the reset leaves alone, and it is
    // applied in the next cycle even if the reset has come meanwhile.
    logic [1:0]  applied_camera;
    logic        applied_clear;
    logic [15:0] applied_dropped;
    logic [15:0] applied_lost;
    logic        applied_carry_dropped;
    logic        applied_carry_lost;
    logic        applied_force_dropped;
    logic        applied_force_lost;
    logic [47:0] applied_jobs;

    initial begin
        count_pending = 1'b0;
        for (int c = 0; c < 4; c++) begin
            dropped_count[c] = '0;
            lost_count[c]    = '0;
            job_count[c]     = '0;
        end
    end

    always_ff @(posedge clock) begin
        count_pending <= count_event && running;
        if (count_event) begin
            applied_camera        <= count_camera;
            applied_clear         <= count_clear;
            applied_dropped       <= add_dropped;
            applied_lost          <= add_lost;
            applied_carry_dropped <= carry_dropped;
            applied_carry_lost    <= carry_lost;
            applied_force_dropped <= force_dropped;
            applied_force_lost    <= force_lost;
            applied_jobs          <= add_jobs;
        end
    end

    assign sum_dropped = {1'b0, dropped_count[applied_camera]} + {1'b0, applied_dropped} +
                         17'(applied_carry_dropped);
    assign sum_lost    = {1'b0, lost_count[applied_camera]} + {1'b0, applied_lost} +
                         17'(applied_carry_lost);

    initial begin
        patch_jobs  = '0;
        jobs_held   = 1'b0;
        held_camera = '0;
    end

    always_ff @(posedge clock) begin
        if (count_pending && applied_clear) begin
            patch_jobs  <= job_count[applied_camera];
            jobs_held   <= 1'b1;
            held_camera <= applied_camera;
        end else if (running) begin
            if (decide) patch_jobs <= '0;
            else if ((stage == STAGE_COPY || stage == STAGE_DROP) && pop && job_word) begin
                patch_jobs[16*job_field +: 16] <= job_patched;
            end
            if (jobs_tallied || (abandon && current_end) || walk_held) jobs_held <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (count_pending) begin
            if (applied_clear) begin
                dropped_count[applied_camera] <= '0;
                lost_count[applied_camera]    <= '0;
                job_count[applied_camera]     <= '0;
            end else begin
                job_count[applied_camera]     <= job_sum(job_count[applied_camera], applied_jobs);
                dropped_count[applied_camera] <= sum_dropped[16] || applied_force_dropped ? 16'hFFFF
                                                                                          : sum_dropped[15:0];
                lost_count[applied_camera]    <= sum_lost[16] || applied_force_lost ? 16'hFFFF
                                                                                    : sum_lost[15:0];
            end
        end
    end

    // ========================================================================
    // Ring tallies
    // ========================================================================

    // What the ring holds per camera: keypoint records in bits 15:0,
    // frame-end records in 31:16, the dropped and lost counts that the
    // frame-end records carry in 63:32 and 95:64, and their job counts in
    // 143:96, modulo 65,536. A record joins when it is accepted, its job
    // counts with its last word. It leaves in the cycle after its first word
    // is read from the device, and the counts that a frame-end record
    // carries leave when its read completes, because only then are they
    // known. A leave that meets an accept or a cut waits in its own
    // register. The events are exclusive. Each is registered with its data
    // in the cycle after it, formed into a delta in the next and applied in
    // the third, from flops that survive the reset, and the walk starts only
    // once nothing is waiting. The extra stage keeps the decision logic away
    // from the wide delta register.
    logic [143:0] tally [4];
    logic [143:0] tally_old;
    logic [143:0] tally_new;
    logic        tally_pending;
    logic [1:0]  tally_applied_camera;
    logic        tally_applied_subtract;
    logic [143:0] tally_delta;
    logic        leave_pending;
    logic        leave_record;
    logic        leave_end;
    logic [1:0]  leave_camera;
    logic [15:0] leave_dropped;
    logic [15:0] leave_lost;
    logic [47:0] leave_jobs;
    logic        leave_now;

    // Registered events and their data
    logic        event_accept;
    logic        event_abandon;
    logic        event_frames;
    logic        event_jobs;
    logic        event_leave;
    logic        event_waiting;
    logic [1:0]  event_head_camera;
    logic        event_head_end;
    logic [15:0] event_head_dropped;
    logic [15:0] event_head_lost;
    logic [1:0]  event_camera;
    logic        event_end;
    logic [15:0] event_patch_dropped;
    logic [15:0] event_patch_lost;
    logic [15:0] event_frames_lost;
    logic [47:0] event_patch_jobs;
    logic [1:0]  event_leave_camera;
    logic        event_leave_record;
    logic        event_leave_end;
    logic [15:0] event_leave_dropped;
    logic [15:0] event_leave_lost;
    logic [47:0] event_leave_jobs;

    logic        delta_end;
    logic        delta_record;
    logic [15:0] delta_dropped;
    logic [15:0] delta_lost;
    logic [47:0] delta_jobs;

    // A leave always waits one cycle in the leave register, so that the
    // read side stays out of the decision logic
    assign leaving   = leave_pending;
    assign leave_now = running && leave_pending && !abandon && !frames_copied && !jobs_tallied && !walk_tally;

    initial begin
        for (int c = 0; c < 4; c++) tally[c] = '0;
        tally_pending = 1'b0;
        leave_pending = 1'b0;
        leave_record  = 1'b0;
        leave_end     = 1'b0;
        leave_camera  = '0;
        leave_dropped = '0;
        leave_lost    = '0;
        leave_jobs    = '0;
        event_accept  = 1'b0;
        event_abandon = 1'b0;
        event_frames  = 1'b0;
        event_jobs    = 1'b0;
        event_leave   = 1'b0;
    end

    always_ff @(posedge clock) begin
        event_accept  <= accept && running;
        event_abandon <= abandon && running;
        event_frames  <= frames_copied && running;
        event_jobs    <= jobs_tallied && running;
        event_leave   <= leave_now;

        event_head_camera   <= head_camera;
        event_head_end      <= head_end;
        event_head_dropped  <= head_dropped;
        event_head_lost     <= head_lost;
        event_camera        <= current_camera;
        event_end           <= current_end;
        event_patch_dropped <= patch_dropped;
        event_patch_lost    <= saturating_sum(patch_lost, patch_frames);
        event_frames_lost   <= in_data[15:0];
        event_patch_jobs    <= patch_jobs;
        event_leave_camera  <= leave_camera;
        event_leave_record  <= leave_record;
        event_leave_end     <= leave_end;
        event_leave_dropped <= leave_dropped;
        event_leave_lost    <= leave_lost;
        event_leave_jobs    <= leave_jobs;
    end

    assign event_waiting = event_accept || event_abandon || event_frames || event_jobs || event_leave;

    // Delta of the registered event
    always_comb begin
        delta_end     = 1'b1;
        delta_record  = 1'b0;
        delta_dropped = '0;
        delta_lost    = '0;
        delta_jobs    = '0;

        unique case (1'b1)
            event_accept: begin
                delta_end     = event_head_end;
                delta_record  = 1'b1;
                delta_dropped = event_head_dropped;
                delta_lost    = event_head_lost;
            end
            event_abandon: begin
                delta_end     = event_end;
                delta_record  = 1'b1;
                delta_dropped = event_patch_dropped;
                delta_lost    = event_patch_lost;
            end
            event_frames: delta_lost = event_frames_lost;
            event_jobs:   delta_jobs = event_patch_jobs;
            event_leave: begin
                delta_end     = event_leave_end;
                delta_record  = event_leave_record;
                delta_dropped = event_leave_dropped;
                delta_lost    = event_leave_lost;
                delta_jobs    = event_leave_jobs;
            end
            default: ;
        endcase
    end

    always_ff @(posedge clock) begin
        tally_pending <= event_waiting;
        if (event_waiting) begin
            tally_applied_camera   <= event_accept ? event_head_camera :
                                      event_leave  ? event_leave_camera : event_camera;
            tally_applied_subtract <= event_abandon || event_leave;
            if (delta_end) tally_delta <= {delta_jobs, 16'd0, delta_lost, 16'd0, delta_dropped, 15'd0, delta_record,
                                           16'd0};
            else           tally_delta <= {128'd0, 16'd1};
        end
    end

    // No tally event can arise while the walk reads the tallies, so the read
    // address comes from flops alone. A subtraction adds the complement of
    // the delta and a carry in.
    assign tally_old = tally[walk == WALK_TALLIES ? walk_camera : tally_applied_camera];

    always_comb begin
        for (int field = 0; field < 2; field++) begin
            tally_new[16*field +: 16] = tally_old[16*field +: 16] +
                                        (tally_delta[16*field +: 16] ^ {16{tally_applied_subtract}}) +
                                        16'(tally_applied_subtract);
        end
        for (int field = 1; field < 3; field++) begin
            tally_new[32*field +: 32] = tally_old[32*field +: 32] +
                                        (tally_delta[32*field +: 32] ^ {32{tally_applied_subtract}}) +
                                        32'(tally_applied_subtract);
        end
        for (int field = 6; field < 9; field++) begin
            tally_new[16*field +: 16] = tally_old[16*field +: 16] +
                                        (tally_delta[16*field +: 16] ^ {16{tally_applied_subtract}}) +
                                        16'(tally_applied_subtract);
        end
    end

    always_ff @(posedge clock) begin
        if (walk_tally && walk_high) tally[walk_camera] <= '0;
        else if (tally_pending)      tally[tally_applied_camera] <= tally_new;
    end

    // A keypoint record carries no counts, so its read completion is no
    // leave
    logic leave_counts;

    assign leave_counts = read_done && read_end;

    always_ff @(posedge clock) begin
        if (running && (first_pushed || leave_counts)) begin
            leave_pending <= 1'b1;
            leave_record  <= first_pushed;
            leave_end     <= read_end;
            leave_camera  <= read_camera;
            leave_dropped <= first_pushed ? '0 : read_dropped;
            leave_lost    <= first_pushed ? '0 : read_lost;
            leave_jobs    <= first_pushed ? '0 : read_jobs;
        end else if (leave_now) begin
            leave_pending <= 1'b0;
        end
    end

    // A read burst lasts far longer than a leave can be held back
`ifndef SYNTHESIS
    always_ff @(posedge clock) begin
        if (running === 1'b1 && (first_pushed || leave_counts) && leave_pending && !leave_now)
            $error("read side left the ring over a held leave");
        if (running === 1'b1 && first_pushed && leave_counts) $error("first word pushed as the read completed");
    end
`endif

    assign tally_read = tally_old;

    // ========================================================================
    // Output shadow
    // ========================================================================

    // A record is listed here from the cycle after its first word is read
    // until the bridge begins it or a walk counts it as destroyed. The
    // bridge counts the records whose first byte the chip has taken
    // (out_begun), and each step of that count takes the oldest entry off
    // the list. It also counts the first words that it takes from the output
    // FIFO (out_taken). Both counts arrive four cycles late. A record taken
    // but not yet begun at the pins is in flight: a reset of the HyperRAM
    // domain leaves it to the bridge, which completes it, and a reset of
    // the bridge side destroys it. An entry is listed with zero counts and
    // takes those of a frame-end record when its read completes, as they
    // leave the tallies. The count in flight is registered for timing, and
    // no entry is taken off the front while the walk after a domain reset
    // runs, so that the registered count holds still while the walk reads
    // it.
    logic [82:0]          shadow [SHADOW_ENTRIES];
    logic [LIST_BITS-1:0] shadow_tail;
    logic [LIST_BITS-1:0] shadow_begun;
    logic [LIST_BITS-1:0] shadow_listed;
    logic [LIST_BITS-1:0] begun_seen;
    logic [LIST_BITS-1:0] taken_offset;
    logic [LIST_BITS-1:0] in_flight;
    logic                 list_held;
    logic                 caught_up;
    logic                 shadow_advance;
    logic                 walk_back;
    logic                 walk_front;
    logic [1:0]           lost_cycles;
    logic                 output_lost;

    assign shadow_listed  = shadow_tail - shadow_begun;
    assign caught_up      = begun_seen == out_begun;
    assign list_held      = walk == WALK_TALLIES || walk == WALK_SHADOW;
    assign shadow_advance = !caught_up && !list_held;
    assign shadow_read    = shadow[walk == WALK_SHADOW ? shadow_tail - LIST_BITS'(1) : shadow_begun];

    initial begin
        for (int e = 0; e < SHADOW_ENTRIES; e++) shadow[e] = '0;
        shadow_tail  = '0;
        shadow_begun = '0;
        begun_seen   = '0;
        taken_offset = '0;
        in_flight    = '0;
    end

    // One write port, so that the list stays in LUT memory
    logic                 shadow_write;
    logic [LIST_BITS-1:0] shadow_entry;
    logic [82:0]          shadow_data;

    assign shadow_write = running && (first_pushed || leave_counts);
    assign shadow_entry = first_pushed ? shadow_tail : shadow_tail - LIST_BITS'(1);
    assign shadow_data  = {first_pushed ? 80'd0 : {read_jobs, read_lost, read_dropped}, read_end, read_camera};

    always_ff @(posedge clock) begin
        if (shadow_write) shadow[shadow_entry] <= shadow_data;
        if (running && first_pushed)  shadow_tail  <= shadow_tail + LIST_BITS'(1);
        else if (walk_back)           shadow_tail  <= shadow_tail - LIST_BITS'(1);
        if (shadow_advance || walk_front) shadow_begun <= shadow_begun + LIST_BITS'(1);
        if (shadow_advance)           begun_seen   <= begun_seen + LIST_BITS'(1);

        // The records in flight at a reset of the bridge side are destroyed
        // with it, and no step of out_begun will follow for them
        if (running && bridge_walk && caught_up) taken_offset <= out_taken - begun_seen;
        in_flight <= out_taken - taken_offset - begun_seen;
    end

    // The bridge never begins or holds a record that is not listed
`ifndef SYNTHESIS
    always_ff @(posedge clock) begin
        if (shadow_advance === 1'b1 && shadow_listed == '0) $error("bridge began a record that is not listed");
        if (running === 1'b1 && walk == WALK_SHADOW && in_flight > shadow_listed) begin
            $error("%0d records in flight, %0d listed", in_flight, shadow_listed);
        end
    end
`endif

    // The count has settled once the bridge side has been seen in reset for
    // four cycles. Its reset stops the takes at once and is seen here two or
    // three cycles later, and the last take reaches the count four cycles
    // after it.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n)                lost_cycles <= '0;
        else if (!out_peer_in_reset) lost_cycles <= '0;
        else if (!output_lost)       lost_cycles <= lost_cycles + 2'd1;
    end

    assign output_lost = lost_cycles == 2'd3;

    // ========================================================================
    // Walk after a reset
    // ========================================================================

    // After the domain reset, the ring tallies of each camera and every
    // listed output record not in flight are added to the counts before
    // either port opens. That walk starts at the newest entry, because a
    // record in flight is the oldest and stays listed until the chip takes
    // its first byte. The list is reached nine cycles after release at the
    // earliest, when out_taken has settled, because the bridge side took
    // its last word within three of its cycles of the reset. A reset of
    // the bridge side alone walks the output list from the oldest entry,
    // while decisions wait and no read starts. That walk leaves the record
    // being read listed until its read completes, because its counts are
    // not known before.

    assign walk_tally  = running && walk == WALK_TALLIES;
    assign walk_held   = running && walk == WALK_FLAGS && jobs_held;
    assign walk_back   = running && walk == WALK_SHADOW && shadow_listed > in_flight;
    assign walk_front  = running && bridge_walk && caught_up && shadow_listed != LIST_BITS'(reading) && !abandon;
    assign walk_shadow = walk_back || walk_front;
    assign open        = walk == WALK_DONE && !bridge_walk;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            walk        <= WALK_START;
            walk_camera <= '0;
            walk_high   <= 1'b0;
            bridge_walk <= 1'b0;
        end else begin
            unique case (walk)
                // Events from before the reset are applied first
                WALK_START: begin
                    if (running && !leave_pending && !event_waiting && !tally_pending && !leave_now) begin
                        walk <= WALK_TALLIES;
                    end
                end

                WALK_TALLIES: begin
                    if (walk_tally) begin
                        walk_high <= !walk_high;
                        if (walk_high) begin
                            walk_camera <= walk_camera + 2'd1;
                            if (walk_camera == 2'd3) walk <= WALK_SHADOW;
                        end
                    end
                end

                WALK_SHADOW: begin
                    if (shadow_listed <= in_flight) walk <= WALK_FLAGS;
                end

                WALK_FLAGS: walk <= WALK_DONE;

                default: ;
            endcase

            // The output FIFO was flushed by a reset of its bridge side
            if (walk == WALK_DONE) begin
                if (output_lost && (shadow_listed != '0 || first_pushed)) bridge_walk <= 1'b1;
                else if (shadow_listed == '0 && !first_pushed)          bridge_walk <= 1'b0;
            end
        end
    end

    // The first walk after configuration is the start-up, not a ring reset
    initial begin
        configured     = 1'b0;
        ring_resets    = '0;
        ring_was_reset = '0;
    end

    always_ff @(posedge clock) begin
        if (walk == WALK_FLAGS && running) begin
            configured <= 1'b1;
            if (configured) begin
                ring_resets    <= ring_resets + 16'd1;
                ring_was_reset <= 4'hF;
            end
        end else if (decide && accept && head_end && running) begin
            ring_was_reset[head_camera] <= 1'b0;
        end else if (abandon && current_end && patch_flag && running) begin
            ring_was_reset[current_camera] <= 1'b1;
        end
    end

    // ========================================================================
    // Totals
    // ========================================================================

    logic [31:0] keypoints_dropped;
    logic [31:0] frame_ends_dropped;

    initial begin
        keypoints_dropped  = '0;
        frame_ends_dropped = '0;
    end

    always_ff @(posedge clock) begin
        if (running && drop) begin
            if (head_end) frame_ends_dropped <= frame_ends_dropped + 32'd1;
            else          keypoints_dropped  <= keypoints_dropped + 32'd1;
        end
    end

    // ========================================================================
    // Status registers
    // ========================================================================

    // A write to word 0 restarts the high-water mark, and any other write is
    // an error. The slot counts fit 16 bits, because the ring has fewer than
    // 65,536 slots.
    always_comb begin
        ring_acknowledge = ring_strobe;
        ring_error       = 1'b0;
        ring_read_data   = '0;
        high_water_clear = ring_strobe && ring_write && ring_address == 6'd0;

        unique case (ring_address)
            6'd0:  ring_read_data = {high_water[15:0], used[15:0]};
            6'd1:  ring_read_data = keypoints_dropped;
            6'd2:  ring_read_data = frame_ends_dropped;
            6'd3:  ring_read_data = {readable[15:0], ring_resets};
            6'd4:  ring_read_data = {4'd0, memory_ready, memory_status};
            6'd8:  ring_read_data = {lost_count[0], dropped_count[0]};
            6'd9:  ring_read_data = {lost_count[1], dropped_count[1]};
            6'd10: ring_read_data = {lost_count[2], dropped_count[2]};
            6'd11: ring_read_data = {lost_count[3], dropped_count[3]};
            default: ring_error = ring_strobe;
        endcase

        if (ring_strobe && ring_write && ring_address != 6'd0) ring_error = 1'b1;
    end

endmodule
