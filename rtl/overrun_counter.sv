// Events of a block split at four, and the saturating count of those dropped.
// The block's total is formed in stage 4, split into kept and dropped in stage
// 5, and the dropped events reach the count at the edge into stage 6.
module overrun_counter (
    input  logic            clk,
    input  logic            rst,
    input  logic [3:0][3:0] quad_total,
    input  logic [1:0]      edge_total,
    output logic [2:0]      kept,
    output logic            over,
    output logic [15:0]     count
);

    // Stage 4: total
    logic [5:0] total;
    logic [5:0] block_total;

    // Lane 0 never has an inner event, so the sum stays below 33
    assign total = {2'd0, quad_total[0]} + {2'd0, quad_total[1]} + {2'd0, quad_total[2]} + {2'd0, quad_total[3]} + {4'd0, edge_total};

    always_ff @(posedge clk) begin
        if (rst) begin
            block_total <= 6'd0;
        end else begin
            block_total <= total;
        end
    end

    // Stage 5: kept and dropped
    logic [5:0] excess;
    logic [5:0] dropped;

    assign excess = block_total - 6'd4;

    always_ff @(posedge clk) begin
        if (rst) begin
            kept <= 3'd0;
            over <= 1'b0;
            dropped <= 6'd0;
        end else begin
            kept <= (block_total >= 6'd4) ? 3'd4 : block_total[2:0];
            over <= block_total > 6'd4;
            dropped <= (block_total > 6'd4) ? excess : 6'd0;
        end
    end

    // Stage 6: the carry out saturates the count
    logic [16:0] sum;

    assign sum = {1'b0, count} + {11'd0, dropped};

    always_ff @(posedge clk) begin
        if (rst) begin
            count <= 16'd0;
        end else begin
            count <= sum[15:0] | {16{sum[16]}};
        end
    end

endmodule
