// ============================================================================
// compactor_holding.sv : holding table of kept keypoints
// ============================================================================

module compactor_holding (
    input  logic                 clock,
    input  logic                 reset_n,

    input  logic                 insert_valid,
    input  logic [62:0]          insert_entry,
    output logic                 insert_ready,

    output logic                 release_valid,
    output logic [62:0]          release_entry,
    input  logic                 release_ready,

    output logic                 purge_valid,
    output logic                 purge_camera,
    output logic                 purge_tag,
    output logic                 refuse_valid,
    output logic                 refuse_camera,
    output logic                 refuse_tag,

    input  logic [1:0][2:0][9:0] release_limit,
    input  logic [1:0]           live_tag,
    input  logic [1:0]           closing_valid,
    input  logic [1:0]           closing_tag,
    input  logic [1:0][1:0]      frame_done,
    input  logic [1:0][1:0]      purge,

    output logic [8:0]           occupancy
);

    function automatic logic [9:0] stream_limit(input logic [59:0] limits, input logic camera,
                                                input logic [1:0] octave);
        logic [9:0] value;
        value = '0;
        for (int r = 0; r < 6; r++)
            if (camera == 1'(r / 3) && octave == 2'(r % 3)) value = limits[10 * r +: 10];
        return value;
    endfunction

    // Entry: {camera, tag, frame[15:0], octave[1:0], index[10:0],
    //         level, polarity, x[10:0], y[9:0], dog[8:0]}

    // ========================================================================
    // Memories
    // ========================================================================

    logic        table_write;
    logic [7:0]  table_write_address;
    logic [63:0] table_write_word;
    logic        table_read;
    logic [7:0]  table_read_address;
    logic [63:0] table_word;

    ram_dual_clock #(
        .WIDTH (64),
        .DEPTH (256)
    ) table_memory (
        .write_clock   (clock),
        .write_enable  (table_write),
        .write_address (table_write_address),
        .write_data    (table_write_word),
        .read_clock    (clock),
        .read_enable   (table_read),
        .read_address  (table_read_address),
        .read_data     (table_word)
    );

    logic        free_write;
    logic [7:0]  free_write_address;
    logic [7:0]  free_write_slot;
    logic        free_read;
    logic [7:0]  free_slot;

    logic [7:0]  free_head;
    logic [7:0]  free_tail;
    logic [8:0]  free_count;

    ram_dual_clock #(
        .WIDTH (8),
        .DEPTH (256)
    ) free_list (
        .write_clock   (clock),
        .write_enable  (free_write),
        .write_address (free_write_address),
        .write_data    (free_write_slot),
        .read_clock    (clock),
        .read_enable   (free_read),
        .read_address  (free_head),
        .read_data     (free_slot)
    );

    // ========================================================================
    // Sweep
    // ========================================================================

    logic        initializing;
    logic [7:0]  init_slot;

    logic        next_valid;
    logic        next_pending;
    logic [7:0]  next_slot;
    logic        insert_now;
    logic        sweep_issue;

    logic [7:0]  sweep_slot;
    logic        s1_valid;
    logic [7:0]  s1_slot;
    logic        s1_collide;
    logic        s2_valid;
    logic [7:0]  s2_slot;
    logic [63:0] s2_word;
    logic        s3_valid;
    logic [7:0]  s3_slot;
    logic [62:0] s3_entry;
    logic        s3_releasable;

    // Release state is sampled when slot 0 is examined, so one sweep releases
    // the keypoints whose rows were complete when it started. A keypoint at
    // row y of a live frame is released when y is below the stream's limit,
    // which is its completed rows less 12. It waits while the closing frame
    // of its camera has not written its token, so that no job of a frame
    // enters the job FIFO ahead of the token of the frame before, which the
    // merger's per-frame counts rely on.
    logic [59:0]          snap_rows;
    logic [1:0]           snap_tag;
    logic [1:0]           snap_closing;
    logic [1:0]           snap_closing_tag;
    logic [3:0]           snap_done;
    logic [3:0]           purged;

    assign purged = purge;

    logic        s2_camera;
    logic        s2_tag;
    logic [1:0]  s2_octave;
    logic        s2_releasable;
    logic        s3_purged;
    logic        remove_purged;
    logic        remove_released;
    logic        remove;
    logic        replay;

    always_comb begin
        s2_camera     = s2_word[62];
        s2_tag        = s2_word[61];
        s2_octave     = s2_word[44:43];
        s2_releasable = (snap_done[{s2_camera, s2_tag}] ||
                         (s2_tag == snap_tag[s2_camera] &&
                          s2_word[18:9] < stream_limit(snap_rows, s2_camera, s2_octave))) &&
                        !(snap_closing[s2_camera] && s2_tag != snap_closing_tag[s2_camera]);

        // An insertion owns the write port, so a removal in the same cycle is
        // retried, as is a release that the job output cannot take.
        s3_purged       = s3_valid && purged[s3_entry[62:61]];
        remove_purged   = s3_purged && !insert_now;
        release_valid   = s3_valid && !s3_purged && s3_releasable && !insert_now;
        remove_released = release_valid && release_ready;
        remove          = remove_purged || remove_released;
        replay          = (release_valid && !release_ready) ||
                          (insert_now && (s3_purged || (s3_valid && s3_releasable)));
    end

    assign release_entry = s3_entry;
    assign purge_valid   = remove_purged;
    assign purge_camera  = s3_entry[62];
    assign purge_tag     = s3_entry[61];

    // ========================================================================
    // Insertion and free slots
    // ========================================================================

    // A kept keypoint is taken into a register and written in the next
    // cycle, so the write port decision sees registered signals only.
    logic        waiting;
    logic [62:0] waiting_entry;

    assign insert_ready  = next_valid && !initializing && !waiting;
    assign insert_now    = waiting && !purged[waiting_entry[62:61]];
    assign refuse_valid  = waiting && !insert_now;
    assign refuse_camera = waiting_entry[62];
    assign refuse_tag    = waiting_entry[61];

    assign sweep_issue   = !initializing && !replay;
    assign free_read     = !next_valid && !next_pending && (free_count != '0) && !initializing;

    always_comb begin
        table_read         = sweep_issue;
        table_read_address = sweep_slot;

        if (initializing) begin
            table_write         = 1'b1;
            table_write_address = init_slot;
            table_write_word    = '0;
        end else if (!insert_now) begin
            table_write         = remove;
            table_write_address = s3_slot;
            table_write_word    = '0;
        end else begin
            table_write         = insert_now;
            table_write_address = next_slot;
            table_write_word    = {1'b1, waiting_entry};
        end

        if (initializing) begin
            free_write         = 1'b1;
            free_write_address = init_slot;
            free_write_slot    = init_slot;
        end else begin
            free_write         = remove;
            free_write_address = free_tail;
            free_write_slot    = s3_slot;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            initializing <= 1'b1;
            init_slot    <= '0;
            free_head    <= '0;
            free_tail    <= '0;
            free_count   <= '0;
            next_valid   <= 1'b0;
            next_pending <= 1'b0;
            waiting      <= 1'b0;
            sweep_slot   <= '0;
            s1_valid     <= 1'b0;
            s2_valid     <= 1'b0;
            s3_valid     <= 1'b0;
            occupancy    <= '0;
        end else begin
            if (initializing) begin
                init_slot <= init_slot + 8'd1;
                if (init_slot == 8'd255) begin
                    initializing <= 1'b0;
                    free_count   <= 9'd256;
                end
            end

            // free list
            if (free_read) free_head <= free_head + 8'd1;
            if (remove && !initializing) free_tail <= free_tail + 8'd1;
            if (!initializing)
                free_count <= free_count + 9'(remove) - 9'(free_read);
            next_pending <= free_read;
            if (next_pending)
                next_valid <= 1'b1;
            else if (insert_now)
                next_valid <= 1'b0;

            occupancy <= occupancy + 9'(insert_now) - 9'(remove);

            if (insert_valid && insert_ready) waiting <= 1'b1;
            else if (waiting)                 waiting <= 1'b0;

            // sweep; only occupied slots reach the last stage
            if (replay)
                sweep_slot <= s3_slot;
            else if (sweep_issue)
                sweep_slot <= sweep_slot + 8'd1;
            s1_valid <= sweep_issue;
            s2_valid <= s1_valid && !s1_collide && !replay;
            s3_valid <= s2_valid && s2_word[63] && !replay;
        end
    end

    always_ff @(posedge clock) begin
        if (next_pending) next_slot <= free_slot;
        if (insert_valid && insert_ready) waiting_entry <= insert_entry;

        s1_slot    <= sweep_slot;
        s1_collide <= insert_now && (next_slot == sweep_slot);
        s2_slot    <= s1_slot;
        s2_word    <= table_word;
        s3_slot    <= s2_slot;
        s3_entry   <= s2_word[62:0];
        s3_releasable <= s2_releasable;

        if (s1_valid && s1_slot == 8'd0) begin
            snap_rows <= release_limit;
            snap_tag  <= live_tag;
            snap_closing     <= closing_valid;
            snap_closing_tag <= closing_tag;
            snap_done <= frame_done;
        end
    end

endmodule
