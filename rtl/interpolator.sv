// Fraction of one event, f = floor(32 * (T - x0) / (x1 - x0)), with the terms
// already oriented so that both differences are positive. Stage 6 forms the
// magnitudes and the first quotient bit of a restoring division, and stages 7
// and 8 take two bits each from three trial subtractions formed side by side.
// The numerator is always below the divisor, so we need no range guard.
module interpolator (
    input  logic        clk,
    input  logic        check,
    input  logic [10:0] threshold_term,
    input  logic [10:0] before_term,
    input  logic [10:0] after_term,
    output logic [4:0]  fraction
);

    // Two quotient bits and the next remainder
    function automatic logic [11:0] divide_pair(input logic [9:0] remainder, input logic [9:0] divisor);
        /* verilator lint_off UNUSEDSIGNAL */
        logic [11:0] trial_single;
        logic [12:0] trial_low;
        logic [12:0] trial_high;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [12:0] four_remainder;
        logic [12:0] minus_double;
        logic [12:0] minus_divisor;
        logic [12:0] sum;
        logic [12:0] carry;
        logic        bit_high;
        logic        bit_low;
        logic [9:0]  next;
        trial_single = {1'b0, remainder, 1'b0} - {2'b00, divisor};
        trial_low = {1'b0, remainder, 2'b00} - {3'b000, divisor};
        // We form 4r - 3d in carry-save form. The two +1 of the complements
        // fill the free low bits of 4r and of the carry vector.
        four_remainder = {1'b0, remainder, 2'b01};
        minus_double = ~{2'b00, divisor, 1'b0};
        minus_divisor = ~{3'b000, divisor};
        sum = four_remainder ^ minus_double ^ minus_divisor;
        carry = {(four_remainder[11:0] & minus_double[11:0]) | (four_remainder[11:0] & minus_divisor[11:0]) | (minus_double[11:0] & minus_divisor[11:0]), 1'b1};
        trial_high = sum + carry;
        bit_high = ~trial_single[11];
        bit_low = bit_high ? ~trial_high[12] : ~trial_low[12];
        if (bit_high) begin
            next = bit_low ? trial_high[9:0] : {trial_single[8:0], 1'b0};
        end else begin
            next = bit_low ? trial_low[9:0] : {remainder[7:0], 2'b00};
        end
        return {bit_high, bit_low, next};
    endfunction

    // Stage 6: magnitudes and the first bit
    logic [11:0] numerator;
    logic [11:0] denominator;
    logic [12:0] double_threshold;
    logic [12:0] minus_before;
    logic [12:0] minus_after;
    logic [12:0] first_sum;
    logic [12:0] first_carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [12:0] first_trial;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        first_bit;
    logic [9:0]  first_remainder;

    assign numerator = {threshold_term[10], threshold_term} - {before_term[10], before_term};
    assign denominator = {after_term[10], after_term} - {before_term[10], before_term};

    // 2 T - x0 - x1 = 2 num - den, in carry-save form as in divide_pair
    assign double_threshold = {threshold_term[10], threshold_term, 1'b1};
    assign minus_before = ~{{2{before_term[10]}}, before_term};
    assign minus_after = ~{{2{after_term[10]}}, after_term};
    assign first_sum = double_threshold ^ minus_before ^ minus_after;
    assign first_carry = {(double_threshold[11:0] & minus_before[11:0]) | (double_threshold[11:0] & minus_after[11:0]) | (minus_before[11:0] & minus_after[11:0]), 1'b1};
    assign first_trial = first_sum + first_carry;

    assign first_bit = ~first_trial[12];
    assign first_remainder = first_bit ? first_trial[9:0] : {numerator[8:0], 1'b0};

    logic [9:0] s6_divisor;
    logic [9:0] s6_remainder;
    logic       s6_quotient;

    always_ff @(posedge clk) begin
        s6_divisor <= denominator[9:0];
        s6_remainder <= first_remainder;
        s6_quotient <= first_bit;
    end

    // Stage 7: bits 3 and 2
    logic [11:0] middle_step;

    assign middle_step = divide_pair(s6_remainder, s6_divisor);

    logic [9:0] s7_divisor;
    logic [9:0] s7_remainder;
    logic [2:0] s7_quotient;

    always_ff @(posedge clk) begin
        s7_divisor <= s6_divisor;
        s7_remainder <= middle_step[9:0];
        s7_quotient <= {s6_quotient, middle_step[11:10]};
    end

    // Stage 8: bits 1 and 0
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] last_step;
    /* verilator lint_on UNUSEDSIGNAL */

    assign last_step = divide_pair(s7_remainder, s7_divisor);

    always_ff @(posedge clk) begin
        fraction <= {s7_quotient, last_step[11:10]};
    end

    // Numerator below the divisor
    assert property (@(posedge clk) !check || (!numerator[11] && ($signed(numerator) < $signed(denominator))));

endmodule
