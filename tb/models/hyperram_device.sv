// ============================================================================
// hyperram_device.sv : 8 MB HyperRAM device with protocol checks
// ============================================================================

`timescale 1ns / 1ps

module hyperram_device #(
    parameter int  DEFAULT_LATENCY = 6,
    parameter real OUTPUT_DELAY_NS = 1.0,
    parameter real OUTPUT_VALID_NS = 3.0,
    parameter real MAX_CS_LOW_NS   = 4000.0,
    parameter real MIN_CS_HIGH_NS  = 40.0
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
    // Array and configuration
    // ========================================================================

    logic [15:0] memory [WORDS];
    logic [15:0] configuration0;
    int          errors;
    int          reads;
    int          writes;
    int          register_writes;

    function automatic int latency_clocks();
        unique case (configuration0[7:4])
            4'b0000: return 5;
            4'b0001: return 6;
            4'b1110: return 3;
            4'b1111: return 4;
            default: return 7;
        endcase
    endfunction

    function automatic void protocol_error(string message);
        errors++;
        if (errors <= 20) $display("ERROR %0d ns hyperram_device: %s", longint'($realtime), message);
    endfunction

    initial begin
        errors          = 0;
        reads           = 0;
        writes          = 0;
        register_writes = 0;
        configuration0  = 16'h8F1F;
        configuration0[7:4] = DEFAULT_LATENCY == 6 ? 4'b0001 : 4'b0000;
    end

    // ========================================================================
    // Bus drivers
    // ========================================================================

    logic       rwds_drive;
    logic       rwds_value;
    logic       dq_drive;
    logic [7:0] dq_value;

    assign rwds = rwds_drive ? rwds_value : 1'bz;
    assign dq   = dq_drive ? dq_value : 8'hzz;

    initial begin
        rwds_drive = 1'b0;
        rwds_value = 1'b0;
        dq_drive   = 1'b0;
        dq_value   = '0;
    end

    // ========================================================================
    // Transaction state
    // ========================================================================

    typedef enum int {
        IDLE,
        COMMAND,
        LATENCY,
        DATA,
        IGNORE
    } phase_t;

    phase_t      phase;
    int          edge_count;
    logic [47:0] command;
    logic        is_read;
    logic        is_register;
    logic        is_linear;
    int          word_address;
    int          data_edges;
    int          latency_edges;
    logic [7:0]  first_byte;
    logic        first_mask;
    realtime     cs_fall_time;
    realtime     cs_rise_time;
    int          drive_token;

    initial begin
        phase        = IDLE;
        cs_rise_time = -1000.0;
        drive_token  = 0;
    end

    function automatic int next_address(int address);
        // Wrapped bursts stay in their 16-word group
        if (is_linear || is_register) return address + 1;
        return (address & ~15) | ((address + 1) & 15);
    endfunction

    task automatic drive_read_byte(logic [7:0] value, logic strobe);
        int token;
        drive_token++;
        token = drive_token;
        fork
            begin
                #(OUTPUT_DELAY_NS);
                if (token == drive_token && phase == DATA) begin
                    dq_drive   = 1'b1;
                    rwds_drive = 1'b1;
                    dq_value   = 8'($urandom);
                    rwds_value = strobe;
                end
                #(OUTPUT_VALID_NS - OUTPUT_DELAY_NS);
                if (token == drive_token && phase == DATA) dq_value = value;
            end
        join_none
    endtask

    // ========================================================================
    // Chip select
    // ========================================================================

    always @(negedge cs_n) begin
        if (reset_n) begin
            if (ck_p) protocol_error("CS# fell while CK was high");
            if ($realtime - cs_rise_time < MIN_CS_HIGH_NS) begin
                protocol_error($sformatf("CS# high for %0.1f ns, below %0.1f ns",
                                         $realtime - cs_rise_time, MIN_CS_HIGH_NS));
            end
            cs_fall_time = $realtime;
            phase        = COMMAND;
            edge_count   = 0;
            command      = '0;
            data_edges   = 0;

            // Fixed latency: RWDS high during the command asks for two counts
            rwds_drive = 1'b1;
            rwds_value = configuration0[3];
        end
    end

    always @(posedge cs_n) begin
        cs_rise_time = $realtime;
        if (phase != IDLE && reset_n) begin
            if ($realtime - cs_fall_time > MAX_CS_LOW_NS) begin
                protocol_error($sformatf("CS# low for %0.1f ns", $realtime - cs_fall_time));
            end
            if (phase == COMMAND) protocol_error("CS# rose inside the command");
            if (phase == DATA && data_edges % 2 != 0) protocol_error("burst ended on half a word");
            if (phase == LATENCY && !is_read) protocol_error("write ended without data");
        end
        phase      = IDLE;
        rwds_drive = 1'b0;
        dq_drive   = 1'b0;
        drive_token++;
    end

    always @(negedge reset_n) begin
        configuration0      = 16'h8F1F;
        configuration0[7:4] = DEFAULT_LATENCY == 6 ? 4'b0001 : 4'b0000;
        phase      = IDLE;
        rwds_drive = 1'b0;
        dq_drive   = 1'b0;
        drive_token++;
    end

    // ========================================================================
    // Clock edges
    // ========================================================================

    always @(ck_p) begin
        logic rising;
        rising = ck_p;
        if (ck_p == ck_n) protocol_error("CK and CK# not complementary");

        if (!cs_n && reset_n && phase != IDLE && phase != IGNORE) begin
            unique case (phase)
                COMMAND: begin
                    command = {command[39:0], dq};
                    edge_count++;
                    if (edge_count == 1 && !rising) protocol_error("command started on a falling edge");
                    if (edge_count == 6) begin
                        is_read      = command[47];
                        is_register  = command[46];
                        is_linear    = command[45];
                        word_address = int'({command[44:16], command[2:0]});
                        if (command[15:3] != '0) protocol_error("reserved command bits set");
                        if (!is_register && word_address >= WORDS) begin
                            protocol_error($sformatf("address 0x%0h beyond 8 MB", word_address));
                        end
                        if (is_register && is_read) begin
                            protocol_error("register reads are not modelled");
                            phase = IGNORE;
                        end else if (is_register) begin
                            // Register writes carry their data at once
                            phase      = DATA;
                            rwds_drive = 1'b0;
                        end else begin
                            phase         = LATENCY;
                            // The initial latency is counted from the third
                            // command clock, so that clock is already the first.
                            latency_edges = 2 * (latency_clocks() * (configuration0[3] ? 2 : 1) - 1);
                            edge_count    = 0;
                        end
                    end
                end

                LATENCY: begin
                    edge_count++;

                    // The bus floats low here, so a driven byte is early data
                    if (dq != 8'h00 && !$isunknown(dq)) protocol_error("DQ driven during the initial latency");

                    // The device lets go of RWDS so the host can mask writes
                    if (!is_read && edge_count == latency_edges - 2) rwds_drive = 1'b0;
                    if (edge_count == latency_edges) begin
                        phase = DATA;
                        if (rising) protocol_error("latency ended on a rising edge");
                        if (is_read) rwds_value = 1'b0;
                    end
                end

                DATA: begin
                    if (data_edges == 0 && !rising) protocol_error("data started on a falling edge");
                    data_edges++;
                    if (is_read) begin
                        if (rising) begin
                            if (word_address >= WORDS) begin
                                protocol_error("read burst runs past 8 MB");
                                word_address = 0;
                            end
                            drive_read_byte(memory[word_address][15:8], 1'b1);
                        end else begin
                            drive_read_byte(memory[word_address][7:0], 1'b0);
                            word_address = next_address(word_address);
                            reads++;
                        end
                    end else if (rising) begin
                        first_byte = dq;
                        first_mask = rwds;
                    end else if (is_register) begin
                        if (data_edges == 2) begin
                            if (word_address == 32'h800) configuration0 = {first_byte, dq};
                            register_writes++;
                        end else begin
                            protocol_error("register write longer than one word");
                        end
                    end else begin
                        // Wraps to word 0 like a read, and is still reported
                        if (word_address >= WORDS) begin
                            protocol_error("write burst runs past 8 MB");
                            word_address = 0;
                        end
                        if (!first_mask) memory[word_address][15:8] = first_byte;
                        if (!rwds) memory[word_address][7:0] = dq;
                        word_address = next_address(word_address);
                        writes++;
                    end
                end

                default: ;
            endcase
        end
    end

    final begin
        $display("hyperram_device: %0d words read, %0d written, %0d register writes, %0d errors",
                 reads, writes, register_writes, errors);
    end

endmodule
