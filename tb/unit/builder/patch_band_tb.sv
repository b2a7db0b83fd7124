// ============================================================================
// patch_band_tb.sv : band rows, patch reads, row pointers and resets
// ============================================================================

`timescale 1ns / 1ps

module patch_band_tb;

`ifndef VARIANT_NUMBER
    `define VARIANT_NUMBER 0
`endif

    localparam int VARIANT = `VARIANT_NUMBER;
    localparam int FRAME_ROWS = 58;
    localparam int FRAMES     = 4;
    localparam int STREAMS    = 6;
    localparam int TALL_ROWS  = (VARIANT == 0) ? 400 : 800;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    // The engine clock wanders between 92 and 108 MHz against 75 MHz
    logic engine_clock = 1'b0;
    logic descriptor_clock = 1'b0;
    logic engine_reset_n = 1'b0;
    logic descriptor_reset_n = 1'b0;
    real  engine_half = 5.0;

    always #(engine_half) engine_clock = !engine_clock;
    always #6.667 descriptor_clock = !descriptor_clock;

    initial begin
        forever begin
            #(1000);
            engine_half = engine_half + ($urandom_range(0, 2) - 1) * 0.05;
            if (engine_half < 4.63) engine_half = 4.63;
            if (engine_half > 5.43) engine_half = 5.43;
        end
    end

    // ========================================================================
    // Device under test
    // ========================================================================

    logic        sample_valid;
    logic        sample_camera;
    logic [1:0]  sample_octave;
    logic [10:0] sample_x;
    logic [9:0]  sample_y;
    logic [8:0]  sample_scale2;
    logic        row_done;
    logic [1:0]  request_valid;
    logic [1:0]  request_ready;
    logic [5:0]  request_stream;
    logic [21:0] request_x;
    logic [19:0] request_y;
    logic        patch_valid;
    logic        patch_owner;
    logic [4:0]  patch_column;
    logic [1:0]  patch_group;
    logic [62:0] patch_data;
    logic        patch_last;
    logic [59:0] row_counts;
    logic [5:0]  row_pending;

    patch_band #(.VARIANT(VARIANT)) dut (.*);

    // ========================================================================
    // Reference
    // ========================================================================

    int errors = 0;
    int patches_checked = 0;
    int first_cycle_requests = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("ERROR %0t: %s", $time, message);
    endtask

    function automatic logic [8:0] sample_value(input int stream, input int frame,
                                                input int y, input int x);
        int unsigned mix;
        mix = x * 32'd2654435761 ^ (y + 1) * 32'd40503 ^ stream * 32'd977 ^ frame * 32'd131071;
        mix = mix ^ (mix >> 13);
        return 9'(mix >> 5);
    endfunction

    function automatic int width_of(input int stream);
        return ((VARIANT == 0) ? 640 : 1280) >> (stream / 2);
    endfunction

    function automatic bit stream_used(input int stream);
        return VARIANT == 0 || stream % 2 == 0;
    endfunction

    // Engine-side truth: frame number and complete rows of each stream, and
    // whether the stream's rows since the last engine reset are trusted
    int  frame_of   [STREAMS];
    int  complete   [STREAMS];
    bit  writing    [STREAMS];
    bit  clean      [STREAMS];
    bit  engine_idle = 1'b0;
    int  frame_rows = FRAME_ROWS;

    // ========================================================================
    // Engine side
    // ========================================================================

    task automatic send_row(input int stream, input int frame, input int y);
        int width;
        width = width_of(stream);
        writing[stream] = 1'b1;
        for (int x = 0; x < width; x++) begin
            if ($urandom_range(0, 15) == 0) begin
                sample_valid = 1'b0;
                @(negedge engine_clock);
            end
            sample_valid  = 1'b1;
            sample_camera = 1'(stream % 2);
            sample_octave = 2'(stream / 2);
            sample_x      = 11'(x);
            sample_y      = 10'(y);
            sample_scale2 = sample_value(stream, frame, y, x);
            @(negedge engine_clock);
        end
        sample_valid = 1'b0;
        row_done     = 1'b1;
        @(negedge engine_clock);
        row_done = 1'b0;
        writing[stream] = 1'b0;
        if (clean[stream]) complete[stream] = y + 1;
    endtask

    initial begin
        sample_valid = 1'b0;
        row_done     = 1'b0;
        for (int s = 0; s < STREAMS; s++) begin
            frame_of[s] = -1;
            complete[s] = 0;
            writing[s]  = 1'b0;
            clean[s]    = 1'b0;
        end
        wait (engine_reset_n && descriptor_reset_n);
        repeat (20) @(posedge engine_clock);
        for (int frame = 0; frame < FRAMES; frame++) begin
            for (int y = 0; y < FRAME_ROWS; y++) begin
                for (int s = 0; s < STREAMS; s++) begin
                    if (!stream_used(s)) continue;
                    if (y == 0) begin
                        frame_start_cycle[s] = descriptor_cycle;
                        frame_of[s] = frame;
                        complete[s] = 0;
                        clean[s]    = 1'b1;
                    end
                    send_row(s, frame, y);
                end
            end
        end

        // Full-height frame on stream 0, whose rows from 128 up reach the
        // placement entries that the short frames leave out. Its count is
        // cleared before windows up to the new height are allowed.
        complete[0]          = 0;
        frame_of[0]          = FRAMES;
        frame_start_cycle[0] = descriptor_cycle;
        clean[0]             = 1'b1;
        frame_rows           = TALL_ROWS;
        for (int y = 0; y < TALL_ROWS; y++) send_row(0, FRAMES, y);
        engine_idle = 1'b1;
    end

    // ========================================================================
    // Descriptor side requesters
    // ========================================================================

    function automatic int count_of(input int stream);
        return int'(row_counts[10*stream +: 10]);
    endfunction

    // A window whose rows are complete and stay in the band for the read
    task automatic choose_window(output int stream, output int x, output int y,
                                 output int frame);
        int count;
        do begin
            @(negedge descriptor_clock);
            stream = $urandom_range(0, STREAMS - 1);
            count  = count_of(stream);
        end while (!stream_used(stream) || count < 25 || count + 4 > frame_rows
                   || frame_of[stream] < 0 || complete[stream] != count || !clean[stream]);
        y     = count - 13 - $urandom_range(0, (count - 25 < 6) ? count - 25 : 6);
        x     = $urandom_range(12, width_of(stream) - 13);
        frame = frame_of[stream];
    endtask

    // Inputs change and outputs are sampled at the falling edge, half a
    // cycle away from the rising edge that acts on them. A caller that has
    // already seen its request taken passes requested.
    task automatic read_patch(input int owner, input int stream, input int x, input int y,
                              input int frame, input bit requested);
        logic [8:0] expected;

        if (!requested) begin
            @(negedge descriptor_clock);
            request_valid[owner]         = 1'b1;
            request_stream[3*owner +: 3] = 3'(stream);
            request_x[11*owner +: 11]    = 11'(x);
            request_y[10*owner +: 10]    = 10'(y);
            while (!request_ready[owner]) @(negedge descriptor_clock);
        end
        @(negedge descriptor_clock);
        request_valid[owner] = 1'b0;

        for (int word = 0; word < 100; word++) begin
            do @(negedge descriptor_clock); while (!(patch_valid && patch_owner == 1'(owner)));
            if (patch_column != 5'(word / 4) || patch_group != 2'(word % 4)
                    || patch_last != (word == 99)) begin
                fail($sformatf("word %0d tagged column %0d group %0d last %0d", word,
                               patch_column, patch_group, patch_last));
            end
            for (int m = 0; m < 7; m++) begin
                int row;
                row = 7 * (word % 4) + m;
                if (row > 24) continue;
                expected = sample_value(stream, frame, y - 12 + row, x - 12 + word / 4);
                if (patch_data[9*m +: 9] !== expected) begin
                    fail($sformatf("stream %0d x %0d y %0d column %0d row %0d: %0d, expected %0d",
                                   stream, x, y, word / 4, row, patch_data[9*m +: 9], expected));
                end
            end
        end
        if (frame_of[stream] != frame) fail("frame changed during a read");
        patches_checked++;
    endtask

    bit requesting = 1'b0;

    for (genvar owner = 0; owner < 2; owner++) begin : g_requester
        initial begin
            int stream, x, y, frame;
            forever begin
                wait (requesting);
                choose_window(stream, x, y, frame);
                if (requesting) read_patch(owner, stream, x, y, frame, 1'b0);
                repeat ($urandom_range(0, 40)) @(posedge descriptor_clock);
            end
        end
    end

    // ========================================================================
    // Row pointer checks
    // ========================================================================

    // A count only moves forward, through 1023 to 0 at a frame start, and
    // never passes the true count except while it steps through that wrap.
    // Until the fifth edge after an engine reset the bound is the rows that
    // were complete before it.
    int     last_count [STREAMS];
    longint descriptor_cycle = 0;
    longint frame_start_cycle [STREAMS];

    always @(posedge descriptor_clock) begin
        descriptor_cycle++;
        if (!engine_reset_n && $realtime > engine_reset_time) descriptor_edges_after_engine_reset++;
        if (descriptor_reset_n) begin
            for (int s = 0; s < STREAMS; s++) begin
                int count, step, bound;
                count = count_of(s);
                step  = (count - last_count[s] + 1024) % 1024;
                bound = (!engine_reset_n && descriptor_edges_after_engine_reset <= 5) ?
                        complete_at_engine_reset[s] : complete[s];
                // A reset of either side returns the count to zero
                if (step > 64 && count != 0) fail($sformatf("stream %0d count went from %0d to %0d", s, last_count[s], count));
                if (count > bound && descriptor_cycle - frame_start_cycle[s] > 1500)
                    fail($sformatf("stream %0d count %0d ahead of %0d complete rows", s, count, bound));
                last_count[s] = count;
            end
        end else begin
            for (int s = 0; s < STREAMS; s++) last_count[s] = 0;
        end
    end

    // ========================================================================
    // Reset of one side
    // ========================================================================

    // Edge n is the nth rising edge of a side strictly after the other
    // side's reset is asserted. Counts and pointers may still move at edges
    // 1 to 3, only to values held before the reset, and must be 0 from the
    // fifth edge while that reset lasts.
    realtime engine_reset_time     = 0.0;
    realtime descriptor_reset_time = 0.0;
    int      descriptor_edges_after_engine_reset = 0;
    int      engine_edges_after_descriptor_reset = 0;
    int      complete_at_engine_reset [STREAMS];
    int      window_count [STREAMS];
    int      window_pointer [STREAMS];

    always @(negedge engine_reset_n) begin
        engine_reset_time                   = $realtime;
        descriptor_edges_after_engine_reset = 0;
    end

    always @(negedge descriptor_reset_n) begin
        descriptor_reset_time               = $realtime;
        engine_edges_after_descriptor_reset = 0;
    end

    always @(negedge descriptor_clock) begin
        int edges;
        edges = descriptor_edges_after_engine_reset;
        for (int s = 0; s < STREAMS; s++) begin
            int count, step;
            count = count_of(s);
            step  = (count - window_count[s] + 1024) % 1024;
            if (!engine_reset_n && descriptor_reset_n && count != window_count[s] && count != 0) begin
                if (edges > 3)
                    fail($sformatf("stream %0d count moved to %0d at edge %0d after the engine reset",
                                   s, count, edges));
                else if (step > 64 || (count > complete_at_engine_reset[s]
                                       && descriptor_cycle - frame_start_cycle[s] > 1500))
                    fail($sformatf("stream %0d count jumped from %0d to %0d at edge %0d after the engine reset",
                                   s, window_count[s], count, edges));
            end
            if (!engine_reset_n && edges >= 5 && count != 0)
                fail($sformatf("stream %0d count %0d at edge %0d after the engine reset", s, count, edges));
            window_count[s] = count;
        end
    end

    always @(posedge engine_clock) begin
        if (!descriptor_reset_n && $realtime > descriptor_reset_time) engine_edges_after_descriptor_reset++;
    end

    always @(negedge engine_clock) begin
        int edges;
        edges = engine_edges_after_descriptor_reset;
        for (int s = 0; s < STREAMS; s++) begin
            int pointer;
            pointer = int'(dut.pointer[s]);
            if (!descriptor_reset_n && engine_reset_n) begin
                if (edges > 3 && pointer != window_pointer[s] && pointer != 0)
                    fail($sformatf("stream %0d pointer moved to %0d at edge %0d after the descriptor reset",
                                   s, pointer, edges));
                if (edges >= 5 && (pointer != 0 || dut.pointer_gray[s] != 0 || dut.pending[s]))
                    fail($sformatf("stream %0d pointer %0d not cleared at edge %0d after the descriptor reset",
                                   s, pointer, edges));
            end
            window_pointer[s] = pointer;
        end
    end

    // Within a few cycles of a row end the count may still trail by one
    task automatic expect_counts(input string when);
        repeat (2500) @(posedge descriptor_clock);
        for (int s = 0; s < STREAMS; s++) begin
            int expected;
            expected = (clean[s] && stream_used(s)) ? complete[s] : 0;
            if (count_of(s) != expected && count_of(s) + 1 != expected)
                fail($sformatf("%s: stream %0d count %0d, expected %0d", when, s, count_of(s), expected));
        end
    endtask

    // ========================================================================
    // Placement table entries
    // ========================================================================

    // Row blocks of 64 (sixty_four_mod) and residues (place) seen on the
    // write and read sides. Every one that a legal frame of this variant has
    // must be seen, and the list goes to +entries=FILE for the coverage run.
    bit block_seen   [16];
    bit residue_seen [64];

    always @(posedge engine_clock) begin
        if (dut.valid_1) block_seen[dut.y_1[9:6]] = 1'b1;
        if (dut.valid_3) residue_seen[dut.residue_3] = 1'b1;
    end

    always @(posedge descriptor_clock) begin
        if (int'(dut.read_state) == 1) begin
            block_seen[dut.read_y0[9:6]] = 1'b1;
            if (dut.setup_step == 2'd2) residue_seen[dut.read_residue] = 1'b1;
        end
    end

    task automatic check_entries();
        string path;
        int    handle;

        for (int block = 0; block <= (TALL_ROWS - 1) / 64; block++) begin
            if (!block_seen[block]) fail($sformatf("row block %0d never placed", block));
        end
        for (int residue = 0; residue < 42; residue++) begin
            if (!residue_seen[residue]) fail($sformatf("residue %0d never placed", residue));
        end

        if ($value$plusargs("entries=%s", path)) begin
            handle = $fopen(path, "w");
            if (handle == 0) $fatal(1, "cannot write %s", path);
            for (int block = 0; block < 16; block++) begin
                if (block_seen[block]) $fdisplay(handle, "rtl/core/patch_band.sv sixty_four_mod %0d", block);
            end
            for (int residue = 0; residue < 64; residue++) begin
                if (residue_seen[residue]) $fdisplay(handle, "rtl/core/patch_band.sv place %0d", residue);
            end
            $fclose(handle);
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        request_valid  = '0;
        request_stream = '0;
        request_x      = '0;
        request_y      = '0;
        for (int s = 0; s < STREAMS; s++) begin
            last_count[s]               = 0;
            window_count[s]             = 0;
            window_pointer[s]           = 0;
            complete_at_engine_reset[s] = 0;
        end
        #100;
        engine_reset_n     = 1'b1;
        descriptor_reset_n = 1'b1;
        requesting         = 1'b1;

        // Engine reset alone in frame 1: counts drop to zero and stay there
        // until each stream's next row 0, and stored rows stay readable.
        wait (frame_of[0] == 1 && complete[0] == 30);
        @(posedge engine_clock);
        for (int s = 0; s < STREAMS; s++) complete_at_engine_reset[s] = complete[s];
        engine_reset_n = 1'b0;
        for (int s = 0; s < STREAMS; s++) begin
            clean[s]    = 1'b0;
            complete[s] = 0;
        end
        repeat (12) @(posedge engine_clock);
        if (descriptor_edges_after_engine_reset < 5) fail("engine reset shorter than five descriptor cycles");
        engine_reset_n = 1'b1;
        repeat (20) @(posedge descriptor_clock);
        for (int s = 0; s < STREAMS; s++) begin
            if (count_of(s) != 0) fail($sformatf("stream %0d count %0d after engine reset", s, count_of(s)));
        end

        // Descriptor reset alone in frame 2, with a request in the first
        // cycle after it ends
        wait (frame_of[0] == 2 && complete[0] == 40);
        requesting = 1'b0;
        repeat (300) @(posedge descriptor_clock);
        begin
            int stream, x, y, frame;
            choose_window(stream, x, y, frame);
            descriptor_reset_n = 1'b0;
            repeat (7) @(posedge descriptor_clock);
            if (engine_edges_after_descriptor_reset < 5) fail("descriptor reset shorter than five engine cycles");
            #1;
            descriptor_reset_n = 1'b1;
            request_valid[0]    = 1'b1;
            request_stream[2:0] = 3'(stream);
            request_x[10:0]     = 11'(x);
            request_y[9:0]      = 10'(y);
            @(negedge descriptor_clock);
            if (!request_ready[0]) fail("request refused in the first cycle after reset");
            first_cycle_requests++;
            read_patch(0, stream, x, y, frame, 1'b1);
        end
        expect_counts("after descriptor reset");
        requesting = 1'b1;

        wait (engine_idle);
        requesting = 1'b0;
        repeat (600) @(posedge descriptor_clock);
        expect_counts("at the end");

        if (patches_checked < 20) fail($sformatf("only %0d patches read", patches_checked));
        check_entries();
        if (first_cycle_requests != 1) fail("no request in the first cycle after reset");
        if (errors == 0) begin
            $display("patch_band variant %0d: %0d passed, 0 failed", VARIANT, patches_checked);
            $finish;
        end else begin
            $display("patch_band_tb: %0d errors", errors);
            $fatal(1, "patch_band_tb failed");
        end
    end

    initial begin
        if ($test$plusargs("trace")) begin
            forever begin
                @(posedge descriptor_clock);
                if (request_valid != 0 || request_ready != 0 || patch_valid)
                    $display("%0t rv %b rr %b pv %b own %b col %0d grp %0d last %b state %0d", $time,
                             request_valid, request_ready, patch_valid, patch_owner, patch_column,
                             patch_group, patch_last, dut.read_state);
            end
        end
    end

    initial begin
        #50ms;
        $fatal(1, "patch_band_tb timed out");
    end

endmodule
