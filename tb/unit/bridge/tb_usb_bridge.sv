// ============================================================================
// tb_usb_bridge.sv : bridge, packetizer and register bus against a chip model
// ============================================================================

`timescale 1ns / 1ps

module tb_usb_bridge;

    parameter int VARIANT = 0;

    localparam int GAP          = 3000;
    localparam int TIMEOUT      = 256;
    localparam int FLUSH        = 32;
    localparam int MAX_RECORDS  = 8192;
    localparam int MAX_COMMANDS = 8192;
    localparam int MAX_WRITES   = 4096;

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

    logic bridge_reset_request_n   = 1'b0;
    logic engine_reset_request_n   = 1'b0;
    logic hyperram_reset_request_n = 1'b0;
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
        .async_reset_n (engine_reset_request_n),
        .reset_n       (engine_reset_n)
    );

    reset_sync hyperram_reset_sync (
        .clock         (hyperram_clock),
        .async_reset_n (hyperram_reset_request_n),
        .reset_n       (hyperram_reset_n)
    );

    // ========================================================================
    // Chip and host
    // ========================================================================

    // The behavioural pads and the real ones (with the cell models) name
    // their drive enable differently.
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

    // Record words are kept so the host side can check every byte. Bytes 1
    // to 3 carry the record number.
    logic [31:0] record_words [MAX_RECORDS * 36];
    int          records_written = 0;
    bit          stager_enable = 1'b0;
    int          stager_gap_max = 4;

    initial begin
        forever begin
            while (!stager_enable || !hyperram_reset_n) @(posedge hyperram_clock);
            for (int word = 0; word < 36; word++) begin
                logic [31:0] value;
                value = $urandom;
                if (word == 0) begin
                    value = {records_written[23:0], $urandom_range(0, 1) ? 8'h4B : 8'h46};
                end
                record_words[(records_written % MAX_RECORDS) * 36 + word] = value;
            end
            for (int word = 0; word < 36; word++) begin
                stager_valid <= 1'b1;
                stager_data  <= {word == 0, record_words[(records_written % MAX_RECORDS) * 36 + word]};
                @(posedge hyperram_clock);
                while (!(stager_ready && stager_valid) && hyperram_reset_n) @(posedge hyperram_clock);
                if (!hyperram_reset_n) break;
            end
            stager_valid <= 1'b0;
            records_written++;
            repeat ($urandom_range(0, stager_gap_max)) @(posedge hyperram_clock);
        end
    end

    // ========================================================================
    // Device under test and register targets
    // ========================================================================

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
    logic        frame_sync_acknowledge;
    logic        frame_sync_error;
    logic [31:0] frame_sync_read_data;
    logic        sensor_strobe;
    logic        sensor_write;
    logic [5:0]  sensor_address;
    logic [31:0] sensor_write_data;
    logic        sensor_acknowledge;
    logic        sensor_error;
    logic [31:0] sensor_read_data;
    logic        ring_strobe;
    logic        ring_write;
    logic [5:0]  ring_address;
    logic [31:0] ring_write_data;
    logic        ring_acknowledge;
    logic        ring_error;
    logic [31:0] ring_read_data;

    usb_bridge #(
        .GAP_CYCLES        (GAP),
        .TIMEOUT_CYCLES    (TIMEOUT),
        .FLUSH_IDLE_CYCLES (FLUSH)
    ) dut (
        .variant_mapping           (VARIANT != 0),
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
        .camera_locked             (4'b1010),
        .camera_lost               (4'b0100),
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
        .frame_sync_acknowledge    (frame_sync_acknowledge),
        .frame_sync_error          (frame_sync_error),
        .frame_sync_read_data      (frame_sync_read_data),
        .sensor_strobe             (sensor_strobe),
        .sensor_write              (sensor_write),
        .sensor_address            (sensor_address),
        .sensor_write_data         (sensor_write_data),
        .sensor_acknowledge        (sensor_acknowledge),
        .sensor_error              (sensor_error),
        .sensor_read_data          (sensor_read_data),
        .hyperram_clock            (hyperram_clock),
        .hyperram_reset_n          (hyperram_reset_n),
        .ring_strobe               (ring_strobe),
        .ring_write                (ring_write),
        .ring_address              (ring_address),
        .ring_write_data           (ring_write_data),
        .ring_acknowledge          (ring_acknowledge),
        .ring_error                (ring_error),
        .ring_read_data            (ring_read_data)
    );

    register_target_model #(.PATTERN(32'h1000_0000)) frame_sync_target (
        .clock       (engine_clock),
        .strobe      (frame_sync_strobe),
        .write       (frame_sync_write),
        .address     (frame_sync_address),
        .write_data  (frame_sync_write_data),
        .acknowledge (frame_sync_acknowledge),
        .error       (frame_sync_error),
        .read_data   (frame_sync_read_data)
    );

    register_target_model #(.PATTERN(32'h2000_0000)) sensor_target (
        .clock       (engine_clock),
        .strobe      (sensor_strobe),
        .write       (sensor_write),
        .address     (sensor_address),
        .write_data  (sensor_write_data),
        .acknowledge (sensor_acknowledge),
        .error       (sensor_error),
        .read_data   (sensor_read_data)
    );

    register_target_model #(.PATTERN(32'h3000_0000)) ring_target (
        .clock       (hyperram_clock),
        .strobe      (ring_strobe),
        .write       (ring_write),
        .address     (ring_address),
        .write_data  (ring_write_data),
        .acknowledge (ring_acknowledge),
        .error       (ring_error),
        .read_data   (ring_read_data)
    );

    // ========================================================================
    // Reference model
    // ========================================================================

    localparam logic [3:0]  CAMERA_MASK    = VARIANT == 0 ? 4'hF : 4'h3;
    localparam logic [23:0] DEFAULT_PERIOD = VARIANT == 0 ? 24'd8333 : 24'd16667;

    int          errors = 0;
    logic [7:0]  reference_control;
    logic [31:0] reference_scratch;
    logic [3:0]  reference_camera_enable;
    logic [8:0]  reference_contrast;
    logic [11:0] reference_carry;
    logic [23:0] reference_period;
    logic        reference_run;
    logic [3:0]  reference_camera_reset;
    logic [31:0] reference_window [192];

    // Every configuration bundle the host produced, to check that the engine
    // side only ever shows whole bundles
    logic [53:0] bundle_history [MAX_COMMANDS];
    int          bundle_count = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
        if (errors + chip.errors > 20) begin
            $display("FAIL tb_usb_bridge VARIANT=%0d: too many errors", VARIANT);
            $fatal(1);
        end
    endtask

    function automatic logic [53:0] reference_bundle;
        return {reference_camera_reset, reference_run, reference_period, reference_carry,
                reference_contrast, reference_camera_enable};
    endfunction

    task automatic reset_reference_registers;
        reference_control       = '0;
        reference_scratch       = '0;
        reference_camera_enable = CAMERA_MASK;
        reference_contrast      = 9'd16;
        reference_carry         = 12'd48;
        reference_period        = DEFAULT_PERIOD;
        reference_run           = 1'b1;
        reference_camera_reset  = '0;
        bundle_history[bundle_count] = reference_bundle();
        bundle_count++;

        // The engine-side copy resets to the tracking defaults and holds them
        // until the register file has loaded and sent the variant's own
        bundle_history[bundle_count] = {4'b0000, 1'b1, 24'd8333, 12'd48, 9'd16, 4'b1111};
        bundle_count++;
    endtask

    // ========================================================================
    // Commands and expected responses
    // ========================================================================

    // Check flags: bit 0 data, bit 1 status 3 also allowed, bit 2 data from
    // the target memory when the response arrives.
    logic [7:0]  expect_tag     [MAX_COMMANDS];
    logic [15:0] expect_address [MAX_COMMANDS];
    logic [31:0] expect_data    [MAX_COMMANDS];
    logic [7:0]  expect_status  [MAX_COMMANDS];
    logic [2:0]  expect_flags   [MAX_COMMANDS];
    int          expect_write   [MAX_COMMANDS];
    int          expect_head = 0;
    int          expect_tail = 0;
    int          commands_sent = 0;
    int          responses_received = 0;

    // Window writes, for the no-repeat and no-invention checks
    logic [31:0] write_data_list   [MAX_WRITES];
    logic [1:0]  write_window_list [MAX_WRITES];
    logic [5:0]  write_offset_list [MAX_WRITES];
    int          write_status_list [MAX_WRITES];
    int          writes_issued = 0;

    task automatic send_bytes(input logic [63:0] command, input int first, input int count);
        for (int index = first; index < first + count; index++) begin
            chip.host_send(command[8*index +: 8]);
        end
    endtask

    function automatic logic [63:0] pack(input logic [7:0] opcode, input logic [7:0] tag,
                                         input logic [15:0] address, input logic [31:0] data);
        return {data, address, tag, opcode};
    endfunction

    // Works out the expected response and updates the reference.
    task automatic command(input logic [7:0] opcode, input logic [15:0] address,
                           input logic [31:0] data, input bit allow_timeout, input bit peek);
        logic [7:0]  tag;
        logic [31:0] result;
        logic [7:0]  status;
        logic [2:0]  flags;
        int          write_index;
        logic [5:0]  offset;

        tag         = commands_sent[7:0];
        result      = '0;
        status      = 8'd0;
        flags       = 3'b001;
        write_index = -1;
        offset      = address[7:2];

        if (opcode != 8'h01 && opcode != 8'h02) begin
            status = 8'd2;
        end else if (address[1:0] != 2'd0 || address[15:10] != 6'd0) begin
            status = 8'd1;
            result = opcode == 8'h02 ? data : 32'd0;
        end else if (address[9:8] == 2'd0) begin
            bit writable;
            writable = 1'b1;
            unique case (offset)
                6'h00: result = 32'h4B50_4131;
                6'h01: result = {24'd0, CAMERA_MASK, 3'd0, 1'(VARIANT)};
                6'h02: result = {24'd0, reference_control};
                6'h03: begin
                    result = 32'h0000_034A;
                    flags  = 3'b000;
                end
                6'h04: result = {28'd0, reference_camera_enable};
                6'h05: result = {23'd0, reference_contrast};
                6'h06: result = {20'd0, reference_carry};
                6'h07: result = {8'd0, reference_period};
                6'h08: result = {31'd0, reference_run};
                6'h09: result = {28'd0, reference_camera_reset};
                6'h0A: result = reference_scratch;
                6'h0B, 6'h0C, 6'h0D, 6'h0E: flags = 3'b000;
                default: begin
                    status = 8'd1;
                    writable = 1'b0;
                end
            endcase
            if (status == 8'd0 && opcode == 8'h02) begin
                flags = 3'b001;
                unique case (offset)
                    6'h02: reference_control       = {data[7:4], 1'b0, data[2:0]};
                    6'h04: reference_camera_enable = data[3:0] & CAMERA_MASK;
                    6'h05: reference_contrast      = data[8:0];
                    6'h06: reference_carry         = data[11:0];
                    6'h07: reference_period        = data[23:0];
                    6'h08: reference_run           = data[0];
                    6'h09: reference_camera_reset  = data[3:0];
                    6'h0A: reference_scratch       = data;
                    default: writable = 1'b0;
                endcase
                if (!writable) status = 8'd1;
                if (offset >= 6'h04 && offset <= 6'h09) begin
                    bundle_history[bundle_count] = reference_bundle();
                    bundle_count++;
                end
            end
            if (opcode == 8'h02) result = data;
        end else begin
            int window;
            window = address[9:8] - 1;
            status = offset >= 6'd48 ? 8'd1 : 8'd0;
            if (opcode == 8'h02) begin
                result = data;
                write_index = writes_issued;
                write_data_list[writes_issued]   = data;
                write_window_list[writes_issued] = 2'(window);
                write_offset_list[writes_issued] = offset;
                write_status_list[writes_issued] = -1;
                writes_issued++;
                if (status == 8'd0) reference_window[64*window + offset] = data;
            end else begin
                result = status == 8'd0 ? reference_window[64*window + offset] : 32'd0;
                if (peek) flags = 3'b100;
            end
            if (allow_timeout) flags[1] = 1'b1;
        end

        expect_tag[expect_tail]     = tag;
        expect_address[expect_tail] = address;
        expect_data[expect_tail]    = result;
        expect_status[expect_tail]  = status;
        expect_flags[expect_tail]   = flags;
        expect_write[expect_tail]   = write_index;
        expect_tail++;
        commands_sent++;
        send_bytes(pack(opcode, tag, address, data), 0, 8);
    endtask

    task automatic wait_responses(input int outstanding);
        while (expect_tail - expect_head > outstanding) @(posedge bridge_clock);
    endtask

    function automatic logic [31:0] target_memory(input logic [15:0] address);
        unique case (address[9:8])
            2'd1:    return frame_sync_target.memory[address[7:2]];
            2'd2:    return sensor_target.memory[address[7:2]];
            default: return ring_target.memory[address[7:2]];
        endcase
    endfunction

    task automatic random_command(input bit windows_only, input bit allow_timeout, input bit peek);
        int          choice;
        logic [15:0] address;
        logic [31:0] data;
        logic [7:0]  opcode;
        choice = windows_only ? 60 : $urandom_range(0, 99);
        opcode = $urandom_range(0, 1) ? 8'h02 : 8'h01;
        data   = $urandom;
        if (choice < 30) begin
            address = {8'd0, 6'($urandom_range(0, 15)), 2'd0};
            opcode  = 8'h01;
        end else if (choice < 50) begin
            address = {8'd0, 6'($urandom_range(2, 15)), 2'd0};
            opcode  = 8'h02;
        end else if (choice < 85) begin
            address = {6'd0, 2'($urandom_range(1, 3)), 6'($urandom_range(0, 55)), 2'd0};
            data    = 32'hC000_0000 | (32'(writes_issued) << 4) | 32'(address[9:8]);
        end else if (choice < 90) begin
            opcode = 8'($urandom_range(3, 255));
            address = {8'd0, 6'($urandom_range(0, 15)), 2'd0};
        end else if (choice < 95) begin
            address = {8'd0, 6'($urandom_range(0, 15)), 2'($urandom_range(1, 3))};
        end else begin
            address = 16'($urandom_range(16'h0100, 16'hFFFF)) | 16'h0400;
            address[1:0] = 2'd0;
        end
        command(opcode, address, data, allow_timeout, peek);
    endtask

    // ========================================================================
    // Host stream checker
    // ========================================================================

    // Records must arrive in order with every byte intact. A record may be
    // missing, or cut and completed with zero bytes, only if a reset of the
    // record source or the bridge happened after it was started. A bridge
    // reset cuts the item being sent at the byte count the chip had taken
    // when the reset began, and the rest of that item must be zeros.
    int boundary [64];
    int boundary_count = 0;
    int next_record = 0;
    int risk_limit = 0;
    int records_received = 0;
    int records_cut_seen = 0;
    int records_whole_since_reset = 0;
    int records_cut_since_reset = 0;
    logic [31:0] last_response_data;
    int parse_index = 0;

    function automatic logic [7:0] expected_record_byte(input int number, input int position);
        logic [31:0] word;
        word = record_words[(number % MAX_RECORDS) * 36 + position / 4];
        return word[8 * (position % 4) +: 8];
    endfunction

    task automatic check_record(input int start, input int taken);
        int number;
        int cut_at;
        int length;

        // Cut by a bridge reset before its number was complete
        length = 144;
        if (taken < 4) begin
            records_cut_seen++;
            records_cut_since_reset++;
            return;
        end

        number = {chip.stream_byte(start + 3), chip.stream_byte(start + 2), chip.stream_byte(start + 1)};
        if (number >= records_written + 1 || number < next_record) begin
            fail($sformatf("record %0d out of order (next %0d, written %0d)",
                           number, next_record, records_written));
            return;
        end
        for (int missing = next_record; missing < number; missing++) begin
            if (missing >= risk_limit) fail($sformatf("record %0d lost", missing));
        end
        next_record = number + 1;
        records_received++;

        // Cut by a bridge reset after its number
        if (taken < length) begin
            for (int position = 0; position < taken; position++) begin
                if (chip.stream_byte(start + position) != expected_record_byte(number, position)) begin
                    fail($sformatf("cut record %0d byte %0d is %h, expected %h", number, position,
                                   chip.stream_byte(start + position),
                                   expected_record_byte(number, position)));
                    break;
                end
            end
            records_cut_seen++;
            records_cut_since_reset++;
            return;
        end

        cut_at = -1;
        if (length == 144) records_whole_since_reset++;
        for (int position = 0; position < length; position++) begin
            if (chip.stream_byte(start + position) != expected_record_byte(number, position)) begin
                cut_at = position;
                break;
            end
        end
        if (cut_at >= 0) begin
            bit zeros;
            zeros = 1'b1;
            for (int position = cut_at - cut_at % 4; position < length; position++) begin
                if (chip.stream_byte(start + position) != 8'h00) zeros = 1'b0;
            end
            if (number < risk_limit && cut_at >= 4 && zeros && length == 144) begin
                records_cut_seen++;
                records_cut_since_reset++;
                records_whole_since_reset--;
            end else begin
                fail($sformatf("record %0d byte %0d is %h, expected %h", number, cut_at,
                               chip.stream_byte(start + cut_at), expected_record_byte(number, cut_at)));
            end
        end
    endtask

    task automatic check_response(input int start, input int length);
        logic [7:0]  tag;
        logic [15:0] address;
        logic [31:0] data;
        logic [7:0]  status;
        tag     = chip.stream_byte(start + 1);
        address = {chip.stream_byte(start + 3), chip.stream_byte(start + 2)};
        data    = {chip.stream_byte(start + 7), chip.stream_byte(start + 6),
                   chip.stream_byte(start + 5), chip.stream_byte(start + 4)};
        status  = chip.stream_byte(start + 8);
        responses_received++;
        if (expect_head == expect_tail) begin
            fail($sformatf("unexpected response tag %h", tag));
            return;
        end
        for (int position = 9; position < 16; position++) begin
            if (chip.stream_byte(start + position) != 8'h00) fail("response padding not zero");
        end
        if (tag != expect_tag[expect_head] || address != expect_address[expect_head]) begin
            fail($sformatf("response tag %h address %h, expected tag %h address %h", tag, address,
                           expect_tag[expect_head], expect_address[expect_head]));
        end else if (status == 8'd3 && expect_flags[expect_head][1]) begin
            // timeout allowed
        end else if (status != expect_status[expect_head]) begin
            fail($sformatf("response tag %h status %0d, expected %0d", tag, status,
                           expect_status[expect_head]));
        end else if (expect_flags[expect_head][0] && data != expect_data[expect_head]) begin
            fail($sformatf("response tag %h address %h data %h, expected %h", tag, address, data,
                           expect_data[expect_head]));
        end else if (expect_flags[expect_head][2] && status == 8'd0 &&
                     data != target_memory(address)) begin
            fail($sformatf("response tag %h data %h, target holds %h", tag, data,
                           target_memory(address)));
        end
        if (expect_write[expect_head] >= 0) write_status_list[expect_write[expect_head]] = status;
        last_response_data = data;
        expect_head++;
    endtask

    initial begin
        forever begin
            int start;
            int length;
            int limit;
            @(posedge bridge_clock);
            if (chip.stream_count <= parse_index) continue;
            start  = parse_index;
            length = 0;
            if (chip.stream_byte(start) == 8'h4B || chip.stream_byte(start) == 8'h46) length = 144;
            if (chip.stream_byte(start) == 8'h52) length = 16;
            if (length == 0) begin
                fail($sformatf("stream byte %0d is %h, not the start of a record or response",
                               start, chip.stream_byte(start)));
                parse_index++;
                continue;
            end
            while (chip.stream_count < start + length) @(posedge bridge_clock);
            limit = start + length;
            for (int index = 0; index < boundary_count; index++) begin
                if (boundary[index] > start && boundary[index] < limit) limit = boundary[index];
            end
            for (int position = limit; position < start + length; position++) begin
                if (chip.stream_byte(position) != 8'h00) begin
                    fail($sformatf("stream byte %0d is %h after a bridge reset cut its item at %0d",
                                   position, chip.stream_byte(position), limit));
                    break;
                end
            end
            if (length == 144) begin
                check_record(start, limit - start);
            end else if (limit < start + length) begin
                fail($sformatf("response at stream byte %0d cut by a bridge reset", start));
            end else begin
                check_response(start, length);
            end
            parse_index = start + length;
        end
    end

    // Whole bundles only on the engine side
    logic [53:0] engine_bundle;
    logic [53:0] engine_bundle_previous = '0;

    assign engine_bundle = {config_camera_reset, config_trigger_run, config_frame_period,
                            config_carry_limit, config_contrast_threshold, config_camera_enable};

    always @(posedge engine_clock) begin
        if (!$isunknown(engine_bundle) && engine_bundle !== engine_bundle_previous) begin
            bit found;
            found = 1'b0;
            for (int index = 0; index < bundle_count; index++) begin
                if (bundle_history[index] == engine_bundle) found = 1'b1;
            end
            if (!found) fail($sformatf("engine configuration %h was never written", engine_bundle));
            engine_bundle_previous <= engine_bundle;
        end
    end

    // ========================================================================
    // Disturbances
    // ========================================================================

    task automatic host_stalls(input int duration_ns);
        real finish;
        finish = $realtime + duration_ns;
        while ($realtime < finish) begin
            chip.host_stall = $urandom_range(0, 2) == 0;
            #($urandom_range(100, 20000));
        end
        chip.host_stall = 1'b0;
    endtask

    task automatic mark_risk;
        risk_limit = records_written + 1;
    endtask

    task automatic pulse_engine_reset;
        engine_reset_request_n = 1'b0;
        #($urandom_range(20, 3000));
        engine_reset_request_n = 1'b1;
    endtask

    task automatic pulse_hyperram_reset;
        mark_risk;
        hyperram_reset_request_n = 1'b0;
        #($urandom_range(20, 3000));
        hyperram_reset_request_n = 1'b1;
    endtask

    // A byte presented before the reset may still be taken at the edge that
    // coincides with it, so the boundary is read just after.
    task automatic pulse_bridge_reset;
        bridge_reset_request_n = 1'b0;
        #1;
        boundary[boundary_count] = chip.tx_total;
        boundary_count++;
        mark_risk;
        records_whole_since_reset = 0;
        records_cut_since_reset   = 0;
        #($urandom_range(20, 2000));
        bridge_reset_request_n = 1'b1;
        @(posedge bridge_reset_n);
    endtask

    // ========================================================================
    // Final checks
    // ========================================================================

    // The record counters must match what the host saw since the last
    // bridge reset. The response follows every record that it counts.
    task automatic check_record_counters;
        command(8'h01, 16'h0030, 32'd0, 1'b0, 1'b0);
        expect_flags[expect_tail - 1] = 3'b000;
        wait_responses(0);
        if (last_response_data != records_whole_since_reset) begin
            fail($sformatf("RECORDS_SENT %0d, host saw %0d whole records", last_response_data,
                           records_whole_since_reset));
        end
        command(8'h01, 16'h0034, 32'd0, 1'b0, 1'b0);
        expect_flags[expect_tail - 1] = 3'b000;
        wait_responses(0);
        if (last_response_data != records_cut_since_reset) begin
            fail($sformatf("RECORDS_CUT %0d, host saw %0d cut records", last_response_data,
                           records_cut_since_reset));
        end
    endtask

    task automatic check_configuration;
        if (engine_bundle != reference_bundle()) begin
            fail($sformatf("engine configuration %h, expected %h", engine_bundle, reference_bundle()));
        end
        if (core_reset_request != reference_control[2:0] ||
            camera_reset_request != reference_control[7:4]) begin
            fail("CONTROL outputs do not match the register");
        end
    endtask

    // Each logged write must be an issued write, logged once. A write that
    // ended with status 0 or 1 must be logged.
    task automatic check_target_writes;
        int seen [MAX_WRITES];
        for (int index = 0; index < writes_issued; index++) seen[index] = 0;
        for (int window = 0; window < 3; window++) begin
            int count;
            count = window == 0 ? frame_sync_target.log_count :
                    window == 1 ? sensor_target.log_count : ring_target.log_count;
            for (int entry = 0; entry < count; entry++) begin
                logic [31:0] value;
                logic [5:0]  offset;
                int          match;
                value  = window == 0 ? frame_sync_target.log_data[entry] :
                         window == 1 ? sensor_target.log_data[entry] : ring_target.log_data[entry];
                offset = window == 0 ? frame_sync_target.log_address[entry] :
                         window == 1 ? sensor_target.log_address[entry] : ring_target.log_address[entry];
                match = -1;
                for (int index = 0; index < writes_issued; index++) begin
                    if (write_data_list[index] == value && write_window_list[index] == window &&
                        write_offset_list[index] == offset) match = index;
                end
                if (match < 0) begin
                    fail($sformatf("window %0d offset %0d write %h was never issued", window,
                                   offset, value));
                end else begin
                    seen[match]++;
                    if (seen[match] > 1) fail($sformatf("window write %h repeated", value));
                end
            end
        end
        for (int index = 0; index < writes_issued; index++) begin
            if ((write_status_list[index] == 0 || write_status_list[index] == 1) && seen[index] != 1) begin
                fail($sformatf("window write %h ended with status %0d but reached the target %0d times",
                               write_data_list[index], write_status_list[index], seen[index]));
            end
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        int   bytes_before;
        int   drained_before;
        real  rate;
        int   cut_tag;

        for (int window = 0; window < 3; window++) begin
            for (int offset = 0; offset < 64; offset++) begin
                reference_window[64*window + offset] = 32'h1000_0000 * (window + 1) + offset;
            end
        end
        reset_reference_registers;

        #200;
        engine_reset_request_n   = 1'b1;
        hyperram_reset_request_n = 1'b1;
        bridge_reset_request_n   = 1'b1;
        @(posedge bridge_reset_n);
        repeat (20) @(posedge bridge_clock);
        check_configuration;

        // Identification
        command(8'h01, 16'h0000, 32'd0, 1'b0, 1'b0);
        command(8'h01, 16'h0004, 32'd0, 1'b0, 1'b0);
        wait_responses(0);

        // Records and commands with host stalls and single-cycle TXE_N
        // glitches
        $display("phase: records and commands with host stalls");
        chip.rate_per_mille       = 583;
        chip.txe_glitch_per_mille = 20;
        stager_enable             = 1'b1;
        fork
            host_stalls(400_000);
            begin
                for (int count = 0; count < 400; count++) begin
                    wait_responses(6);
                    random_command(1'b0, 1'b0, 1'b0);
                    #($urandom_range(0, 1500));
                end
            end
        join
        wait_responses(0);
        check_configuration;

        // Throughput: unlimited host, then a 35 MB/s host
        $display("phase: throughput");
        chip.txe_glitch_per_mille = 0;
        chip.rate_per_mille       = 1000;
        stager_gap_max            = 0;
        #20_000;
        bytes_before = chip.tx_total;
        repeat (6000) @(posedge bridge_clock);
        rate = real'(chip.tx_total - bytes_before) / 6000.0;
        $display("unlimited host: %.4f bytes per cycle, %.1f MB/s at 60 MHz", rate, rate * 60.0);
        if (rate < 0.98) fail("bridge below 0.98 bytes per cycle with an unlimited host");
        chip.rate_per_mille = 583;
        #20_000;
        drained_before = chip.stream_count;
        repeat (12000) @(posedge bridge_clock);
        rate = real'(chip.stream_count - drained_before) / 12000.0;
        $display("35 MB/s host: %.4f bytes per cycle, %.1f MB/s", rate, rate * 60.0);
        if (rate < 0.575) fail("bridge did not keep a 35 MB/s host busy");

        // Engine reset alone in mid-access, and an access right after it
        $display("phase: engine resets");
        chip.txe_glitch_per_mille = 10;
        chip.rate_per_mille       = 1000;
        stager_gap_max            = 400;
        for (int round = 0; round < 40; round++) begin
            fork
                begin
                    for (int count = 0; count < 4; count++) begin
                        random_command(1'b1, 1'b1, 1'b1);
                        wait_responses(0);
                    end
                end
                begin
                    #($urandom_range(0, 3000));
                    pulse_engine_reset;
                end
            join
            if (!engine_reset_n) @(posedge engine_reset_n);
            command(8'h02, 16'h0100 | 16'($urandom_range(0, 47)) << 2,
                    32'hC000_0000 | (32'(writes_issued) << 4) | 32'd1, 1'b1, 1'b1);
            wait_responses(0);
        end
        #5000;
        check_configuration;

        // HyperRAM reset alone in mid-record and mid-access
        $display("phase: HyperRAM resets");
        for (int round = 0; round < 20; round++) begin
            fork
                begin
                    for (int count = 0; count < 4; count++) begin
                        command($urandom_range(0, 1) ? 8'h01 : 8'h02,
                                16'h0300 | 16'($urandom_range(0, 50)) << 2,
                                32'hC000_0000 | (32'(writes_issued) << 4) | 32'd3, 1'b1, 1'b1);
                        wait_responses(0);
                    end
                end
                begin
                    #($urandom_range(0, 4000));
                    pulse_hyperram_reset;
                end
            join
            #($urandom_range(0, 5000));
        end

        stager_enable = 1'b0;
        #20_000;
        check_record_counters;
        stager_enable = 1'b1;

        // Bridge reset with a command cut in half. The remaining bytes are
        // dropped after the gap, and the next command executes normally.
        $display("phase: bridge resets");
        for (int round = 0; round < 6; round++) begin
            logic [63:0] cut_command;
            wait_responses(0);
            cut_tag     = 8'hEE;
            cut_command = pack(8'h02, 8'hEE, 16'h0028, 32'h5A5A_0000 + round);
            send_bytes(cut_command, 0, 4);
            while (chip.rx_count != 0) @(posedge bridge_clock);
            repeat (4) @(posedge bridge_clock);
            pulse_bridge_reset;
            reset_reference_registers;
            send_bytes(cut_command, 4, 4);
            repeat (GAP + 200) @(posedge bridge_clock);
            command(8'h01, 16'h0028, 32'd0, 1'b0, 1'b0);
            command(8'h02, 16'h0028, 32'h1234_0000 + round, 1'b0, 1'b0);
            command(8'h01, 16'h0028, 32'd0, 1'b0, 1'b0);
            wait_responses(0);
            check_configuration;

            // Bridge reset in mid-record
            #($urandom_range(0, 20000));
            pulse_bridge_reset;
            reset_reference_registers;
            #($urandom_range(0, 20000));
        end

        // Drain and idle
        $display("phase: drain");
        stager_enable = 1'b0;
        chip.txe_glitch_per_mille = 0;
        for (int count = 0; count < 50; count++) begin
            wait_responses(4);
            random_command(1'b0, 1'b0, 1'b0);
        end
        wait_responses(0);
        #30_000;
        check_configuration;
        check_target_writes;
        check_record_counters;
        #5000;

        for (int missing = next_record; missing < records_written; missing++) begin
            if (missing >= risk_limit) fail($sformatf("record %0d never reached the host", missing));
        end
        if (chip.last_siwu_time < chip.last_write_time) fail("no SIWU_N pulse after the last byte");
        if (parse_index != chip.stream_count) fail("host stream ends inside an item");
        errors += chip.errors;

        $display("records %0d written, %0d received, %0d cut; responses %0d; SIWU pulses %0d",
                 records_written, records_received, records_cut_seen, responses_received,
                 chip.siwu_pulses);
        $display("RECORDS_CUT %0d WORDS_DROPPED %0d", dut.records_cut, dut.words_dropped);
        if (errors == 0) begin
            $display("PASS tb_usb_bridge VARIANT=%0d", VARIANT);
            $finish(0);
        end else begin
            $display("FAIL tb_usb_bridge VARIANT=%0d: %0d errors", VARIANT, errors);
            $fatal(1);
        end
    end

    initial begin
        #200_000_000;
        $display("FAIL tb_usb_bridge: timeout");
        $fatal(1);
    end

endmodule
