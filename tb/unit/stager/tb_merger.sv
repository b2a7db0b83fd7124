// ============================================================================
// tb_merger.sv : record merger with stalls, expiries and cut tokens
// ============================================================================

`timescale 1ns / 1ps

module tb_merger #(
    parameter int FRAMES      = 24,
    parameter int MAX_JOBS    = 14,
    parameter int STALL_RATE  = 30,
    parameter int EXPIRY_RATE = 10
);

    localparam int RECORD_WORDS = 36;

    logic clock;
    logic reset_n;

    initial begin
        clock = 1'b0;
        forever #6.667 clock = !clock;
    end

    // ========================================================================
    // Device under test
    // ========================================================================

    logic [3:0]   record_valid;
    logic [3:0]   record_ready;
    logic [127:0] record_data;
    logic [3:0]   record_last;
    logic [1:0]   token_valid;
    logic [1:0]   token_ready;
    logic [143:0] token_data;
    logic [1:0]   expired_valid;
    logic [3:0]   expired_camera;
    logic         merged_valid;
    logic         merged_ready;
    logic [33:0]  merged_data;
    logic         merged_last;

    record_merger merger (
        .clock          (clock),
        .reset_n        (reset_n),
        .record_valid   (record_valid),
        .record_ready   (record_ready),
        .record_data    (record_data),
        .record_last    (record_last),
        .token_valid    (token_valid),
        .token_ready    (token_ready),
        .token_data     (token_data),
        .expired_valid  (expired_valid),
        .expired_camera (expired_camera),
        .merged_valid   (merged_valid),
        .merged_ready   (merged_ready),
        .merged_data    (merged_data),
        .merged_last    (merged_last)
    );

    int failures;

    function automatic void fail(string message);
        failures++;
        if (failures <= 20) $display("FAIL %0.1f ns: %s", $realtime, message);
    endfunction

    // ========================================================================
    // Expected records, one queue per camera
    // ========================================================================

    typedef logic [RECORD_WORDS-1:0][31:0] record_t;

    // Frame-end records in order, keypoint records of the open frame in any order
    record_t expected_end [4][$];
    record_t expected_open [4][$];
    int      passed_since [4];
    int      expired_since [4];
    int      records_out;
    int      frame_ends_out;

    // Start numbers given to the tokens, and what the merger must have kept
    // of the last frame-end record it wrote. A descriptor reset keeps both
    // the counts and these, and marks every camera.
    int          next_start [4];
    logic [15:0] written_start [4];
    logic [15:0] written_base [4];
    logic        reset_seen [4];
    int          frames_skipped;

    // Jobs per camera since start-up: issued, finished and destroyed. A
    // frame-end record carries the jobs destroyed since the last one written.
    int          issued [4];
    int          passed_all [4];
    int          expired_all [4];
    int          destroyed_all [4];
    int          written_destroyed [4];
    logic [15:0] received_destroyed [4];

    function automatic record_t keypoint_record(int camera, int frame, int index);
        record_t r;
        for (int i = 0; i < RECORD_WORDS; i++) r[i] = $urandom;
        r[0] = {16'(frame), 8'(camera), 8'h4B};
        r[3] = 32'(index);
        return r;
    endfunction

    // ========================================================================
    // Clusters: dispatcher, two builders and the token stream each
    // ========================================================================

    // Jobs of a cluster are handed to its builders in order. A frame-end
    // token goes out only after every earlier job's record has been taken
    // or its expiry reported, the same rule as the dispatcher.
    int         outstanding [2];
    logic       builder_busy [4];
    record_t    builder_record [4];
    int         builder_word [4];
    int         builder_delay [4];
    logic       builder_expire [4];
    int         builder_camera [4];
    logic [1:0] expire_request;
    logic [3:0] expire_request_camera;
    logic       forced_expiry;

    // Builder outputs with random gaps
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            record_valid[b]         = builder_busy[b] && builder_delay[b] == 0 && !builder_expire[b];
            record_data[32*b +: 32] = record_valid[b] ? builder_record[b][builder_word[b]] : 32'hDEAD_BEEF;
            record_last[b]          = record_valid[b] && builder_word[b] == RECORD_WORDS - 1;
        end
    end

    // Transfers are sampled on the rising edge and acted on at the falling
    // edge, so that no stimulus changes while the merger samples it.
    logic [3:0] record_taken;
    logic [1:0] token_taken;

    always @(posedge clock) begin
        record_taken <= record_valid & record_ready;
        token_taken  <= token_valid & token_ready;
    end

    always @(negedge clock) begin
        logic [1:0] expiring;
        expiring = '0;
        expire_request = '0;
        for (int b = 0; b < 4; b++) begin
            if (builder_busy[b]) begin
                if (record_taken[b]) begin
                    if (builder_word[b] == RECORD_WORDS - 1) begin
                        builder_busy[b] = 1'b0;
                        outstanding[b / 2]--;
                    end else begin
                        builder_word[b]++;
                        if ($urandom_range(99, 0) < stall) builder_delay[b] = $urandom_range(3, 1);
                    end
                end else if (builder_delay[b] > 0) begin
                    builder_delay[b]--;
                end else if (builder_expire[b] && !expiring[b / 2]) begin
                    // One expiry notice per cluster and cycle
                    expiring[b / 2] = 1'b1;
                    expire_request[b / 2] = 1'b1;
                    expire_request_camera[2*(b/2) +: 2] = 2'(builder_camera[b]);
                    expired_since[builder_camera[b]]++;
                    expired_all[builder_camera[b]]++;
                    builder_busy[b] = 1'b0;
                    outstanding[b / 2]--;
                end
            end
        end
        if (forced_expiry) begin
            expire_request[1] = 1'b1;
            expire_request_camera[3:2] = 2'd3;
            expired_since[3]++;
            expired_all[3]++;
            issued[3]++;
        end
    end

    // The notice arrives one cycle after the expiry, as the dispatcher sends it
    always @(posedge clock) begin
        expired_valid  <= expire_request;
        expired_camera <= expire_request_camera;
    end

    task automatic run_job(int cluster, int camera, int frame, int index);
        int b;
        @(negedge clock);
        while (builder_busy[2*cluster] && builder_busy[2*cluster + 1]) @(negedge clock);
        b = builder_busy[2*cluster] ? 2*cluster + 1 : 2*cluster;
        builder_record[b] = keypoint_record(camera, frame, index);
        builder_word[b]   = 0;
        builder_camera[b] = camera;
        builder_delay[b]  = $urandom_range(stall == 0 ? 5 : 60, 0);
        builder_expire[b] = $urandom_range(99, 0) < expiry_rate;
        if (!builder_expire[b]) expected_open[camera].push_back(builder_record[b]);
        issued[camera]++;
        outstanding[cluster]++;
        builder_busy[b] = 1'b1;
    endtask

    // Token words are offered one at a time and taken on token_ready
    logic [71:0] token_word [2];
    logic        token_offer [2];

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            token_valid[c]          = token_offer[c];
            token_data[72*c +: 72]  = token_word[c];
        end
    end

    task automatic offer_word(int cluster, logic [71:0] word);
        token_word[cluster]  = word;
        token_offer[cluster] = 1'b1;
        do @(negedge clock); while (!token_taken[cluster]);
        token_offer[cluster] = 1'b0;
        if ($urandom_range(3, 0) == 0) @(negedge clock);
    endtask

    task automatic send_token(int cluster, int camera, int frame, logic cut);
        logic [31:0] frame_word;
        logic [15:0] flags;
        logic [63:0] counts;
        logic [63:0] times;
        logic [15:0] lost;
        logic [15:0] start;
        record_t     r;

        @(negedge clock);
        while (outstanding[cluster] != 0) @(negedge clock);

        frame_word = 32'(frame) | ($urandom & 32'hFFFF_0000);
        flags      = 16'($urandom) & 16'h00FF;

        // Some start numbers are skipped, as by tokens lost upstream
        if ($urandom_range(9, 0) == 0) begin
            next_start[camera] += $urandom_range(3, 1);
            frames_skipped++;
        end
        start      = 16'(next_start[camera]);
        next_start[camera]++;
        counts     = {$urandom, $urandom};
        times      = {$urandom, $urandom};
        lost       = 16'($urandom);

        // A token cut by a reset upstream leaves only its first word
        if (cut) begin
            offer_word(cluster, {2'd1, 2'(camera), 4'd0, 32'hFFFF_FFFF, 16'd0, 16'hFFFF});
            offer_word(cluster, {2'd2, 70'd0});
        end

        offer_word(cluster, {2'd1, 2'(camera), 4'd0, frame_word, 16'(start - frame_word[15:0]), flags});
        offer_word(cluster, {2'd2, 6'd0, counts});
        offer_word(cluster, {2'd2, 6'd0, times});

        // The counts close when the last word is taken, so the snapshot is
        // taken just before it, after which no job of this camera is out. A
        // record's last word still in the output register is counted first.
        while (merger.closing_in_output) @(negedge clock);
        for (int i = 0; i < RECORD_WORDS; i++) r[i] = '0;
        r[0]  = {frame_word[15:0], 6'd0, 2'(camera), 8'h46};
        r[4]  = frame_word;
        r[5]  = times[63:32];
        r[6]  = times[31:0];
        r[7]  = {counts[47:32], counts[63:48]};
        r[8]  = {counts[15:0], counts[31:16]};
        r[9]  = {lost, 16'(expired_since[camera])};
        r[11] = {16'(passed_since[camera]), flags};
        r[12] = {start, 16'd0};
        r[13] = 32'(destroyed_all[camera]);
        expected_end[camera].push_back(r);
        passed_since[camera]  = 0;
        expired_since[camera] = 0;
        offer_word(cluster, {2'd2, 6'd0, lost, 16'(issued[camera]), 32'd0});

        // A stray following word is dropped
        if (cut) offer_word(cluster, {2'd2, 70'h3F_FFFF});
    endtask

    task automatic run_cluster(int cluster);
        int index [2];
        index = '{0, 0};
        for (int frame = 0; frame < FRAMES; frame++) begin
            int jobs;
            jobs = $urandom_range(MAX_JOBS, 0);
            for (int j = 0; j < jobs; j++) begin
                int local_camera;
                local_camera = $urandom_range(1, 0);
                run_job(cluster, cluster + 2 * local_camera, frame, index[local_camera]);
                index[local_camera]++;
            end
            for (int local_camera = 0; local_camera < 2; local_camera++) begin
                send_token(cluster, cluster + 2 * local_camera, frame, $urandom_range(7, 0) == 0);
            end
        end
    endtask

    // ========================================================================
    // Output checks
    // ========================================================================

    record_t received;
    int      received_words;
    logic    received_end;
    int      stall;
    int      expiry_rate;

    always @(posedge clock) begin
        merged_ready <= $urandom_range(99, 0) >= stall;
    end

    always @(posedge clock) begin
        if (merged_valid && merged_ready) begin
            if (merged_last != (received_words == RECORD_WORDS - 1)) begin
                fail($sformatf("last-word flag %0b at word %0d", merged_last, received_words));
            end
            if (merged_data[33] != (received_words == 0)) begin
                fail($sformatf("first-word flag %0b at word %0d", merged_data[33], received_words));
            end
            if (received_words == 0) received_end = merged_data[32];
            if (merged_data[32] != received_end) fail("frame-end flag changed inside a record");
            received[received_words] = merged_data[31:0];
            received_words++;
            if (received_words == RECORD_WORDS) begin
                int camera;
                received_words = 0;
                camera = int'(received[0][9:8]);
                records_out++;
                if (received_end) frame_ends_out++;
                if ((received[0][7:0] == 8'h46) != received_end) fail("frame-end flag does not match the type");
                if (received_end) begin
                    for (int n = 0; n < expected_open[camera].size(); n++) begin
                        if (expected_open[camera][n][0][31:16] == received[0][31:16]) begin
                            fail($sformatf("frame-end record of camera %0d ahead of a keypoint record of its frame",
                                           camera));
                        end
                    end
                    if (expected_end[camera].size() == 0) begin
                        fail($sformatf("unexpected frame-end record of camera %0d", camera));
                    end else begin
                        record_t     want;
                        logic [15:0] base;
                        int          destroyed;
                        want = expected_end[camera].pop_front();
                        base = want[12][31:16] - want[4][15:0];
                        want[12][15:0] = want[12][31:16] - written_start[camera] - 16'd1;
                        want[11][8]    = base != written_base[camera];
                        want[11][9]    = reset_seen[camera];
                        written_start[camera] = want[12][31:16];
                        written_base[camera]  = base;
                        reset_seen[camera]    = 1'b0;
                        destroyed = int'(want[13]);
                        want[13]  = {16'd0, 16'(destroyed - written_destroyed[camera])};
                        written_destroyed[camera]  = destroyed;
                        received_destroyed[camera] = received[13][15:0];
                        for (int i = 0; i < RECORD_WORDS; i++) begin
                            if (received[i] !== want[i]) begin
                                fail($sformatf("camera %0d frame-end word %0d is %08h, expected %08h",
                                               camera, i, received[i], want[i]));
                            end
                        end
                    end
                end else begin
                    int match;
                    for (int n = 0; n < expected_end[camera].size(); n++) begin
                        if (expected_end[camera][n][0][31:16] < received[0][31:16]) begin
                            fail($sformatf("keypoint record of camera %0d frame %0d ahead of the frame-end record of frame %0d",
                                           camera, received[0][31:16], expected_end[camera][n][0][31:16]));
                        end
                    end
                    match = -1;
                    for (int n = 0; n < expected_open[camera].size(); n++) begin
                        if (expected_open[camera][n] === received) match = n;
                    end
                    if (match < 0) begin
                        fail($sformatf("keypoint record of camera %0d not expected now", camera));
                    end else begin
                        expected_open[camera].delete(match);
                    end
                    passed_since[camera]++;
                    passed_all[camera]++;
                end
            end
        end
    end

    // ========================================================================
    // Worst wait with the output free
    // ========================================================================

    int wait_cycles [6];
    int worst_wait;

    always @(posedge clock) begin
        for (int b = 0; b < 4; b++) begin
            if (record_valid[b] && builder_word[b] == 0) begin
                wait_cycles[b]++;
                if (record_ready[b]) begin
                    if (wait_cycles[b] > worst_wait && stall == 0) worst_wait = wait_cycles[b];
                    wait_cycles[b] = 0;
                end
            end
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    // The merger keeps its counts, start numbers and flags across its own
    // reset. An expiry notice that it had not yet counted is lost with the
    // reset, and so is the record that it had not finished. Every job not
    // yet passed or reported expired is then destroyed.
    task automatic reset_all(logic start_up);
        reset_n = 1'b0;
        for (int c = 0; c < 2; c++) begin
            if (expired_valid[c]) begin
                expired_since[expired_camera[2*c +: 2]]--;
                expired_all[expired_camera[2*c +: 2]]--;
            end
            if (expire_request[c]) begin
                expired_since[expire_request_camera[2*c +: 2]]--;
                expired_all[expire_request_camera[2*c +: 2]]--;
            end
        end
        expire_request = '0;
        for (int b = 0; b < 4; b++) begin
            builder_busy[b]   = 1'b0;
            builder_word[b]   = 0;
            builder_delay[b]  = 0;
            builder_expire[b] = 1'b0;
            builder_camera[b] = 0;
            wait_cycles[b]    = 0;
        end
        // The counts of a frame-end record that never came go to the next
        // record of its camera
        for (int k = 0; k < 4; k++) begin
            if (!start_up) begin
                foreach (expected_end[k][i]) begin
                    passed_since[k]  += int'(expected_end[k][i][11][31:16]);
                    expired_since[k] += int'(expected_end[k][i][9][15:0]);
                end
            end
            expected_end[k].delete();
            expected_open[k].delete();
            if (start_up) begin
                passed_since[k]       = 0;
                expired_since[k]      = 0;
                next_start[k]         = 0;
                written_start[k]      = 16'hFFFF;
                written_base[k]       = '0;
                reset_seen[k]         = 1'b0;
                issued[k]             = 0;
                passed_all[k]         = 0;
                expired_all[k]        = 0;
                destroyed_all[k]      = 0;
                written_destroyed[k]  = 0;
                received_destroyed[k] = '0;
            end else begin
                reset_seen[k]    = 1'b1;
                destroyed_all[k] = issued[k] - passed_all[k] - expired_all[k];
            end
        end
        for (int c = 0; c < 2; c++) begin
            outstanding[c] = 0;
            token_offer[c] = 1'b0;
            token_word[c]  = '0;
        end
        received_words = 0;
    endtask

    // Bytes 36-37 of the last frame-end record of a camera, against a fixed
    // count. A record that never came leaves the mark and fails.
    task automatic expect_destroyed(int camera, int count);
        if (received_destroyed[camera] != 16'(count)) begin
            fail($sformatf("camera %0d jobs destroyed %0d, expected %0d", camera,
                           received_destroyed[camera], count));
        end
        received_destroyed[camera] = 16'hFFFF;
    endtask

    task automatic drain();
        int idle;
        idle = 0;
        while (idle < 200) begin
            @(posedge clock);
            idle = merged_valid ? 0 : idle + 1;
        end
    endtask

    initial begin
        failures       = 0;
        records_out    = 0;
        frame_ends_out = 0;
        worst_wait     = 0;
        expire_request = '0;
        expire_request_camera = '0;
        forced_expiry  = 1'b0;
        stall          = STALL_RATE;
        expiry_rate    = EXPIRY_RATE;
        frames_skipped = 0;
        expired_valid  = '0;
        reset_all(1'b1);
        repeat (5) @(negedge clock);
        reset_n = 1'b1;

        // Traffic with output stalls, then with the output always ready
        fork
            run_cluster(0);
            run_cluster(1);
        join
        drain();
        stall = 0;
        fork
            run_cluster(0);
            run_cluster(1);
        join
        drain();

        // Expiry count wraps at 65,536
        @(negedge clock);
        forced_expiry = 1'b1;
        repeat (70_000) @(negedge clock);
        forced_expiry = 1'b0;
        send_token(1, 3, 99, 1'b0);
        drain();

        for (int k = 0; k < 4; k++) begin
            if (expected_end[k].size() + expected_open[k].size() != 0) begin
                fail($sformatf("camera %0d has records missing", k));
            end
        end

        // Three records of camera 0 are passed, and a reset comes in the
        // middle of the fourth. Then a record follows in the first cycle
        // after the reset ends.
        stall = 20;
        for (int j = 0; j < 3; j++) run_job(0, 0, 2, j);
        while (outstanding[0] != 0) @(negedge clock);
        drain();
        if (passed_since[0] != 3) fail($sformatf("%0d records passed before the reset, 3 sent", passed_since[0]));
        run_job(0, 0, 2, 3);
        do @(posedge clock); while (!(merged_valid && merged_ready && !merged_data[33]));
        repeat (3) @(negedge clock);
        reset_all(1'b0);
        @(negedge clock);
        if (merged_valid) fail("output valid during the reset");

        // The builder offers its record in the first cycle after the reset
        reset_n = 1'b1;
        builder_record[0] = keypoint_record(0, 2, 4);
        expected_open[0].push_back(builder_record[0]);
        builder_camera[0] = 0;
        builder_busy[0]   = 1'b1;
        outstanding[0]    = 1;
        issued[0]++;
        received_words    = 0;
        drain();
        if (expected_open[0].size() != 0) fail("record after the reset not delivered");

        // The next frame-end record of a camera carries the counts kept
        // through the reset and the reset flag
        send_token(0, 0, 2, 1'b0);
        send_token(0, 2, 2, 1'b0);
        drain();
        for (int k = 0; k < 4; k += 2) begin
            if (expected_end[k].size() != 0) fail($sformatf("camera %0d frame-end record after the reset missing", k));
            if (reset_seen[k]) fail($sformatf("camera %0d frame-end record after the reset not checked", k));
        end
        expect_destroyed(0, 1);
        expect_destroyed(2, 0);

        // Two jobs of camera 1 never reach a builder, as after an engine
        // reset upstream, and its token still counts them as issued
        stall       = 0;
        expiry_rate = 0;
        for (int j = 0; j < 3; j++) run_job(1, 1, 5, j);
        issued[1]        += 2;
        destroyed_all[1] += 2;
        send_token(1, 1, 5, 1'b0);
        drain();
        expect_destroyed(1, 2);

        // One job of camera 3 never arrives either, and the output stalls
        // inside its frame-end record. Two jobs of camera 1 wait in the
        // builders behind that record when a reset cuts it.
        issued[3]        += 1;
        destroyed_all[3] += 1;
        stall = 100;
        send_token(1, 3, 100, 1'b0);
        run_job(1, 1, 6, 0);
        run_job(1, 1, 6, 1);
        repeat (100) @(negedge clock);
        if (!merged_valid || !merged_data[32] || expected_end[3].size() != 1) begin
            fail("frame-end record of camera 3 not held in the output before the reset");
        end
        reset_all(1'b0);
        repeat (3) @(negedge clock);
        reset_n = 1'b1;
        stall   = 0;

        // The cut record's count goes to the next record of camera 3
        send_token(1, 3, 101, 1'b0);
        send_token(1, 1, 6, 1'b0);
        drain();
        expect_destroyed(3, 1);
        expect_destroyed(1, 2);
        send_token(1, 1, 7, 1'b0);
        drain();
        expect_destroyed(1, 0);

        // A record written whole in the cycle before a reset is finished, so
        // nothing of camera 2 is destroyed
        run_job(0, 2, 8, 0);
        do @(posedge clock); while (!(merged_valid && merged_ready && merged_last && !merged_data[32]));
        @(negedge clock);
        reset_all(1'b0);
        repeat (3) @(negedge clock);
        reset_n = 1'b1;
        send_token(0, 2, 8, 1'b0);
        drain();
        expect_destroyed(2, 0);
        for (int k = 0; k < 4; k++) begin
            if (expected_end[k].size() + expected_open[k].size() != 0) begin
                fail($sformatf("camera %0d has records missing after the destroyed jobs", k));
            end
        end
        $display("start numbers skipped %0d times", frames_skipped);

        $display("records %0d, frame-end records %0d, worst wait %0d cycles with the output free",
                 records_out, frame_ends_out, worst_wait);
        // The record in progress and one record of each other source
        if (worst_wait > 6 * (RECORD_WORDS + 1)) fail("wait beyond six records");
        if (failures == 0) begin
            $display("PASS tb_merger");
            $finish;
        end else begin
            $display("FAIL tb_merger: %0d failures", failures);
            $fatal(1);
        end
    end

    initial begin
        #50_000_000;
        $display("FAIL tb_merger: time limit");
        $fatal(1);
    end

endmodule
