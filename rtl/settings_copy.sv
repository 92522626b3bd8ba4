// Settings copy of one pipeline stage, behind its own clock gate
module settings_copy #(
    parameter int WIDTH = 8,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             load,
    input  logic [WIDTH-1:0] value_in,
    output logic [WIDTH-1:0] value
);

    logic gated_clk;

    clock_gate u_gate (
        .clk(clk),
        .enable(load | rst),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            value <= RESET_VALUE;
        end else begin
            value <= value_in;
        end
    end

endmodule
