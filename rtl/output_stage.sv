// Stages 14 and 15: the mark joins its block, then the output register
module output_stage (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         s13_mark,
    input  logic [3:0]   s13_lane,
    input  logic [4:0]   s13_frac,
    input  logic         s14_valid,
    input  logic [159:0] s14_data,

    output logic         smp_out_valid,
    output logic [159:0] smp_out_data,
    output logic         trg_valid,
    output logic [3:0]   trg_lane,
    output logic [4:0]   trg_frac
);

    // Stage 14 mark
    logic s14_mark;
    logic [3:0] s14_lane;
    logic [4:0] s14_frac;

    always_ff @(posedge clk) begin
        if (rst) begin
            s14_mark <= 1'b0;
        end else begin
            s14_mark <= s13_mark;
        end
    end

    always_ff @(posedge clk) begin
        s14_lane <= s13_lane;
        s14_frac <= s13_frac;
    end

    // Output register
    logic gated_clk;

    clock_gate u_gate (
        .clk(clk),
        .enable(s14_valid),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        smp_out_data <= s14_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            smp_out_valid <= 1'b0;
            trg_valid <= 1'b0;
            trg_lane <= '0;
            trg_frac <= '0;
        end else begin
            smp_out_valid <= s14_valid;
            trg_valid <= s14_mark;
            trg_lane <= {4{s14_mark}} & s14_lane;
            trg_frac <= {5{s14_mark}} & s14_frac;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!s14_mark || s14_valid);
        end
    end

endmodule
