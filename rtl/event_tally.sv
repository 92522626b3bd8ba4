// Inner events of a block, those that do not wait for the carried window
// bits, summed over each quarter of the lanes. The quarters are added in the
// next stage, which keeps stage 3 short on the slower kit.
module event_tally (
    input  logic [15:0]      lower_inner,
    input  logic [15:0]      upper_inner,
    output logic [3:0][3:0]  quad_total
);

    logic [15:0][1:0] sum_lane;
    logic [7:0][2:0]  sum_pair;

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
        assign sum_lane[lane] = {lower_inner[lane] & upper_inner[lane], lower_inner[lane] ^ upper_inner[lane]};
    end

    for (genvar index = 0; index < 8; index++) begin : g_pair
        assign sum_pair[index] = {1'b0, sum_lane[2 * index]} + {1'b0, sum_lane[2 * index + 1]};
    end

    for (genvar index = 0; index < 4; index++) begin : g_quad
        assign quad_total[index] = {1'b0, sum_pair[2 * index]} + {1'b0, sum_pair[2 * index + 1]};
    end

endmodule
