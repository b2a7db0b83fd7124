// ============================================================================
// tb_hyperram.sv : controller and PHY against the device model
// ============================================================================

`timescale 1ns / 1ps

module tb_hyperram #(
    parameter int  FIRST_READ_EDGE = 0,
    parameter real T_CKD_MIN       = 1.0,
    parameter real T_CKD_MAX       = 3.5,
    parameter real CAPTURE_OFFSET  = 0.0,
    parameter int  RETRAIN_CYCLES  = 20_000,
    parameter int  OPERATIONS      = 400
);

    localparam int  SLOTS     = 58_254;
    localparam real STEP_NS   = 10.0 / 48.0;

    // ========================================================================
    // Clocks
    // ========================================================================

    logic clock;
    logic ck_clock;
    logic capture_clock;
    logic [1:0] phase_select;
    logic       phase_direction;
    logic       phase_step;
    logic       phase_load;
    int         capture_steps;

    initial begin
        clock = 1'b0;
        forever #5.0 clock = !clock;
    end

    initial begin
        ck_clock = 1'b0;
        #2.5;
        forever #5.0 ck_clock = !ck_clock;
    end

    // PHASESEL 01 is CLKOS2. One step is an eighth of the 600 MHz VCO
    // period, later for PHASEDIR 0, taken on the falling edge of PHASESTEP.
    initial capture_steps = 0;

    always @(negedge phase_step) begin
        if (phase_select == 2'b01) capture_steps += phase_direction ? -1 : 1;
    end

    initial begin
        longint half;
        realtime target;
        capture_clock = 1'b0;
        half = 1;
        forever begin
            target = half * 5.0 + CAPTURE_OFFSET + capture_steps * STEP_NS;
            if (target > $realtime) #(target - $realtime);
            capture_clock = !capture_clock;
            half++;
        end
    end

    // ========================================================================
    // Device under test
    // ========================================================================

    logic        reset_n;
    logic        request_valid;
    logic        request_ready;
    logic        request_write;
    logic [15:0] request_slot;
    logic        write_next;
    logic [31:0] write_data;
    logic        read_valid;
    logic [31:0] read_data;
    logic        burst_done;
    logic        memory_ready;
    logic [5:0]  capture_phase;
    logic [5:0]  capture_window;
    logic [6:0]  read_delay;
    logic [7:0]  training_failures;
    logic        device_reset_n;
    logic        select;
    logic        clock_enable;
    logic        dq_drive;
    logic [15:0] dq_out;
    logic        rwds_drive;
    logic [1:0]  rwds_out;
    logic [15:0] dq_in;

    wire  [7:0]  hyperram_dq;
    wire         hyperram_rwds;
    logic        hyperram_ck_p;
    logic        hyperram_ck_n;
    logic        hyperram_cs_n;
    logic        hyperram_reset_n;

    hyperram_controller #(
        .RETRAIN_CYCLES (RETRAIN_CYCLES)
    ) controller (
        .clock             (clock),
        .reset_n           (reset_n),
        .request_valid     (request_valid),
        .request_ready     (request_ready),
        .request_write     (request_write),
        .request_slot      (request_slot),
        .write_next        (write_next),
        .write_data        (write_data),
        .read_valid        (read_valid),
        .read_data         (read_data),
        .burst_done        (burst_done),
        .memory_ready      (memory_ready),
        .capture_phase     (capture_phase),
        .capture_window    (capture_window),
        .read_delay        (read_delay),
        .training_failures (training_failures),
        .phase_select      (phase_select),
        .phase_direction   (phase_direction),
        .phase_step        (phase_step),
        .phase_load        (phase_load),
        .device_reset_n    (device_reset_n),
        .select            (select),
        .clock_enable      (clock_enable),
        .dq_drive          (dq_drive),
        .dq_out            (dq_out),
        .rwds_drive        (rwds_drive),
        .rwds_out          (rwds_out),
        .dq_in             (dq_in)
    );

    hyperram_phy phy (
        .clock            (clock),
        .ck_clock         (ck_clock),
        .capture_clock    (capture_clock),
        .reset_n          (reset_n),
        .hyperram_dq      (hyperram_dq),
        .hyperram_rwds    (hyperram_rwds),
        .hyperram_ck_p    (hyperram_ck_p),
        .hyperram_ck_n    (hyperram_ck_n),
        .hyperram_cs_n    (hyperram_cs_n),
        .hyperram_reset_n (hyperram_reset_n),
        .device_reset_n   (device_reset_n),
        .select           (select),
        .clock_enable     (clock_enable),
        .dq_drive         (dq_drive),
        .dq_out           (dq_out),
        .rwds_drive       (rwds_drive),
        .rwds_out         (rwds_out),
        .dq_in            (dq_in)
    );

    hyperram_model #(
        .T_CKD_MIN       (T_CKD_MIN),
        .T_CKD_MAX       (T_CKD_MAX),
        .FIRST_READ_EDGE (FIRST_READ_EDGE)
    ) memory (
        .ck_p    (hyperram_ck_p),
        .ck_n    (hyperram_ck_n),
        .cs_n    (hyperram_cs_n),
        .reset_n (hyperram_reset_n),
        .rwds    (hyperram_rwds),
        .dq      (hyperram_dq)
    );

    // Board pull-downs on the bus
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : bus_pull
        pulldown (hyperram_dq[bit_index]);
    end
    pulldown (hyperram_rwds);

    // ========================================================================
    // Checks
    // ========================================================================

    int failures;

    function automatic void fail(string message);
        failures++;
        if (failures <= 20) $display("FAIL %0.1f ns: %s", $realtime, message);
    endfunction

    // Expected slot contents
    logic [31:0] expected [SLOTS * 36];
    bit          known [SLOTS];
    logic [31:0] write_words [36];
    logic [31:0] read_words [36];
    int          write_index;
    int          read_index;
    int          bursts_done;

    // write_data follows write_next one cycle later, as a block RAM would
    always @(posedge clock) begin
        if (write_next) begin
            write_index <= write_index + 1;
            write_data  <= write_words[(write_index + 1) % 36];
        end
    end

    always @(posedge clock) begin
        if (read_valid) begin
            if (read_index < 36) read_words[read_index] = read_data;
            read_index++;
        end
        if (burst_done) bursts_done++;
    end

    always @(posedge clock) begin
        if (request_ready && !memory_ready) fail("request ready before training ended");
    end

    int phase_steps;
    int retrain_steps;
    initial begin
        phase_steps   = 0;
        retrain_steps = 0;
    end
    always @(posedge phase_step) begin
        phase_steps++;
        if (memory_ready) retrain_steps++;
    end

    // Chip select never stays low beyond the assumed 4 us
    realtime select_fall;
    always @(negedge hyperram_cs_n) select_fall = $realtime;
    always @(posedge hyperram_cs_n) begin
        if ($realtime - select_fall > 4000.0) fail("CS# low beyond 4 us");
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    task automatic burst(logic write, int slot);
        int waited;
        if (write) begin
            for (int i = 0; i < 36; i++) write_words[i] = $urandom;
            write_index = 0;
            write_data  = write_words[0];
        end
        read_index = 0;
        request_valid <= 1'b1;
        request_write <= write;
        request_slot  <= 16'(slot);
        @(posedge clock);
        waited = 0;
        while (!request_ready) begin
            @(posedge clock);
            waited++;
            if (waited > 100_000) begin
                fail("request never accepted");
                return;
            end
        end
        request_valid <= 1'b0;

        // Completion
        waited = 0;
        while (!burst_done) begin
            @(posedge clock);
            waited++;
            if (waited > 500) begin
                fail($sformatf("burst to slot %0d never completed", slot));
                return;
            end
        end
        @(posedge clock);

        if (write) begin
            if (write_index != 36) fail($sformatf("write took %0d words", write_index));
            for (int i = 0; i < 36; i++) expected[slot * 36 + i] = write_words[i];
            known[slot] = 1'b1;
        end else begin
            if (read_index != 36) fail($sformatf("read returned %0d words", read_index));
            if (!known[slot]) fail($sformatf("read of unwritten slot %0d", slot));
            for (int i = 0; i < 36; i++) begin
                if (read_words[i] !== expected[slot * 36 + i]) begin
                    fail($sformatf("slot %0d word %0d read %08h, expected %08h",
                                   slot, i, read_words[i], expected[slot * 36 + i]));
                end
            end
        end
    endtask

    // Both slots are written before either is read, so a burst that lands
    // one word late shows as the first slot losing its last word.
    task automatic neighbours(int first);
        burst(1'b1, first);
        burst(1'b1, first + 1);
        burst(1'b0, first);
        burst(1'b0, first + 1);
    endtask

    int written [$];

    task automatic traffic(int operations);
        int slot;
        int choice;
        for (int n = 0; n < operations; n++) begin
            choice = $urandom_range(7, 0);
            if (written.size() == 0 || choice < 4) begin
                unique case (choice % 4)
                    0:       slot = 0;
                    1:       slot = SLOTS - 1;
                    default: slot = $urandom_range(SLOTS - 1, 0);
                endcase
                burst(1'b1, slot);
                written.push_back(slot);
            end else begin
                burst(1'b0, written[$urandom_range(written.size() - 1, 0)]);
            end
            repeat ($urandom_range(3, 0)) @(posedge clock);
        end
    endtask

    initial begin
        realtime reset_time;
        failures      = 0;
        bursts_done   = 0;
        write_index   = 0;
        read_index    = 0;
        reset_n       = 1'b0;
        request_valid = 1'b0;
        request_write = 1'b0;
        request_slot  = '0;
        write_data    = '0;

        repeat (10) @(posedge clock);
        reset_n <= 1'b1;

        // An access waits from the first cycle after the reset
        @(posedge clock);
        burst(1'b1, 7);
        $display("trained at %0.1f us: phase %0d, window %0d steps, read delay %0d half cycles, %0d failures",
                 $realtime / 1000.0, capture_phase, capture_window, read_delay, training_failures);
        if (memory.config0 !== 16'h8F1F) fail($sformatf("CR0 is %04h", memory.config0));
        burst(1'b0, 7);

        // Adjacent slots, in the ring and at its top
        neighbours(20);
        neighbours(SLOTS - 2);

        traffic(OPERATIONS);

        // Reset in the middle of a burst, then the same traffic again
        fork
            burst(1'b1, 100);
            begin
                repeat ($urandom_range(80, 10)) @(posedge clock);
                reset_n <= 1'b0;
            end
        join_any
        disable fork;
        request_valid <= 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) known[slot] = 1'b0;
        written.delete();
        repeat (5) @(posedge clock);
        if (hyperram_reset_n !== 1'b0) fail("device reset not asserted by the domain reset");
        reset_n <= 1'b1;
        reset_time = $realtime;
        @(posedge clock);
        burst(1'b1, 9);
        $display("retrained %0.1f us after the reset: phase %0d, window %0d, delay %0d",
                 ($realtime - reset_time) / 1000.0, capture_phase, capture_window, read_delay);
        burst(1'b0, 9);
        traffic(OPERATIONS / 2);

        repeat (20) @(posedge clock);
        $display("model errors %0d, training failures %0d, user bursts %0d, phase steps %0d (%0d while running)",
                 memory.errors, training_failures, bursts_done, phase_steps, retrain_steps);
        if (retrain_steps < 48) fail("training never repeated during traffic");
        if (memory.errors != 0) fail("device model reported protocol errors");
        if (failures == 0) begin
            $display("PASS tb_hyperram");
            $finish;
        end else begin
            $display("FAIL tb_hyperram: %0d failures", failures);
            $fatal(1);
        end
    end

    initial begin
        #20_000_000;
        $display("FAIL tb_hyperram: time limit");
        $fatal(1);
    end

endmodule
