// Front half of the trigger pipeline, stages 0 to 8. It takes each block of
// 16 samples, works out the slope and the two window bits of every lane, finds
// the events where a known bit changes, keeps the first four of them and
// times each to 1/32 of a sample. Every stage copies its own settings when
// the load marker reaches it, so a block is judged wholly by one load.
module trig_front (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,
    input  logic              in_valid,
    input  logic [159:0]      in_data,
    input  logic              marker_in,
    input  logic [9:0]        set_lower,
    input  logic [9:0]        set_upper,
    input  logic [8:0]        set_hyst,
    input  logic [12:0]       set_slope_min,
    input  logic [12:0]       set_slope_max,
    output logic              s4_valid,
    output logic              s4_marker,
    output logic [159:0]      s4_data,
    output logic              s8_valid,
    output logic              s8_marker,
    output logic              s8_overrun,
    output logic [2:0]        s8_count,
    output logic [15:0]       s8_lane,
    output logic [19:0]       s8_frac,
    output logic [11:0]       s8_kind,
    output logic [3:0]        window_state,
    output logic [15:0]       overrun_count
);

    // Thresholds in 11 bits, packed as {L, L + H, U, U - H}
    localparam logic [43:0] THRESHOLDS_RESET = {11'h600, 11'h600, 11'h1FF, 11'h1FF};
    localparam logic [25:0] SLOPE_BOUNDS_RESET = {13'h1000, 13'h0FFF};

    // We add and subtract H on the settings bus itself. The bus holds still
    // through a load, so the sums have settled long before the copy takes them.
    logic [10:0] lower_level;
    logic [10:0] upper_level;
    logic [43:0] thresholds;

    assign lower_level = {set_lower[9], set_lower};
    assign upper_level = {set_upper[9], set_upper};
    assign thresholds = {lower_level, lower_level + {2'b00, set_hyst}, upper_level, upper_level - {2'b00, set_hyst}};

    // Stage 0
    logic         s0_valid;
    logic         s0_marker;
    logic [159:0] s0_data;
    logic [39:0]  s0_history;

    input_stage u_input (
        .clk(clk),
        .rst(rst),
        .in_valid(in_valid),
        .marker_in(marker_in),
        .in_data(in_data),
        .valid(s0_valid),
        .marker(s0_marker),
        .data(s0_data),
        .history(s0_history)
    );

    // Stage 1: slope and amplitude compares
    logic [43:0] stage1_thresholds;

    settings_copy #(
        .WIDTH(44),
        .RESET_VALUE(THRESHOLDS_RESET)
    ) u_stage1_settings (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .load(marker_in),
        .value_in(thresholds),
        .value(stage1_thresholds)
    );

    logic [19:0][9:0] s0_samples;
    logic [15:0][12:0] slope;
    logic [15:0] lower_set;
    logic [15:0] lower_clear;
    logic [15:0] upper_set;
    logic [15:0] upper_clear;

    assign s0_samples = {s0_data, s0_history};

    for (genvar lane = 0; lane < 16; lane++) begin : g_stage1
        slope_lane u_slope (
            .sample(s0_samples[lane + 4]),
            .back_1(s0_samples[lane + 3]),
            .back_3(s0_samples[lane + 1]),
            .back_4(s0_samples[lane]),
            .slope(slope[lane])
        );

        level_compare u_compare (
            .sample(s0_samples[lane + 4]),
            .lower_level(stage1_thresholds[43:33]),
            .lower_set_level(stage1_thresholds[32:22]),
            .upper_level(stage1_thresholds[21:11]),
            .upper_clear_level(stage1_thresholds[10:0]),
            .lower_set(lower_set[lane]),
            .lower_clear(lower_clear[lane]),
            .upper_set(upper_set[lane]),
            .upper_clear(upper_clear[lane])
        );
    end

    logic               s1_valid;
    logic               s1_marker;
    logic [15:0][12:0]  s1_slope;
    logic [15:0]        s1_lower_set;
    logic [15:0]        s1_lower_clear;
    logic [15:0]        s1_upper_set;
    logic [15:0]        s1_upper_clear;
    logic [159:0]       s1_data;
    logic [9:0]         s1_previous;

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s1_marker <= 1'b0;
        end else begin
            s1_valid <= s0_valid;
            s1_marker <= s0_marker;
        end
    end

    always_ff @(posedge clk) begin
        s1_slope <= slope;
        s1_lower_set <= lower_set;
        s1_lower_clear <= lower_clear;
        s1_upper_set <= upper_set;
        s1_upper_clear <= upper_clear;
    end

    // x0 of lane 0 travels with its block as far as the gather, since the
    // block ahead in the delay line may be an empty one
    sample_stage #(
        .WIDTH(170)
    ) u_stage1_samples (
        .clk(clk),
        .scan_en(scan_en),
        .enable(s0_valid),
        .data_in({s0_history[39:30], s0_data}),
        .data({s1_previous, s1_data})
    );

    // Stage 2: slope bounds and window prefix
    logic [25:0] stage2_bounds;

    settings_copy #(
        .WIDTH(26),
        .RESET_VALUE(SLOPE_BOUNDS_RESET)
    ) u_stage2_settings (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .load(s0_marker),
        .value_in({set_slope_min, set_slope_max}),
        .value(stage2_bounds)
    );

    logic [15:0] slope_ok;

    for (genvar lane = 0; lane < 16; lane++) begin : g_stage2
        assign slope_ok[lane] = ($signed(s1_slope[lane]) >= $signed(stage2_bounds[25:13]))
                              & ($signed(s1_slope[lane]) <= $signed(stage2_bounds[12:0]));
    end

    logic [15:0] lower_known;
    logic [15:0] lower_value;
    logic [15:0] upper_known;
    logic [15:0] upper_value;

    window_prefix u_lower_prefix (
        .force_set(s1_lower_set),
        .force_clear(s1_lower_clear),
        .known(lower_known),
        .value(lower_value)
    );

    window_prefix u_upper_prefix (
        .force_set(s1_upper_set),
        .force_clear(s1_upper_clear),
        .known(upper_known),
        .value(upper_value)
    );

    logic         s2_valid;
    logic         s2_marker;
    logic [15:0]  s2_slope_ok;
    logic [15:0]  s2_lower_known;
    logic [15:0]  s2_lower_value;
    logic [15:0]  s2_upper_known;
    logic [15:0]  s2_upper_value;
    logic [159:0] s2_data;
    logic [9:0]   s2_previous;

    always_ff @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
            s2_marker <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_marker <= s1_marker;
        end
    end

    always_ff @(posedge clk) begin
        s2_slope_ok <= slope_ok;
        s2_lower_known <= lower_known;
        s2_lower_value <= lower_value;
        s2_upper_known <= upper_known;
        s2_upper_value <= upper_value;
    end

    sample_stage #(
        .WIDTH(170)
    ) u_stage2_samples (
        .clk(clk),
        .scan_en(scan_en),
        .enable(s1_valid),
        .data_in({s1_previous, s1_data}),
        .data({s2_previous, s2_data})
    );

    // Stage 3: carry, window bits and events
    logic [15:0] lower_inner;
    logic [15:0] upper_inner;
    logic        lower_edge;
    logic        upper_edge;
    logic [15:0] lower_event;
    logic [15:0] upper_event;
    logic [3:0][3:0] quad_total;

    window_carry u_lower_carry (
        .clk(clk),
        .rst(rst),
        .valid(s2_valid),
        .marker(s2_marker),
        .prefix_known(s2_lower_known),
        .prefix_value(s2_lower_value),
        .inner_event(lower_inner),
        .edge_event(lower_edge),
        .lane_event(lower_event),
        .state_known(window_state[1]),
        .state_value(window_state[0])
    );

    window_carry u_upper_carry (
        .clk(clk),
        .rst(rst),
        .valid(s2_valid),
        .marker(s2_marker),
        .prefix_known(s2_upper_known),
        .prefix_value(s2_upper_value),
        .inner_event(upper_inner),
        .edge_event(upper_edge),
        .lane_event(upper_event),
        .state_known(window_state[3]),
        .state_value(window_state[2])
    );

    event_tally u_tally (
        .lower_inner(lower_inner),
        .upper_inner(upper_inner),
        .quad_total(quad_total)
    );

    logic         s3_valid;
    logic         s3_marker;
    logic [3:0][3:0] s3_quad_total;
    logic [1:0]   s3_edge_total;
    logic [15:0]  s3_lower_event;
    logic [15:0]  s3_lower_value;
    logic [15:0]  s3_upper_event;
    logic [15:0]  s3_upper_value;
    logic [15:0]  s3_slope_ok;
    logic [159:0] s3_data;
    logic [9:0]   s3_previous;

    always_ff @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
            s3_marker <= 1'b0;
            s3_quad_total <= '0;
            s3_edge_total <= 2'd0;
        end else begin
            s3_valid <= s2_valid;
            s3_marker <= s2_marker;
            s3_quad_total <= quad_total;
            s3_edge_total <= {lower_edge & upper_edge, lower_edge ^ upper_edge};
        end
    end

    always_ff @(posedge clk) begin
        s3_lower_event <= lower_event;
        s3_lower_value <= s2_lower_value;
        s3_upper_event <= upper_event;
        s3_upper_value <= s2_upper_value;
        s3_slope_ok <= s2_slope_ok;
    end

    sample_stage #(
        .WIDTH(170)
    ) u_stage3_samples (
        .clk(clk),
        .scan_en(scan_en),
        .enable(s2_valid),
        .data_in({s2_previous, s2_data}),
        .data({s3_previous, s3_data})
    );

    // Stage 4: rank; stages 4 to 6: overrun
    logic [3:0][15:0] slot_select;
    logic [3:0][2:0]  slot_kind;

    event_rank u_rank (
        .lower_event(s3_lower_event),
        .upper_event(s3_upper_event),
        .lower_value(s3_lower_value),
        .upper_value(s3_upper_value),
        .slope_ok(s3_slope_ok),
        .slot_select(slot_select),
        .slot_kind(slot_kind)
    );

    logic [2:0] s5_count;
    logic       s5_overrun;

    overrun_counter u_overrun (
        .clk(clk),
        .rst(rst),
        .quad_total(s3_quad_total),
        .edge_total(s3_edge_total),
        .kept(s5_count),
        .over(s5_overrun),
        .count(overrun_count)
    );

    logic [3:0][15:0] s4_slot_select;
    logic [3:0][2:0]  s4_slot_kind;
    logic [9:0]       s4_previous;

    always_ff @(posedge clk) begin
        if (rst) begin
            s4_valid <= 1'b0;
            s4_marker <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
            s4_marker <= s3_marker;
        end
    end

    always_ff @(posedge clk) begin
        s4_slot_select <= slot_select;
        s4_slot_kind <= slot_kind;
    end

    sample_stage #(
        .WIDTH(170)
    ) u_stage4_samples (
        .clk(clk),
        .scan_en(scan_en),
        .enable(s3_valid),
        .data_in({s3_previous, s3_data}),
        .data({s4_previous, s4_data})
    );

    // Stage 5: gather
    // The thresholds come from the stage 1 copy rather than the bus, so a block
    // is interpolated with the values it was compared against even when a
    // register reset changes the bus in the middle of a load.
    logic [43:0] stage5_thresholds;

    settings_copy #(
        .WIDTH(44),
        .RESET_VALUE(THRESHOLDS_RESET)
    ) u_stage5_settings (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .load(s3_marker),
        .value_in(stage1_thresholds),
        .value(stage5_thresholds)
    );

    logic [3:0][3:0]  slot_lane;
    logic [3:0][10:0] threshold_term;
    logic [3:0][10:0] before_term;
    logic [3:0][10:0] after_term;

    for (genvar slot = 0; slot < 4; slot++) begin : g_stage5
        event_gather u_gather (
            .lane_select(s4_slot_select[slot]),
            .is_exit(s4_slot_kind[slot][2]),
            .is_upper(s4_slot_kind[slot][1]),
            .data(s4_data),
            .previous(s4_previous),
            .lower_level(stage5_thresholds[43:33]),
            .lower_set_level(stage5_thresholds[32:22]),
            .upper_level(stage5_thresholds[21:11]),
            .upper_clear_level(stage5_thresholds[10:0]),
            .lane(slot_lane[slot]),
            .threshold_term(threshold_term[slot]),
            .before_term(before_term[slot]),
            .after_term(after_term[slot])
        );
    end

    logic             s5_valid;
    logic             s5_marker;
    logic [3:0][3:0]  s5_lane;
    logic [3:0][2:0]  s5_kind;
    logic [3:0][10:0] s5_threshold_term;
    logic [3:0][10:0] s5_before_term;
    logic [3:0][10:0] s5_after_term;

    always_ff @(posedge clk) begin
        if (rst) begin
            s5_valid <= 1'b0;
            s5_marker <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
            s5_marker <= s4_marker;
        end
    end

    always_ff @(posedge clk) begin
        s5_lane <= slot_lane;
        s5_kind <= s4_slot_kind;
        s5_threshold_term <= threshold_term;
        s5_before_term <= before_term;
        s5_after_term <= after_term;
    end

    // Stages 6 to 8: interpolators
    logic [3:0][4:0] fraction;

    for (genvar slot = 0; slot < 4; slot++) begin : g_interpolator
        interpolator u_interpolator (
            .clk(clk),
            .check(s5_count > 3'(slot)),
            .threshold_term(s5_threshold_term[slot]),
            .before_term(s5_before_term[slot]),
            .after_term(s5_after_term[slot]),
            .fraction(fraction[slot])
        );
    end

    logic             s6_valid;
    logic             s6_marker;
    logic             s6_overrun;
    logic [2:0]       s6_count;
    logic [3:0][3:0]  s6_lane;
    logic [3:0][2:0]  s6_kind;
    logic             s7_valid;
    logic             s7_marker;
    logic             s7_overrun;
    logic [2:0]       s7_count;
    logic [3:0][3:0]  s7_lane;
    logic [3:0][2:0]  s7_kind;

    always_ff @(posedge clk) begin
        if (rst) begin
            s6_valid <= 1'b0;
            s6_marker <= 1'b0;
            s6_overrun <= 1'b0;
            s6_count <= 3'd0;
            s7_valid <= 1'b0;
            s7_marker <= 1'b0;
            s7_overrun <= 1'b0;
            s7_count <= 3'd0;
            s8_valid <= 1'b0;
            s8_marker <= 1'b0;
            s8_overrun <= 1'b0;
            s8_count <= 3'd0;
        end else begin
            s6_valid <= s5_valid;
            s6_marker <= s5_marker;
            s6_overrun <= s5_overrun;
            s6_count <= s5_count;
            s7_valid <= s6_valid;
            s7_marker <= s6_marker;
            s7_overrun <= s6_overrun;
            s7_count <= s6_count;
            s8_valid <= s7_valid;
            s8_marker <= s7_marker;
            s8_overrun <= s7_overrun;
            s8_count <= s7_count;
        end
    end

    always_ff @(posedge clk) begin
        s6_lane <= s5_lane;
        s6_kind <= s5_kind;
        s7_lane <= s6_lane;
        s7_kind <= s6_kind;
        s8_lane <= s7_lane;
        s8_kind <= s7_kind;
    end

    assign s8_frac = fraction;

    // Invariants
    assert property (@(posedge clk) disable iff (rst) ((s1_lower_set & s1_lower_clear) == 16'd0) && ((s1_upper_set & s1_upper_clear) == 16'd0));

    for (genvar slot = 0; slot < 4; slot++) begin : g_check
        assert property (@(posedge clk) disable iff (rst) ((s4_slot_select[slot] & (s4_slot_select[slot] - 16'd1)) == 16'd0));
    end

endmodule
