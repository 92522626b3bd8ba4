// Stages 11 and 12: interval of each pair slot, then the width limits.
// Slot 0 may hold an edge candidate, which needs no interval, or a pair whose
// opening event lies in an earlier block. Slot 1 always pairs two events of
// the same block, so its age is 0 and its interval fits in 10 bits.
module qualifier (
    input  logic        clk,
    input  logic        rst,

    input  logic [23:0] width_min,
    input  logic [23:0] width_max,

    input  logic        s10_valid,
    input  logic        s10_marker,
    input  logic [1:0]  s10_candidate,
    input  logic        s10_edge,
    input  logic [17:0] s10_close_pos,
    input  logic [17:0] s10_open_pos,
    input  logic [14:0] s10_age,

    output logic        s11_marker,

    output logic        s12_valid,
    output logic        s12_marker,
    output logic [1:0]  s12_pass,
    output logic [17:0] s12_close_pos
);

    // Stage 11: interval = 512 * age + pos(close) - pos(open)
    logic s11_valid;
    logic [1:0] s11_candidate;
    logic s11_edge;
    logic [24:0] s11_interval_first;
    logic [9:0] s11_interval_second;
    logic [17:0] s11_close_pos;
    logic age_saturated;

    assign age_saturated = &s10_age;

    always_ff @(posedge clk) begin
        if (rst) begin
            s11_valid <= 1'b0;
            s11_marker <= 1'b0;
            s11_candidate <= 2'b00;
            s11_edge <= 1'b0;
        end else begin
            s11_valid <= s10_valid;
            s11_marker <= s10_marker;
            s11_candidate[0] <= s10_candidate[0] & (s10_edge | ~age_saturated);
            s11_candidate[1] <= s10_candidate[1];
            s11_edge <= s10_edge;
        end
    end

    // The age and the closing position concatenate to 512 * age + pos(close)
    always_ff @(posedge clk) begin
        s11_interval_first <= {1'b0, s10_age, s10_close_pos[8:0]} - {16'd0, s10_open_pos[8:0]};
        s11_interval_second <= {1'b0, s10_close_pos[17:9]} - {1'b0, s10_open_pos[17:9]};
        s11_close_pos <= s10_close_pos;
    end

    // Stage 12: WIDTH_MIN <= interval <= WIDTH_MAX, a negative interval fails
    logic in_range_first;
    logic in_range_second;

    assign in_range_first = ~s11_interval_first[24]
                          & (s11_interval_first[23:0] >= width_min)
                          & (s11_interval_first[23:0] <= width_max);

    assign in_range_second = ~s11_interval_second[9]
                           & ({15'd0, s11_interval_second[8:0]} >= width_min)
                           & ({15'd0, s11_interval_second[8:0]} <= width_max);

    always_ff @(posedge clk) begin
        if (rst) begin
            s12_valid <= 1'b0;
            s12_marker <= 1'b0;
            s12_pass <= 2'b00;
        end else begin
            s12_valid <= s11_valid;
            s12_marker <= s11_marker;
            s12_pass[0] <= s11_candidate[0] & (s11_edge | in_range_first);
            s12_pass[1] <= s11_candidate[1] & in_range_second;
        end
    end

    always_ff @(posedge clk) begin
        s12_close_pos <= s11_close_pos;
    end

endmodule
