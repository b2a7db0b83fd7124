// ============================================================================
// async_fifo_tb.sv : async_fifo traffic, resets and first-cycle access
// ============================================================================

`timescale 1ns / 1ps

module async_fifo_tb #(
    parameter int WIDTH      = 16,
    parameter int DEPTH_LOG2 = 4
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic  write_clock = 1'b0;
    logic  read_clock  = 1'b0;
    logic  write_reset_n = 1'b0;
    logic  read_reset_n  = 1'b0;
    real   write_half = 5.2;
    real   read_half  = 5.0;

    always #(write_half) write_clock = !write_clock;
    bit    read_clock_running = 1'b1;

    always #(read_half) read_clock = read_clock_running ? !read_clock : 1'b0;

    // ========================================================================
    // Device under test
    // ========================================================================

    logic             write_valid;
    logic             write_ready;
    logic [WIDTH-1:0] write_data;
    logic             write_peer_in_reset;
    logic [DEPTH_LOG2:0] write_free;
    logic             read_valid;
    logic             read_ready;
    logic [WIDTH-1:0] read_data;
    logic             read_peer_in_reset;

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

    // ========================================================================
    // Reference queue
    // ========================================================================

    // A read reset empties the queue at once. After a write reset the read
    // side may still take queued words at its first three edges, and the
    // queue is emptied after the third, so a word written before a reset and
    // read after its window is reported as stale.
    logic [WIDTH-1:0] expected [$];
    int               errors        = 0;
    int               written       = 0;
    int               read_count    = 0;
    int               flushes       = 0;
    int               first_writes  = 0;
    int               first_reads   = 0;
    int               window_writes = 0;
    int               window_reads  = 0;
    logic [WIDTH-1:0] next_data     = '0;

    task automatic fail(input string message);
        errors++;
        if (errors < 20) $display("ERROR %0t: %s", $time, message);
    endtask

    // After every reset the writer holds write_valid and the reader holds
    // read_ready high, so the first cycle of each is always an access.
    bit write_awaiting = 1'b1;
    bit read_awaiting  = 1'b1;

    // ========================================================================
    // Edges after the other side's reset
    // ========================================================================

    // Edge n is the nth rising edge strictly after the assertion. An edge at
    // the same instant is not counted, because the design may see the reset
    // either before or after it.
    realtime write_reset_time = 0.0;
    realtime read_reset_time  = 0.0;
    int      read_edges_after_write_reset = 0;
    int      write_edges_after_read_reset = 0;

    always @(negedge write_reset_n) begin
        write_reset_time             = $realtime;
        read_edges_after_write_reset = 0;
        flushes++;
        write_awaiting = 1'b1;
    end

    always @(negedge read_reset_n) begin
        read_reset_time              = $realtime;
        write_edges_after_read_reset = 0;
        expected.delete();
        flushes++;
        read_awaiting = 1'b1;
    end

    // ========================================================================
    // Writer
    // ========================================================================

    int  write_rate     = 80;
    bit  write_ready_q  = 1'b0;

    always @(posedge write_clock) begin
        if (!read_reset_n && $realtime > read_reset_time) write_edges_after_read_reset++;
        if (write_ready && !read_reset_n && write_edges_after_read_reset > 3)
            fail($sformatf("write_ready at edge %0d after the read reset", write_edges_after_read_reset));

        // Words taken while the read reset is asserted are flushed
        if (write_valid && write_ready) begin
            if (!write_reset_n) fail("write accepted during reset");
            if (read_reset_n) begin
                expected.push_back(write_data);
            end else begin
                window_writes++;
            end
            written++;
            if (write_awaiting && read_reset_n) begin
                if (write_ready_q) fail("first write after reset not in the first ready cycle");
                first_writes++;
                write_awaiting = 1'b0;
            end
            next_data = next_data + 1'b1;
        end

        if (!read_reset_n && write_edges_after_read_reset == 3) write_awaiting = 1'b1;
        write_ready_q <= write_ready;
        #0.1;
        write_valid <= write_awaiting || ($urandom_range(99) < write_rate);
        write_data  <= next_data;
    end

    // ========================================================================
    // Reader
    // ========================================================================

    int  read_rate     = 80;
    bit  read_valid_q  = 1'b0;

    always @(posedge read_clock) begin
        if (!write_reset_n && $realtime > write_reset_time) read_edges_after_write_reset++;
        if (read_valid && !write_reset_n && read_edges_after_write_reset > 3)
            fail($sformatf("read_valid at edge %0d after the write reset", read_edges_after_write_reset));

        // Words read while the write reset is asserted were written before it
        if (read_valid && read_ready) begin
            if (!read_reset_n) fail("read accepted during reset");
            if (!write_reset_n) window_reads++;
            if (expected.size() == 0) begin
                fail($sformatf("unexpected word %h", read_data));
            end else begin
                if (read_data !== expected[0])
                    fail($sformatf("read %h, expected %h", read_data, expected[0]));
                void'(expected.pop_front());
            end
            read_count++;
            if (read_awaiting && write_reset_n) begin
                if (read_valid_q) fail("first read after reset not in the first valid cycle");
                first_reads++;
                read_awaiting = 1'b0;
            end
        end

        // End of the read window: the rest of the queue is flushed
        if (!write_reset_n && read_edges_after_write_reset == 3) begin
            expected.delete();
            read_awaiting = 1'b1;
        end
        read_valid_q <= read_valid;
        #0.1;
        read_ready <= read_awaiting || ($urandom_range(99) < read_rate);
    end

    // ========================================================================
    // Refusal during reset
    // ========================================================================

    // write_free may lag but must never promise more room than there is.
    // Up to two words sit in the read-side output stages, outside the RAM.
    // It is sampled between edges, after the queue has taken every write.
    always @(negedge write_clock) begin
        if (write_free > (1 << DEPTH_LOG2) - expected.size() + 2)
            fail($sformatf("write_free %0d with %0d words queued", write_free, expected.size()));
    end

    // Own reset refuses at once. From the fifth edge after the other side's
    // reset the side must be cleared and stay so while that reset lasts.
    always @(posedge write_clock) begin
        if (write_ready && !write_reset_n) fail("write_ready during reset");
    end

    always @(posedge read_clock) begin
        if (read_valid && !read_reset_n) fail("read_valid during reset");
    end

    always @(negedge write_clock) begin
        if (!read_reset_n && write_edges_after_read_reset >= 5) begin
            if (write_ready) fail("write_ready after the read reset window");
            if (!write_peer_in_reset) fail("write_peer_in_reset low");
            if (write_free != 0) fail($sformatf("write_free %0d after the read reset window", write_free));
            if (dut.write_binary != 0 || dut.write_gray != 0)
                fail($sformatf("write pointer %0d not cleared at edge %0d after the read reset",
                               dut.write_binary, write_edges_after_read_reset));
        end
    end

    always @(negedge read_clock) begin
        if (!write_reset_n && read_edges_after_write_reset >= 5) begin
            if (read_valid) fail("read_valid after the write reset window");
            if (!read_peer_in_reset) fail("read_peer_in_reset low");
            if (dut.read_binary != 0 || dut.read_gray != 0 || dut.stored || dut.output_valid)
                fail($sformatf("read side not cleared at edge %0d after the write reset",
                               read_edges_after_write_reset));
        end
    end

    // ========================================================================
    // Synchronized pointers
    // ========================================================================

    // While a side may transfer, the other side's pointer that it uses must
    // be one that the pointer really held, so it is never more than the
    // depth ahead of this side's own pointer. A torn value breaks this.
    localparam int POINTER_RANGE = 2 << DEPTH_LOG2;

    function automatic int gray_to_binary(input logic [DEPTH_LOG2:0] gray);
        logic [DEPTH_LOG2:0] binary;
        for (int i = 0; i <= DEPTH_LOG2; i++) binary[i] = ^(gray >> i);
        return int'(binary);
    endfunction

    always @(negedge write_clock) begin
        int held;
        held = (int'(dut.write_binary) - gray_to_binary(dut.read_gray_synced) + POINTER_RANGE) % POINTER_RANGE;
        if (dut.write_running && held > (1 << DEPTH_LOG2))
            fail($sformatf("write side holds %0d words by its read pointer", held));
    end

    always @(negedge read_clock) begin
        int held;
        held = (gray_to_binary(dut.write_gray_synced) - int'(dut.read_binary) + POINTER_RANGE) % POINTER_RANGE;
        if (dut.read_running && held > (1 << DEPTH_LOG2))
            fail($sformatf("read side sees %0d words by its write pointer", held));
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    // Resets are asserted at arbitrary times and released just after an edge
    // of their own clock, as a reset_sync would release them. Each is held
    // at least until the fifth edge of the other clock, the shortest domain
    // reset that the crossing allows.
    task automatic reset_write(input int cycles);
        int held;
        #($urandom_range(9000) / 1000.0);
        write_reset_n = 1'b0;
        held = 0;
        do begin
            @(posedge write_clock);
            held++;
        end while (held < cycles || read_edges_after_write_reset < 5);
        #0.3 write_reset_n = 1'b1;
    endtask

    task automatic reset_read(input int cycles);
        int held;
        #($urandom_range(9000) / 1000.0);
        read_reset_n = 1'b0;
        held = 0;
        do begin
            @(posedge read_clock);
            held++;
        end while (held < cycles || write_edges_after_read_reset < 5);
        #0.3 read_reset_n = 1'b1;
    endtask

    task automatic run(input int cycles);
        repeat (cycles) @(posedge read_clock);
    endtask

    int  last_read;

    initial begin
        write_valid = 1'b0;
        read_ready  = 1'b0;
        write_data  = '0;
        #23 write_reset_n = 1'b1;
        #7  read_reset_n  = 1'b1;

        for (int round = 0; round < 400; round++) begin
            write_rate = $urandom_range(100, 20);
            read_rate  = $urandom_range(100, 20);
            read_half  = 4.0 + $urandom_range(3000) / 1000.0;
            run($urandom_range(400, 50));
            case (round % 4)
                0: reset_write($urandom_range(5, 1));
                1: reset_read($urandom_range(5, 1));
                2: fork
                       reset_write($urandom_range(8, 1));
                       reset_read($urandom_range(8, 1));
                   join
                default: ;
            endcase
        end

        // Full-rate traffic across a release
        write_rate = 100;
        read_rate  = 100;
        reset_read(3);
        run(200);
        reset_write(3);
        run(200);

        // Read reset pulsed while the read clock is stopped. The read side
        // never completes its release, so the write side must stay refused.
        write_rate = 100;
        run(100);
        read_clock_running = 1'b0;
        #50 read_reset_n = 1'b0;
        #20 read_reset_n = 1'b1;
        repeat (100) begin
            @(posedge write_clock);
            if (write_ready) fail("write_ready with the read side stalled in reset");
        end
        read_clock_running = 1'b1;
        run(200);

        // Drain
        write_rate = 0;
        read_rate  = 100;
        run(100);
        if (expected.size() != 0) fail($sformatf("%0d words never delivered", expected.size()));
        if (write_free != (1 << DEPTH_LOG2)) fail($sformatf("write_free %0d when empty", write_free));

        // Liveness after the last reset
        last_read = read_count;
        write_rate = 50;
        run(500);
        if (read_count == last_read) fail("no traffic after the last reset");

        if (first_writes < 250) fail($sformatf("only %0d first-cycle writes", first_writes));
        if (first_reads < 250) fail($sformatf("only %0d first-cycle reads", first_reads));

        $display("async_fifo_tb: %0d written, %0d read, %0d resets, %0d first-cycle writes, %0d first-cycle reads, %0d errors",
                 written, read_count, flushes, first_writes, first_reads, errors);
        $display("async_fifo_tb: %0d writes flushed and %0d reads taken inside reset windows",
                 window_writes, window_reads);
        if (errors != 0) begin
            $display("FAIL");
            $fatal(1);
        end
        $display("PASS");
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL: timeout");
        $fatal(1);
    end

endmodule
