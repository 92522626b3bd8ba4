// Input register and sample history
module input_stage (
    input  logic         clk,
    input  logic         rst,
    input  logic         in_valid,
    input  logic         marker_in,
    input  logic [159:0] in_data,
    output logic         valid,
    output logic         marker,
    output logic [159:0] data,
    output logic [39:0]  history
);

    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= 1'b0;
            marker <= 1'b0;
        end else begin
            valid <= in_valid;
            marker <= marker_in;
        end
    end

    always_ff @(posedge clk) begin
        data <= in_data;
    end

    // Lanes 12 to 15 of the last valid block before the one in the input
    // register. Empty blocks leave it alone, so the slope and x0 of lane 0
    // always see the previous valid samples.
    always_ff @(posedge clk) begin
        if (rst) begin
            history <= '0;
        end else if (valid) begin
            history <= data[159:120];
        end
    end

endmodule
