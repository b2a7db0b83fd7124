// ============================================================================
// tb_stager.sv : record ring cases, fill, stall and reset tests
// ============================================================================

`timescale 1ns / 1ps

// One run is either a ring case (+case=FILE) or one of the tests
// +test=fill, +test=stall, +test=resets and +test=begun. SLOTS, RESERVE and
// OUTPUT_RECORDS must match the first line of a case.
module tb_stager #(
    parameter int SLOTS          = 3,
    parameter int RESERVE        = 1,
    parameter int OUTPUT_RECORDS = 1
);

    localparam int RECORD_WORDS = 36;
    localparam int OUTPUT_WORDS = RECORD_WORDS * OUTPUT_RECORDS + 1;
    localparam int OUTPUT_LOG2  = $clog2(OUTPUT_WORDS);
    localparam int FREE_BITS    = $clog2(OUTPUT_WORDS + 1);
    localparam int LIST_BITS    = $clog2(OUTPUT_WORDS / RECORD_WORDS + 2);
    localparam int INPUT_LOG2   = 7;
    localparam real STEP_NS     = 10.0 / 48.0;
    localparam logic [47:0] RESET_JOBS = {16'd3, 16'd2, 16'd1};

    typedef logic [RECORD_WORDS-1:0][31:0] record_t;

    int failures;

    function automatic void fail(string message);
        failures++;
        if (failures <= 30) $display("FAIL %0.1f ns: %s", $realtime, message);
    endfunction

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic descriptor_clock;
    logic hyperram_clock;
    logic ck_clock;
    logic capture_clock;
    logic bridge_clock;
    logic descriptor_reset_n;
    logic hyperram_reset_n;
    logic bridge_reset_n;
    logic [1:0] phase_select;
    logic       phase_direction;
    logic       phase_step;
    logic       phase_load;
    int         capture_steps;

    initial begin
        descriptor_clock = 1'b0;
        forever #(20.0 / 3.0) descriptor_clock = !descriptor_clock;
    end

    initial begin
        hyperram_clock = 1'b0;
        forever #5.0 hyperram_clock = !hyperram_clock;
    end

    initial begin
        ck_clock = 1'b0;
        #2.5;
        forever #5.0 ck_clock = !ck_clock;
    end

    initial begin
        bridge_clock = 1'b0;
        #1.3;
        forever #(25.0 / 3.0) bridge_clock = !bridge_clock;
    end

    initial capture_steps = 0;

    always @(negedge phase_step) begin
        if (phase_select == 2'b01) capture_steps += phase_direction ? -1 : 1;
    end

    initial begin
        longint  half;
        realtime target;
        capture_clock = 1'b0;
        half = 1;
        forever begin
            target = half * 5.0 + 1.7 + capture_steps * STEP_NS;
            if (target > $realtime) #(target - $realtime);
            capture_clock = !capture_clock;
            half++;
        end
    end

    // ========================================================================
    // Record FIFO from the merger or the push driver
    // ========================================================================

    logic        use_merger;
    logic        push_valid;
    logic [33:0] push_data;
    logic        push_last;
    logic        merged_valid;
    logic        merged_ready;
    logic [33:0] merged_data;
    logic        merged_last;
    logic        record_write_valid;
    logic        record_write_ready;
    logic [33:0] record_write_data;
    logic        record_write_last;
    logic        in_valid;
    logic        in_ready;
    logic [33:0] in_data;

    assign record_write_valid = use_merger ? merged_valid : push_valid;
    assign record_write_data  = use_merger ? merged_data : push_data;
    assign record_write_last  = use_merger ? merged_last : push_last;
    assign merged_ready       = use_merger && record_write_ready;

    record_fifo #(
        .WIDTH      (34),
        .DEPTH_LOG2 (INPUT_LOG2)
    ) records (
        .write_clock   (descriptor_clock),
        .write_reset_n (descriptor_reset_n),
        .write_valid   (record_write_valid),
        .write_ready   (record_write_ready),
        .write_data    (record_write_data),
        .write_last    (record_write_last),
        .read_clock    (hyperram_clock),
        .read_reset_n  (hyperram_reset_n),
        .read_valid    (in_valid),
        .read_ready    (in_ready),
        .read_data     (in_data)
    );

    // ========================================================================
    // Stager, controller, PHY and device
    // ========================================================================

    logic                 out_valid;
    logic                 out_ready;
    logic [32:0]          out_data;
    logic                 out_peer_in_reset;
    logic [FREE_BITS-1:0] out_free;
    logic [LIST_BITS-1:0] out_taken;
    logic                 pin_begun;
    logic [LIST_BITS-1:0] out_begun;
    logic                 request_valid;
    logic                 request_ready;
    logic                 request_write;
    logic [15:0]          request_slot;
    logic                 write_next;
    logic [31:0]          write_data;
    logic                 read_valid;
    logic [31:0]          read_data;
    logic                 burst_done;
    logic                 memory_ready;
    logic [5:0]           capture_phase;
    logic [5:0]           capture_window;
    logic [6:0]           read_delay;
    logic [7:0]           training_failures;
    logic                 ring_strobe;
    logic                 ring_write;
    logic [5:0]           ring_address;
    logic [31:0]          ring_write_data;
    logic                 ring_acknowledge;
    logic                 ring_error;
    logic [31:0]          ring_read_data;
    logic                 device_reset_n;
    logic                 select;
    logic                 clock_enable;
    logic                 dq_drive;
    logic [15:0]          dq_out;
    logic                 rwds_drive;
    logic [1:0]           rwds_out;
    logic [15:0]          dq_in;
    wire  [7:0]           hyperram_dq;
    wire                  hyperram_rwds;
    logic                 hyperram_ck_p;
    logic                 hyperram_ck_n;
    logic                 hyperram_cs_n;
    logic                 hyperram_device_reset_n;

    record_stager #(
        .SLOTS        (SLOTS),
        .RESERVE      (RESERVE),
        .OUTPUT_WORDS (OUTPUT_WORDS)
    ) dut (
        .clock             (hyperram_clock),
        .reset_n           (hyperram_reset_n),
        .in_valid          (in_valid),
        .in_ready          (in_ready),
        .in_data           (in_data),
        .out_valid         (out_valid),
        .out_ready         (out_ready),
        .out_data          (out_data),
        .out_peer_in_reset (out_peer_in_reset),
        .out_free          (out_free),
        .out_taken         (out_taken),
        .out_begun         (out_begun),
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
        .memory_status     ({training_failures, read_delay, capture_window, capture_phase}),
        .ring_strobe       (ring_strobe),
        .ring_write        (ring_write),
        .ring_address      (ring_address),
        .ring_write_data   (ring_write_data),
        .ring_acknowledge  (ring_acknowledge),
        .ring_error        (ring_error),
        .ring_read_data    (ring_read_data)
    );

    hyperram_controller controller (
        .clock             (hyperram_clock),
        .reset_n           (hyperram_reset_n),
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
        .clock            (hyperram_clock),
        .ck_clock         (ck_clock),
        .capture_clock    (capture_clock),
        .reset_n          (hyperram_reset_n),
        .hyperram_dq      (hyperram_dq),
        .hyperram_rwds    (hyperram_rwds),
        .hyperram_ck_p    (hyperram_ck_p),
        .hyperram_ck_n    (hyperram_ck_n),
        .hyperram_cs_n    (hyperram_cs_n),
        .hyperram_reset_n (hyperram_device_reset_n),
        .device_reset_n   (device_reset_n),
        .select           (select),
        .clock_enable     (clock_enable),
        .dq_drive         (dq_drive),
        .dq_out           (dq_out),
        .rwds_drive       (rwds_drive),
        .rwds_out         (rwds_out),
        .dq_in            (dq_in)
    );

    hyperram_model memory (
        .ck_p    (hyperram_ck_p),
        .ck_n    (hyperram_ck_n),
        .cs_n    (hyperram_cs_n),
        .reset_n (hyperram_device_reset_n),
        .rwds    (hyperram_rwds),
        .dq      (hyperram_dq)
    );

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : bus_pull
        pulldown (hyperram_dq[bit_index]);
    end
    pulldown (hyperram_rwds);

    // ========================================================================
    // Output FIFO towards the bridge
    // ========================================================================

    // The free count is what the write side of the FIFO knows: its own
    // pointer and the synchronized read pointer, taken against the
    // OUTPUT_WORDS that the case allows.
    logic        host_valid;
    logic        host_ready;  // set at the falling edge by the host model
    logic [32:0] host_data;
    logic        host_peer_in_reset;

    async_fifo #(
        .WIDTH      (33),
        .DEPTH_LOG2 (OUTPUT_LOG2)
    ) output_fifo (
        .write_clock         (hyperram_clock),
        .write_reset_n       (hyperram_reset_n),
        .write_valid         (out_valid),
        .write_ready         (out_ready),
        .write_data          (out_data),
        .write_peer_in_reset (out_peer_in_reset),
        .read_clock          (bridge_clock),
        .read_reset_n        (bridge_reset_n),
        .read_valid          (host_valid),
        .read_ready          (host_ready),
        .read_data           (host_data),
        .read_peer_in_reset  (host_peer_in_reset)
    );

    begun_count #(
        .WIDTH (LIST_BITS)
    ) output_begun (
        .read_clock  (bridge_clock),
        .read_taken  (host_valid && host_ready && host_data[32]),
        .read_begun  (pin_begun),
        .write_clock (hyperram_clock),
        .write_taken (out_taken),
        .write_begun (out_begun)
    );

    function automatic logic [OUTPUT_LOG2:0] gray_to_binary(logic [OUTPUT_LOG2:0] gray);
        logic [OUTPUT_LOG2:0] binary;
        binary[OUTPUT_LOG2] = gray[OUTPUT_LOG2];
        for (int i = OUTPUT_LOG2 - 1; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
        return binary;
    endfunction

    logic [OUTPUT_LOG2:0] output_occupancy;

    // The write side counts no room while it is flushed or its peer is in
    // reset, as the write_free of the FIFO does.
    logic output_running;

    assign output_running   = output_fifo.write_flush_n && !out_peer_in_reset;
    assign output_occupancy = output_fifo.write_binary - gray_to_binary(output_fifo.read_gray_synced);
    assign out_free         = output_running ? FREE_BITS'(OUTPUT_WORDS) - FREE_BITS'(output_occupancy) : '0;

    always @(posedge hyperram_clock) begin
        if (hyperram_reset_n && output_running && int'(output_occupancy) > OUTPUT_WORDS) begin
            fail($sformatf("output FIFO holds %0d words, above %0d", output_occupancy, OUTPUT_WORDS));
        end
        if (!hyperram_reset_n && in_ready) fail("record FIFO read while the stager is in reset");
        if (!hyperram_reset_n && out_valid) fail("output FIFO written while the stager is in reset");
    end

    // ========================================================================
    // Register port
    // ========================================================================

    task automatic register_write(logic [5:0] address, logic expect_error);
        @(negedge hyperram_clock);
        ring_strobe  = 1'b1;
        ring_write   = 1'b1;
        ring_address = address;
        @(posedge hyperram_clock);
        #0.1;
        if (!ring_acknowledge) fail("register write not acknowledged");
        if (ring_error != expect_error) fail($sformatf("register write to %0d gave error %0b", address, ring_error));
        @(negedge hyperram_clock);
        ring_strobe = 1'b0;
        ring_write  = 1'b0;
    endtask

    task automatic register_read(logic [5:0] address, output logic [31:0] value);
        @(negedge hyperram_clock);
        ring_strobe  = 1'b1;
        ring_write   = 1'b0;
        ring_address = address;
        @(posedge hyperram_clock);
        #0.1;
        if (!ring_acknowledge) fail("register access not acknowledged");
        if (ring_error != !(address <= 6'd4 || (address >= 6'd8 && address <= 6'd11))) begin
            fail($sformatf("register read of %0d gave error %0b", address, ring_error));
        end
        value = ring_read_data;
        @(negedge hyperram_clock);
        ring_strobe = 1'b0;
    endtask

    // ========================================================================
    // Reference model
    // ========================================================================

    // Records written into the record FIFO, in order, and the records that
    // the stager accepted, in ring order with the counts that it must have
    // written into them.
    // Records are kept by sequence number from their first word on, because
    // the stager decides before the last word has been written.
    typedef struct packed {
        logic [31:0] sequence_number;
        logic        frame_end;
        logic [31:0] counts;
        logic [47:0] jobs;
        logic        flag;
    } accepted_t;

    record_t   store [int];
    int        written [$];
    accepted_t expected [$];
    int        assembling;
    int        assembled;
    int        next_sequence;
    int      model_dropped [4];
    int      model_lost [4];
    logic [47:0] model_jobs [4];
    logic    model_flag [4];
    logic    model_configured;
    int      model_used;
    int      withdrawn [4];
    int      withdrawn_frame_ends [4];
    logic    push_withdrawn;
    logic    push_end;
    int      decisions;
    int      keypoint_drops;
    int      frame_end_drops;
    logic    exact;

    // The record being copied or removed from the record FIFO, by sequence
    // number, with the words taken of it. A reset that cuts it leaves the
    // rest in the FIFO as words outside a record.
    int      take_sequence;
    int      take_words;
    int      completed_sequence;
    logic    take_accepted;
    int      outside_expected;
    int      outside_taken;
    bit      removed_words [logic [31:0]];

    // Accepted records at the front of the expected list whose read has
    // started, so that they have left the ring for the output FIFO
    int      reads_started;
    bit      cut_records [int];

    function automatic logic is_frame_end(record_t r);
        return r[0][7:0] == 8'h46;
    endfunction

    function automatic int camera_of(record_t r);
        return int'(r[0][9:8]);
    endfunction

    // Expired (word 9), passed (word 11, upper half) and jobs destroyed
    // (word 13) of a frame-end record, modulo 65,536
    function automatic logic [47:0] jobs_of(record_t r);
        return {r[13][15:0], r[11][31:16], r[9][15:0]};
    endfunction

    function automatic logic [47:0] add_jobs(logic [47:0] first, logic [47:0] second);
        logic [47:0] sum;
        for (int field = 0; field < 3; field++) sum[16*field +: 16] = first[16*field +: 16] + second[16*field +: 16];
        return sum;
    endfunction

    function automatic record_t with_jobs(record_t r, logic [47:0] jobs);
        record_t patched;
        patched = r;
        patched[9][15:0]   = jobs[15:0];
        patched[11][31:16] = jobs[31:16];
        patched[13][15:0]  = jobs[47:32];
        return patched;
    endfunction

    // Words written into the record FIFO, in the descriptor domain
    always @(posedge descriptor_clock) begin
        if (record_write_valid && record_write_ready) begin
            if (record_write_data[33]) begin
                assembling = next_sequence;
                next_sequence++;
                assembled = 0;
                store[assembling] = '0;
                written.push_back(assembling);
            end
            if (assembling >= 0 && assembled < RECORD_WORDS) begin
                record_t r;
                r = store[assembling];
                r[assembled] = record_write_data[31:0];
                store[assembling] = r;
            end
            assembled++;
        end
    end

    // A reset of the write side withdraws the record being written, and
    // the FIFO keeps every whole record
    always @(negedge descriptor_reset_n) begin
        if (assembling >= 0 && assembled < RECORD_WORDS && written.size() > 0 &&
            written[$] == assembling) begin
            void'(written.pop_back());
            withdrawn[int'(store[assembling][0][9:8])]++;
            if (push_end) withdrawn_frame_ends[int'(store[assembling][0][9:8])]++;
            push_withdrawn = 1'b1;
        end
        assembling = -1;
    end

    function automatic int saturate(int value);
        return value > 65535 ? 65535 : value;
    endfunction

    // Decisions as the stager takes them
    always @(posedge hyperram_clock) begin
        if (hyperram_reset_n && dut.decide) begin
            record_t   r;
            int        camera;
            accepted_t entry;
            decisions++;
            if (take_sequence >= 0) fail("decision before the previous record left the head");
            if (written.size() == 0) begin
                fail("stager decided on a record that was never written");
            end else begin
                entry.sequence_number = written.pop_front();
                take_sequence = entry.sequence_number;
                take_words    = 0;
                take_accepted = dut.accept;
                r = store[entry.sequence_number];
                if (r[0] !== in_data[31:0]) fail($sformatf("head %08h, expected %08h", in_data[31:0], r[0]));
                camera = camera_of(r);
                entry.frame_end = is_frame_end(r);
                entry.counts    = '0;
                entry.jobs      = '0;
                entry.flag      = 1'b0;
                if (dut.used !== 17'(model_used)) fail($sformatf("used count %0d, model %0d", dut.used, model_used));
                if (dut.accept) begin
                    if (!is_frame_end(r) && model_used >= SLOTS - RESERVE) fail("keypoint record took the reserve");
                    if (model_used >= SLOTS) fail("record accepted into a full ring");
                    if (is_frame_end(r)) begin
                        entry.counts = {16'(model_lost[camera]), 16'(model_dropped[camera])};
                        entry.jobs   = model_jobs[camera];
                        entry.flag   = model_flag[camera];
                        model_dropped[camera] = 0;
                        model_lost[camera]    = 0;
                        model_jobs[camera]    = '0;
                        model_flag[camera]    = 1'b0;
                    end
                    expected.push_back(entry);
                    model_used++;
                end else begin
                    if (!is_frame_end(r) && model_used < SLOTS - RESERVE) fail("keypoint record dropped with room");
                    if (is_frame_end(r) && model_used < SLOTS) fail("frame-end record dropped with room");
                    if (is_frame_end(r)) begin
                        model_lost[camera] = saturate(model_lost[camera] + 1);
                        frame_end_drops++;
                    end else begin
                        model_dropped[camera] = saturate(model_dropped[camera] + 1);
                        keypoint_drops++;
                    end
                end
            end
        end

        // Words taken from the record FIFO. A dropped frame-end record hands
        // on its frames lost as word 12 passes and its job counts with word 13.
        if (hyperram_reset_n && in_valid && in_ready) begin
            if (in_data[33] && take_sequence < 0) fail("first word taken without its decision");
            if (in_data[33] && take_sequence >= 0 && take_words != 0) fail("first word taken inside a record");
            if (in_data[33] && outside_taken != outside_expected) begin
                fail($sformatf("%0d words outside a record removed, %0d left by cuts", outside_taken,
                               outside_expected));
            end
            if (take_sequence >= 0) begin
                record_t r;
                r = store[take_sequence];
                if (in_data[31:0] !== r[take_words]) begin
                    fail($sformatf("word %0d taken is %08h, expected %08h", take_words, in_data[31:0],
                                   r[take_words]));
                end
                if (!take_accepted && is_frame_end(r) && take_words == 12) begin
                    model_lost[camera_of(r)] = saturate(model_lost[camera_of(r)] + int'(r[12][15:0]));
                end
                if (!take_accepted && is_frame_end(r) && take_words == 13) begin
                    model_jobs[camera_of(r)] = add_jobs(model_jobs[camera_of(r)], jobs_of(r));
                end
                take_words++;
                if (take_words == RECORD_WORDS) begin
                    completed_sequence = take_sequence;
                    take_sequence      = -1;
                end
            end else begin
                outside_taken++;
            end
        end

        if (hyperram_reset_n && dut.abandon) fail("record cut inside the stager");
        if (hyperram_reset_n && dut.read_done) model_used--;
        if (hyperram_reset_n && dut.read_start) reads_started++;
    end

    // ========================================================================
    // Host
    // ========================================================================

    typedef enum int {
        HOST_STOP,
        HOST_GO,
        HOST_TAKE,
        HOST_RATE
    } host_mode_t;

    host_mode_t host_mode;
    int         host_take;
    int         host_rate;
    int         host_accumulator;
    record_t    host_record;
    int         host_words;
    record_t    delivered [$];
    int         delivered_keypoints [4];
    int         delivered_frame_ends [4];
    int         reported_dropped [4];
    int         reported_lost [4];
    int         records_cut;
    int         cut [4];
    logic [47:0] delivered_jobs [4];
    logic [47:0] cut_jobs [4];
    int         cut_unread [4];
    logic       host_force;
    bit         seen [int];
    int         last_frame_end [4];
    realtime    last_delivery;

    // The bridge takes words at 60 MHz when its mode allows. A transfer is
    // sampled at the rising edge and handled at the falling edge, where the
    // next ready is set.
    logic        host_taken;
    logic [32:0] host_word;

    always @(posedge bridge_clock) begin
        host_taken <= host_valid && host_ready;
        host_word  <= host_data;
    end

    // The job counts of a frame-end record cut at the host are known only
    // once word 13 has arrived
    function automatic void cut_record();
        int camera;
        camera = camera_of(host_record);
        records_cut++;
        cut[camera]++;
        if (is_frame_end(host_record)) begin
            if (host_words > 13) cut_jobs[camera] = add_jobs(cut_jobs[camera], jobs_of(host_record));
            else                 cut_unread[camera]++;
        end
    endfunction

    // The first byte of a record reaches the pins pin_delay cycles after
    // its first word is taken, or later while pin_hold keeps the chip from
    // taking bytes. The host takes no further word meanwhile, as the bridge
    // holds only a few bytes. A bridge reset before that byte is taken
    // loses the record at the bridge, and the stager must count it.
    int   pin_wait;
    int   pin_delay;
    logic pin_hold;
    int   lost_at_bridge;

    initial begin
        pin_begun      = 1'b0;
        pin_wait       = -1;
        pin_delay      = 3;
        pin_hold       = 1'b0;
        lost_at_bridge = 0;
    end

    // A word taken at the edge before a reset shows is still the host's
    always @(negedge bridge_clock) begin
        pin_begun = 1'b0;
        if (host_taken) begin
            if (removed_words.exists(host_word[31:0])) begin
                fail($sformatf("word %08h of a cut record reached the host", host_word[31:0]));
            end
            if (host_word[32] && host_words != 0) begin
                cut_record();
                host_words = 0;
            end
            if (!host_word[32] && host_words == 0) fail("record word without its first word");
            if (host_word[32] || host_words != 0) begin
                host_record[host_words] = host_word[31:0];
                host_words++;
            end
            if (host_word[32]) pin_wait = pin_delay;
            if (host_words == RECORD_WORDS) begin
                host_words = 0;
                if (host_mode == HOST_TAKE && host_take > 0) host_take--;
                deliver(host_record);
            end
        end
        if (pin_wait > 0 && !pin_hold) pin_wait--;

        if (!bridge_reset_n) begin
            if (host_words != 0 && pin_wait >= 0) begin
                lost_at_bridge++;
                $display("begun: record of camera %0d lost at the bridge before its first byte",
                         camera_of(host_record));
            end else if (host_words != 0) begin
                cut_record();
            end
            host_words = 0;
            pin_wait   = -1;
            host_force = 1'b1;
        end else if (host_peer_in_reset) begin
            if (host_words != 0) cut_record();
            host_words = 0;
            host_force = 1'b0;
        end

        if (pin_wait == 0) begin
            pin_begun = 1'b1;
            pin_wait  = -1;
        end

        unique case (host_mode)
            HOST_GO:   host_ready = 1'b1;
            HOST_RATE: begin
                host_accumulator += host_rate;
                host_ready = host_accumulator >= 6000 || host_force;
                if (host_accumulator >= 6000) host_accumulator -= 6000;
            end
            HOST_TAKE: host_ready = host_take > 0;
            default:   host_ready = 1'b0;
        endcase
        if (pin_hold && pin_wait >= 0) host_ready = 1'b0;
        if (bridge_reset_n && !host_peer_in_reset) host_force = 1'b0;
    end

    // Frame-end records from the merger carry no number, only camera and frame
    function automatic int record_key(record_t r);
        if (is_frame_end(r) && r[14] == '0) return -1 - int'({r[0][9:8], r[0][31:16]});
        return is_frame_end(r) ? int'(r[14]) : int'(r[3]);
    endfunction

    task automatic deliver(record_t r);
        int camera;
        int id;
        camera = camera_of(r);
        id     = record_key(r);
        if (seen.exists(id)) fail($sformatf("record %0d delivered twice", id));
        if (cut_records.exists(id)) fail($sformatf("record %0d delivered after its copy was cut", id));
        seen[id] = 1'b1;
        last_delivery = $realtime;
        delivered.push_back(r);
        if (is_frame_end(r)) begin
            delivered_frame_ends[camera]++;
            delivered_jobs[camera] = add_jobs(delivered_jobs[camera], jobs_of(r));
            reported_dropped[camera] += int'(r[10][15:0]);
            reported_lost[camera]    += int'(r[10][31:16]);
            last_frame_end[camera] = int'(r[0][31:16]);
        end else begin
            delivered_keypoints[camera]++;
            if (int'(r[0][31:16]) <= last_frame_end[camera]) begin
                fail($sformatf("keypoint record of camera %0d frame %0d after its frame-end record",
                               camera, r[0][31:16]));
            end
        end
        if (exact) begin
            if (expected.size() == 0) begin
                fail("record delivered that the stager never accepted");
            end else begin
                record_t   want;
                accepted_t entry;
                entry = expected.pop_front();
                if (reads_started > 0) reads_started--;
                want  = store[entry.sequence_number];
                if (entry.frame_end) begin
                    want[10] = entry.counts;
                    want     = with_jobs(want, add_jobs(jobs_of(want), entry.jobs));
                    if (entry.flag) want[11][6] = 1'b1;
                end
                if (want !== r) begin
                    for (int i = 0; i < RECORD_WORDS; i++) begin
                        if (want[i] !== r[i]) fail($sformatf("delivered word %0d is %08h, expected %08h",
                                                             i, r[i], want[i]));
                    end
                end
            end
        end
    endtask

    // ========================================================================
    // Record sources
    // ========================================================================

    int record_id;
    logic [47:0] pushed_jobs [4];

    // Random job counts, also recorded for the end-to-end job balance
    function automatic logic [47:0] draw_jobs(int camera);
        logic [47:0] jobs;
        jobs = {16'($urandom), 16'($urandom), 16'($urandom)};
        pushed_jobs[camera] = add_jobs(pushed_jobs[camera], jobs);
        return jobs;
    endfunction

    // Every job count of a frame-end record written whole must reach the
    // host or wait in the stager, modulo 65,536
    task automatic check_job_balance(string test);
        for (int c = 0; c < 4; c++) begin
            logic [47:0] held;
            held = add_jobs(delivered_jobs[c], dut.job_count[c]);
            $display("%s: camera %0d job counts pushed %0d/%0d/%0d, delivered %0d/%0d/%0d, held %0d/%0d/%0d",
                     test, c, pushed_jobs[c][15:0], pushed_jobs[c][31:16], pushed_jobs[c][47:32],
                     delivered_jobs[c][15:0], delivered_jobs[c][31:16], delivered_jobs[c][47:32],
                     dut.job_count[c][15:0], dut.job_count[c][31:16], dut.job_count[c][47:32]);
            if (held != pushed_jobs[c]) fail($sformatf("%s: camera %0d job counts do not balance", test, c));
        end
    endtask

    function automatic record_t make_record(int camera, logic frame_end, int frame, int frames_lost,
                                            logic [47:0] jobs = '0);
        record_t r;
        for (int i = 0; i < RECORD_WORDS; i++) r[i] = frame_end ? 32'd0 : $urandom;
        record_id++;
        if (frame_end) begin
            r[0]  = {16'(frame), 6'd0, 2'(camera), 8'h46};
            r[4]  = 32'(frame);
            r[12] = {16'(frame), 16'(frames_lost)};
            r[14] = 32'(record_id);
            r     = with_jobs(r, jobs);
        end else begin
            r[0] = {16'(frame), 6'd0, 2'(camera), 8'h4B};
            r[3] = 32'(record_id);
        end
        return r;
    endfunction

    // One record straight into the record FIFO, gap idle cycles between words
    task automatic push(int camera, logic frame_end, int frame, int gap, int frames_lost = 0,
                        logic [47:0] jobs = '0);
        record_t r;
        int      waited;
        r = make_record(camera, frame_end, frame, frames_lost, jobs);
        push_withdrawn = 1'b0;
        push_end       = frame_end;
        for (int i = 0; i < RECORD_WORDS && !push_withdrawn; i++) begin
            @(negedge descriptor_clock);
            push_valid = 1'b1;
            push_data  = {i == 0, frame_end, r[i]};
            push_last  = i == RECORD_WORDS - 1;
            waited     = 0;
            do begin
                @(posedge descriptor_clock);
                waited++;
            end while (!record_write_ready && !push_withdrawn && waited < 100_000);

            // A record FIFO that stays full would hang the run, so it ends here
            if (!record_write_ready && !push_withdrawn) begin
                fail("push: record FIFO refused a word for 100,000 cycles");
                $display("FAIL tb_stager: %0d failures", failures);
                $fatal(1);
            end
            #0.1;
            push_valid = 1'b0;
            repeat (gap) @(posedge descriptor_clock);
        end
    endtask

    // Dispatcher model: a job goes to the lowest idle builder of its engine,
    // and a frame-end token waits for every job handed out before it to have
    // its record taken by the merger.
    typedef struct packed {
        logic        frame_end;
        logic [1:0]  camera;
        logic [15:0] frame;
    } job_t;

    job_t        job_queue [$];
    logic        builder_busy [4];
    logic        builder_go [4];
    record_t     builder_record [4];
    int          builder_word [4];
    int          outstanding [2];
    int          issued [4];
    logic [3:0]  record_valid;
    logic [3:0]  record_ready;
    logic [127:0] record_data;
    logic [3:0]  record_last;
    logic [1:0]  token_valid;
    logic [1:0]  token_ready;
    logic [143:0] token_data;
    logic [71:0] token_words [2][4];
    int          token_index [2];
    logic        token_busy [2];

    record_merger merger (
        .clock          (descriptor_clock),
        .reset_n        (descriptor_reset_n),
        .record_valid   (record_valid),
        .record_ready   (record_ready),
        .record_data    (record_data),
        .record_last    (record_last),
        .token_valid    (token_valid),
        .token_ready    (token_ready),
        .token_data     (token_data),
        .expired_valid  (2'b00),
        .expired_camera (4'd0),
        .merged_valid   (merged_valid),
        .merged_ready   (merged_ready),
        .merged_data    (merged_data),
        .merged_last    (merged_last)
    );

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            record_valid[b]         = builder_busy[b] && builder_go[b];
            record_data[32*b +: 32] = builder_record[b][builder_word[b]];
            record_last[b]          = builder_word[b] == RECORD_WORDS - 1;
        end
        for (int e = 0; e < 2; e++) begin
            token_valid[e]         = token_busy[e];
            token_data[72*e +: 72] = token_words[e][token_index[e]];
        end
    end

    logic [3:0] record_taken;
    logic [1:0] token_taken;

    always @(posedge descriptor_clock) begin
        record_taken <= record_valid & record_ready;
        token_taken  <= token_valid & token_ready;
    end

    always @(negedge descriptor_clock) begin
        for (int b = 0; b < 4; b++) begin
            if (record_taken[b]) begin
                if (builder_word[b] == RECORD_WORDS - 1) begin
                    builder_busy[b] = 1'b0;
                    builder_go[b]   = 1'b0;
                    builder_word[b] = 0;
                    outstanding[b / 2]--;
                end else begin
                    builder_word[b]++;
                end
            end
        end
        for (int e = 0; e < 2; e++) begin
            if (token_taken[e]) begin
                if (token_index[e] == 3) begin
                    token_busy[e]  = 1'b0;
                    token_index[e] = 0;
                end else begin
                    token_index[e]++;
                end
            end
        end

        // Dispatch in queue order, one queue per engine
        for (int e = 0; e < 2; e++) begin
            logic blocked;
            blocked = token_busy[e];
            for (int n = 0; n < job_queue.size(); n++) begin
                job_t job;
                job = job_queue[n];
                if (!blocked && int'(job.camera) % 2 == e) begin
                    if (job.frame_end) begin
                        if (outstanding[e] != 0) begin
                            blocked = 1'b1;
                        end else begin
                            token_words[e][0] = {2'd1, job.camera, 4'd0, 16'd0, job.frame, 16'd0, 16'd0};
                            token_words[e][1] = {2'd2, 70'd0};
                            token_words[e][2] = {2'd2, 70'd0};
                            token_words[e][3] = {2'd2, 22'd0, 16'(issued[job.camera]), 32'd0};
                            token_index[e]    = 0;
                            token_busy[e]     = 1'b1;
                            blocked           = 1'b1;
                            job_queue.delete(n);
                            n--;
                        end
                    end else begin
                        int b;
                        b = !builder_busy[2*e] ? 2*e : !builder_busy[2*e + 1] ? 2*e + 1 : -1;
                        if (b < 0) begin
                            blocked = 1'b1;
                        end else begin
                            builder_busy[b]   = 1'b1;
                            builder_go[b]     = 1'b0;
                            builder_word[b]   = 0;
                            builder_record[b] = make_record(int'(job.camera), 1'b0, int'(job.frame), 0);
                            outstanding[e]++;
                            issued[job.camera]++;
                            job_queue.delete(n);
                            n--;
                        end
                    end
                end
            end
        end
    end

    // ========================================================================
    // Settling and checks
    // ========================================================================

    // Nothing moves: no word in either FIFO changes hands, no burst starts,
    // the record sources are idle and the memory is ready.
    int activity;

    always @(posedge hyperram_clock) begin
        if ((in_valid && in_ready) || out_valid || (request_valid && request_ready) || burst_done ||
            !memory_ready || !dut.open) begin
            activity++;
        end
    end

    always @(posedge bridge_clock) if (host_valid && host_ready) activity++;
    always @(posedge descriptor_clock) if (record_write_valid && record_write_ready) activity++;

    task automatic settle(int limit = 100_000);
        int last;
        int quiet;
        int waited;
        quiet  = 0;
        waited = 0;
        last   = activity;
        while (quiet < 2000) begin
            @(posedge hyperram_clock);
            waited++;
            if (activity != last) begin
                quiet = 0;
                last  = activity;
            end else begin
                quiet++;
            end
            if (waited > limit) begin
                fail($sformatf("settle: still moving after %0d cycles", limit));
                return;
            end
        end
    endtask

    // The words of a cut record left in the record FIFO must be removed
    // before the next first word, and the record must never be delivered.
    // The random descriptor words of a cut keypoint record are also
    // watched for at the host, where no other record carries them.
    function automatic void cut_copy();
        bit      elsewhere [logic [31:0]];
        record_t r;
        int      watched;
        string   kind;
        string   decision;
        foreach (store[n]) begin
            if (n != take_sequence) for (int i = 0; i < RECORD_WORDS; i++) elsewhere[store[n][i]] = 1'b1;
        end
        r = store[take_sequence];
        cut_records[record_key(r)] = 1'b1;
        watched = 0;
        for (int i = take_words; i < RECORD_WORDS && !is_frame_end(r); i++) begin
            if (i != 3 && !elsewhere.exists(r[i]) && !removed_words.exists(r[i])) begin
                removed_words[r[i]] = 1'b1;
                watched++;
            end
        end
        outside_expected += RECORD_WORDS - take_words;
        kind     = is_frame_end(r) ? "frame-end" : "keypoint";
        decision = take_accepted ? "accepted" : "dropped";
        $display("cut: %s record %0d of camera %0d %s at word %0d, %0d words left, %0d watched at the host",
                 kind, take_sequence, camera_of(r), decision, take_words, RECORD_WORDS - take_words, watched);
        take_sequence = -1;
    endfunction

    // Returns after the rising edge at which the stager took word N - 1 of
    // the last record pushed, so that a reset at the next falling edge
    // leaves words N to 35 in the record FIFO
    task automatic wait_for_word(int words);
        int target;
        int waited;
        target = next_sequence - 1;
        waited = 0;
        if (words < 1 || words >= RECORD_WORDS) begin
            fail($sformatf("reset at word %0d, outside 1 to %0d", words, RECORD_WORDS - 1));
            return;
        end
        forever begin
            @(posedge hyperram_clock);
            #1;
            if (take_sequence == target && take_words == words) return;
            if (completed_sequence >= target || (take_sequence == target && take_words > words)) begin
                fail($sformatf("record %0d passed word %0d before the reset", target, words));
                return;
            end
            if (++waited > 100_000) begin
                fail($sformatf("record %0d never reached word %0d", target, words));
                return;
            end
        end
    endtask

    // Returns after the rising edge at which the stager pushed word N - 1 of
    // the record that it is reading into the output FIFO, so that a reset at
    // the next falling edge leaves words N to 35 in the ring
    task automatic wait_for_read(int words);
        int waited;
        waited = 0;
        if (words < 1 || words >= RECORD_WORDS) begin
            fail($sformatf("reset at read word %0d, outside 1 to %0d", words, RECORD_WORDS - 1));
            return;
        end
        forever begin
            @(posedge hyperram_clock);
            #1;
            if (dut.burst_busy && !dut.burst_write && int'(dut.pushed) == words) return;
            if (++waited > 100_000) begin
                fail($sformatf("no read reached word %0d", words));
                return;
            end
        end
    endtask

    // A destroyed record raises the counts of its camera. Of a record cut
    // part-way, only the fields of the words copied count.
    function automatic void count_destroyed(accepted_t entry);
        int          camera;
        logic [47:0] carried;
        int          frames;
        camera  = int'(store[entry.sequence_number][0][9:8]);
        carried = jobs_of(store[entry.sequence_number]);
        frames  = int'(store[entry.sequence_number][12][15:0]);
        if (entry.sequence_number == take_sequence) begin
            if (take_words <= 9)  carried[15:0]  = '0;
            if (take_words <= 11) carried[31:16] = '0;
            if (take_words <= 13) carried[47:32] = '0;
            if (take_words <= 12) frames = 0;
        end
        if (entry.frame_end) begin
            model_jobs[camera]    = add_jobs(model_jobs[camera], add_jobs(entry.jobs, carried));
            model_dropped[camera] = saturate(model_dropped[camera] + int'(entry.counts[15:0]));
            model_lost[camera]    = saturate(model_lost[camera] + int'(entry.counts[31:16]) + 1 + frames);
        end else begin
            model_dropped[camera] = saturate(model_dropped[camera] + 1);
        end
    endfunction

    // The record that the host has begun is the next one expected. It is
    // completed with zeros and counted at the host alone.
    function automatic void take_begun();
        if (host_words != 0 && expected.size() > 0) begin
            accepted_t entry;
            entry = expected.pop_front();
            $display("begun: record %0d of camera %0d cut at the host after %0d words", entry.sequence_number,
                     camera_of(store[entry.sequence_number]), host_words);
        end
    endfunction

    // Every other accepted record not delivered is destroyed and counted
    // Asserted at a falling edge, or at once when aligned is clear
    task automatic domain_reset(bit aligned = 1'b1);
        if (aligned) @(negedge hyperram_clock);
        hyperram_reset_n = 1'b0;
        model_used = 0;
        if (model_configured) begin
            for (int c = 0; c < 4; c++) model_flag[c] = 1'b1;
        end

        take_begun();
        while (expected.size() > 0) count_destroyed(expected.pop_front());
        reads_started = 0;

        if (take_sequence >= 0) cut_copy();
        repeat (16) @(posedge hyperram_clock);
        @(negedge hyperram_clock);
        hyperram_reset_n = 1'b1;
    endtask

    // The bridge side alone, for 16 cycles. The records whose read has
    // started go with the output FIFO, and the rest stay in the ring.
    task automatic bridge_reset(bit aligned = 1'b1);
        int started;
        if (aligned) @(negedge bridge_clock);
        bridge_reset_n = 1'b0;
        started = reads_started;
        if (host_words != 0 && pin_wait < 0 && started > 0) begin
            take_begun();
            started--;
        end
        for (; started > 0 && expected.size() > 0; started--) count_destroyed(expected.pop_front());
        reads_started = 0;

        repeat (16) @(posedge bridge_clock);
        @(negedge bridge_clock);
        bridge_reset_n = 1'b1;
    endtask

    task automatic check_counts(int camera, int dropped, int lost);
        logic [31:0] value;
        register_read(6'(8 + camera), value);
        if (value[15:0] != 16'(dropped) || value[31:16] != 16'(lost)) begin
            fail($sformatf("camera %0d counts %0d dropped %0d lost, expected %0d and %0d",
                           camera, value[15:0], value[31:16], dropped, lost));
        end
        if (model_dropped[camera] != dropped || model_lost[camera] != lost) begin
            fail($sformatf("camera %0d model counts %0d and %0d differ from the case",
                           camera, model_dropped[camera], model_lost[camera]));
        end
    endtask

    // The job counts that the next frame-end record of the camera takes
    task automatic check_job_counts(int camera, logic [47:0] jobs);
        @(posedge hyperram_clock);
        #1;
        if (dut.job_count[camera] !== jobs) begin
            fail($sformatf("camera %0d job counts %0d/%0d/%0d, expected %0d/%0d/%0d", camera,
                           dut.job_count[camera][15:0], dut.job_count[camera][31:16], dut.job_count[camera][47:32],
                           jobs[15:0], jobs[31:16], jobs[47:32]));
        end
        if (model_jobs[camera] != jobs) begin
            fail($sformatf("camera %0d model job counts %0d/%0d/%0d differ from the case", camera,
                           model_jobs[camera][15:0], model_jobs[camera][31:16], model_jobs[camera][47:32]));
        end
    endtask

    task automatic check_used(int used);
        logic [31:0] value;
        register_read(6'd0, value);
        if (value[15:0] != 16'(used)) fail($sformatf("used count %0d, expected %0d", value[15:0], used));
    endtask

    // ========================================================================
    // Ring cases
    // ========================================================================

    function automatic int field(string line, string key, int fallback);
        string pattern;
        int    value;
        pattern = {key, "="};
        for (int i = 0; i + pattern.len() <= line.len(); i++) begin
            if (line.substr(i, i + pattern.len() - 1) == pattern) begin
                if ($sscanf(line.substr(i + pattern.len(), line.len() - 1), "%d", value) == 1) return value;
            end
        end
        return fallback;
    endfunction

    function automatic logic has_word(string line, string word);
        for (int i = 0; i + word.len() <= line.len(); i++) begin
            if (line.substr(i, i + word.len() - 1) == word) return 1'b1;
        end
        return 1'b0;
    endfunction

    typedef struct {
        int   camera;
        logic frame_end;
        int   frame;
        int   dropped;
        int   lost;
        int   expired;
        int   passed;
        int   destroyed;
        int   flags;
    } delivery_t;

    delivery_t deliveries [$];

    task automatic run_case(string path);
        int    file;
        string line;
        string command;
        int    lines;

        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        lines = 0;
        while (!$feof(file)) begin
            int hash;
            void'($fgets(line, file));
            hash = -1;
            for (int i = 0; i < line.len(); i++) if (hash < 0 && line[i] == "#") hash = i;
            if (hash >= 0) line = hash == 0 ? "" : line.substr(0, hash - 1);
            if ($sscanf(line, "%s", command) != 1) continue;
            lines++;

            if (command == "ring") begin
                if (field(line, "slots", -1) != SLOTS || field(line, "reserve", -1) != RESERVE ||
                    field(line, "output", -1) != OUTPUT_RECORDS) begin
                    fail($sformatf("case header '%s' does not match the build", line));
                    return;
                end
                use_merger = 1'b0;
            end else if (command == "host") begin
                if (has_word(line, "stop"))    host_mode = HOST_STOP;
                else if (has_word(line, "go")) host_mode = HOST_GO;
                else begin
                    host_take = field(line, "take", 0);
                    host_mode = HOST_TAKE;
                end
            end else if (command == "push") begin
                use_merger = 1'b0;
                push(field(line, "camera", 0), has_word(line, "frame-end"), field(line, "frame", 0),
                     field(line, "gap", 0), field(line, "frames", 0),
                     {16'(field(line, "destroyed", 0)), 16'(field(line, "passed", 0)),
                      16'(field(line, "expired", 0))});
            end else if (command == "queue") begin
                job_t job;
                use_merger    = 1'b1;
                job.camera    = 2'(field(line, "camera", 0));
                job.frame_end = has_word(line, "frame-end");
                job.frame     = 16'(field(line, "frame", 0));
                @(negedge descriptor_clock);
                job_queue.push_back(job);
            end else if (command == "finish") begin
                int b;
                b = field(line, "builder", 0);
                @(negedge descriptor_clock);
                if (!builder_busy[b]) fail($sformatf("builder %0d has no job to finish", b));
                builder_go[b] = 1'b1;
            end else if (command == "reset") begin
                if (field(line, "at_word", -1) >= 0) wait_for_word(field(line, "at_word", -1));
                if (field(line, "at_read", -1) >= 0) wait_for_read(field(line, "at_read", -1));
                if (has_word(line, "bridge")) bridge_reset();
                else                          domain_reset();
            end else if (command == "settle") begin
                settle();
            end else if (command == "expect") begin
                if (has_word(line, "ring")) begin
                    check_used(field(line, "used", 0));
                end else if (has_word(line, "cut records")) begin
                    if (records_cut != field(line, "records", -1)) begin
                        fail($sformatf("%0d records cut at the host, the case gives %0d", records_cut,
                                       field(line, "records", -1)));
                    end
                end else if (has_word(line, "counts")) begin
                    check_counts(field(line, "camera", 0), field(line, "dropped", 0), field(line, "lost", 0));
                    if (field(line, "expired", -1) >= 0 || field(line, "passed", -1) >= 0 ||
                        field(line, "destroyed", -1) >= 0) begin
                        check_job_counts(field(line, "camera", 0), {16'(field(line, "destroyed", 0)),
                                         16'(field(line, "passed", 0)), 16'(field(line, "expired", 0))});
                    end
                end else if (has_word(line, "deliver")) begin
                    delivery_t d;
                    d.camera    = field(line, "camera", 0);
                    d.frame_end = has_word(line, "frame-end");
                    d.frame     = field(line, "frame", 0);
                    d.dropped   = field(line, "dropped", 0);
                    d.lost      = field(line, "lost", 0);
                    d.expired   = field(line, "expired", -1);
                    d.passed    = field(line, "passed", -1);
                    d.destroyed = field(line, "destroyed", -1);
                    d.flags     = field(line, "flags", -1);
                    deliveries.push_back(d);
                end else if (has_word(line, "end")) begin
                    settle();
                    if (delivered.size() != deliveries.size()) begin
                        fail($sformatf("%0d records delivered, the case lists %0d",
                                       delivered.size(), deliveries.size()));
                    end
                    for (int i = 0; i < delivered.size() && i < deliveries.size(); i++) begin
                        record_t r;
                        r = delivered[i];
                        if (camera_of(r) != deliveries[i].camera || is_frame_end(r) != deliveries[i].frame_end ||
                            int'(r[0][31:16]) != deliveries[i].frame ||
                            (is_frame_end(r) && (int'(r[10][15:0]) != deliveries[i].dropped ||
                                                  int'(r[10][31:16]) != deliveries[i].lost))) begin
                            fail($sformatf("delivery %0d: camera %0d %s frame %0d counts %0d/%0d, case gives camera %0d %s frame %0d counts %0d/%0d",
                                           i, camera_of(r), is_frame_end(r) ? "frame-end" : "keypoint",
                                           r[0][31:16], r[10][15:0], r[10][31:16], deliveries[i].camera,
                                           deliveries[i].frame_end ? "frame-end" : "keypoint",
                                           deliveries[i].frame, deliveries[i].dropped, deliveries[i].lost));
                        end

                        // Job counts only where the line gives them
                        if (is_frame_end(r)) begin
                            logic [47:0] jobs;
                            jobs = jobs_of(r);
                            if ((deliveries[i].expired >= 0 && int'(jobs[15:0]) != deliveries[i].expired) ||
                                (deliveries[i].passed >= 0 && int'(jobs[31:16]) != deliveries[i].passed) ||
                                (deliveries[i].destroyed >= 0 && int'(jobs[47:32]) != deliveries[i].destroyed)) begin
                                fail($sformatf("delivery %0d: expired %0d passed %0d destroyed %0d, case gives %0d %0d %0d",
                                               i, jobs[15:0], jobs[31:16], jobs[47:32], deliveries[i].expired,
                                               deliveries[i].passed, deliveries[i].destroyed));
                            end
                            if (deliveries[i].flags >= 0 && int'(r[11][15:0]) != deliveries[i].flags) begin
                                fail($sformatf("delivery %0d: error flags %04h, case gives %04h", i, r[11][15:0],
                                               deliveries[i].flags));
                            end
                        end
                    end
                end else begin
                    fail($sformatf("unknown expect line '%s'", line));
                end
            end else begin
                fail($sformatf("unknown line '%s'", line));
            end
        end
        $fclose(file);
        if (lines < 3) fail("case too short");
        $display("case %s: %0d lines, %0d records delivered", path, lines, delivered.size());
    endtask

    // ========================================================================
    // Fill: a stall longer than the ring
    // ========================================================================

    // Four cameras send frames of 40 keypoint records and a frame-end
    // record while the host takes nothing, until the ring and its reserve
    // are full and records of both kinds are dropped. The host then drains
    // the ring, and one more frame-end record per camera carries what is
    // left of the counts.
    task automatic fill_test();
        int frame [4];
        int index [4];
        int frame_length;
        int camera;
        int pushed;
        int after;
        host_mode    = HOST_STOP;
        frame        = '{0, 0, 0, 0};
        index        = '{0, 0, 0, 0};
        frame_length = 40;
        camera       = 0;
        pushed       = 0;
        after        = 0;

        // Short frames once keypoint records are dropped, so that the
        // reserve fills with frame-end records in reasonable time
        while (after < 400) begin
            if (index[camera] >= frame_length) begin
                push(camera, 1'b1, frame[camera], 0, 0, draw_jobs(camera));
                frame[camera]++;
                index[camera] = 0;
            end else begin
                push(camera, 1'b0, frame[camera], 0);
                index[camera]++;
            end
            pushed++;
            camera = (camera + 1) % 4;
            if (keypoint_drops != 0) frame_length = 2;
            if (frame_end_drops >= 20) after++;
        end
        settle(20_000_000);
        check_used(SLOTS);
        $display("fill: %0d records pushed, ring full, %0d keypoint and %0d frame-end records dropped",
                 pushed, keypoint_drops, frame_end_drops);
        for (int c = 0; c < 4; c++) check_counts(c, model_dropped[c], model_lost[c]);
        begin
            logic [31:0] value;
            register_read(6'd0, value);
            if (value[31:16] != 16'(SLOTS)) fail($sformatf("high-water mark %0d", value[31:16]));
            register_read(6'd1, value);
            if (value != 32'(keypoint_drops)) fail($sformatf("keypoint drop total %0d", value));
            register_read(6'd2, value);
            if (value != 32'(frame_end_drops)) fail($sformatf("frame-end drop total %0d", value));
            register_read(6'd4, value);
            if (!value[27]) fail("memory status not ready");
            register_write(6'd1, 1'b1);
            register_read(6'd5, value);
        end

        host_mode = HOST_GO;
        settle(20_000_000);
        check_used(0);
        register_write(6'd0, 1'b0);
        begin
            logic [31:0] value;
            register_read(6'd0, value);
            if (value[31:16] != 16'd0) fail("high-water mark not restarted");
        end
        for (int c = 0; c < 4; c++) begin
            push(c, 1'b1, frame[c], 0, 0, draw_jobs(c));
        end
        settle(20_000_000);
        for (int c = 0; c < 4; c++) check_counts(c, 0, 0);
        check_job_balance("fill");
    endtask

    // ========================================================================
    // Stall at the cap rate, scaled in time
    // ========================================================================

    // Records arrive at 184,800 per second (four tracking cameras, 384
    // keypoint records and a frame-end record per frame at 120 frames/s)
    // and the host takes 35 MB/s except during the stall. With the ring,
    // the reserve and the stall all divided by SCALE, the recovery time is
    // divided by SCALE too.
    task automatic stall_test(real scale, realtime stall_ms);
        realtime period_ns;
        realtime next_time;
        realtime stall_start;
        realtime stall_end;
        realtime recovered;
        int      index [4];
        int      frame [4];
        int      camera;
        logic    stalled;
        int      peak;

        period_ns        = 1.0e9 / 184_800.0;
        host_rate = 875;
        host_accumulator = 0;
        host_mode        = HOST_RATE;
        index  = '{0, 0, 0, 0};
        frame  = '{0, 0, 0, 0};
        camera = 0;
        stalled = 1'b0;
        peak    = 0;
        recovered = 0.0;
        stall_start = $realtime + 2.0e6;
        stall_end   = stall_start + stall_ms * 1.0e6 / scale;
        next_time   = $realtime;

        while (recovered == 0.0 || $realtime < recovered + 1.0e6) begin
            if ($realtime >= next_time) begin
                if (index[camera] == 384) begin
                    push(camera, 1'b1, frame[camera], 0);
                    frame[camera]++;
                    index[camera] = 0;
                end else begin
                    push(camera, 1'b0, frame[camera], 0);
                    index[camera]++;
                end
                camera = (camera + 1) % 4;
                next_time += period_ns;
            end else begin
                @(posedge descriptor_clock);
            end

            if (!stalled && $realtime >= stall_start && $realtime < stall_end) begin
                stalled   = 1'b1;
                host_mode = HOST_STOP;
            end else if (stalled && $realtime >= stall_end) begin
                stalled   = 1'b0;
                host_mode = HOST_RATE;
            end
            if (int'(dut.used) > peak) peak = int'(dut.used);
            if (!stalled && $realtime > stall_end && recovered == 0.0 && dut.used <= 17'd1) begin
                recovered = $realtime;
            end
            if ($realtime > stall_end + 0.2e9 / scale * 10) begin
                fail("ring never drained after the stall");
                break;
            end
        end

        settle(20_000_000);
        $display("stall: %0.3f ms at 1/%0.2f scale, peak %0d of %0d slots, drained %0.3f ms after the stall",
                 stall_ms / scale, scale, peak, SLOTS, (recovered - stall_end) / 1.0e6);
        $display("stall: recovery scaled to full size %0.3f s, against the specification's 0.79 s",
                 (recovered - stall_end) * scale / 1.0e9);
        if (keypoint_drops != 0 || frame_end_drops != 0) fail("records dropped in a stall the ring holds");
        if ((recovered - stall_end) * scale / 1.0e9 > 0.79 * 1.1) fail("recovery slower than 0.79 s");
    endtask

    // ========================================================================
    // Resets in the middle of traffic
    // ========================================================================

    // Records flow with the host taking at 35 MB/s. Resets of the HyperRAM
    // domain, the bridge side and the descriptor side come in the middle of
    // bursts, and a record and a host word are offered in the first cycle
    // after each release. Every record written whole must then be delivered
    // once, counted in a later frame-end record, or left in the final
    // counts. Only the record that the descriptor reset cut is withdrawn.
    task automatic reset_test();
        int pushed_keypoints [4];
        int pushed_frame_ends [4];
        int frame [4];
        int camera;
        int balance;

        host_mode        = HOST_RATE;
        host_rate = 875;
        exact            = 1'b0;
        pushed_keypoints  = '{0, 0, 0, 0};
        pushed_frame_ends = '{0, 0, 0, 0};
        frame = '{0, 0, 0, 0};

        for (int round = 0; round < 4; round++) begin
            fork
                begin
                    for (int n = 0; n < 400; n++) begin
                        camera = n % 4;
                        if (n % 20 >= 16) begin
                            push(camera, 1'b1, frame[camera], 0, 0, RESET_JOBS);
                            pushed_frame_ends[camera]++;
                            frame[camera]++;
                        end else begin
                            push(camera, 1'b0, frame[camera], $urandom_range(1, 0));
                            pushed_keypoints[camera]++;
                        end
                    end
                end
                begin
                    repeat (3000 + $urandom_range(3000, 0)) @(posedge hyperram_clock);
                    if (round == 0 || round == 3) begin
                        domain_reset();
                        $display("resets: HyperRAM domain reset at %0.1f us", $realtime / 1000.0);
                    end else if (round == 2) begin
                        @(negedge descriptor_clock);
                        descriptor_reset_n = 1'b0;
                        repeat (16) @(posedge descriptor_clock);
                        @(negedge descriptor_clock);
                        descriptor_reset_n = 1'b1;
                        $display("resets: descriptor side reset at %0.1f us", $realtime / 1000.0);
                    end else begin
                        @(negedge bridge_clock);
                        bridge_reset_n = 1'b0;
                        repeat (16) @(posedge bridge_clock);
                        @(negedge bridge_clock);
                        bridge_reset_n = 1'b1;
                        $display("resets: bridge reset at %0.1f us", $realtime / 1000.0);
                    end
                end
            join
        end

        // One last frame-end record per camera takes the counts out
        settle(20_000_000);
        for (int c = 0; c < 4; c++) begin
            push(c, 1'b1, frame[c], 0, 0, RESET_JOBS);
            pushed_frame_ends[c]++;
        end
        host_mode = HOST_GO;
        settle(20_000_000);

        // A record that the bridge had begun when the output FIFO was
        // flushed is cut and counted by the bridge only, so every record is
        // delivered, counted, withdrawn or cut exactly once
        for (int c = 0; c < 4; c++) begin
            logic [31:0] value;
            int          delivered_all;
            int          counted_all;
            register_read(6'(8 + c), value);
            delivered_all = delivered_keypoints[c] + delivered_frame_ends[c];
            counted_all   = reported_dropped[c] + int'(value[15:0]) + reported_lost[c] + int'(value[31:16]);
            balance = delivered_all + counted_all + withdrawn[c] + cut[c] -
                      (pushed_keypoints[c] + pushed_frame_ends[c]);
            $display("resets: camera %0d %0d records pushed, %0d delivered, %0d counted, %0d withdrawn, %0d cut, %0d counted twice",
                     c, pushed_keypoints[c] + pushed_frame_ends[c], delivered_all, counted_all, withdrawn[c],
                     cut[c], balance);
            if (balance != 0) fail($sformatf("camera %0d does not balance", c));
        end
        begin
            logic [31:0] value;
            register_read(6'd3, value);
            if (value[15:0] != 16'd2) fail($sformatf("%0d ring resets counted, 2 made", value[15:0]));
        end

        // Each frame-end record carries 1, 2 and 3 jobs, so what is missing
        // must be the same number of records in all three fields. The job
        // counts of a frame-end record cut at the host are lost with it, so
        // the shortfall is at most the number of such records, and nothing
        // is counted twice.
        for (int c = 0; c < 4; c++) begin
            int excess [3];
            for (int f = 0; f < 3; f++) begin
                excess[f] = int'(delivered_jobs[c][16*f +: 16]) + int'(dut.job_count[c][16*f +: 16]) +
                            (f + 1) * withdrawn_frame_ends[c] - (f + 1) * pushed_frame_ends[c];
            end
            $display("resets: camera %0d job counts %0d/%0d/%0d from the expected, %0d frame-end records cut (%0d unread), %0d/%0d/%0d in those read",
                     c, excess[0], excess[1], excess[2], cut_unread[c] + int'(cut_jobs[c] != '0),
                     cut_unread[c], cut_jobs[c][15:0], cut_jobs[c][31:16], cut_jobs[c][47:32]);
            if (excess[1] != 2 * excess[0] || excess[2] != 3 * excess[0] || excess[0] > 0 ||
                -excess[0] > cut_unread[c] + int'(cut_jobs[c][15:0])) begin
                fail($sformatf("camera %0d job counts do not balance", c));
            end
        end

        if (withdrawn.sum() > 1) fail($sformatf("%0d records withdrawn by one descriptor reset", withdrawn.sum()));
        $display("resets: %0d record withdrawn by the descriptor reset, %0d records cut at the host",
                 withdrawn.sum(), records_cut);
    endtask

    // ========================================================================
    // Begun: a reset in each cycle around the first word taken
    // ========================================================================

    // Every record of camera 0 must be delivered, counted or cut exactly
    // once. The count is checked after each reset, so a failure names the
    // offset that caused it.
    int begun_pushed;
    int begun_failures;
    int begun_offset;

    task automatic begun_balance(string label);
        logic [31:0] value;
        int          balance;
        register_read(6'd8, value);
        balance = delivered_keypoints[0] + delivered_frame_ends[0] + reported_dropped[0] + int'(value[15:0]) +
                  reported_lost[0] + int'(value[31:16]) + cut[0] - begun_pushed;
        if (balance != begun_offset) begin
            begun_failures++;
            fail($sformatf("begun: %s counts %0d records twice", label, balance - begun_offset));
            begun_offset = balance;
        end
    endtask

    task automatic begun_reset(bit bridge_side);
        if (bridge_side) bridge_reset(1'b0);
        else             domain_reset(1'b0);
    endtask

    // Records wait in the output FIFO while the host holds off. The host
    // then takes word 0 of the first at a known bridge edge, and the reset
    // is asserted at offset_ns from that edge. With hold set, the chip takes
    // no byte until the reset is over, so the record stays in flight.
    task automatic begun_waiting(bit bridge_side, real offset_ns, int frame, bit hold);
        realtime take_time;
        host_mode = HOST_STOP;
        repeat (4) begin
            push(0, 1'b0, frame, 0);
            begun_pushed++;
        end
        settle();
        if (!(host_valid && host_data[32])) fail("begun: no first word waits at the host");

        pin_hold = hold;
        @(negedge bridge_clock);
        take_time = $realtime + 7.0 * (50.0 / 3.0) + 25.0 / 3.0;
        fork
            begin
                #(6.0 * (50.0 / 3.0) + 0.1);
                host_mode = HOST_GO;
            end
            begin
                #(take_time + offset_ns - $realtime);
                begun_reset(bridge_side);
            end
        join
        repeat (20) @(posedge hyperram_clock);
        pin_hold = 1'b0;
    endtask

    // The host is ready while the record is read, so the bridge begins it
    // a few cycles after its first word is pushed. The reset is asserted at
    // offset_ns from the HyperRAM edge that pushed word 0.
    task automatic begun_reading(bit bridge_side, real offset_ns, int frame);
        host_mode = HOST_GO;
        push(0, 1'b0, frame, 0);
        begun_pushed++;
        wait_for_read(1);
        #(offset_ns - 1.0);
        begun_reset(bridge_side);
    endtask

    task automatic begun_test();
        string kinds [3];
        int    frame;
        int    steps;
        int    unbalanced;
        real   offset_ns;
        kinds          = '{"word 0 taken", "word 0 pushed", "word 0 taken, first byte held"};
        exact          = 1'b0;
        begun_pushed   = 0;
        begun_failures = 0;
        begun_offset   = 0;
        frame          = 0;
        steps          = 0;

        for (int scenario = 0; scenario < 6; scenario++) begin
            bit    bridge_side;
            int    kind;
            bridge_side = scenario[0];
            kind        = scenario / 2;
            unbalanced  = begun_failures;
            for (offset_ns = kind == 1 ? 1.0 : -100.0; offset_ns <= 120.0; offset_ns += 2.9) begin
                if (kind == 1) begun_reading(bridge_side, offset_ns, frame);
                else           begun_waiting(bridge_side, offset_ns, frame, kind == 2);
                host_mode = HOST_GO;
                settle();
                wait (memory_ready);
                push(0, 1'b1, frame, 0);
                begun_pushed++;
                frame++;
                settle();
                begun_balance($sformatf("%s reset %0.1f ns from %s", bridge_side ? "bridge" : "HyperRAM",
                                        offset_ns, kinds[kind]));
                steps++;
            end
            $display("begun: %s reset around %s: %0d unbalanced", bridge_side ? "bridge" : "HyperRAM", kinds[kind],
                     begun_failures - unbalanced);
        end

        $display("begun: %0d resets, %0d records pushed, %0d cut at the host, %0d lost at the bridge, %0d unbalanced",
                 steps, begun_pushed, cut[0], lost_at_bridge, begun_failures);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        string path;
        string test;
        failures = 0;
        activity = 0;
        record_id = 0;
        decisions = 0;
        keypoint_drops = 0;
        frame_end_drops = 0;
        model_used = 0;
        model_configured = 1'b0;
        push_withdrawn = 1'b0;
        push_end = 1'b0;
        push_last = 1'b0;
        records_cut = 0;
        assembled = RECORD_WORDS;
        assembling = 0;
        next_sequence = 0;
        exact = 1'b1;
        take_sequence = -1;
        take_words = 0;
        reads_started = 0;
        take_accepted = 1'b0;
        completed_sequence = -1;
        outside_expected = 0;
        outside_taken = 0;
        use_merger = 1'b0;
        push_valid = 1'b0;
        push_data = '0;
        host_mode = HOST_STOP;
        host_take = 0;
        host_words = 0;
        host_rate = 0;
        host_ready = 1'b0;
        host_force = 1'b0;
        host_accumulator = 0;
        ring_strobe = 1'b0;
        ring_write = 1'b0;
        ring_address = '0;
        ring_write_data = '0;
        for (int c = 0; c < 4; c++) begin
            model_dropped[c] = 0;
            model_lost[c] = 0;
            model_jobs[c] = '0;
            model_flag[c] = 1'b0;
            delivered_keypoints[c] = 0;
            delivered_frame_ends[c] = 0;
            reported_dropped[c] = 0;
            reported_lost[c] = 0;
            last_frame_end[c] = -1;
            withdrawn[c] = 0;
            withdrawn_frame_ends[c] = 0;
            cut[c] = 0;
            cut_unread[c] = 0;
            cut_jobs[c] = '0;
            delivered_jobs[c] = '0;
            pushed_jobs[c] = '0;
            issued[c] = 0;
        end
        for (int b = 0; b < 4; b++) begin
            builder_busy[b] = 1'b0;
            builder_go[b] = 1'b0;
            builder_word[b] = 0;
        end
        for (int e = 0; e < 2; e++) begin
            outstanding[e] = 0;
            token_busy[e] = 1'b0;
            token_index[e] = 0;
        end

        descriptor_reset_n = 1'b0;
        hyperram_reset_n   = 1'b0;
        bridge_reset_n     = 1'b0;
        #100;
        @(negedge descriptor_clock) descriptor_reset_n = 1'b1;
        @(negedge hyperram_clock) hyperram_reset_n = 1'b1;
        @(negedge bridge_clock) bridge_reset_n = 1'b1;
        wait (memory_ready);
        model_configured = 1'b1;
        repeat (10) @(posedge hyperram_clock);

        if ($value$plusargs("case=%s", path)) begin
            run_case(path);
        end else if ($value$plusargs("test=%s", test)) begin
            if (test == "fill")        fill_test();
            else if (test == "stall")  stall_test(58_254.0 / SLOTS, 250.0);
            else if (test == "resets") reset_test();
            else if (test == "begun")  begun_test();
            else                       fail($sformatf("unknown test %s", test));
        end else begin
            fail("no +case or +test given");
        end

        if (exact && expected.size() != 0) fail($sformatf("%0d accepted records never delivered", expected.size()));
        if (outside_taken != outside_expected) begin
            fail($sformatf("%0d words outside a record removed, %0d left by cuts", outside_taken, outside_expected));
        end
        if (memory.errors != 0) fail($sformatf("device model reported %0d protocol errors", memory.errors));
        $display("decisions %0d, keypoint drops %0d, frame-end drops %0d, delivered %0d",
                 decisions, keypoint_drops, frame_end_drops, delivered.size());
        if (failures == 0) begin
            $display("PASS tb_stager");
            $finish;
        end else begin
            $display("FAIL tb_stager: %0d failures", failures);
            $fatal(1);
        end
    end

endmodule
