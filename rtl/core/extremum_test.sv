// ============================================================================
// extremum_test.sv : DoG row stores, 26-way compare, edge test
// ============================================================================

module extremum_test #(
    parameter int VARIANT      = 0,
    parameter int FRAME_HEIGHT = (VARIANT == 0) ? 400 : 800
) (
    input  logic        clock,
    input  logic        reset_n,

    input  logic        sample_valid,
    input  logic        sample_camera,
    input  logic [1:0]  sample_octave,
    input  logic [10:0] sample_x,
    input  logic [9:0]  sample_y,
    input  logic [35:0] sample_dog,
    input  logic        row_done,
    input  logic        frame_event,
    input  logic [1:0]  frame_event_type,
    input  logic        frame_event_camera,

    input  logic [7:0]  contrast_threshold,
    input  logic [7:0]  carry_limit,
    input  logic [1:0]  camera_open,

    output logic        candidate_valid,
    output logic        candidate_camera,
    output logic [1:0]  candidate_octave,
    output logic        candidate_level,
    output logic        candidate_polarity,
    output logic [10:0] candidate_x,
    output logic [9:0]  candidate_y,
    output logic [8:0]  candidate_dog,

    output logic        rows_valid,
    output logic        rows_camera,
    output logic [1:0]  rows_octave,
    output logic [9:0]  rows_count,

    output logic        event_valid,
    output logic [1:0]  event_type,
    output logic        event_camera,
    output logic        event_accepted,
    output logic [7:0]  event_carry_limit
);

    // ========================================================================
    // Geometry
    // ========================================================================

    localparam int WIDTH0  = (VARIANT == 0) ? 640 : 1280;
    localparam int HEIGHT0 = FRAME_HEIGHT;

    // Words of levels 2 and 3 sit 2304 words (4.5 memories) above those of
    // levels 0 and 1, so the two halves of a column are never in one memory.
    localparam int MEMORIES = 9;

    // Events leave together with the candidates of the samples before them.
    localparam int EVENT_DELAY = 12;

    localparam logic [1:0] EVENT_START = 2'd0;

    function automatic logic [11:0] stream_base(input logic camera, input logic [1:0] octave);
        logic [11:0] base;
        if (VARIANT == 0) begin
            case (octave)
                2'd1:    base = 12'd640;
                2'd2:    base = 12'd960;
                default: base = 12'd0;
            endcase
            if (camera) base = base + 12'd1120;
        end else begin
            case (octave)
                2'd1:    base = 12'd1280;
                2'd2:    base = 12'd1920;
                default: base = 12'd0;
            endcase
        end
        return base;
    endfunction

    function automatic logic camera_enabled(input logic camera);
        return (VARIANT == 0) || !camera;
    endfunction

    // ========================================================================
    // Stage A: bus capture and frame gating
    // ========================================================================

    logic [1:0]       active;
    logic [1:0][7:0]  threshold;

    logic             last_camera;
    logic [1:0]       last_octave;
    logic [9:0]       last_y;

    logic             a_valid;
    logic             a_camera;
    logic [1:0]       a_octave;
    logic [10:0]      a_x;
    logic [9:0]       a_y;
    logic [35:0]      a_dog;

    logic             a_row;
    logic             a_row_camera;
    logic [1:0]       a_row_octave;
    logic [9:0]       a_row_count;

    logic             a_event;
    logic [1:0]       a_event_type;
    logic             a_event_camera;
    logic             a_event_accepted;

    logic             start_accepted;

    assign start_accepted = camera_open[frame_event_camera] && !active[frame_event_camera];

    // A sample in the same cycle as a frame event of its camera is taken as
    // coming before the event.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            active       <= '0;
            a_valid      <= 1'b0;
            a_row        <= 1'b0;
            a_event      <= 1'b0;
            last_camera  <= 1'b0;
            last_octave  <= '0;
            last_y       <= '0;
        end else begin
            a_valid <= sample_valid && active[sample_camera];

            if (sample_valid) begin
                last_camera <= sample_camera;
                last_octave <= sample_octave;
                last_y      <= sample_y;
            end
            a_row <= row_done && active[last_camera];

            a_event <= frame_event && camera_enabled(frame_event_camera);
            if (frame_event && camera_enabled(frame_event_camera)) begin
                if (frame_event_type == EVENT_START)
                    active[frame_event_camera] <= start_accepted;
                else
                    active[frame_event_camera] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clock) begin
        a_camera         <= sample_camera;
        a_octave         <= sample_octave;
        a_x              <= sample_x;
        a_y              <= sample_y;
        a_dog            <= sample_dog;

        a_row_camera     <= last_camera;
        a_row_octave     <= last_octave;
        a_row_count      <= last_y + 10'd1;

        a_event_type     <= frame_event_type;
        a_event_camera   <= frame_event_camera;
        a_event_accepted <= (frame_event_type == EVENT_START) ? start_accepted
                                                               : active[frame_event_camera];

        // The threshold is taken at the edge after the start event, because
        // the shell registers the bundle once on its way in. The carry limit
        // enters the event delay at the same edge and reaches the compactor
        // with the start, so a frame never mixes two bundles.
        if (a_event && a_event_type == EVENT_START && a_event_accepted)
            threshold[a_event_camera] <= contrast_threshold;
    end

    // ========================================================================
    // Row stores
    // ========================================================================

    // Every column word holds rows y-1 and y of two levels, older row in the
    // low half of each level: {D_hi(y), D_hi(y-1), D_lo(y), D_lo(y-1)}.

    logic [11:0] a_address;
    logic [2:0]  a_lower_memory;

    assign a_address      = stream_base(a_camera, a_octave) + {1'b0, a_x};
    assign a_lower_memory = a_address[11:9];

    logic [MEMORIES-1:0][8:0]  read_address;
    logic [MEMORIES-1:0][35:0] read_word;
    logic [MEMORIES-1:0]       write_enable;
    logic [MEMORIES-1:0][8:0]  write_address;
    logic [MEMORIES-1:0][35:0] write_word;

    always_comb begin
        for (int m = 0; m < MEMORIES; m++) begin
            if (m < 4 || (m == 4 && a_lower_memory == 3'd4))
                read_address[m] = a_address[8:0];
            else
                read_address[m] = {~a_address[8], a_address[7:0]};
        end
    end

    for (genvar m = 0; m < MEMORIES; m++) begin : row_store
        ram_dual_clock #(
            .WIDTH (36),
            .DEPTH (512)
        ) store (
            .write_clock   (clock),
            .write_enable  (write_enable[m]),
            .write_address (write_address[m]),
            .write_data    (write_word[m]),
            .read_clock    (clock),
            .read_enable   (a_valid),
            .read_address  (read_address[m]),
            .read_data     (read_word[m])
        );
    end

    // ========================================================================
    // Stage B: memory read
    // ========================================================================

    logic        b_valid;
    logic        b_camera;
    logic [1:0]  b_octave;
    logic [10:0] b_x;
    logic [9:0]  b_y;
    logic [35:0] b_dog;
    logic [8:0]  b_address;
    logic [2:0]  b_lower_memory;
    logic [3:0]  b_upper_memory;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) b_valid <= 1'b0;
        else          b_valid <= a_valid;
    end

    always_ff @(posedge clock) begin
        b_camera       <= a_camera;
        b_octave       <= a_octave;
        b_x            <= a_x;
        b_y            <= a_y;
        b_dog          <= a_dog;
        b_address      <= a_address[8:0];
        b_lower_memory <= a_lower_memory;
        b_upper_memory <= {1'b0, a_lower_memory} + 4'd4 + {3'd0, a_address[8]};
    end

    // ========================================================================
    // Stage R: raw memory words
    // ========================================================================

    // The memory outputs are registered before the word select because the
    // block RAM clock-to-output delay leaves no room for logic in the cycle.
    logic                      r_valid;
    logic                      r_camera;
    logic [1:0]                r_octave;
    logic [10:0]               r_x;
    logic [9:0]                r_y;
    logic [35:0]               r_dog;
    logic [8:0]                r_address;
    logic [2:0]                r_lower_memory;
    logic [3:0]                r_upper_memory;
    logic [4:0]                r_lower_select;
    logic [4:0]                r_upper_select;
    logic [MEMORIES-1:0][35:0] r_word;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) r_valid <= 1'b0;
        else          r_valid <= b_valid;
    end

    always_ff @(posedge clock) begin
        r_camera       <= b_camera;
        r_octave       <= b_octave;
        r_x            <= b_x;
        r_y            <= b_y;
        r_dog          <= b_dog;
        r_address      <= b_address;
        r_lower_memory <= b_lower_memory;
        r_upper_memory <= b_upper_memory;
        for (int m = 0; m < 5; m++) begin
            r_lower_select[m] <= b_lower_memory == 3'(m);
            r_upper_select[m] <= b_upper_memory == 4'(m + 4);
        end
        r_word         <= read_word;
    end

    // ========================================================================
    // Stage C: column words and write-back
    // ========================================================================

    logic        c_valid;
    logic        c_camera;
    logic [1:0]  c_octave;
    logic [10:0] c_x;
    logic [9:0]  c_y;
    logic [35:0] c_dog;
    logic [8:0]  c_address;
    logic [2:0]  c_lower_memory;
    logic [3:0]  c_upper_memory;
    logic [35:0] c_lower_word;
    logic [35:0] c_upper_word;
    logic        c_inside;

    function automatic logic inside_test_area(input logic [1:0] octave, input logic [10:0] x,
                                              input logic [9:0] y);
        // The sample is one column right and one row below the tested centre.
        int width;
        int height;
        width  = WIDTH0 >> octave;
        height = HEIGHT0 >> octave;
        return (int'(x) >= 13) && (int'(x) <= width - 12) &&
               (int'(y) >= 13) && (int'(y) <= height - 12);
    endfunction

    // Lower words come from memories 0 to 4 and upper words from 4 to 8, so
    // each is an AND-OR of five words with a one-hot select.
    function automatic logic [35:0] select_word(input logic [4:0][35:0] words, input logic [4:0] select);
        logic [35:0] word;
        word = '0;
        for (int m = 0; m < 5; m++) word = word | (words[m] & {36{select[m]}});
        return word;
    endfunction

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) c_valid <= 1'b0;
        else          c_valid <= r_valid;
    end

    always_ff @(posedge clock) begin
        c_camera       <= r_camera;
        c_octave       <= r_octave;
        c_x            <= r_x;
        c_y            <= r_y;
        c_dog          <= r_dog;
        c_address      <= r_address;
        c_lower_memory <= r_lower_memory;
        c_upper_memory <= r_upper_memory;
        c_lower_word   <= select_word(r_word[4:0], r_lower_select);
        c_upper_word   <= select_word(r_word[8:4], r_upper_select);
        c_inside       <= inside_test_area(r_octave, r_x, r_y);
    end

    logic [35:0] c_lower_next;
    logic [35:0] c_upper_next;

    assign c_lower_next = {c_dog[17:9],  c_lower_word[35:27], c_dog[8:0],   c_lower_word[17:9]};
    assign c_upper_next = {c_dog[35:27], c_upper_word[35:27], c_dog[26:18], c_upper_word[17:9]};

    // Write three cycles after the read of the same word. The next read of
    // this address is a full row later.
    always_comb begin
        for (int m = 0; m < MEMORIES; m++) begin
            write_enable[m] = c_valid && ((m <= 4 && c_lower_memory == 3'(m)) ||
                                          (m >= 4 && c_upper_memory == 4'(m)));
            if (m < 4 || (m == 4 && c_lower_memory == 3'd4)) begin
                write_address[m] = c_address[8:0];
                write_word[m]    = c_lower_next;
            end else begin
                write_address[m] = {~c_address[8], c_address[7:0]};
                write_word[m]    = c_upper_next;
            end
        end
    end

    // ========================================================================
    // Stage D: 3x3x4 window
    // ========================================================================

    // window[column][3 level + row], row 0 above the centre, column 0 left of it
    logic [2:0][11:0][8:0] window;
    logic [11:0][8:0]      column;

    assign column = {c_dog[35:27], c_upper_word[35:27], c_upper_word[26:18],
                     c_dog[26:18], c_upper_word[17:9],  c_upper_word[8:0],
                     c_dog[17:9],  c_lower_word[35:27], c_lower_word[26:18],
                     c_dog[8:0],   c_lower_word[17:9],  c_lower_word[8:0]};

    logic        d_valid;
    logic        d_camera;
    logic [1:0]  d_octave;
    logic [10:0] d_x;
    logic [9:0]  d_y;
    logic        d_inside;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) d_valid <= 1'b0;
        else          d_valid <= c_valid;
    end

    always_ff @(posedge clock) begin
        if (c_valid) window <= {column, window[2], window[1]};
        d_camera <= c_camera;
        d_octave <= c_octave;
        d_x      <= c_x - 11'd1;
        d_y      <= c_y - 10'd1;
        d_inside <= c_inside;
    end

    // ========================================================================
    // Stage E: neighbour compares and second differences
    // ========================================================================

    logic [25:0] compare_above1;
    logic [25:0] compare_below1;
    logic [25:0] compare_above2;
    logic [25:0] compare_below2;

    logic [8:0] centre1;
    logic [8:0] centre2;

    assign centre1 = window[1][4];
    assign centre2 = window[1][7];

    // Neighbour i of level 1 is level i / 9, row i % 9 / 3, column i % 3, and
    // level 2 sees the same positions one level up. The sample may equal the
    // neighbours that follow it, so of two equal samples the earlier passes.
    for (genvar i = 0; i < 27; i++) begin : neighbour
        if (i < 13) begin : earlier
            localparam int SAMPLE = 3 * (i / 9) + (i % 9) / 3;
            assign compare_above1[i] = $signed(centre1) > $signed(window[i % 3][SAMPLE]);
            assign compare_below1[i] = $signed(centre1) < $signed(window[i % 3][SAMPLE]);
            assign compare_above2[i] = $signed(centre2) > $signed(window[i % 3][SAMPLE + 3]);
            assign compare_below2[i] = $signed(centre2) < $signed(window[i % 3][SAMPLE + 3]);
        end else if (i > 13) begin : later
            localparam int SAMPLE = 3 * (i / 9) + (i % 9) / 3;
            assign compare_above1[i - 1] = $signed(centre1) >= $signed(window[i % 3][SAMPLE]);
            assign compare_below1[i - 1] = $signed(centre1) <= $signed(window[i % 3][SAMPLE]);
            assign compare_above2[i - 1] = $signed(centre2) >= $signed(window[i % 3][SAMPLE + 3]);
            assign compare_below2[i - 1] = $signed(centre2) <= $signed(window[i % 3][SAMPLE + 3]);
        end
    end

    function automatic logic [8:0] magnitude(input logic [8:0] value);
        return value[8] ? 9'(-value) : value;
    endfunction

    function automatic logic signed [10:0] widen(input logic [8:0] value);
        return 11'(signed'(value));
    endfunction

    function automatic logic signed [10:0] second(input logic [8:0] first, input logic [8:0] centre,
                                                  input logic [8:0] last);
        return widen(last) + widen(first) - (widen(centre) <<< 1);
    endfunction

    // Dxy4 is used only squared, so the row order of the window does not matter.
    function automatic logic signed [10:0] mixed(input logic [8:0] upper_left, input logic [8:0] upper_right,
                                                 input logic [8:0] lower_left, input logic [8:0] lower_right);
        return widen(lower_right) - widen(upper_right) - widen(lower_left) + widen(upper_left);
    endfunction

    logic        e_valid;
    logic        e_camera;
    logic [1:0]  e_octave;
    logic [10:0] e_x;
    logic [9:0]  e_y;
    logic        e_inside;
    logic [25:0] e_above1;
    logic [25:0] e_below1;
    logic [25:0] e_above2;
    logic [25:0] e_below2;
    logic [8:0]  e_dog1;
    logic [8:0]  e_dog2;
    logic [8:0]  e_magnitude1;
    logic [8:0]  e_magnitude2;
    logic signed [10:0] e_dxx1;
    logic signed [10:0] e_dyy1;
    logic signed [10:0] e_dxy1;
    logic signed [10:0] e_dxx2;
    logic signed [10:0] e_dyy2;
    logic signed [10:0] e_dxy2;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) e_valid <= 1'b0;
        else          e_valid <= d_valid;
    end

    always_ff @(posedge clock) begin
        e_camera     <= d_camera;
        e_octave     <= d_octave;
        e_x          <= d_x;
        e_y          <= d_y;
        e_inside     <= d_inside;
        e_above1     <= compare_above1;
        e_below1     <= compare_below1;
        e_above2     <= compare_above2;
        e_below2     <= compare_below2;
        e_dog1       <= centre1;
        e_dog2       <= centre2;
        e_magnitude1 <= magnitude(centre1);
        e_magnitude2 <= magnitude(centre2);
        e_dxx1       <= second(window[0][4], centre1, window[2][4]);
        e_dyy1       <= second(window[1][3], centre1, window[1][5]);
        e_dxy1       <= mixed(window[0][3], window[2][3], window[0][5], window[2][5]);
        e_dxx2       <= second(window[0][7], centre2, window[2][7]);
        e_dyy2       <= second(window[1][6], centre2, window[1][8]);
        e_dxy2       <= mixed(window[0][6], window[2][6], window[0][8], window[2][8]);
    end

    // ========================================================================
    // Stage F: partial reduction and contrast
    // ========================================================================

    function automatic logic [6:0] reduce_groups(input logic [25:0] bits);
        logic [27:0] padded;
        logic [6:0]  groups;
        padded = {2'b11, bits};
        for (int g = 0; g < 7; g++) groups[g] = &padded[4*g +: 4];
        return groups;
    endfunction

    logic        f_valid;
    logic        f_camera;
    logic [1:0]  f_octave;
    logic [10:0] f_x;
    logic [9:0]  f_y;
    logic [6:0]  f_above1;
    logic [6:0]  f_below1;
    logic [6:0]  f_above2;
    logic [6:0]  f_below2;
    logic        f_strong1;
    logic        f_strong2;
    logic        f_prefer2;
    logic [8:0]  f_dog1;
    logic [8:0]  f_dog2;
    logic signed [10:0] f_dxx1;
    logic signed [10:0] f_dyy1;
    logic signed [10:0] f_dxy1;
    logic signed [10:0] f_dxx2;
    logic signed [10:0] f_dyy2;
    logic signed [10:0] f_dxy2;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) f_valid <= 1'b0;
        else          f_valid <= e_valid && e_inside;
    end

    always_ff @(posedge clock) begin
        f_camera  <= e_camera;
        f_octave  <= e_octave;
        f_x       <= e_x;
        f_y       <= e_y;
        f_above1  <= reduce_groups(e_above1);
        f_below1  <= reduce_groups(e_below1);
        f_above2  <= reduce_groups(e_above2);
        f_below2  <= reduce_groups(e_below2);
        f_strong1 <= e_magnitude1 >= {1'b0, threshold[e_camera]};
        f_strong2 <= e_magnitude2 >= {1'b0, threshold[e_camera]};
        f_prefer2 <= e_magnitude2 > e_magnitude1;
        f_dog1    <= e_dog1;
        f_dog2    <= e_dog2;
        f_dxx1    <= e_dxx1;
        f_dyy1    <= e_dyy1;
        f_dxy1    <= e_dxy1;
        f_dxx2    <= e_dxx2;
        f_dyy2    <= e_dyy2;
        f_dxy2    <= e_dxy2;
    end

    // ========================================================================
    // Stage G: extremum decision and level choice
    // ========================================================================

    logic maximum1;
    logic minimum1;
    logic maximum2;
    logic minimum2;
    logic pass1;
    logic pass2;
    logic choose2;

    assign maximum1 = &f_above1;
    assign minimum1 = &f_below1;
    assign maximum2 = &f_above2;
    assign minimum2 = &f_below2;
    assign pass1    = (maximum1 || minimum1) && f_strong1;
    assign pass2    = (maximum2 || minimum2) && f_strong2;
    assign choose2  = pass2 && (!pass1 || f_prefer2);

    logic        g_valid;
    logic        g_camera;
    logic [1:0]  g_octave;
    logic [10:0] g_x;
    logic [9:0]  g_y;
    logic        g_level;
    logic        g_polarity;
    logic [8:0]  g_dog;
    logic signed [10:0] chosen_dxx;
    logic signed [10:0] chosen_dyy;
    logic signed [10:0] chosen_dxy;
    logic signed [11:0] chosen_trace;

    // The second differences go straight into the operand registers of the
    // multipliers, which stand for stage G.
    assign chosen_dxx   = choose2 ? f_dxx2 : f_dxx1;
    assign chosen_dyy   = choose2 ? f_dyy2 : f_dyy1;
    assign chosen_dxy   = choose2 ? f_dxy2 : f_dxy1;
    assign chosen_trace = choose2 ? 12'(f_dxx2) + 12'(f_dyy2) : 12'(f_dxx1) + 12'(f_dyy1);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) g_valid <= 1'b0;
        else          g_valid <= f_valid && (pass1 || pass2);
    end

    always_ff @(posedge clock) begin
        g_camera   <= f_camera;
        g_octave   <= f_octave;
        g_x        <= f_x;
        g_y        <= f_y;
        g_level    <= choose2;
        g_polarity <= choose2 ? maximum2 : maximum1;
        g_dog      <= choose2 ? f_dog2 : f_dog1;
    end

    // ========================================================================
    // Stages H to L: edge test
    // ========================================================================

    // Passes if 160 Tr^2 < 121 Det16, which implies Det16 > 0, so that test
    // is not built. The three products share one set of multipliers because
    // only one level reaches this point.

    logic [3:0]       edge_valid;
    logic [3:0]       edge_camera;
    logic [3:0][1:0]  edge_octave;
    logic [3:0][10:0] edge_x;
    logic [3:0][9:0]  edge_y;
    logic [3:0]       edge_level;
    logic [3:0]       edge_polarity;
    logic [3:0][8:0]  edge_dog;

    logic signed [21:0] h_product;
    logic signed [21:0] h_cross;
    logic signed [23:0] h_trace;
    logic signed [26:0] i_det16;
    logic signed [30:0] i_trace160;
    logic signed [29:0] j_det7;
    logic signed [26:0] j_det16;
    logic signed [30:0] j_trace160;
    logic signed [33:0] k_det121;
    logic signed [30:0] k_trace160;

    registered_multiplier #(.A_WIDTH(11), .B_WIDTH(11), .SIGNED(1'b1)) product_multiplier (
        .clock   (clock),
        .a       (chosen_dxx),
        .b       (chosen_dyy),
        .product (h_product)
    );

    registered_multiplier #(.A_WIDTH(11), .B_WIDTH(11), .SIGNED(1'b1)) cross_multiplier (
        .clock   (clock),
        .a       (chosen_dxy),
        .b       (chosen_dxy),
        .product (h_cross)
    );

    registered_multiplier #(.A_WIDTH(12), .B_WIDTH(12), .SIGNED(1'b1)) trace_multiplier (
        .clock   (clock),
        .a       (chosen_trace),
        .b       (chosen_trace),
        .product (h_trace)
    );

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) edge_valid <= '0;
        else          edge_valid <= {edge_valid[2:0], g_valid};
    end

    always_ff @(posedge clock) begin
        edge_camera   <= {edge_camera[2:0], g_camera};
        edge_octave   <= {edge_octave[2:0], g_octave};
        edge_x        <= {edge_x[2:0], g_x};
        edge_y        <= {edge_y[2:0], g_y};
        edge_level    <= {edge_level[2:0], g_level};
        edge_polarity <= {edge_polarity[2:0], g_polarity};
        edge_dog      <= {edge_dog[2:0], g_dog};

        i_det16    <= (27'(h_product) <<< 4) - 27'(h_cross);
        i_trace160 <= (31'(h_trace) <<< 7) + (31'(h_trace) <<< 5);

        j_det7     <= (30'(i_det16) <<< 3) - 30'(i_det16);
        j_det16    <= i_det16;
        j_trace160 <= i_trace160;

        k_det121   <= (34'(j_det16) <<< 7) - 34'(j_det7);
        k_trace160 <= j_trace160;
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) candidate_valid <= 1'b0;
        else          candidate_valid <= edge_valid[3] && (34'(k_trace160) < k_det121);
    end

    always_ff @(posedge clock) begin
        candidate_camera   <= edge_camera[3];
        candidate_octave   <= edge_octave[3];
        candidate_x        <= edge_x[3];
        candidate_y        <= edge_y[3];
        candidate_level    <= edge_level[3];
        candidate_polarity <= edge_polarity[3];
        candidate_dog      <= edge_dog[3];
    end

    // ========================================================================
    // Event delay
    // ========================================================================

    logic [EVENT_DELAY-1:0]       delay_row;
    logic [EVENT_DELAY-1:0]       delay_row_camera;
    logic [EVENT_DELAY-1:0][1:0]  delay_row_octave;
    logic [EVENT_DELAY-1:0][9:0]  delay_row_count;
    logic [EVENT_DELAY-1:0]       delay_event;
    logic [EVENT_DELAY-1:0][1:0]  delay_event_type;
    logic [EVENT_DELAY-1:0]       delay_event_camera;
    logic [EVENT_DELAY-1:0]       delay_event_accepted;
    logic [EVENT_DELAY-1:0][7:0]  delay_event_carry_limit;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            delay_row   <= '0;
            delay_event <= '0;
        end else begin
            delay_row   <= {delay_row[EVENT_DELAY-2:0], a_row};
            delay_event <= {delay_event[EVENT_DELAY-2:0], a_event};
        end
    end

    always_ff @(posedge clock) begin
        delay_row_camera        <= {delay_row_camera[EVENT_DELAY-2:0], a_row_camera};
        delay_row_octave        <= {delay_row_octave[EVENT_DELAY-2:0], a_row_octave};
        delay_row_count         <= {delay_row_count[EVENT_DELAY-2:0], a_row_count};
        delay_event_type        <= {delay_event_type[EVENT_DELAY-2:0], a_event_type};
        delay_event_camera      <= {delay_event_camera[EVENT_DELAY-2:0], a_event_camera};
        delay_event_accepted    <= {delay_event_accepted[EVENT_DELAY-2:0], a_event_accepted};
        delay_event_carry_limit <= {delay_event_carry_limit[EVENT_DELAY-2:0], carry_limit};
    end

    assign rows_valid        = delay_row[EVENT_DELAY-1];
    assign rows_camera       = delay_row_camera[EVENT_DELAY-1];
    assign rows_octave       = delay_row_octave[EVENT_DELAY-1];
    assign rows_count        = delay_row_count[EVENT_DELAY-1];
    assign event_valid       = delay_event[EVENT_DELAY-1];
    assign event_type        = delay_event_type[EVENT_DELAY-1];
    assign event_camera      = delay_event_camera[EVENT_DELAY-1];
    assign event_accepted    = delay_event_accepted[EVENT_DELAY-1];
    assign event_carry_limit = delay_event_carry_limit[EVENT_DELAY-1];

endmodule
