// ============================================================================
// tb_bridge_cut.sv : bridge domain reset in mid-unit
// ============================================================================

`timescale 1ns / 1ps

module tb_bridge_cut;

    localparam int STREAM_LIMIT   = 65536;
    localparam int COMMAND_LIMIT  = 256;
    localparam int RECORD_BYTES   = 144;
    localparam int RESPONSE_BYTES = 16;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic engine_clock   = 1'b0;
    logic hyperram_clock = 1'b0;

    always #5.0   engine_clock   = !engine_clock;
    always #5.015 hyperram_clock = !hyperram_clock;

    wire  [7:0] bridge_data;
    logic       bridge_clock;
    logic       bridge_rxf_n;
    logic       bridge_txe_n;
    logic       bridge_rd_n;
    logic       bridge_wr_n;
    logic       bridge_oe_n;
    logic       bridge_siwu_n;
    logic       bridge_domain_clock;
    logic       bridge_pll_locked;

    logic bridge_reset_request_n = 1'b0;
    logic other_reset_request_n  = 1'b0;
    logic bridge_reset_n;
    logic engine_reset_n;
    logic hyperram_reset_n;

    reset_sync bridge_reset_sync (
        .clock         (bridge_domain_clock),
        .async_reset_n (bridge_reset_request_n && bridge_pll_locked),
        .reset_n       (bridge_reset_n)
    );

    reset_sync engine_reset_sync (
        .clock         (engine_clock),
        .async_reset_n (other_reset_request_n),
        .reset_n       (engine_reset_n)
    );

    reset_sync hyperram_reset_sync (
        .clock         (hyperram_clock),
        .async_reset_n (other_reset_request_n),
        .reset_n       (hyperram_reset_n)
    );

    // ========================================================================
    // Chip and host
    // ========================================================================

    logic fpga_driving;
`ifdef REAL_BRIDGE_IO
    assign fpga_driving = !dut.pads.tristate_cell[0];
