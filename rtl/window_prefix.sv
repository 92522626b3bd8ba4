// Window bit after each lane k from the forces of lanes 0 to k alone, found by
// a Kogge-Stone prefix in four levels. A later lane's force overrides an
// earlier one, and known means that some lane up to k forced the bit.
module window_prefix (
    input  logic [15:0] force_set,
    input  logic [15:0] force_clear,
    output logic [15:0] known,
    output logic [15:0] value
);

    logic [15:0] level_known [5];
    logic [15:0] level_value [5];

    assign level_known[0] = force_set | force_clear;
    assign level_value[0] = force_set;

    for (genvar level = 0; level < 4; level++) begin : g_level
        localparam int SPAN = 1 << level;

        for (genvar lane = 0; lane < 16; lane++) begin : g_lane
            if (lane < SPAN) begin : g_pass
                assign level_known[level + 1][lane] = level_known[level][lane];
                assign level_value[level + 1][lane] = level_value[level][lane];
            end else begin : g_merge
                assign level_known[level + 1][lane] = level_known[level][lane] | level_known[level][lane - SPAN];
                assign level_value[level + 1][lane] = level_known[level][lane] ? level_value[level][lane] : level_value[level][lane - SPAN];
            end
        end
    end

    assign known = level_known[4];
    assign value = level_value[4];

endmodule
