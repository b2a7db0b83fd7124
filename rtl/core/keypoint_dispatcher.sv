// ============================================================================
// keypoint_dispatcher.sv : job queue to builders, tokens after their jobs
// ============================================================================

module keypoint_dispatcher (
    input  logic        clock,
    input  logic        reset_n,

    // Job queue head
    input  logic        job_valid,
    output logic        job_ready,
    input  logic [71:0] job_data,

    // Builders
    output logic [1:0]  builder_valid,
    input  logic [1:0]  builder_ready,
    input  logic [3:0]  builder_occupancy,
    output logic [62:0] builder_fields,
    input  logic [1:0]  record_done,
    input  logic [1:0]  expire_valid,
    output logic [1:0]  expire_ready,
    input  logic [3:0]  expire_camera,

    // Frame-end tokens
    output logic        token_valid,
    input  logic        token_ready,
    output logic [71:0] token_data,

    output logic        expired_valid,
    output logic [1:0]  expired_camera
);

    localparam logic [1:0] TYPE_JOB         = 2'd0;
    localparam logic [1:0] TYPE_TOKEN_FIRST = 2'd1;
    localparam logic [1:0] TYPE_TOKEN_NEXT  = 2'd2;

    // Both ports stay refused until the first edge after the reset ends. The
    // flop is kept, because synthesis would otherwise merge it with the other
    // dispatcher's and drive both clusters from one side of the die.
    logic running;

    (* keep *)
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) running <= 1'b0;
        else          running <= 1'b1;
    end

    // ========================================================================
    // Builder choice
    // ========================================================================

    // The builder with fewer jobs wins, and a tie alternates
    logic       is_job;
    logic       choice;
    logic       last_choice;
    logic [1:0] occupancy_0;
    logic [1:0] occupancy_1;

    assign is_job      = running && job_valid && job_data[71:70] == TYPE_JOB;
    assign occupancy_0 = builder_occupancy[1:0];
    assign occupancy_1 = builder_occupancy[3:2];

    always_comb begin
        case (builder_ready)
            2'b01:   choice = 1'b0;
            2'b10:   choice = 1'b1;
            default: begin
                if (occupancy_0 != occupancy_1) choice = occupancy_1 < occupancy_0;
                else                            choice = !last_choice;
            end
        endcase
    end

    assign builder_fields   = job_data[69:7];
    assign builder_valid[0] = is_job && builder_ready != '0 && !choice;
    assign builder_valid[1] = is_job && builder_ready != '0 && choice;

    // ========================================================================
    // Outstanding jobs
    // ========================================================================

    // A job is done when its record's last word is taken or it is reported
    // as expired.
    logic       dispatched;
    logic       expire_taken;
    logic [3:0] outstanding;

    assign dispatched = |(builder_valid & builder_ready);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            outstanding <= '0;
            last_choice <= 1'b1;
        end else begin
            outstanding <= outstanding + 4'(dispatched) - 4'(record_done[0]) - 4'(record_done[1])
                         - 4'(expire_taken);
            if (dispatched) last_choice <= choice;
        end
    end

    // ========================================================================
    // Tokens
    // ========================================================================

    // The first word waits for every earlier job. Its following words pass
    // as they come, and a following word without a first word (cut by a
    // reset upstream) is dropped.
    logic in_token;
    logic is_first;
    logic is_next;
    logic stray;

    assign is_first    = running && job_valid && job_data[71:70] == TYPE_TOKEN_FIRST;
    assign is_next     = running && job_valid && job_data[71:70] == TYPE_TOKEN_NEXT;
    assign stray       = running && job_valid && (job_data[71:70] == 2'd3 || (is_next && !in_token));
    assign token_valid = (is_first && outstanding == '0) || (is_next && in_token);
    assign token_data  = job_data;
    assign job_ready   = (is_job && builder_ready != '0) || (token_valid && token_ready) || stray;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            in_token <= 1'b0;
        end else if (job_valid && job_ready) begin
            in_token <= is_first || is_next;
        end
    end

    // ========================================================================
    // Expiry reports
    // ========================================================================

    logic expire_turn;

    always_comb begin
        expire_ready = '0;
        if (expire_valid == 2'b11) expire_ready[expire_turn] = 1'b1;
        else                       expire_ready = expire_valid;
    end

    assign expire_taken = |expire_ready;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            expire_turn    <= 1'b0;
            expired_valid  <= 1'b0;
            expired_camera <= '0;
        end else begin
            expired_valid <= expire_taken;
            if (expire_taken) begin
                expire_turn    <= !expire_turn;
                expired_camera <= expire_ready[1] ? expire_camera[3:2] : expire_camera[1:0];
            end
        end
    end

endmodule
