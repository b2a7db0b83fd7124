// ============================================================================
// tb_register_crossing.sv : register crossing with resets and clock stops
// ============================================================================

`timescale 1ns / 1ps

module tb_register_crossing;

    localparam int TIMEOUT  = 64;
    localparam int MAX_LOG  = 8192;
    localparam int ACCESSES = 3000;

    real master_period = 16.667;
    real slave_period  = 10.0;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic master_clock = 1'b0;
    logic slave_clock  = 1'b0;
    logic slave_clock_run = 1'b1;
    logic master_reset_request_n = 1'b0;
    logic slave_reset_request_n  = 1'b0;
    logic master_reset_n;
    logic slave_reset_n;

    always #(master_period / 2.0) master_clock = !master_clock;

    always begin
        #(slave_period / 2.0);
        if (slave_clock_run) slave_clock = !slave_clock;
    end

    reset_sync master_reset_sync (
        .clock         (master_clock),
        .async_reset_n (master_reset_request_n),
        .reset_n       (master_reset_n)
    );

    reset_sync slave_reset_sync (
        .clock         (slave_clock),
        .async_reset_n (slave_reset_request_n),
        .reset_n       (slave_reset_n)
    );

    // ========================================================================
    // Device under test
    // ========================================================================

    logic        master_valid = 1'b0;
    logic        master_ready;
    logic        master_write = 1'b0;
    logic [5:0]  master_address = '0;
    logic [31:0] master_write_data = '0;
    logic        master_done;
    logic [1:0]  master_status;
    logic [31:0] master_read_data;
    logic        master_peer_in_reset;
    logic        slave_strobe;
    logic        slave_write;
    logic [5:0]  slave_address;
    logic [31:0] slave_write_data;
    logic        slave_acknowledge;
    logic        slave_error;
    logic [31:0] slave_read_data;

    register_crossing #(
        .ADDRESS_WIDTH  (6),
        .DATA_WIDTH     (32),
        .TIMEOUT_CYCLES (TIMEOUT)
    ) dut (
        .master_clock         (master_clock),
        .master_reset_n       (master_reset_n),
        .master_valid         (master_valid),
        .master_ready         (master_ready),
        .master_write         (master_write),
        .master_address       (master_address),
        .master_write_data    (master_write_data),
        .master_done          (master_done),
        .master_status        (master_status),
        .master_read_data     (master_read_data),
        .master_peer_in_reset (master_peer_in_reset),
        .slave_clock          (slave_clock),
        .slave_reset_n        (slave_reset_n),
        .slave_strobe         (slave_strobe),
        .slave_write          (slave_write),
        .slave_address        (slave_address),
        .slave_write_data     (slave_write_data),
        .slave_acknowledge    (slave_acknowledge),
        .slave_error          (slave_error),
        .slave_read_data      (slave_read_data)
    );

    // ========================================================================
    // Target model
    // ========================================================================

    // Memory keeps its contents through resets. Offsets 60 and up answer
    // with an error. Every acknowledged access is logged with its id.
    logic [31:0] memory [64];
    int          wait_cycles = 0;
    int          log_count = 0;
    logic [31:0] log_id       [MAX_LOG];
    logic        log_write    [MAX_LOG];
    logic [5:0]  log_address  [MAX_LOG];
    logic [31:0] log_returned [MAX_LOG];

    assign slave_acknowledge = slave_strobe && wait_cycles == 0;
    assign slave_error       = slave_address >= 6'd60;
    assign slave_read_data   = slave_write ? 32'hDEAD_0000 : memory[slave_address];

    always @(posedge slave_clock) begin
        if (slave_strobe && wait_cycles != 0) begin
            wait_cycles <= wait_cycles - 1;
        end else if (slave_strobe && slave_acknowledge) begin
            log_id[log_count]       <= slave_write_data;
            log_write[log_count]    <= slave_write;
            log_address[log_count]  <= slave_address;
            log_returned[log_count] <= slave_read_data;
            log_count               <= log_count + 1;
            if (slave_write && !slave_error) memory[slave_address] <= slave_write_data;
            wait_cycles <= $urandom_range(0, 3);
        end
    end

    // ========================================================================
    // Issued accesses
    // ========================================================================

    // Outcome: 0 ok, 1 error, 3 timeout, 4 cut by a master reset.
    int          issued = 0;
    logic [31:0] issue_id      [ACCESSES + 64];
    logic        issue_write   [ACCESSES + 64];
    logic [5:0]  issue_address [ACCESSES + 64];
    int          issue_outcome [ACCESSES + 64];
    logic [31:0] issue_read    [ACCESSES + 64];
    int          errors = 0;
    int          outcome_count [5];

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endtask

    // One access, started in the current master cycle. Returns when it is
    // done or cut by a master reset.
    task automatic access(input logic write, input logic [5:0] address);
        int index;
        index = issued;
        issued++;
        issue_id[index]      = 32'hA000_0000 + index;
        issue_write[index]   = write;
        issue_address[index] = address;
        issue_outcome[index] = 4;
        master_valid      <= 1'b1;
        master_write      <= write;
        master_address    <= address;
        master_write_data <= issue_id[index];
        @(posedge master_clock);
        while (!(master_ready && master_reset_n)) begin
            if (!master_reset_n) begin
                master_valid <= 1'b0;
                return;
            end
            @(posedge master_clock);
        end
        master_valid <= 1'b0;
        forever begin
            @(posedge master_clock);
            if (!master_reset_n) begin
                master_valid <= 1'b0;
                return;
            end
            if (master_done) begin
                issue_outcome[index] = master_status;
                issue_read[index]    = master_read_data;
                return;
            end
        end
    endtask

    task automatic random_access;
        logic [5:0] address;
        address = $urandom_range(0, 9) == 0 ? 6'd60 + 6'($urandom_range(0, 3)) :
                                               6'($urandom_range(0, 15));
        access($urandom_range(0, 1), address);
    endtask

    // ========================================================================
    // Reset of one side
    // ========================================================================

    // Edge n is the nth rising edge of a side strictly after the other
    // side's reset is asserted. The side may still raise or take a level at
    // edges 1 to 3 and must be idle from the fifth edge while that reset
    // lasts. A strobe that the target acknowledges counts as a transfer.
    realtime master_reset_time = 0.0;
    realtime slave_reset_time  = 0.0;
    int      slave_edges_after_master_reset = 0;
    int      master_edges_after_slave_reset = 0;

    always @(negedge master_reset_n) begin
        master_reset_time              = $realtime;
        slave_edges_after_master_reset = 0;
    end

    always @(negedge slave_reset_n) begin
        slave_reset_time               = $realtime;
        master_edges_after_slave_reset = 0;
    end

    // Levels are compared at falling edges, after the rising edge that set
    // them. The target access is taken at the rising edge itself.
    logic slave_strobe_before = 1'b0;
    logic acknowledge_before  = 1'b0;
    logic request_before      = 1'b0;

    always @(posedge slave_clock) begin
        if (!master_reset_n && $realtime > master_reset_time) slave_edges_after_master_reset++;
        if (!master_reset_n && slave_reset_n && slave_edges_after_master_reset > 3 &&
            slave_strobe && slave_acknowledge)
            fail($sformatf("target access at edge %0d after the master reset",
                           slave_edges_after_master_reset));
    end

    always @(negedge slave_clock) begin
        if (!master_reset_n && slave_reset_n && slave_edges_after_master_reset > 3) begin
            if (slave_strobe && !slave_strobe_before)
                fail($sformatf("slave took a request at edge %0d after the master reset",
                               slave_edges_after_master_reset));
            if (dut.acknowledge && !acknowledge_before)
                fail($sformatf("slave raised acknowledge at edge %0d after the master reset",
                               slave_edges_after_master_reset));
        end
        if (!master_reset_n && slave_reset_n && slave_edges_after_master_reset >= 5) begin
            if (slave_strobe || dut.acknowledge || dut.slave_state != 0 || slave_write ||
                slave_address != '0 || slave_write_data != '0)
                fail($sformatf("slave side not idle at edge %0d after the master reset",
                               slave_edges_after_master_reset));
        end
        slave_strobe_before = slave_strobe;
        acknowledge_before  = dut.acknowledge;
    end

    always @(posedge master_clock) begin
        if (!slave_reset_n && $realtime > slave_reset_time) master_edges_after_slave_reset++;
        if (!slave_reset_n && master_reset_n && master_edges_after_slave_reset > 3 && dut.drop_request)
            fail($sformatf("master took a response at edge %0d after the slave reset",
                           master_edges_after_slave_reset));
    end

    always @(negedge master_clock) begin
        if (!slave_reset_n && master_reset_n && master_edges_after_slave_reset > 3 &&
            dut.request && !request_before)
            fail($sformatf("master raised request at edge %0d after the slave reset",
                           master_edges_after_slave_reset));
        if (!slave_reset_n && master_reset_n && master_edges_after_slave_reset >= 5 &&
            (dut.request || !master_peer_in_reset))
            fail($sformatf("master side not flushed at edge %0d after the slave reset",
                           master_edges_after_slave_reset));
        request_before = dut.request;
    end

    // ========================================================================
    // Disturbances
    // ========================================================================

    // Each reset is held at least until the fifth edge of the other clock,
    // the shortest domain reset that the crossing allows.
    task automatic pulse_master_reset(input int hold_cycles);
        master_reset_request_n = 1'b0;
        repeat (hold_cycles) @(posedge master_clock);
        while (master_reset_n || slave_edges_after_master_reset < 5) @(posedge master_clock);
        #(master_period * 0.3);
        master_reset_request_n = 1'b1;
    endtask

    task automatic pulse_slave_reset(input int hold_cycles);
        slave_reset_request_n = 1'b0;
        repeat (hold_cycles) @(posedge slave_clock);
        while (slave_reset_n || master_edges_after_slave_reset < 5) @(posedge slave_clock);
        #(slave_period * 0.3);
        slave_reset_request_n = 1'b1;
    endtask

    // ========================================================================
    // Checks
    // ========================================================================

    // The slave log must be the issued accesses in order with some left
    // out. Left out are only timeouts and accesses cut by a reset. Nothing
    // may appear twice or without an issued access.
    task automatic check_log;
        int          position;
        logic [31:0] reference [64];
        for (int i = 0; i < 64; i++) reference[i] = 32'h0;
        position = 0;
        for (int entry = 0; entry < log_count; entry++) begin
            while (position < issued && issue_id[position] != log_id[entry]) begin
                if (issue_outcome[position] == 0 || issue_outcome[position] == 1) begin
                    fail($sformatf("access %0d completed with status %0d but never reached the slave",
                                   position, issue_outcome[position]));
                end
                position++;
            end
            if (position == issued) begin
                fail($sformatf("slave access %0d (id %h) repeated, reordered or invented",
                               entry, log_id[entry]));
                for (int near = entry - 3; near <= entry; near++) begin
                    $display("  slave access %0d: id %h write %0d offset %0d", near,
                             log_id[near], log_write[near], log_address[near]);
                end
                return;
            end
            if (log_write[entry] != issue_write[position] ||
                log_address[entry] != issue_address[position]) begin
                fail($sformatf("slave access %0d does not match access %0d", entry, position));
            end
            if (!log_write[entry] && log_address[entry] < 6'd60 &&
                log_returned[entry] != reference[log_address[entry]]) begin
                fail($sformatf("slave read %0d returned %h, expected %h", entry,
                               log_returned[entry], reference[log_address[entry]]));
            end
            if (issue_outcome[position] == 0 && !issue_write[position] &&
                issue_read[position] != log_returned[entry]) begin
                fail($sformatf("access %0d read %h at the master, slave returned %h",
                               position, issue_read[position], log_returned[entry]));
            end
            if (issue_outcome[position] == 1 && issue_address[position] < 6'd60) begin
                fail($sformatf("access %0d to offset %0d ended with an error",
                               position, issue_address[position]));
            end
            if (issue_outcome[position] == 0 && issue_address[position] >= 6'd60) begin
                fail($sformatf("access %0d to a bad offset ended ok", position));
            end
            if (log_write[entry] && log_address[entry] < 6'd60) begin
                reference[log_address[entry]] = log_id[entry];
            end
            position++;
        end
        while (position < issued) begin
            if (issue_outcome[position] == 0 || issue_outcome[position] == 1) begin
                fail($sformatf("access %0d completed but never reached the slave", position));
            end
            position++;
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        int accesses_done;
        for (int i = 0; i < 64; i++) memory[i] = 32'h0;
        for (int i = 0; i < 5; i++) outcome_count[i] = 0;
        if ($value$plusargs("master_period=%f", master_period)) ;
        if ($value$plusargs("slave_period=%f", slave_period)) ;
        $display("master period %.3f ns, slave period %.3f ns", master_period, slave_period);

        #100;
        master_reset_request_n = 1'b1;
        slave_reset_request_n  = 1'b1;
        repeat (10) @(posedge master_clock);

        // Plain traffic
        repeat (400) random_access;

        // Master reset alone in mid-access, then an access in the first
        // cycle after it ends
        for (int round = 0; round < 60; round++) begin
            fork
                random_access;
                begin
                    repeat ($urandom_range(1, 12)) @(posedge master_clock);
                    pulse_master_reset($urandom_range(1, 4));
                end
            join
            if (!master_reset_n) @(posedge master_reset_n);
            access(1'b1, 6'($urandom_range(0, 15)));
            if (issue_outcome[issued-1] != 0) begin
                fail($sformatf("access in the first cycle after a master reset ended with %0d",
                               issue_outcome[issued-1]));
            end
            repeat (3) random_access;
        end

        // Slave reset alone in mid-access, then an access in the first
        // master cycle after it ends
        for (int round = 0; round < 60; round++) begin
            fork
                random_access;
                begin
                    repeat ($urandom_range(1, 12)) @(posedge master_clock);
                    pulse_slave_reset($urandom_range(1, 4));
                end
            join
            if (!slave_reset_n) @(posedge slave_reset_n);
            @(posedge master_clock);
            access(1'b1, 6'($urandom_range(0, 15)));
            if (issue_outcome[issued-1] != 0) begin
                fail($sformatf("access in the first cycle after a slave reset ended with %0d",
                               issue_outcome[issued-1]));
            end
            repeat (3) random_access;
        end

        // Slave held in reset: accesses end with a timeout
        slave_reset_request_n = 1'b0;
        repeat (5) begin
            random_access;
            if (issue_outcome[issued-1] != 3) fail("access during a slave reset did not time out");
        end
        slave_reset_request_n = 1'b1;
        repeat (5) random_access;

        // Slave clock stopped in mid-access
        for (int round = 0; round < 20; round++) begin
            fork
                random_access;
                begin
                    repeat ($urandom_range(0, 6)) @(posedge slave_clock);
                    slave_clock_run = 1'b0;
                end
            join
            repeat ($urandom_range(0, 80)) @(posedge master_clock);
            slave_clock_run = 1'b1;
            repeat (3) random_access;
        end

        // Random mix of everything
        accesses_done = issued;
        while (issued < ACCESSES) begin
            fork
                random_access;
                begin
                    unique case ($urandom_range(0, 15))
                        0: begin
                            repeat ($urandom_range(0, 20)) @(posedge master_clock);
                            pulse_master_reset($urandom_range(1, 3));
                        end
                        1: begin
                            repeat ($urandom_range(0, 20)) @(posedge master_clock);
                            pulse_slave_reset($urandom_range(1, 3));
                        end
                        default: ;
                    endcase
                end
            join
            while (!master_reset_n) @(posedge master_clock);
        end

        repeat (200) @(posedge master_clock);
        check_log;

        for (int i = 0; i < issued; i++) outcome_count[issue_outcome[i]]++;
        $display("accesses %0d: ok %0d, error %0d, timeout %0d, cut %0d; slave accesses %0d",
                 issued, outcome_count[0], outcome_count[1], outcome_count[3],
                 outcome_count[4], log_count);
        if (outcome_count[0] < issued / 2) fail("fewer than half of the accesses completed");
        if (errors == 0) begin
            $display("PASS tb_register_crossing");
            $finish(0);
        end else begin
            $display("FAIL tb_register_crossing: %0d errors", errors);
            $fatal(1);
        end
    end

    initial begin
        #50_000_000;
        $display("FAIL tb_register_crossing: timeout");
        $fatal(1);
    end

endmodule
