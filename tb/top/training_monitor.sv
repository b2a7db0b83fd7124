// ============================================================================
// training_monitor.sv : HyperRAM training periods against record traffic
// ============================================================================

`timescale 1ns / 1ps

module training_monitor;

    // State encoding of init in the HyperRAM controller
    localparam logic [3:0] INIT_READY = 4'd12;
    localparam int REPORTED_VIOLATIONS = 10;

    // ========================================================================
    // Probes
    // ========================================================================

    wire        clock            = tb_top.dut.shell.memory.clock;
    wire        reset_n          = tb_top.dut.shell.memory.reset_n;
    wire [3:0]  init             = tb_top.dut.shell.memory.init;
    wire        memory_ready     = tb_top.dut.shell.memory.memory_ready;
    wire [7:0]  failures         = tb_top.dut.shell.memory.training_failures;
    wire        request_accepted = tb_top.dut.shell.memory.request_valid && tb_top.dut.shell.memory.request_ready;
    wire        pending          = tb_top.dut.shell.stager.pending_request;
    wire        pending_write    = tb_top.dut.shell.stager.request_write;
    wire        burst_running    = tb_top.dut.shell.stager.burst_busy;
    wire        stager_taking    = tb_top.dut.shell.stager.in_valid && tb_top.dut.shell.stager.in_ready;
    wire [16:0] used             = tb_top.dut.shell.stager.used;
    wire        dropping         = tb_top.dut.shell.stager.drop;

    // ========================================================================
    // Training periods
    // ========================================================================

    // A period runs from the cycle in which init leaves INIT_READY to the
    // cycle in which it returns. The start-up training is logged as the
    // first ready time after each HyperRAM reset. A period that a reset cuts
    // is logged with the time of the reset.
    longint unsigned violations;
    bit              was_ready;
    bit              training;
    longint          start_ps;
    longint          start_bytes;
    longint          waiting;
    longint          writes_waiting;
    longint          reads_waiting;
    longint          words_taken;
    longint          accepted;
    longint          used_start;
    longint          used_least;
    longint          dropped;
    longint          used_before;
    bit              filled;
    bit              backlog;
    bit              running_at_start;
    int              start_failures;
    int              log_file;

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    function automatic void violation(string message);
        violations++;
        if (violations <= REPORTED_VIOLATIONS) $display("training_monitor: ERROR %s at %0d", message, now_ps());
    endfunction

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            if (training) $fdisplay(log_file, "cut %0d %0d", start_ps, now_ps());
            if (was_ready || training) $fdisplay(log_file, "reset %0d used %0d", now_ps(), used_before);
            was_ready = 1'b0;
            training  = 1'b0;
        end else begin
            // End of the start-up training
            if (!was_ready && init == INIT_READY && memory_ready) begin
                was_ready = 1'b1;
                $fdisplay(log_file, "ready %0d", now_ps());
            end

            // Start of a period
            else if (was_ready && !training && init != INIT_READY) begin
                training         = 1'b1;
                start_ps         = now_ps();
                start_bytes      = tb_top.host.received_count;
                waiting          = 0;
                writes_waiting   = 0;
                reads_waiting    = 0;
                words_taken      = 0;
                accepted         = 0;
                used_start       = longint'(used);
                used_least       = longint'(used);
                dropped          = 0;
                backlog          = filled;
                running_at_start = burst_running;
                start_failures   = int'(failures);
                if (burst_running) violation("training started while a burst was running");
            end

            // End of a period
            else if (training && init == INIT_READY) begin
                training = 1'b0;
                $fdisplay(log_file, "training %0d %0d waiting %0d writes %0d reads %0d taken %0d bytes %0d %s %s",
                          start_ps, now_ps(), waiting, writes_waiting, reads_waiting, words_taken,
                          tb_top.host.received_count - start_bytes,
                          $sformatf("accepted %0d running %0d failures %0d", accepted, running_at_start,
                                    int'(failures) - start_failures),
                          $sformatf("used %0d least %0d dropped %0d backlog %0d", used_start, used_least, dropped,
                                    backlog));
            end

            // Traffic held back by the period
            if (training) begin
                if (pending) begin
                    waiting++;
                    if (pending_write) writes_waiting++;
                    else               reads_waiting++;
                end
                if (stager_taking) words_taken++;
                if (dropping) dropped++;
                if (longint'(used) < used_least) used_least = longint'(used);
                if (request_accepted) begin
                    accepted++;
                    violation("burst accepted during training");
                end
            end
        end
    end

    // The used count is cleared with the stager, so a reset logs the count
    // of the cycle before. A ring that reached its reserve holds a backlog
    // until it is next empty.
    always @(posedge clock) begin
        used_before = longint'(used);
        if (longint'(used) >= longint'(tb_top.RING_SLOTS - tb_top.RING_RESERVE)) filled = 1'b1;
        else if (used == '0) filled = 1'b0;
    end

    // ========================================================================
    // Log
    // ========================================================================

    initial begin
        string directory;

        violations  = 0;
        was_ready   = 1'b0;
        training    = 1'b0;
        filled      = 1'b0;
        used_before = 0;
        if (!$value$plusargs("host_dir=%s", directory)) $fatal(1, "training_monitor: +host_dir is not given");
        log_file = $fopen($sformatf("%s/training.log", directory), "w");
        if (log_file == 0) $fatal(1, "training_monitor: cannot open %s/training.log", directory);
        $fdisplay(log_file, "monitor training");
        $fdisplay(log_file, "ring %0d %0d", tb_top.RING_SLOTS, tb_top.RING_RESERVE);
    end

    final begin
        if (training) $fdisplay(log_file, "open %0d", start_ps);
        $fdisplay(log_file, "violations %0d", violations);
        $fdisplay(log_file, "end %0d", now_ps());
        $fclose(log_file);
    end

endmodule

bind tb_top training_monitor training ();
