// ============================================================================
// hyperram_model.sv : 64 Mbit HyperRAM with protocol and timing checks
// ============================================================================

`timescale 1ns / 1ps

// Every timing figure is an assumed device figure.
module hyperram_model #(
    parameter real T_CKD_MIN       = 1.0,      // read data invalid after a CK edge
    parameter real T_CKD_MAX       = 3.5,      // read data valid after a CK edge
    parameter real T_IS            = 1.0,      // CA and write data setup
    parameter real T_IH            = 1.0,      // CA and write data hold
    parameter real T_CSS           = 3.0,      // CS# low to first CK rise
    parameter real T_CSH           = 0.0,      // last CK fall to CS# high
    parameter real T_CSHI          = 10.0,     // CS# high between transactions
    parameter real T_RWR           = 40.0,     // read-write recovery
    parameter real T_CSM           = 4000.0,   // longest CS# low
    parameter real T_CK_HALF       = 4.5,      // shortest CK half period
    parameter real T_RP            = 200.0,    // RESET# low pulse
    parameter real T_RH            = 200.0,    // RESET# high to CS# low
    parameter real T_VCS           = 150000.0, // power-up to first access
    parameter int  FIRST_READ_EDGE = 0         // 0 or -1 edges from the first data edge
) (
    input  logic       ck_p,
    input  logic       ck_n,
    input  logic       cs_n,
    input  logic       reset_n,
    inout  wire        rwds,
    inout  wire  [7:0] dq
);

    localparam int WORDS = 4 * 1024 * 1024;

    // ========================================================================
    // Array, registers and counters
    // ========================================================================

    logic [15:0] memory [WORDS];
    logic [15:0] config0;
    int          errors;
    int          transactions;
    int          register_writes;
    int          words_written;
    int          words_read;
    realtime     longest_cs_low;

    function automatic void fault(string message);
        errors++;
        if (errors <= 20) $display("ERROR %0.3f ns hyperram_model: %s", $realtime, message);
    endfunction

    function automatic int latency_clocks(logic [3:0] code);
        unique case (code)
            4'b0000: return 5;
            4'b0001: return 6;
            4'b1110: return 3;
            4'b1111: return 4;
            default: return 7;
        endcase
    endfunction

    initial begin
        errors          = 0;
        transactions    = 0;
        register_writes = 0;
        words_written   = 0;
        words_read      = 0;
        longest_cs_low  = 0.0;
        config0         = 16'h8F1F;
    end

    // ========================================================================
    // Bus drivers
    // ========================================================================

    logic       rwds_drive;
    logic       rwds_value;
    logic       dq_drive;
    logic [7:0] dq_value;
    int         drive_token;

    assign rwds = rwds_drive ? rwds_value : 1'bz;
    assign dq   = dq_drive ? dq_value : 8'hzz;

    initial begin
        rwds_drive  = 1'b0;
        rwds_value  = 1'b0;
        dq_drive    = 1'b0;
        dq_value    = '0;
        drive_token = 0;
    end

    // Read bytes are undefined from T_CKD_MIN to T_CKD_MAX after their edge
    task automatic launch_byte(logic [7:0] value, logic strobe);
        int token;
        token = drive_token;
        fork
            begin
                #(T_CKD_MIN);
                if (token == drive_token) begin
                    dq_drive   = 1'b1;
                    rwds_drive = 1'b1;
                    dq_value   = 8'($urandom);
                    rwds_value = 1'($urandom);
                end
                #(T_CKD_MAX - T_CKD_MIN);
                if (token == drive_token) begin
                    dq_value   = value;
                    rwds_value = strobe;
                end
            end
        join_none
    endtask

    task automatic release_bus();
        drive_token++;
        dq_drive   = 1'b0;
        rwds_drive = 1'b0;
    endtask

    // ========================================================================
    // Transaction state
    // ========================================================================

    typedef enum int {
        IDLE,
        COMMAND,
        LATENCY,
        DATA,
        DONE
    } phase_t;

    phase_t      phase;
    int          edge_count;
    int          data_edges;
    int          latency_edges;
    logic [47:0] command;
    logic        is_read;
    logic        is_register;
    int          word_address;
    int          register_address;
    logic [7:0]  rise_byte;
    logic        rise_mask;
    realtime     power_up_time;
    realtime     cs_fall_time;
    realtime     cs_rise_time;
    realtime     reset_fall_time;
    realtime     reset_rise_time;
    realtime     last_edge_time;
    realtime     last_fall_time;
    realtime     dq_change_time;
    realtime     rwds_change_time;
    realtime     last_sample_time;
    realtime     rwds_release_time;
    logic        first_rise_seen;

    initial begin
        phase            = IDLE;
        power_up_time    = 0.0;
        cs_rise_time     = -1.0e6;
        reset_fall_time  = -1.0e6;
        reset_rise_time  = -1.0e6;
        last_edge_time   = -1.0e6;
        last_fall_time   = -1.0e6;
        dq_change_time   = -1.0e6;
        rwds_change_time = -1.0e6;
        last_sample_time = -1.0e6;
    end

    // ========================================================================
    // Reset
    // ========================================================================

    always @(negedge reset_n) begin
        reset_fall_time = $realtime;
        config0         = 16'h8F1F;
        phase           = IDLE;
        release_bus();
    end

    always @(posedge reset_n) begin
        reset_rise_time = $realtime;
        if ($realtime - reset_fall_time < T_RP) begin
            fault($sformatf("RESET# low for %0.1f ns", $realtime - reset_fall_time));
        end
    end

    // ========================================================================
    // Chip select
    // ========================================================================

    always @(negedge cs_n) begin
        if (reset_n === 1'b1) begin
            if (ck_p !== 1'b0) fault("CS# fell while CK was not low");
            if ($realtime - cs_rise_time < T_CSHI) begin
                fault($sformatf("CS# high for %0.1f ns", $realtime - cs_rise_time));
            end
            if ($realtime - cs_rise_time < T_RWR) begin
                fault($sformatf("%0.1f ns from CS# high to CS# low, below the recovery time",
                                $realtime - cs_rise_time));
            end
            if ($realtime - reset_rise_time < T_RH) fault("access too soon after RESET#");
            if ($realtime - power_up_time < T_VCS) fault("access before the power-up time");
            cs_fall_time    = $realtime;
            phase           = COMMAND;
            edge_count      = 0;
            data_edges      = 0;
            command         = '0;
            first_rise_seen = 1'b0;
            transactions++;

            // RWDS high during the command asks for twice the latency
            drive_token++;
            rwds_drive = 1'b1;
            rwds_value = config0[3] ? 1'b1 : 1'($urandom);
        end else if (reset_n === 1'b0) begin
            fault("CS# fell while RESET# was low");
        end
    end

    always @(posedge cs_n) begin
        if (phase != IDLE) begin
            realtime low_time;
            low_time = $realtime - cs_fall_time;
            if (low_time > longest_cs_low) longest_cs_low = low_time;
            if (low_time > T_CSM) fault($sformatf("CS# low for %0.1f ns", low_time));
            if (ck_p !== 1'b0) fault("CS# rose while CK was not low");
            if ($realtime - last_fall_time < T_CSH) fault("CS# hold after the last CK fall");
            if (phase == COMMAND) fault("CS# rose inside the command");
            if (phase == LATENCY && !is_read) fault("write ended before its data");
            if (phase == DATA && !is_read && data_edges % 2 != 0) fault("burst ended on half a word");
            if (phase == DATA && is_read && (data_edges + FIRST_READ_EDGE) % 2 != 0) begin
                fault("read ended on half a word");
            end
            if (phase == DATA && is_register && data_edges != 2) fault("register write without its word");
        end
        cs_rise_time = $realtime;
        phase        = IDLE;
        release_bus();
    end

    // ========================================================================
    // Setup and hold
    // ========================================================================

    // Hold is checked against the last edge that sampled the bus, so the
    // host letting go of DQ after the command is covered too.
    function automatic logic sampling();
        return phase == COMMAND || (phase == DATA && !is_read);
    endfunction

    always @(dq) begin
        if (!dq_drive && $realtime - last_sample_time < T_IH) begin
            fault($sformatf("DQ changed %0.2f ns after a sampling edge", $realtime - last_sample_time));
        end
        dq_change_time = $realtime;
    end

    always @(rwds) begin
        if (!rwds_drive && $realtime - last_sample_time < T_IH && phase == DATA &&
            $realtime != rwds_release_time) begin
            fault($sformatf("RWDS changed %0.2f ns after a sampling edge", $realtime - last_sample_time));
        end
        rwds_change_time = $realtime;
    end

    // ========================================================================
    // Clock edges
    // ========================================================================

    always @(ck_p) begin
        #0.2;
        if (reset_n === 1'b1 && ck_n !== !ck_p) fault("CK# is not the complement of CK");
    end

    always @(ck_p) begin
        logic    rising;
        realtime now;
        rising = ck_p === 1'b1;
        now    = $realtime;

        if (!cs_n && reset_n === 1'b1 && phase != IDLE) begin
            if (now - last_edge_time < T_CK_HALF) begin
                fault($sformatf("CK half period of %0.2f ns", now - last_edge_time));
            end
            if (rising && !first_rise_seen) begin
                first_rise_seen = 1'b1;
                if (now - cs_fall_time < T_CSS) fault($sformatf("CS# setup of %0.2f ns", now - cs_fall_time));
            end
            if (sampling() && now - dq_change_time < T_IS) begin
                fault($sformatf("DQ setup of %0.2f ns", now - dq_change_time));
            end
            if (sampling() && $isunknown(dq)) fault("DQ undriven or contended at a sampling edge");
            if (sampling()) last_sample_time = now;

            unique case (phase)
                COMMAND: begin
                    edge_count++;
                    if (edge_count == 1 && !rising) fault("command started on a falling edge");
                    command = {command[39:0], dq};
                    if (edge_count == 6) begin
                        is_read          = command[47];
                        is_register      = command[46];
                        word_address     = int'({command[44:16], command[2:0]});
                        register_address = word_address;
                        if (command[15:3] != '0) fault("reserved command bits set");
                        if (!command[45]) fault("wrapped burst requested");
                        if (is_register) begin
                            if (is_read) fault("register read requested");
                            if (register_address != 32'h800 && register_address != 32'h801) begin
                                fault($sformatf("register write to 0x%0h", register_address));
                            end
                            phase             = DATA;
                            rwds_drive        = 1'b0;
                            rwds_release_time = $realtime;
                        end else begin
                            if (word_address >= WORDS) fault($sformatf("address 0x%0h beyond 8 MB", word_address));
                            // The initial latency is counted from the third
                            // command clock, so that clock is already the first.
                            latency_edges = 2 * (latency_clocks(config0[7:4]) * (rwds_value ? 2 : 1) - 1);
                            edge_count    = 0;
                            phase         = LATENCY;
                        end
                    end
                end

                LATENCY: begin
                    edge_count++;

                    // A write hands RWDS over one clock before its data
                    if (!is_read && edge_count == latency_edges - 2) begin
                        rwds_drive        = 1'b0;
                        rwds_release_time = $realtime;
                    end
                    if (is_read && edge_count == latency_edges - 1) rwds_value = 1'b0;
                    if (is_read && FIRST_READ_EDGE == -1 && edge_count == latency_edges) begin
                        launch_byte(memory[word_address][15:8], 1'b1);
                        data_edges = 1;
                    end
                    if (edge_count == latency_edges) phase = DATA;
                end

                DATA: begin
                    if (is_read) begin
                        // Byte k of the burst follows data edge k + FIRST_READ_EDGE
                        // A linear burst wraps from the last word to the first
                        if (data_edges % 2 == 0) begin
                            if (word_address >= WORDS) word_address = 0;
                            launch_byte(memory[word_address][15:8], 1'b1);
                        end else begin
                            launch_byte(memory[word_address][7:0], 1'b0);
                            word_address++;
                            words_read++;
                        end
                        data_edges++;
                    end else begin
                        data_edges++;
                        if (!is_register && $isunknown(rwds)) fault("RWDS not driven during write data");
                        if (!is_register && now - rwds_change_time < T_IS) begin
                            fault($sformatf("RWDS setup of %0.2f ns", now - rwds_change_time));
                        end
                        if (rising) begin
                            rise_byte = dq;
                            rise_mask = rwds;
                        end else if (is_register) begin
                            if (data_edges == 2) begin
                                if (register_address == 32'h800) config0 = {rise_byte, dq};
                                register_writes++;
                            end else begin
                                fault("register write longer than one word");
                            end
                        end else begin
                            // A write past the end wraps to word 0 as a read does,
                            // so the misplaced data can still be seen by a later read.
                            if (word_address >= WORDS) begin
                                fault("write burst runs past 8 MB");
                                word_address = 0;
                            end
                            if (!rise_mask) memory[word_address][15:8] = rise_byte;
                            if (!rwds) memory[word_address][7:0] = dq;
                            word_address++;
                            words_written++;
                        end
                    end
                end

                default: ;
            endcase
        end

        last_edge_time = now;
        if (!rising) last_fall_time = now;
    end

    final begin
        $display("hyperram_model: %0d transactions, %0d words written, %0d read, %0d register writes, longest CS# low %0.1f ns, %0d errors",
                 transactions, words_written, words_read, register_writes, longest_cs_low, errors);
    end

endmodule
