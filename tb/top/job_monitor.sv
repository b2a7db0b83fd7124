// ============================================================================
// job_monitor.sv : keypoint jobs written, finished and destroyed
// ============================================================================

`timescale 1ns / 1ps

module job_monitor;

    // ========================================================================
    // Probes
    // ========================================================================

    wire engine_clock       = tb_top.dut.core.engine_clock;
    wire descriptor_clock   = tb_top.dut.core.descriptor_clock;
    wire engine_reset_n     = tb_top.dut.core.engine_reset_n;
    wire descriptor_reset_n = tb_top.dut.core.descriptor_reset_n;

    // Job FIFO ports of each engine
    wire [1:0]  write_accept = {
        tb_top.dut.core.slice[1].job_write_valid && tb_top.dut.core.slice[1].job_write_ready,
        tb_top.dut.core.slice[0].job_write_valid && tb_top.dut.core.slice[0].job_write_ready};
    wire [71:0] write_word [2];
    assign write_word[0] = tb_top.dut.core.slice[0].job_write_data;
    assign write_word[1] = tb_top.dut.core.slice[1].job_write_data;

    wire [1:0]  read_accept = {
        tb_top.dut.core.slice[1].job_read_valid && tb_top.dut.core.slice[1].job_read_ready,
        tb_top.dut.core.slice[0].job_read_valid && tb_top.dut.core.slice[0].job_read_ready};
    wire [71:0] read_word [2];
    assign read_word[0] = tb_top.dut.core.slice[0].job_read_data;
    assign read_word[1] = tb_top.dut.core.slice[1].job_read_data;

    // Expired reports and merger output
    wire [1:0] expired_valid = {tb_top.dut.core.cluster_expired_valid[1],
                                tb_top.dut.core.cluster_expired_valid[0]};
    wire [1:0] expired_camera [2];
    assign expired_camera[0] = tb_top.dut.core.cluster_expired_camera[0];
    assign expired_camera[1] = tb_top.dut.core.cluster_expired_camera[1];

    wire        merged_accept = tb_top.dut.core.merged_valid && tb_top.dut.core.merged_ready;
    wire [33:0] merged_data   = tb_top.dut.core.merged_data;
    wire        merged_last   = tb_top.dut.core.merged_last;

    // ========================================================================
    // Counts per camera
    // ========================================================================

    // Written counts every keypoint job that a job FIFO takes. At the
    // release of a core reset the jobs that it flushed are moved from queued
    // and in flight to destroyed.
    longint unsigned written   [4];
    longint unsigned passed    [4];
    longint unsigned expired   [4];
    longint unsigned destroyed [4];
    longint          queued    [4];
    longint          in_flight [4];

    always @(posedge engine_clock) begin
        for (int e = 0; e < 2; e++) begin
            if (write_accept[e] && write_word[e][71:70] == 2'd0) begin
                written[write_word[e][69:68]]++;
                queued[write_word[e][69:68]]++;
                in_flight[write_word[e][69:68]]++;
            end
        end
    end

    // A keypoint record counts as passed with its last word, because a
    // record cut by a reset is withdrawn from the record FIFO
    bit       record_keypoint;
    bit [1:0] record_camera;

    always @(posedge descriptor_clock) begin
        for (int e = 0; e < 2; e++) begin
            if (read_accept[e] && read_word[e][71:70] == 2'd0) queued[read_word[e][69:68]]--;
            if (expired_valid[e]) begin
                expired[expired_camera[e]]++;
                in_flight[expired_camera[e]]--;
            end
        end
        if (merged_accept) begin
            if (merged_data[33]) begin
                record_keypoint = !merged_data[32];
                record_camera   = merged_data[9:8];
            end
            if (merged_last && record_keypoint) begin
                passed[record_camera]++;
                in_flight[record_camera]--;
            end
        end
    end

    // ========================================================================
    // Resets of the engine and descriptor domains
    // ========================================================================

    // Counted at the release, when every destroyed job has left its FIFO,
    // dispatcher, builder or the merger. An engine reset destroys only the
    // jobs queued in the job FIFOs.
    int     log_file;
    bit     engine_powered;
    bit     descriptor_powered;
    longint engine_assert_ps;
    longint descriptor_assert_ps;

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    function automatic void flush(string domain, longint assert_ps, bit descriptor);
        longint count [4];
        for (int c = 0; c < 4; c++) begin
            count[c]     = descriptor ? in_flight[c] : queued[c];
            destroyed[c] += longint'(count[c]);
            in_flight[c] -= count[c];
            queued[c]    = 0;
        end
        $fdisplay(log_file, "reset %s %0d %0d %0d %0d %0d %0d", domain, assert_ps, now_ps(),
                  count[0], count[1], count[2], count[3]);
    endfunction

    always @(engine_reset_n) begin
        if (!engine_reset_n) begin
            engine_assert_ps = now_ps();
        end else if (engine_powered) begin
            flush("engine", engine_assert_ps, 1'b0);
        end else begin
            engine_powered = 1'b1;
        end
    end

    always @(descriptor_reset_n) begin
        if (!descriptor_reset_n) begin
            descriptor_assert_ps = now_ps();
        end else if (descriptor_powered) begin
            flush("descriptor", descriptor_assert_ps, 1'b1);
        end else begin
            descriptor_powered = 1'b1;
        end
    end

    // ========================================================================
    // Log
    // ========================================================================

    initial begin
        string directory;

        for (int c = 0; c < 4; c++) begin
            written[c]   = 0;
            passed[c]    = 0;
            expired[c]   = 0;
            destroyed[c] = 0;
            queued[c]    = 0;
            in_flight[c] = 0;
        end
        record_keypoint    = 1'b0;
        record_camera      = '0;
        engine_powered     = 1'b0;
        descriptor_powered = 1'b0;

        if (!$value$plusargs("host_dir=%s", directory)) $fatal(1, "job_monitor: +host_dir is not given");
        log_file = $fopen($sformatf("%s/jobs.log", directory), "w");
        if (log_file == 0) $fatal(1, "job_monitor: cannot open %s/jobs.log", directory);
        $fdisplay(log_file, "monitor jobs");
    end

    final begin
        for (int c = 0; c < 4; c++) begin
            $fdisplay(log_file, "jobs %0d %0d %0d %0d %0d %0d", c, written[c], passed[c], expired[c],
                      destroyed[c], in_flight[c]);
        end
        $fdisplay(log_file, "end %0d", now_ps());
        $fclose(log_file);
    end

endmodule

bind tb_top job_monitor jobs ();