`else
    assign fpga_driving = dut.pads.driving;
`endif

    ft232h_model chip (
        .clkout       (bridge_clock),
        .data         (bridge_data),
        .rxf_n        (bridge_rxf_n),
        .txe_n        (bridge_txe_n),
        .rd_n         (bridge_rd_n),
        .wr_n         (bridge_wr_n),
        .oe_n         (bridge_oe_n),
        .siwu_n       (bridge_siwu_n),
        .fpga_driving (fpga_driving)
    );

    // ========================================================================
    // Record source
    // ========================================================================

    logic        stager_valid = 1'b0;
    logic        stager_ready;
    logic [32:0] stager_data = '0;
    logic        stager_peer_in_reset;
    logic        rec_valid;
    logic        rec_ready;
    logic [32:0] rec_data;
    logic        rec_peer_in_reset;

    async_fifo #(
        .WIDTH      (33),
        .DEPTH_LOG2 (9)
    ) record_fifo (
        .write_clock         (hyperram_clock),
        .write_reset_n       (hyperram_reset_n),
        .write_valid         (stager_valid),
        .write_ready         (stager_ready),
        .write_data          (stager_data),
        .write_peer_in_reset (stager_peer_in_reset),
        .read_clock          (bridge_domain_clock),
        .read_reset_n        (bridge_reset_n),
        .read_valid          (rec_valid),
        .read_ready          (rec_ready),
        .read_data           (rec_data),
        .read_peer_in_reset  (rec_peer_in_reset)
    );

    // Word 0 carries the type and the record number, the others a hash of
    // the number and the word index, so the host side needs no copy.
    function automatic logic [31:0] record_word(input int number, input int word);
        if (word == 0) return {number[23:0], number[0] ? 8'h4B : 8'h46};
        return (32'(number) * 32'h9E37_79B1) ^ (32'(word) * 32'h85EB_CA6B) ^ 32'h0101_0101;
    endfunction

    function automatic logic [7:0] record_byte(input int number, input int position);
        logic [31:0] word;
        word = record_word(number, position / 4);
        return word[8 * (position % 4) +: 8];
    endfunction

    bit stager_enable  = 1'b0;
    int records_staged = 0;

    initial begin
        forever begin
            while (!stager_enable || !hyperram_reset_n) @(posedge hyperram_clock);
            for (int word = 0; word < 36; word++) begin
                stager_valid <= 1'b1;
                stager_data  <= {word == 0, record_word(records_staged, word)};
                @(posedge hyperram_clock);
                while (!stager_ready) @(posedge hyperram_clock);
            end
            stager_valid <= 1'b0;
            records_staged++;
        end
    end

    // ========================================================================
    // Device under test
    // ========================================================================

    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0]  core_reset_request;
    logic [3:0]  camera_reset_request;
    logic [3:0]  config_camera_enable;
    logic [8:0]  config_contrast_threshold;
    logic [11:0] config_carry_limit;
    logic [23:0] config_frame_period;
    logic        config_trigger_run;
    logic [3:0]  config_camera_reset;
    logic        frame_sync_strobe;
    logic        frame_sync_write;
    logic [5:0]  frame_sync_address;
    logic [31:0] frame_sync_write_data;
    logic        sensor_strobe;
    logic        sensor_write;
    logic [5:0]  sensor_address;
    logic [31:0] sensor_write_data;
    logic        ring_strobe;
    logic        ring_write;
    logic [5:0]  ring_address;
    logic [31:0] ring_write_data;
    /* verilator lint_on UNUSEDSIGNAL */

    usb_bridge #(
        .GAP_CYCLES        (3000),
        .TIMEOUT_CYCLES    (256),
        .FLUSH_IDLE_CYCLES (32)
    ) dut (
        .variant_mapping           (1'b0),
        .bridge_clock              (bridge_clock),
        .bridge_data               (bridge_data),
        .bridge_rxf_n              (bridge_rxf_n),
        .bridge_txe_n              (bridge_txe_n),
        .bridge_rd_n               (bridge_rd_n),
        .bridge_wr_n               (bridge_wr_n),
        .bridge_oe_n               (bridge_oe_n),
        .bridge_siwu_n             (bridge_siwu_n),
        .bridge_domain_clock       (bridge_domain_clock),
        .bridge_pll_locked         (bridge_pll_locked),
        .bridge_reset_n            (bridge_reset_n),
        .rec_valid                 (rec_valid),
        .rec_ready                 (rec_ready),
        .rec_data                  (rec_data),
        .rec_peer_in_reset         (rec_peer_in_reset),
        .core_reset_request        (core_reset_request),
        .camera_reset_request      (camera_reset_request),
        .camera_locked             (4'b1111),
        .camera_lost               (4'b0000),
        .pll_locked                (2'b11),
        .engine_clock              (engine_clock),
        .engine_reset_n            (engine_reset_n),
        .config_camera_enable      (config_camera_enable),
        .config_contrast_threshold (config_contrast_threshold),
        .config_carry_limit        (config_carry_limit),
        .config_frame_period       (config_frame_period),
        .config_trigger_run        (config_trigger_run),
        .config_camera_reset       (config_camera_reset),
        .frame_sync_strobe         (frame_sync_strobe),
        .frame_sync_write          (frame_sync_write),
        .frame_sync_address        (frame_sync_address),
        .frame_sync_write_data     (frame_sync_write_data),
        .frame_sync_acknowledge    (1'b0),
        .frame_sync_error          (1'b0),
        .frame_sync_read_data      (32'd0),
        .sensor_strobe             (sensor_strobe),
        .sensor_write              (sensor_write),
        .sensor_address            (sensor_address),
        .sensor_write_data         (sensor_write_data),
        .sensor_acknowledge        (1'b0),
        .sensor_error              (1'b0),
        .sensor_read_data          (32'd0),
        .hyperram_clock            (hyperram_clock),
        .hyperram_reset_n          (hyperram_reset_n),
        .ring_strobe               (ring_strobe),
        .ring_write                (ring_write),
        .ring_address              (ring_address),
        .ring_write_data           (ring_write_data),
        .ring_acknowledge          (1'b0),
        .ring_error                (1'b0),
        .ring_read_data            (32'd0)
    );

    // ========================================================================
    // Bytes taken at the pins
    // ========================================================================

    // The same edge condition as the chip model. The unit framing follows
    // the first byte, as the host frames the stream.
    logic [7:0] taken [STREAM_LIMIT];
    int         taken_count = 0;
    int         unit_start  = 0;
    int         unit_length = 0;
    int         unit_taken  = 0;

    always @(posedge bridge_clock) begin
        if (!bridge_wr_n && !bridge_txe_n) begin
            if (unit_taken == unit_length) begin
                unit_start  = taken_count;
                unit_length = bridge_data == 8'h52 ? RESPONSE_BYTES : RECORD_BYTES;
                unit_taken  = 0;
            end
            taken[taken_count % STREAM_LIMIT] = bridge_data;
            taken_count++;
            unit_taken++;
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
        if (errors > 10) begin
            $display("FAIL tb_bridge_cut: too many errors");
            $fatal(1);
        end
    endtask

    // The unit state at the pins must hold still while the domain is reset
    logic [7:0] held_position;
    logic       held_response;

    always @(negedge bridge_reset_n) begin
        held_position = dut.stream.taken_position;
        held_response = dut.stream.taken_response;
    end

    always @(posedge bridge_domain_clock or negedge bridge_domain_clock) begin
        if (!bridge_reset_n && (dut.stream.taken_position !== held_position ||
                                dut.stream.taken_response !== held_response)) begin
            fail($sformatf("unit state moved in reset: position %0d, was %0d",
                           dut.stream.taken_position, held_position));
        end
    end

    // ========================================================================
    // Commands
    // ========================================================================

    // Expected responses in order. A negative value means the data must
    // equal the whole records seen since the last bridge reset.
    logic [7:0]  expect_tag     [COMMAND_LIMIT];
    logic [15:0] expect_address [COMMAND_LIMIT];
    longint      expect_data    [COMMAND_LIMIT];
    int          expect_head = 0;
    int          expect_tail = 0;
    int          tag_next    = 1;

    localparam longint RECORDS_SEEN = -1;

    task automatic read_register(input logic [15:0] address, input longint value);
        logic [63:0] command;
        command = {32'd0, address, 8'(tag_next), 8'h01};
        expect_tag[expect_tail % COMMAND_LIMIT]     = 8'(tag_next);
        expect_address[expect_tail % COMMAND_LIMIT] = address;
        expect_data[expect_tail % COMMAND_LIMIT]    = value;
        expect_tail++;
        tag_next++;
        for (int index = 0; index < 8; index++) chip.host_send(command[8*index +: 8]);
    endtask

    task automatic wait_idle;
        int count;
        count = -1;
        while (count != taken_count || expect_head != expect_tail) begin
            count = taken_count;
            repeat (400) @(posedge bridge_clock);
            if (expect_head != expect_tail) check_stream;
        end
    endtask

    // ========================================================================
    // Stream checker
    // ========================================================================

    // Every unit after the zero completion must be whole: a record with the
    // bytes of its number, or the next expected response.
    int parse_index  = 0;
    int next_record  = 0;
    int records_seen = 0;
    int responses    = 0;

    task automatic check_record(input int start);
        int number;
        number = {taken[(start + 3) % STREAM_LIMIT], taken[(start + 2) % STREAM_LIMIT],
                  taken[(start + 1) % STREAM_LIMIT]};
        if (number < next_record || number >= records_staged + 1) begin
            fail($sformatf("stream byte %0d: record %0d out of order (next %0d)", start, number,
                           next_record));
        end
        for (int position = 0; position < RECORD_BYTES; position++) begin
            if (taken[(start + position) % STREAM_LIMIT] != record_byte(number, position)) begin
                fail($sformatf("stream byte %0d: record %0d byte %0d is %h, expected %h",
                               start + position, number, position,
                               taken[(start + position) % STREAM_LIMIT],
                               record_byte(number, position)));
                break;
            end
        end
        next_record = number + 1;
        records_seen++;
    endtask

    task automatic check_response(input int start);
        logic [7:0]  tag;
        logic [15:0] address;
        logic [31:0] data;
        logic [7:0]  status;
        longint      wanted;

        tag     = taken[(start + 1) % STREAM_LIMIT];
        address = {taken[(start + 3) % STREAM_LIMIT], taken[(start + 2) % STREAM_LIMIT]};
        for (int index = 0; index < 4; index++) data[8*index +: 8] = taken[(start + 4 + index) % STREAM_LIMIT];
        status  = taken[(start + 8) % STREAM_LIMIT];
        for (int position = 9; position < RESPONSE_BYTES; position++) begin
            if (taken[(start + position) % STREAM_LIMIT] != 8'h00) fail("response padding not zero");
        end
        if (expect_head == expect_tail) begin
            fail($sformatf("stream byte %0d: unexpected response tag %h", start, tag));
            return;
        end
        wanted = expect_data[expect_head % COMMAND_LIMIT];
        if (wanted == RECORDS_SEEN) wanted = records_seen;
        if (tag != expect_tag[expect_head % COMMAND_LIMIT] ||
            address != expect_address[expect_head % COMMAND_LIMIT] ||
            status != 8'd0 || longint'(data) != wanted) begin
            fail($sformatf({"stream byte %0d: response tag %h address %h data %0d status %0d, ",
                            "expected tag %h address %h data %0d"},
                           start, tag, address, data, status, expect_tag[expect_head % COMMAND_LIMIT],
                           expect_address[expect_head % COMMAND_LIMIT], wanted));
        end
        expect_head++;
        responses++;
    endtask

    task automatic check_stream;
        while (parse_index < taken_count) begin
            logic [7:0] first;
            int         length;
            first = taken[parse_index % STREAM_LIMIT];
            if (first == 8'h52) begin
                length = RESPONSE_BYTES;
            end else if (first == 8'h4B || first == 8'h46) begin
                length = RECORD_BYTES;
            end else begin
                fail($sformatf("stream byte %0d is %h, not the start of a record or response",
                               parse_index, first));
                parse_index = taken_count;
                return;
            end
            if (parse_index + length > taken_count) return;
            if (length == RECORD_BYTES) check_record(parse_index);
            else check_response(parse_index);
            parse_index += length;
        end
    endtask

    // ========================================================================
    // Cuts
    // ========================================================================

    // The reset is asserted 1 ns after the edge at which the chip took the
    // chosen byte, so the byte on the pins then is never taken.
    int cuts = 0;

    task automatic pulse_bridge_reset(input bit command_in_reset);
        bridge_reset_request_n = 1'b0;
        #($urandom_range(100, 600));
        if (command_in_reset) read_register(16'h0000, 32'h4B50_4131);
        #($urandom_range(100, 600));
        bridge_reset_request_n = 1'b1;
        @(posedge bridge_reset_n);
        records_seen = 0;
    endtask

    // Cuts the unit of the given length once the chip has taken count bytes
    // of it, or a whole unit and nothing of the next when count is 0.
    task automatic cut(input string name, input int length, input int count,
                       input bit again, input int again_count);
        int start;
        int cut_at;
        int begin_count;
        int expected_cut;

        cuts++;
        $display("case %0d: %s", cuts, name);
        check_stream;

        if (length == RESPONSE_BYTES) begin
            stager_enable = 1'b0;
            wait_idle;
            read_register(16'h0028, 0);
        end else begin
            stager_enable = 1'b1;
            repeat (200) @(posedge bridge_clock);
        end
        begin_count = taken_count;

        // Find the edge
        forever begin
            @(posedge bridge_clock);
            #1;
            if (unit_start >= begin_count && unit_length == length &&
                unit_taken == (count == 0 ? length : count)) break;
        end
        start  = unit_start;
        cut_at = taken_count;
        check_stream;
        if (parse_index != (count == 0 ? cut_at : start)) begin
            fail($sformatf("checker at stream byte %0d, cut unit at %0d", parse_index, start));
        end
        if (count >= 4 && length == RECORD_BYTES) begin
            int number;
            number = {taken[(start + 3) % STREAM_LIMIT], taken[(start + 2) % STREAM_LIMIT],
                      taken[(start + 1) % STREAM_LIMIT]};
            for (int position = 0; position < count; position++) begin
                if (taken[(start + position) % STREAM_LIMIT] != record_byte(number, position)) begin
                    fail($sformatf("cut record %0d byte %0d is wrong", number, position));
                end
            end
        end
        pulse_bridge_reset(!again);

        // A second reset while the zeros are going out
        if (again) begin
            forever begin
                @(posedge bridge_clock);
                #1;
                if (unit_start == start && unit_taken == again_count) break;
                if (taken_count > start + length) begin
                    fail("second cut point passed");
                    break;
                end
            end
            cut_at = taken_count;
            pulse_bridge_reset(1'b1);
        end

        // The bytes before the cut are already checked, the rest must be
        // zeros, and the stream must go on with whole units.
        if (count != 0) begin
            parse_index = start + length;
            if (length == RESPONSE_BYTES) expect_head++;
        end
        repeat (1500) @(posedge bridge_clock);
        stager_enable = 1'b0;
        wait_idle;
        for (int index = cut_at; index < start + length && count != 0; index++) begin
            if (taken[index % STREAM_LIMIT] != 8'h00) begin
                fail($sformatf("stream byte %0d (unit byte %0d) is %h after the cut, expected 0",
                               index, index - start, taken[index % STREAM_LIMIT]));
                break;
            end
        end

        expected_cut = count != 0 && length == RECORD_BYTES ? 1 : 0;
        read_register(16'h0034, expected_cut);
        read_register(16'h0030, RECORDS_SEEN);
        wait_idle;
        check_stream;
        $display("  cut at stream byte %0d, unit at %0d, %0d records and %0d responses so far",
                 cut_at, start, records_seen, responses);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        chip.rate_per_mille       = 1000;
        chip.txe_glitch_per_mille = 0;

        #200;
        other_reset_request_n  = 1'b1;
        bridge_reset_request_n = 1'b1;
        @(posedge bridge_reset_n);
        repeat (20) @(posedge bridge_clock);
        read_register(16'h0000, 32'h4B50_4131);
        wait_idle;

        cut("record cut after byte 1",           RECORD_BYTES,   1,   1'b0, 0);
        cut("record cut after byte 4",           RECORD_BYTES,   4,   1'b0, 0);
        cut("record cut after byte 5",           RECORD_BYTES,   5,   1'b0, 0);
        cut("record cut after byte 143",         RECORD_BYTES,   143, 1'b0, 0);
        cut("record cut after byte 72",          RECORD_BYTES,   72,  1'b0, 0);
        cut("record cut twice, at 5 and 40",     RECORD_BYTES,   5,   1'b1, 40);
        cut("response cut after byte 1",         RESPONSE_BYTES, 1,   1'b0, 0);
        cut("response cut after byte 6",         RESPONSE_BYTES, 6,   1'b0, 0);
        cut("response cut after byte 15",        RESPONSE_BYTES, 15,  1'b0, 0);
        cut("reset after a whole record",        RECORD_BYTES,   0,   1'b0, 0);
        cut("reset after a whole response",      RESPONSE_BYTES, 0,   1'b0, 0);

        errors += chip.errors;
        if (parse_index != taken_count) fail("stream ends inside a unit");
        $display("%0d cuts, %0d bytes taken, %0d responses, %0t ps", cuts, taken_count, responses, $time);
        if (errors == 0) begin
            $display("PASS tb_bridge_cut");
            $finish(0);
        end else begin
            $display("FAIL tb_bridge_cut: %0d errors", errors);
            $fatal(1);
        end
    end

    initial begin
        #5_000_000;
        $display("FAIL tb_bridge_cut: timeout");
        $fatal(1);
    end

endmodule
