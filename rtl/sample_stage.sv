// Delay-line stage, written only by valid blocks
module sample_stage #(
    parameter int WIDTH = 160
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             enable,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data
);

    logic gated_clk;

    clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        data <= data_in;
    end

endmodule
