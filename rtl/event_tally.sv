// Number of inner events in a block, those that do not wait for the carried
// window bits. An adder tree over the 32 event flags of both bits.
module event_tally (
    input  logic [15:0] lower_inner,
    input  logic [15:0] upper_inner,
    output logic [4:0]  inner_total
);

    logic [15:0][1:0] sum_lane;
    logic [7:0][2:0]  sum_pair;
    logic [3:0][3:0]  sum_quad;
    logic [1:0][4:0]  sum_half;

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
        assign sum_lane[lane] = {lower_inner[lane] & upper_inner[lane], lower_inner[lane] ^ upper_inner[lane]};
    end

    for (genvar index = 0; index < 8; index++) begin : g_pair
        assign sum_pair[index] = {1'b0, sum_lane[2 * index]} + {1'b0, sum_lane[2 * index + 1]};
    end

    for (genvar index = 0; index < 4; index++) begin : g_quad
        assign sum_quad[index] = {1'b0, sum_pair[2 * index]} + {1'b0, sum_pair[2 * index + 1]};
    end

    for (genvar index = 0; index < 2; index++) begin : g_half
        assign sum_half[index] = {1'b0, sum_quad[2 * index]} + {1'b0, sum_quad[2 * index + 1]};
    end

    // Lane 0 never has an inner event, so the sum stays below 32
    assign inner_total = sum_half[0] + sum_half[1];

endmodule
