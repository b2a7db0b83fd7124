// ============================================================================
// begun_count.sv : records taken and begun by the bridge, counted across
// ============================================================================

module begun_count #(
    parameter int WIDTH = 4
) (
    // Bridge side: a first word taken from the output FIFO, a first byte
    // taken at the pins
    input  logic             read_clock,
    input  logic             read_taken,
    input  logic             read_begun,

    // Stager side
    input  logic             write_clock,
    output logic [WIDTH-1:0] write_taken,
    output logic [WIDTH-1:0] write_begun
);

    // No flop here has a reset. Each count runs from configuration, so a
    // reset of either domain can never move its Gray code by more than one
    // bit, and both sides count the same records.
    logic [1:0][WIDTH-1:0] count;
    logic [1:0][WIDTH-1:0] count_next;
    logic [1:0][WIDTH-1:0] gray;
    logic [1:0][WIDTH-1:0] synced_binary;
    logic [1:0][WIDTH-1:0] synced;
    logic [1:0]            step;

    (* ASYNC_REG = "TRUE" *) logic [1:0][WIDTH-1:0] meta;

    initial begin
        count       = '0;
        gray        = '0;
        meta        = '0;
        synced      = '0;
        write_taken = '0;
        write_begun = '0;
    end

    // Bridge side
    assign step = {read_begun, read_taken};

    always_comb begin
        for (int index = 0; index < 2; index++) count_next[index] = count[index] + WIDTH'(1);
    end

    always_ff @(posedge read_clock) begin
        for (int index = 0; index < 2; index++) begin
            if (step[index]) begin
                count[index] <= count_next[index];
                gray[index]  <= count_next[index] ^ (count_next[index] >> 1);
            end
        end
    end

    // Stager side. Icarus does not take the loop index into both
    // dimensions, so the four-state run elaborates the same sum through a
    // variable of one dimension. Synthesis keeps the first form, on which
    // the shell placement was made.
`ifndef KPA_FOUR_STATE
    always_comb begin
        for (int index = 0; index < 2; index++) begin
            for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
                synced_binary[index][bit_index] = ^(synced[index] >> bit_index);
            end
        end
    end
`else
    always_comb begin
        for (int index = 0; index < 2; index++) begin
            logic [WIDTH-1:0] binary;
            for (int bit_index = 0; bit_index < WIDTH; bit_index++) binary[bit_index] = ^(synced[index] >> bit_index);
            synced_binary[index] = binary;
        end
    end
`endif

    always_ff @(posedge write_clock) begin
        meta        <= gray;
        synced      <= meta;
        write_taken <= synced_binary[0];
        write_begun <= synced_binary[1];
    end

endmodule
