// Slope of one sample, d[n] = x[n] + 2 x[n-1] - 2 x[n-3] - x[n-4]
module slope_lane (
    input  logic [9:0]  sample,
    input  logic [9:0]  back_1,
    input  logic [9:0]  back_3,
    input  logic [9:0]  back_4,
    output logic [12:0] slope
);

    logic [12:0] term_0;
    logic [12:0] term_1;
    logic [12:0] term_3;
    logic [12:0] term_4;

    assign term_0 = {{3{sample[9]}}, sample};
    assign term_1 = {{2{back_1[9]}}, back_1, 1'b0};
    assign term_3 = ~{{2{back_3[9]}}, back_3, 1'b0};
    assign term_4 = ~{{3{back_4[9]}}, back_4};

    // Carry-save reduction. The two subtractions are one's complements above,
    // and their two +1 go into the free low bits of the carry vectors.
    logic [12:0] sum_a;
    logic [12:0] carry_a;
    logic [12:0] sum_b;
    logic [12:0] carry_b;

    assign sum_a = term_0 ^ term_1 ^ term_3;
    assign carry_a = {(term_0[11:0] & term_1[11:0]) | (term_0[11:0] & term_3[11:0]) | (term_1[11:0] & term_3[11:0]), 1'b1};
    assign sum_b = sum_a ^ carry_a ^ term_4;
    assign carry_b = {(sum_a[11:0] & carry_a[11:0]) | (sum_a[11:0] & term_4[11:0]) | (carry_a[11:0] & term_4[11:0]), 1'b1};

    assign slope = sum_b + carry_b;

endmodule
