// ============================================================================
// arbitration_monitor.sv : merger grant order and HyperRAM burst order
// ============================================================================

`timescale 1ns / 1ps

module arbitration_monitor;

    localparam int SOURCES = 6;
    localparam int REPORTED_VIOLATIONS = 10;

    // ========================================================================
    // Probes
    // ========================================================================

    wire       clock        = tb_top.dut.core.descriptor_clock;
    wire       reset_n      = tb_top.dut.core.descriptor_reset_n;
    wire [3:0] record_valid = tb_top.dut.core.merger.record_valid;
    wire [3:0] record_ready = tb_top.dut.core.merger.record_ready;
    wire [1:0] pending      = tb_top.dut.core.merger.pending;
    wire       busy         = tb_top.dut.core.merger.busy;
    wire [2:0] grant        = tb_top.dut.core.merger.grant;
    wire       closing      = tb_top.dut.core.merger.advance && tb_top.dut.core.merger.source_last;

    // ========================================================================
    // Grant order
    // ========================================================================

    // A decision is taken in every cycle in which the merger is idle and a
    // source requests. The source granted first after a descriptor reset is
    // taken as the starting point, because the order does not define one.
    longint unsigned grants;
    longint unsigned contested;
    longint unsigned violations;
    longint unsigned held;
    longint unsigned both;
    int              last;
    int              expected;
    bit              was_busy;
    bit              was_closing;
    int              log_file;

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    function automatic void violation(string message);
        violations++;
        if (violations <= REPORTED_VIOLATIONS) $display("arbitration_monitor: ERROR %s at %0d", message, now_ps());
    endfunction

    always @(posedge clock or negedge reset_n) begin
        logic [SOURCES-1:0] request;
        int                 choice;

        if (!reset_n) begin
            last        = -1;
            expected    = -1;
            was_busy    = 1'b0;
            was_closing = 1'b0;
        end else begin
            // Grant taken at the previous edge
            if (expected >= 0) begin
                if (!busy) violation($sformatf("no grant after a request (source %0d due)", expected));
                else if (last >= 0 && int'(grant) != expected)
                    violation($sformatf("source %0d granted after %0d, source %0d due", grant, last, expected));
                last     = int'(grant);
                expected = -1;
            end

            // Whole records, and builders held behind their engine's frame-end record
            if (was_busy && !busy && !was_closing) violation($sformatf("grant of source %0d ended early", grant));
            if (busy && grant < 3'd4) begin
                if ((record_ready & ~(4'b1 << grant)) != '0)
                    violation($sformatf("ready %b while source %0d holds the grant", record_ready, grant));
                if (pending[grant[1]] && record_valid[grant[1:0]] && record_ready[grant[1:0]])
                    violation($sformatf("builder %0d served while its frame-end record waits", grant));
            end else if (busy && record_ready != '0) begin
                violation($sformatf("ready %b during a frame-end record", record_ready));
            end

            // Next decision
            request = {pending, record_valid & {{2{!pending[1]}}, {2{!pending[0]}}}};
            if (!busy && request != '0) begin
                grants++;
                if (!$onehot(request)) contested++;
                if ((record_valid & {{2{pending[1]}}, {2{pending[0]}}}) != '0) held++;
                if (pending == 2'b11) both++;
                choice = -1;
                for (int step = 1; step <= SOURCES && choice < 0; step++) begin
                    if (request[((last < 0 ? SOURCES - 1 : last) + step) % SOURCES])
                        choice = ((last < 0 ? SOURCES - 1 : last) + step) % SOURCES;
                end
                expected = choice;
            end
            was_busy    = busy;
            was_closing = closing;
        end
    end

    // ========================================================================
    // HyperRAM burst order
    // ========================================================================

    // The stager registers its choice when it is idle and a write or read
    // waits. With both waiting, the kind not served last must be chosen.
    // Only one burst may run at a time.
    wire stager_clock     = tb_top.dut.shell.stager.clock;
    wire stager_reset_n   = tb_top.dut.shell.stager.reset_n;
    wire write_wanted     = tb_top.dut.shell.stager.write_wanted;
    wire read_wanted      = tb_top.dut.shell.stager.read_wanted;
    wire choosing         = !tb_top.dut.shell.stager.pending_request && !tb_top.dut.shell.stager.burst_busy;
    wire request_write    = tb_top.dut.shell.stager.request_write;
    wire request_accepted = tb_top.dut.shell.stager.request_valid && tb_top.dut.shell.stager.request_ready;
    wire burst_running    = tb_top.dut.shell.stager.burst_busy;
    wire burst_done       = tb_top.dut.shell.stager.burst_done;

    longint unsigned bursts;
    longint unsigned bursts_contested;
    longint unsigned burst_violations;
    int              served_write;
    int              due_write;

    function automatic void burst_violation(string message);
        burst_violations++;
        if (burst_violations <= REPORTED_VIOLATIONS) begin
            $display("arbitration_monitor: ERROR stager %s at %0d", message, now_ps());
        end
    endfunction

    always @(posedge stager_clock or negedge stager_reset_n) begin
        if (!stager_reset_n) begin
            served_write = -1;
            due_write    = -1;
        end else begin
            // Choice registered at the previous edge
            if (due_write >= 0 && int'(request_write) != due_write)
                burst_violation($sformatf("chose %s after a %s with both waiting", request_write ? "write" : "read",
                                          served_write ? "write" : "read"));
            due_write = -1;

            if (request_accepted && burst_running && !burst_done) burst_violation("started a burst while one runs");
            if (request_accepted) begin
                bursts++;
                served_write = int'(request_write);
            end

            if (choosing && write_wanted && read_wanted) begin
                bursts_contested++;
                if (served_write >= 0) due_write = 1 - served_write;
            end
        end
    end

    // ========================================================================
    // Log
    // ========================================================================

    initial begin
        string directory;

        grants           = 0;
        contested        = 0;
        violations       = 0;
        held             = 0;
        both             = 0;
        bursts           = 0;
        bursts_contested = 0;
        burst_violations = 0;
        last       = -1;
        expected   = -1;
        if (!$value$plusargs("host_dir=%s", directory)) $fatal(1, "arbitration_monitor: +host_dir is not given");
        log_file = $fopen($sformatf("%s/arbitration.log", directory), "w");
        if (log_file == 0) $fatal(1, "arbitration_monitor: cannot open %s/arbitration.log", directory);
        $fdisplay(log_file, "monitor arbitration");
    end

    final begin
        $fdisplay(log_file, "merger %0d contested %0d violations %0d held %0d both %0d", grants, contested,
                  violations, held, both);
        $fdisplay(log_file, "stager %0d contested %0d violations %0d held 0", bursts, bursts_contested,
                  burst_violations);
        $fdisplay(log_file, "end %0d", now_ps());
        $fclose(log_file);
    end

endmodule

bind tb_top arbitration_monitor arbitration ();
