// Events of a block split at four, and the saturating count of those dropped
module overrun_counter (
    input  logic        clk,
    input  logic        rst,
    input  logic [4:0]  inner_total,
    input  logic [1:0]  edge_total,
    output logic [2:0]  kept,
    output logic        over,
    output logic [15:0] count
);

    logic [5:0] total;
    logic [4:0] excess;
    logic [4:0] dropped;

    assign total = {1'b0, inner_total} + {4'd0, edge_total};

    // Wraps at 32, which gives 28 for a total of 32
    assign excess = total[4:0] - 5'd4;
    assign over = total > 6'd4;

    assign kept = (total >= 6'd4) ? 3'd4 : total[2:0];
    assign dropped = over ? excess : 5'd0;

    logic [16:0] sum;

    assign sum = {1'b0, count} + {12'd0, dropped};

    // The carry out saturates the count
    always_ff @(posedge clk) begin
        if (rst) begin
            count <= 16'd0;
        end else begin
            count <= sum[15:0] | {16{sum[16]}};
        end
    end

endmodule
