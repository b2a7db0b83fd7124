// ============================================================================
// descriptor_builder.sv : orientation and 4x4x8 descriptor
// ============================================================================

// Kept whole in synthesis to avoid cells shared between instances
(* keep_hierarchy *)
module descriptor_builder #(
    parameter int VARIANT = 0
) (
    input  logic        clock,
    input  logic        reset_n,

    // Keypoint jobs
    input  logic        job_valid,
    output logic        job_ready,
    input  logic [62:0] job_fields,
    output logic [1:0]  occupancy,

    // Band read port
    output logic        load_valid,
    input  logic        load_ready,
    output logic [2:0]  load_stream,
    output logic [10:0] load_x,
    output logic [9:0]  load_y,
    input  logic        patch_valid,
    input  logic [4:0]  patch_column,
    input  logic [1:0]  patch_group,
    input  logic [62:0] patch_data,
    input  logic        patch_last,
    input  logic [59:0] row_counts,
    input  logic [5:0]  row_pending,

    // Expired jobs
    output logic        expire_valid,
    input  logic        expire_ready,
    output logic [1:0]  expire_camera,

    // Records
    output logic        record_valid,
    input  logic        record_ready,
    output logic [31:0] record_data,
    output logic        record_last
);

    // ========================================================================
    // Job slots
    // ========================================================================

    // A slot holds one job and owns one patch buffer. Jobs are taken into
    // alternate slots, so loading and description stay in job order.
    typedef enum logic [2:0] {
        SLOT_FREE, SLOT_QUEUED, SLOT_LOADED, SLOT_SKIP, SLOT_ACTIVE
    } slot_t;

    // Jobs arrive as bits 69:7 of the queue word, without the type and the
    // zero bits
    slot_t       slot_state [2];
    logic [62:0] slot_job [2];
    logic        accept_slot;
    logic        load_slot;
    logic        process_slot;
    logic        job_accept;

    assign job_ready  = slot_state[accept_slot] == SLOT_FREE;
    assign job_accept = job_valid && job_ready;
    assign occupancy  = 2'(slot_state[0] != SLOT_FREE) + 2'(slot_state[1] != SLOT_FREE);

    always_ff @(posedge clock) begin
        if (job_accept) slot_job[accept_slot] <= job_fields;
    end

    // ========================================================================
    // Patch load and expiry check
    // ========================================================================

    // Rows y-12 to y+12 must all be complete (count >= y+13) before the load.
    // The job is expired if the count reaches y+29 before or after the load,
    // because row y+29 may then have started. A count that stays short for
    // WAIT_LIMIT cycles while the band pointer is not stepping means the rows
    // are not in the band, so the job is expired too.
    localparam int WAIT_LIMIT = 16;

    typedef enum logic [2:0] {
        LOAD_IDLE, LOAD_CHECK, LOAD_REQUEST, LOAD_RECEIVE, LOAD_VERIFY, LOAD_EXPIRE
    } load_state_t;

    load_state_t load_state;
    logic [1:0]  load_camera;
    logic [1:0]  load_octave;
    logic [10:0] load_column;
    logic [9:0]  load_row;
    logic [2:0]  stream;
    logic [9:0]  stream_count;
    logic [10:0] ready_row;
    logic [10:0] expire_row;
    logic [4:0]  wait_cycles;
    logic        rows_ready;
    logic        rows_gone;

    assign load_camera  = slot_job[load_slot][62:61];
    assign load_octave  = slot_job[load_slot][60:59];
    assign load_column  = slot_job[load_slot][56:46];
    assign load_row     = slot_job[load_slot][45:36];
    assign stream       = {load_octave, (VARIANT == 0) ? load_camera[1] : 1'b0};
    assign stream_count = row_counts[10*stream +: 10];
    assign ready_row    = {1'b0, load_row} + 11'd13;
    assign expire_row   = {1'b0, load_row} + 11'd29;
    assign rows_ready   = {1'b0, stream_count} >= ready_row;
    assign rows_gone    = {1'b0, stream_count} >= expire_row;
    assign load_valid    = load_state == LOAD_REQUEST;
    assign load_stream   = stream;
    assign load_x        = load_column;
    assign load_y        = load_row;
    assign expire_valid  = load_state == LOAD_EXPIRE;
    assign expire_camera = load_camera;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            load_state  <= LOAD_IDLE;
            wait_cycles <= '0;
        end else begin
            case (load_state)
                LOAD_IDLE: begin
                    wait_cycles <= '0;
                    if (slot_state[load_slot] == SLOT_QUEUED) load_state <= LOAD_CHECK;
                end
                LOAD_CHECK: begin
                    if (row_pending[stream]) wait_cycles <= '0;
                    else                     wait_cycles <= wait_cycles + 5'd1;
                    if (rows_gone || (!rows_ready && wait_cycles == 5'(WAIT_LIMIT - 1))) begin
                        load_state <= LOAD_EXPIRE;
                    end else if (rows_ready) begin
                        load_state <= LOAD_REQUEST;
                    end
                end
                LOAD_REQUEST: begin
                    if (load_ready) load_state <= LOAD_RECEIVE;
                end
                LOAD_RECEIVE: begin
                    if (patch_valid && patch_last) load_state <= LOAD_VERIFY;
                end
                LOAD_VERIFY: begin
                    if (rows_gone) load_state <= LOAD_EXPIRE;
                    else           load_state <= LOAD_IDLE;
                end
                LOAD_EXPIRE: begin
                    if (expire_ready) load_state <= LOAD_IDLE;
                end
                default: load_state <= LOAD_IDLE;
            endcase
        end
    end

    // ========================================================================
    // Patch buffers
    // ========================================================================

    // Two block RAMs side by side: rows 0 to 3 of each 7-row group in the low
    // word and rows 4 to 6 in the high word, addressed {slot, column, group}.
    logic        scan_read;
    logic [7:0]  scan_address_low;
    logic [7:0]  scan_address_high;
    logic [35:0] scan_data_low;
    logic [26:0] scan_data_high;
    logic [7:0]  patch_address;
    logic        patch_write;

    assign patch_address = {load_slot, patch_column, patch_group};
    assign patch_write   = patch_valid && load_state == LOAD_RECEIVE;

    ram_dual_clock #(.WIDTH(36), .DEPTH(512)) patch_low (
        .write_clock   (clock),
        .write_enable  (patch_write),
        .write_address ({1'b0, patch_address}),
        .write_data    (patch_data[35:0]),
        .read_clock    (clock),
        .read_enable   (scan_read),
        .read_address  ({1'b0, scan_address_low}),
        .read_data     (scan_data_low)
    );

    ram_dual_clock #(.WIDTH(27), .DEPTH(512)) patch_high (
        .write_clock   (clock),
        .write_enable  (patch_write),
        .write_address ({1'b0, patch_address}),
        .write_data    (patch_data[62:36]),
        .read_clock    (clock),
        .read_enable   (scan_read),
        .read_address  ({1'b0, scan_address_high}),
        .read_data     (scan_data_high)
    );

    // ========================================================================
    // Front sequence
    // ========================================================================

    typedef enum logic [2:0] {
        FRONT_IDLE, FRONT_ORIENT, FRONT_PEAK, FRONT_WAIT, FRONT_DESCRIBE, FRONT_HANDOFF
    } front_state_t;

    front_state_t front_state;
    logic         scan_start;
    logic         scan_descriptor;
    logic         scan_busy;
    logic         scan_issue;
    logic         credit_ok;
    logic [4:0]   credits;
    logic         orientation_busy;
    logic         orientation_finish;
    logic         orientation_done;
    logic         orientation_cleared;
    logic         accumulate_busy;
    logic         accumulate_cleared;
    logic         normalize_busy;
    logic         normalize_start;
    logic         quantize_request;
    logic         quantize_grant;
    logic         drained;
    logic [9:0]   orientation;
    logic signed [13:0] cosine;
    logic signed [13:0] sine;
    logic [15:0]  angle_q;
    logic [127:0] header;
    logic [62:0]  front_job;

    assign front_job       = slot_job[process_slot];
    assign drained         = !scan_busy && credits == '0;
    assign scan_start      = (front_state == FRONT_IDLE && slot_state[process_slot] == SLOT_LOADED
                              && orientation_cleared && !quantize_request)
                          || (front_state == FRONT_WAIT && !normalize_busy && accumulate_cleared);
    assign scan_descriptor = front_state == FRONT_WAIT;
    assign orientation_finish = front_state == FRONT_ORIENT && drained && !orientation_busy;
    assign normalize_start = front_state == FRONT_HANDOFF;
    assign quantize_grant  = front_state != FRONT_ORIENT && front_state != FRONT_DESCRIBE;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            front_state <= FRONT_IDLE;
        end else begin
            case (front_state)
                FRONT_IDLE:     if (scan_start) front_state <= FRONT_ORIENT;
                FRONT_ORIENT:   if (orientation_finish) front_state <= FRONT_PEAK;
                FRONT_PEAK:     if (orientation_done) front_state <= FRONT_WAIT;
                FRONT_WAIT:     if (scan_start) front_state <= FRONT_DESCRIBE;
                FRONT_DESCRIBE: if (drained && !accumulate_busy) front_state <= FRONT_HANDOFF;
                FRONT_HANDOFF:  front_state <= FRONT_IDLE;
                default:        front_state <= FRONT_IDLE;
            endcase
        end
    end

    // Record header, bytes 0 to 15 in four little-endian words. The job word
    // without bits 71:70 and 6:0 holds camera 62:61, octave 60:59, level 58,
    // polarity 57, x 56:46, y 45:36, D 35:27, index 26:16 and frame 15:0.
    always_comb begin
        logic [7:0]  flags;
        logic [15:0] value;
        flags  = {2'b00, front_job[57], front_job[58], front_job[60:59], front_job[62:61]};
        value  = {{7{front_job[35]}}, front_job[35:27]};
        header = {16'd0, 5'd0, front_job[26:16],
                  value, 6'd0, orientation,
                  6'd0, front_job[45:36], 5'd0, front_job[56:46],
                  front_job[15:0], flags, 8'h4B};
    end

    // ========================================================================
    // Slot bookkeeping
    // ========================================================================

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            slot_state[0] <= SLOT_FREE;
            slot_state[1] <= SLOT_FREE;
            accept_slot   <= 1'b0;
            load_slot     <= 1'b0;
            process_slot  <= 1'b0;
        end else begin
            if (job_accept) begin
                slot_state[accept_slot] <= SLOT_QUEUED;
                accept_slot             <= !accept_slot;
            end
            if (load_state == LOAD_VERIFY && !rows_gone) begin
                slot_state[load_slot] <= SLOT_LOADED;
                load_slot             <= !load_slot;
            end
            if (load_state == LOAD_EXPIRE && expire_ready) begin
                slot_state[load_slot] <= SLOT_SKIP;
                load_slot             <= !load_slot;
            end
            if (front_state == FRONT_IDLE && slot_state[process_slot] == SLOT_SKIP) begin
                slot_state[process_slot] <= SLOT_FREE;
                process_slot             <= !process_slot;
            end
            if (front_state == FRONT_IDLE && scan_start) begin
                slot_state[process_slot] <= SLOT_ACTIVE;
            end
            if (front_state == FRONT_HANDOFF) begin
                slot_state[process_slot] <= SLOT_FREE;
                process_slot             <= !process_slot;
            end
        end
    end

    // ========================================================================
    // Gradients and CORDIC
    // ========================================================================

    logic               gradient_valid;
    logic signed [9:0]  gradient_x;
    logic signed [9:0]  gradient_y;
    logic [21:0]        gradient_tag;
    logic               polar_valid;
    logic [10:0]        polar_magnitude;
    logic [15:0]        polar_angle;
    logic [21:0]        polar_tag;

    logic [8:0]  scan_table_address;
    logic [8:0]  orientation_table_address;
    logic        orientation_table_request;
    logic [12:0] table_value;

    builder_tables tables (
        .clock   (clock),
        .address (orientation_table_request ? orientation_table_address : scan_table_address),
        .value   (table_value)
    );

    builder_scan scan (
        .clock             (clock),
        .reset_n           (reset_n),
        .start             (scan_start),
        .pass_descriptor   (scan_descriptor),
        .slot              (process_slot),
        .cosine            (cosine),
        .sine              (sine),
        .busy              (scan_busy),
        .credit_ok         (credit_ok),
        .issue             (scan_issue),
        .read_enable       (scan_read),
        .read_address_low  (scan_address_low),
        .read_address_high (scan_address_high),
        .read_data_low     (scan_data_low),
        .read_data_high    (scan_data_high),
        .table_address     (scan_table_address),
        .table_value       (table_value[7:0]),
        .gradient_valid    (gradient_valid),
        .gradient_x        (gradient_x),
        .gradient_y        (gradient_y),
        .gradient_tag      (gradient_tag)
    );

    builder_cordic #(.TAG_WIDTH(22)) cordic (
        .clock         (clock),
        .reset_n       (reset_n),
        .in_valid      (gradient_valid),
        .in_gx         (gradient_x),
        .in_gy         (gradient_y),
        .in_tag        (gradient_tag),
        .out_valid     (polar_valid),
        .out_magnitude (polar_magnitude),
        .out_angle     (polar_angle),
        .out_tag       (polar_tag)
    );

    // ========================================================================
    // Gradient FIFO
    // ========================================================================

    // The scanner issues a position only with a credit, so the 16 entries
    // never overflow while the descriptor pass takes one every other cycle.
    // The orientation pass drains one per cycle and needs no credit.
    logic [48:0] gradient_fifo [16];
    logic [3:0]  fifo_write;
    logic [3:0]  fifo_read;
    logic        fifo_empty;
    logic        fifo_pop;
    logic [48:0] fifo_head;
    logic        orientation_pop;
    logic        accumulate_pop;
    logic        describing;

    assign describing = front_state == FRONT_DESCRIBE;
    assign fifo_empty = fifo_write == fifo_read;
    assign fifo_head  = gradient_fifo[fifo_read];
    assign orientation_pop = front_state == FRONT_ORIENT && !fifo_empty;
    assign fifo_pop   = orientation_pop || accumulate_pop;
    assign credit_ok  = !describing || credits != 5'd16;

    always_ff @(posedge clock) begin
        if (polar_valid) gradient_fifo[fifo_write] <= {polar_magnitude, polar_angle, polar_tag};
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fifo_write <= '0;
            fifo_read  <= '0;
            credits    <= '0;
        end else begin
            if (polar_valid) fifo_write <= fifo_write + 4'd1;
            if (fifo_pop)    fifo_read  <= fifo_read + 4'd1;
            credits <= credits + 5'(scan_issue) - 5'(fifo_pop);
        end
    end

    // ========================================================================
    // Multipliers
    // ========================================================================

    logic [3:0][16:0] accumulate_a;
    logic [3:0][16:0] accumulate_b;
    logic [3:0][16:0] normalize_a;
    logic [3:0][16:0] normalize_b;
    logic [16:0]      orientation_a;
    logic [16:0]      orientation_b;
    logic [3:0][16:0] operand_a;
    logic [3:0][16:0] operand_b;
    logic [3:0][33:0] product;

    // Every unit holds its operands at zero while it does not own a
    // multiplier, so the operands are merged with an OR instead of a mux.
    for (genvar i = 0; i < 4; i++) begin : g_multiplier
        assign operand_a[i] = accumulate_a[i] | normalize_a[i] | ((i == 0) ? orientation_a : 17'd0);
        assign operand_b[i] = accumulate_b[i] | normalize_b[i] | ((i == 0) ? orientation_b : 17'd0);

        registered_multiplier #(.A_WIDTH(17), .B_WIDTH(17)) multiplier (
            .clock   (clock),
            .a       (operand_a[i]),
            .b       (operand_b[i]),
            .product (product[i])
        );
    end

    // ========================================================================
    // Orientation, accumulation and normalization
    // ========================================================================

    builder_orientation orientation_unit (
        .clock            (clock),
        .reset_n          (reset_n),
        .sample_valid     (orientation_pop),
        .sample_magnitude (fifo_head[48:38]),
        .sample_angle     (fifo_head[37:22]),
        .sample_weight    (fifo_head[21:14]),
        .busy             (orientation_busy),
        .multiply_a       (orientation_a),
        .multiply_b       (orientation_b),
        .multiply_product (product[0][25:0]),
        .finish           (orientation_finish),
        .done             (orientation_done),
        .cleared          (orientation_cleared),
        .orientation      (orientation),
        .cosine           (cosine),
        .sine             (sine),
        .angle_q          (angle_q),
        .table_request    (orientation_table_request),
        .table_address    (orientation_table_address),
        .table_value      (table_value)
    );

    logic [1:0]       element_pair;
    logic [3:0]       element_address;
    logic             element_clear;
    logic [7:0][14:0] element_data;

    builder_accumulate accumulate (
        .clock                  (clock),
        .reset_n                (reset_n),
        .enable                 (describing),
        .sample_valid           (!fifo_empty),
        .sample_pop             (accumulate_pop),
        .sample_magnitude       (fifo_head[48:38]),
        .sample_angle           (fifo_head[37:22]),
        .sample_weight          (fifo_head[21:14]),
        .sample_column_cell     (fifo_head[13:11]),
        .sample_column_fraction (fifo_head[10:7]),
        .sample_row_cell        (fifo_head[6:4]),
        .sample_row_fraction    (fifo_head[3:0]),
        .angle_q                (angle_q),
        .busy                   (accumulate_busy),
        .multiply_a             (accumulate_a),
        .multiply_b             (accumulate_b),
        .multiply_product       (product),
        .element_pair           (element_pair),
        .element_address        (element_address),
        .element_clear          (element_clear),
        .element_data           (element_data),
        .cleared                (accumulate_cleared)
    );

    builder_normalize normalize (
        .clock            (clock),
        .reset_n          (reset_n),
        .start            (normalize_start),
        .header           (header),
        .busy             (normalize_busy),
        .element_pair     (element_pair),
        .element_address  (element_address),
        .element_clear    (element_clear),
        .element_data     (element_data),
        .quantize_request (quantize_request),
        .quantize_grant   (quantize_grant),
        .multiply_a       (normalize_a),
        .multiply_b       (normalize_b),
        .multiply_product (product),
        .record_valid     (record_valid),
        .record_ready     (record_ready),
        .record_data      (record_data),
        .record_last      (record_last)
    );

endmodule
