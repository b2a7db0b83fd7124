// ============================================================================
// hyperram_controller.sv : HyperRAM bursts, start-up and capture training
// ============================================================================

module hyperram_controller #(
    parameter int STARTUP_CYCLES     = 15_000,
    parameter int RESET_PULSE_CYCLES = 32,
    parameter int LATENCY_CYCLES     = 11,
    parameter int CS_HIGH_CYCLES     = 4,
    parameter int SETTLE_CYCLES      = 32,
    parameter int PHASE_STEPS        = 48,
    parameter int MIN_WINDOW_STEPS   = 6,
    parameter int RETRAIN_CYCLES     = 100_000_000
) (
    input  logic        clock,
    input  logic        reset_n,

    // Record bursts
    input  logic        request_valid,
    output logic        request_ready,
    input  logic        request_write,
    input  logic [15:0] request_slot,
    output logic        write_next,
    input  logic [31:0] write_data,
    output logic        read_valid,
    output logic [31:0] read_data,
    output logic        burst_done,

    // Status
    output logic        memory_ready,
    output logic [5:0]  capture_phase,
    output logic [5:0]  capture_window,
    output logic [6:0]  read_delay,
    output logic [7:0]  training_failures,

    // Capture clock phase, PLL 1 dynamic phase ports
    output logic [1:0]  phase_select,
    output logic        phase_direction,
    output logic        phase_step,
    output logic        phase_load,

    // PHY
    output logic        device_reset_n,
    output logic        select,
    output logic        clock_enable,
    output logic        dq_drive,
    output logic [15:0] dq_out,
    output logic        rwds_drive,
    output logic [1:0]  rwds_out,
    input  logic [15:0] dq_in
);

    localparam int RECORD_HALF_WORDS  = 72;
    localparam int PATTERN_HALF_WORDS = 16;
    localparam int SEARCH_CYCLES      = 60;
    localparam int WAIT_LIMIT         = STARTUP_CYCLES > RETRAIN_CYCLES ? STARTUP_CYCLES : RETRAIN_CYCLES;
    localparam int WAIT_BITS          = $clog2(WAIT_LIMIT + 1);

    // Training pattern in the 32 bytes above the last ring slot
    localparam logic [21:0] PATTERN_ADDRESS = 22'h3F_FFF0;
    localparam logic [7:0]  PATTERN_MARKER  = 8'hA5;
    localparam logic [15:0] CONFIG_0        = 16'h8F1F;
    localparam logic [31:0] CONFIG_0_WORD   = 32'h0000_0800;

    typedef enum logic [1:0] {
        KIND_REGISTER,
        KIND_WRITE,
        KIND_READ
    } kind_t;

    function automatic logic [47:0] command_address(logic read, logic register_space,
                                                    logic [31:0] word_address);
        return {read, register_space, 1'b1, word_address[31:3], 13'd0, word_address[2:0]};
    endfunction

    function automatic logic [15:0] pattern_word(logic [3:0] index);
        unique case (index)
            4'd0:    return {PATTERN_MARKER, 8'h5A};
            4'd1:    return 16'h01FE;
            4'd2:    return 16'h02FD;
            4'd3:    return 16'h04FB;
            4'd4:    return 16'h08F7;
            4'd5:    return 16'h10EF;
            4'd6:    return 16'h20DF;
            4'd7:    return 16'h40BF;
            4'd8:    return 16'h807F;
            4'd9:    return 16'hFF00;
            4'd10:   return 16'h00FF;
            4'd11:   return 16'h3CC3;
            4'd12:   return 16'h6996;
            4'd13:   return 16'hC33C;
            4'd14:   return 16'h9669;
            default: return 16'h5AA5;
        endcase
    endfunction

    // ========================================================================
    // Transaction engine
    // ========================================================================

    typedef enum logic [2:0] {
        T_IDLE,
        T_SETUP,
        T_COMMAND,
        T_LATENCY,
        T_DATA,
        T_HOLD,
        T_GAP
    } step_t;

    step_t       step;
    kind_t       kind;
    logic [47:0] command;
    logic [6:0]  half_words;
    logic [6:0]  count;
    logic        user_burst;
    logic [15:0] register_value;
    logic [15:0] write_high;
    logic        start;
    kind_t       start_kind;
    logic [47:0] start_command;
    logic [6:0]  start_half_words;
    logic        start_user;
    logic        engine_idle;
    logic        capture_busy;
    logic        transaction_done;
    logic        training_write;
    logic [15:0] data_half;

    assign engine_idle = step == T_IDLE;

    // Record words go out in byte order, two bytes per CK cycle. The first
    // half of a record word is taken from write_data, which the stager must
    // present in the cycle that write_next is asserted.
    logic [3:0] next_index;
    logic       data_starts;
    logic       data_goes_on;

    assign data_starts  = step == T_LATENCY && count == 7'(LATENCY_CYCLES - 1);
    assign data_goes_on = step == T_DATA && kind != KIND_REGISTER && count != half_words - 7'd1;
    assign next_index   = data_starts ? 4'd0 : count[3:0] + 4'd1;
    assign write_next   = kind == KIND_WRITE && user_burst && (data_starts || data_goes_on) &&
                          !next_index[0];

    always_comb begin
        if (training_write) begin
            data_half = pattern_word(next_index);
        end else if (next_index[0]) begin
            data_half = {write_high[7:0], write_high[15:8]};
        end else begin
            data_half = {write_data[7:0], write_data[15:8]};
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            step           <= T_IDLE;
            kind           <= KIND_REGISTER;
            command        <= '0;
            half_words     <= '0;
            count          <= '0;
            user_burst     <= 1'b0;
            write_high     <= '0;
            select         <= 1'b0;
            clock_enable   <= 1'b0;
            dq_drive       <= 1'b0;
            dq_out         <= '0;
            rwds_drive     <= 1'b0;
            rwds_out       <= '0;
            transaction_done <= 1'b0;
        end else begin
            transaction_done <= 1'b0;
            if (write_next) write_high <= write_data[31:16];

            unique case (step)
                T_IDLE: begin
                    if (start) begin
                        kind       <= start_kind;
                        command    <= start_command;
                        half_words <= start_half_words;
                        user_burst <= start_user;
                        select     <= 1'b1;
                        step       <= T_SETUP;
                    end
                end

                // Chip select falls a whole cycle before the first CK edge
                T_SETUP: begin
                    clock_enable <= 1'b1;
                    dq_drive     <= 1'b1;
                    dq_out       <= command[47:32];
                    command      <= {command[31:0], 16'd0};
                    count        <= 7'd1;
                    step         <= T_COMMAND;
                end

                T_COMMAND: begin
                    dq_out  <= command[47:32];
                    command <= {command[31:0], 16'd0};
                    count   <= count + 7'd1;
                    if (count == 7'd3) begin
                        count <= '0;
                        if (kind == KIND_REGISTER) begin
                            dq_out <= register_value;
                            step   <= T_DATA;
                        end else begin
                            dq_drive <= 1'b0;
                            step     <= T_LATENCY;
                        end
                    end
                end

                T_LATENCY: begin
                    count <= count + 7'd1;
                    if (count == 7'(LATENCY_CYCLES - 1)) begin
                        count <= '0;
                        step  <= T_DATA;
                        if (kind == KIND_WRITE) begin
                            dq_drive   <= 1'b1;
                            rwds_drive <= 1'b1;
                            rwds_out   <= 2'b00;
                            dq_out     <= data_half;
                        end
                    end
                end

                T_DATA: begin
                    count <= count + 7'd1;
                    if (kind == KIND_REGISTER || count == half_words - 7'd1) begin
                        dq_drive   <= 1'b0;
                        rwds_drive <= 1'b0;
                        count      <= '0;
                        if (kind == KIND_READ) begin
                            clock_enable <= 1'b0;
                            step         <= T_HOLD;
                        end else begin
                            select       <= 1'b0;
                            clock_enable <= 1'b0;
                            step         <= T_GAP;
                        end
                    end else if (kind == KIND_WRITE) begin
                        dq_out <= data_half;
                    end
                end

                // The last read byte stays on the bus while chip select is
                // still low, because no further CK edge follows it.
                T_HOLD: begin
                    select <= 1'b0;
                    step   <= T_GAP;
                end

                T_GAP: begin
                    count <= count + 7'd1;
                    if (count >= 7'(CS_HIGH_CYCLES - 2) && !capture_busy) begin
                        transaction_done <= 1'b1;
                        step             <= T_IDLE;
                    end
                end

                default: step <= T_IDLE;
            endcase
        end
    end

    assign training_write = !user_burst;

    // ========================================================================
    // Read capture
    // ========================================================================

    // dq_in carries the rising-edge byte in bits 15:8 and the falling-edge
    // byte in bits 7:0, at a fixed but unknown delay after the command. A
    // read finds its first byte at half-cycle delay, counted from the setup
    // cycle, and a training read measures that delay by searching for the
    // first pattern byte.
    logic [7:0]  previous_rise;
    logic [7:0]  previous_fall;
    logic [7:0]  capture_cycle;
    logic        capture_open;
    logic        searching;
    logic        found;
    logic        odd;
    logic [6:0]  delay;
    logic [6:0]  measured_delay;
    logic [6:0]  word_count;
    logic [15:0] aligned;
    logic        word_here;
    logic        found_rise;
    logic        found_fall;
    logic        pattern_good;
    logic [15:0] first_half;
    logic        half_phase;

    assign found_rise = searching && !found && previous_rise == PATTERN_MARKER;
    assign found_fall = searching && !found && !found_rise && previous_fall == PATTERN_MARKER;
    assign capture_busy = capture_open;

    always_comb begin
        logic use_odd;
        use_odd = searching ? (found ? odd : found_fall) : odd;
        aligned = use_odd ? {previous_fall, dq_in[15:8]} : {previous_rise, previous_fall};
        if (searching) begin
            word_here = found || found_rise || found_fall;
        end else begin
            word_here = capture_cycle >= 8'({1'b0, delay[6:1]}) + 8'd1;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            previous_rise  <= '0;
            previous_fall  <= '0;
            capture_cycle  <= '0;
            capture_open   <= 1'b0;
            searching      <= 1'b0;
            found          <= 1'b0;
            odd            <= 1'b0;
            measured_delay <= '0;
            word_count     <= '0;
            pattern_good   <= 1'b0;
            first_half     <= '0;
            half_phase     <= 1'b0;
            read_valid     <= 1'b0;
            read_data      <= '0;
        end else begin
            previous_rise <= dq_in[15:8];
            previous_fall <= dq_in[7:0];
            read_valid    <= 1'b0;

            if (engine_idle && start && start_kind == KIND_READ) begin
                capture_open  <= 1'b1;
                capture_cycle <= '0;
                searching     <= !start_user;
                found         <= 1'b0;
                odd           <= delay[0];
                word_count    <= '0;
                pattern_good  <= 1'b1;
                half_phase    <= 1'b0;
            end else if (capture_open) begin
                capture_cycle <= capture_cycle + 8'd1;

                if (found_rise || found_fall) begin
                    found          <= 1'b1;
                    odd            <= found_fall;
                    measured_delay <= 7'({capture_cycle - 8'd1, found_fall});
                end

                if (word_here) begin
                    word_count <= word_count + 7'd1;
                    if (searching) begin
                        if (aligned != pattern_word(word_count[3:0])) pattern_good <= 1'b0;
                        if (word_count == 7'(PATTERN_HALF_WORDS - 1)) capture_open <= 1'b0;
                    end else begin
                        half_phase <= !half_phase;
                        if (!half_phase) begin
                            first_half <= aligned;
                        end else begin
                            read_valid <= 1'b1;
                            read_data  <= {aligned[7:0], aligned[15:8], first_half[7:0], first_half[15:8]};
                        end
                        if (word_count == half_words - 7'd1) capture_open <= 1'b0;
                    end
                end

                // A training read that never finds the pattern ends here
                if (searching && capture_cycle == 8'(SEARCH_CYCLES)) begin
                    pattern_good <= 1'b0;
                    capture_open <= 1'b0;
                end
            end
        end
    end

    // ========================================================================
    // Start-up and training
    // ========================================================================

    typedef enum logic [3:0] {
        INIT_RESET,
        INIT_WAKE,
        INIT_CONFIG,
        INIT_PATTERN,
        INIT_SWEEP_READ,
        INIT_SWEEP_STEP,
        INIT_SWEEP_SETTLE,
        INIT_SCAN,
        INIT_CENTER,
        INIT_CENTER_STEP,
        INIT_CENTER_SETTLE,
        INIT_VERIFY,
        INIT_READY
    } init_t;

    init_t                      init;
    logic [WAIT_BITS-1:0]       wait_count;
    logic [PHASE_STEPS-1:0]     pass_vector;
    logic [5:0]                 phase_index;
    logic [6:0]                 scan_index;
    logic [5:0]                 run_length;
    logic [5:0]                 best_length;
    logic [5:0]                 best_end;
    logic [5:0]                 center;
    logic [3:0]                 pulse_count;
    logic                       launched;
    logic                       scan_bit;
    logic [5:0]                 scan_position;
    logic [5:0]                 half_back;
    logic                       retrain_due;

    // The wait counter times the retraining interval while running
    assign retrain_due = init == INIT_READY && wait_count == WAIT_BITS'(RETRAIN_CYCLES);

    assign half_back = (best_length - 6'd1) >> 1;

    assign scan_position = scan_index >= 7'(PHASE_STEPS) ? 6'(scan_index - 7'(PHASE_STEPS))
                                                         : scan_index[5:0];
    assign scan_bit      = pass_vector[scan_position];

    assign phase_select    = 2'b01;
    assign phase_direction = 1'b0;
    assign phase_load      = 1'b0;

    // Training and user bursts share the engine, and a user burst starts
    // only once training has ended.
    always_comb begin
        start            = 1'b0;
        start_kind       = KIND_READ;
        start_command    = command_address(1'b1, 1'b0, {10'd0, PATTERN_ADDRESS});
        start_half_words = 7'(PATTERN_HALF_WORDS);
        start_user       = 1'b0;
        request_ready    = init == INIT_READY && engine_idle && !retrain_due;

        unique case (init)
            INIT_CONFIG: begin
                start            = !launched;
                start_kind       = KIND_REGISTER;
                start_command    = command_address(1'b0, 1'b1, CONFIG_0_WORD);
                start_half_words = 7'd1;
            end

            INIT_PATTERN: begin
                start         = !launched;
                start_kind    = KIND_WRITE;
                start_command = command_address(1'b0, 1'b0, {10'd0, PATTERN_ADDRESS});
            end

            INIT_SWEEP_READ, INIT_VERIFY: begin
                start = !launched;
            end

            INIT_READY: begin
                start            = request_valid && !retrain_due;
                start_kind       = kind_t'(request_write ? KIND_WRITE : KIND_READ);
                start_command    = command_address(!request_write, 1'b0,
                                                   {10'd0, request_slot, 6'd0} + {13'd0, request_slot, 3'd0});
                start_half_words = 7'(RECORD_HALF_WORDS);
                start_user       = 1'b1;
            end

            default: ;
        endcase
    end

    assign register_value = CONFIG_0;
    assign burst_done     = transaction_done && user_burst;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            init              <= INIT_RESET;
            wait_count        <= '0;
            device_reset_n    <= 1'b0;
            launched          <= 1'b0;
            pass_vector       <= '0;
            phase_index       <= '0;
            scan_index        <= '0;
            run_length        <= '0;
            best_length       <= '0;
            best_end          <= '0;
            center            <= '0;
            pulse_count       <= '0;
            phase_step        <= 1'b0;
            delay             <= '0;
            memory_ready      <= 1'b0;
            capture_phase     <= '0;
            capture_window    <= '0;
            training_failures <= '0;
        end else begin
            if (engine_idle && start) launched <= 1'b1;

            unique case (init)
                INIT_RESET: begin
                    wait_count <= wait_count + WAIT_BITS'(1);
                    if (wait_count == WAIT_BITS'(RESET_PULSE_CYCLES - 1)) begin
                        device_reset_n <= 1'b1;
                        wait_count     <= '0;
                        init           <= INIT_WAKE;
                    end
                end

                INIT_WAKE: begin
                    wait_count <= wait_count + WAIT_BITS'(1);
                    if (wait_count == WAIT_BITS'(STARTUP_CYCLES - 1)) begin
                        launched <= 1'b0;
                        init     <= INIT_CONFIG;
                    end
                end

                INIT_CONFIG: begin
                    if (transaction_done) begin
                        launched <= 1'b0;
                        init     <= INIT_PATTERN;
                    end
                end

                INIT_PATTERN: begin
                    if (transaction_done) begin
                        launched    <= 1'b0;
                        phase_index <= '0;
                        init        <= INIT_SWEEP_READ;
                    end
                end

                INIT_SWEEP_READ: begin
                    if (transaction_done) begin
                        pass_vector[phase_index] <= pattern_good;
                        pulse_count <= '0;
                        init        <= INIT_SWEEP_STEP;
                    end
                end

                // PHASESTEP is held high and then low for four cycles each
                INIT_SWEEP_STEP, INIT_CENTER_STEP: begin
                    pulse_count <= pulse_count + 4'd1;
                    phase_step  <= pulse_count < 4'd4;
                    if (pulse_count == 4'd7) begin
                        wait_count <= '0;
                        init       <= init_t'(init == INIT_SWEEP_STEP ? INIT_SWEEP_SETTLE : INIT_CENTER_SETTLE);
                    end
                end

                INIT_SWEEP_SETTLE: begin
                    wait_count <= wait_count + WAIT_BITS'(1);
                    if (wait_count == WAIT_BITS'(SETTLE_CYCLES - 1)) begin
                        launched <= 1'b0;
                        if (phase_index == 6'(PHASE_STEPS - 1)) begin
                            scan_index  <= '0;
                            run_length  <= '0;
                            best_length <= '0;
                            best_end    <= '0;
                            init        <= INIT_SCAN;
                        end else begin
                            phase_index <= phase_index + 6'd1;
                            init        <= INIT_SWEEP_READ;
                        end
                    end
                end

                // Longest run of passing steps, around the circle
                INIT_SCAN: begin
                    scan_index <= scan_index + 7'd1;
                    if (scan_bit) begin
                        if (run_length != 6'(PHASE_STEPS)) run_length <= run_length + 6'd1;
                        if (run_length + 6'd1 > best_length && run_length != 6'(PHASE_STEPS)) begin
                            best_length <= run_length + 6'd1;
                            best_end    <= scan_position;
                        end
                    end else begin
                        run_length <= '0;
                    end

                    if (scan_index == 7'(2 * PHASE_STEPS - 1)) init <= INIT_CENTER;
                end

                // The sweep has come full circle, so the centre is reached
                // by stepping forward from where it started.
                INIT_CENTER: begin
                    center         <= half_back <= best_end ? best_end - half_back
                                                            : best_end + 6'(PHASE_STEPS) - half_back;
                    capture_window <= best_length;
                    pulse_count    <= '0;
                    phase_index    <= '0;
                    launched       <= 1'b0;
                    if (best_length < 6'(MIN_WINDOW_STEPS)) begin
                        if (training_failures != 8'hFF) training_failures <= training_failures + 8'd1;
                        init <= INIT_PATTERN;
                    end else if (half_back == best_end) begin
                        init <= INIT_VERIFY;
                    end else begin
                        init <= INIT_CENTER_STEP;
                    end
                end

                INIT_CENTER_SETTLE: begin
                    wait_count <= wait_count + WAIT_BITS'(1);
                    if (wait_count == WAIT_BITS'(SETTLE_CYCLES - 1)) begin
                        phase_index <= phase_index + 6'd1;
                        pulse_count <= '0;
                        if (phase_index + 6'd1 >= center) begin
                            launched <= 1'b0;
                            init     <= INIT_VERIFY;
                        end else begin
                            init <= INIT_CENTER_STEP;
                        end
                    end
                end

                INIT_VERIFY: begin
                    if (transaction_done) begin
                        if (pattern_good) begin
                            wait_count    <= '0;
                            delay         <= measured_delay;
                            capture_phase <= center;
                            memory_ready  <= 1'b1;
                            init          <= INIT_READY;
                        end else begin
                            if (training_failures != 8'hFF) training_failures <= training_failures + 8'd1;
                            launched <= 1'b0;
                            init     <= INIT_PATTERN;
                        end
                    end
                end

                // Training is repeated now and then to follow the drift of
                // the device output delay with temperature.
                INIT_READY: begin
                    if (!retrain_due) begin
                        wait_count <= wait_count + WAIT_BITS'(1);
                    end else if (engine_idle) begin
                        launched <= 1'b0;
                        init     <= INIT_PATTERN;
                    end
                end

                default: init <= INIT_RESET;
            endcase
        end
    end

    assign read_delay = delay;

endmodule
