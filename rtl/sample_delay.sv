// Sample delay line, one gated 160-bit register per stage
module sample_delay #(
    parameter int STAGES = 10,
    parameter int WIDTH = 160
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data
);

    logic [STAGES:0] valid;
    logic [WIDTH-1:0] data [STAGES+1];

    assign valid[0] = in_valid;
    assign data[0] = in_data;

    for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
        logic gated_clk;
        logic stage_valid;
        logic [WIDTH-1:0] stage_data;

        clock_gate u_gate (
            .clk(clk),
            .enable(valid[stage-1]),
            .test_enable(scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stage_data <= data[stage-1];
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                stage_valid <= 1'b0;
            end else begin
                stage_valid <= valid[stage-1];
            end
        end

        assign valid[stage] = stage_valid;
        assign data[stage] = stage_data;
    end

    assign out_valid = valid[STAGES];
    assign out_data = data[STAGES];

endmodule
