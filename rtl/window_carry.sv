// Carried state of one window bit and the events of its lanes. Only the
// first lane that forces the bit in a block compares against the carried
// value, so every other event, and most of the event count, is settled
// without waiting for the carry. The loop through the carried bit is one
// flop and one multiplexer. A marked block starts from an unknown bit, and an
// unknown bit always reads 0.
module window_carry (
    input  logic        clk,
    input  logic        rst,
    input  logic        valid,
    input  logic        marker,
    input  logic [15:0] prefix_known,
    input  logic [15:0] prefix_value,
    output logic [15:0] inner_event,
    output logic        edge_event,
    output logic [15:0] lane_event,
    output logic        state_known,
    output logic        state_value
);

    // Events after an earlier force in the same block
    logic [15:0] ahead_known;
    logic [15:0] ahead_value;

    assign ahead_known = {prefix_known[14:0], 1'b0};
    assign ahead_value = {prefix_value[14:0], 1'b0};

    assign inner_event = {16{valid}} & ahead_known & (ahead_value ^ prefix_value);

    // Event at the first forcing lane, against the carried bit
    logic [15:0] first_force;
    logic        first_value;
    logic        base_known;
    logic        base_value;

    assign first_force = prefix_known & ~ahead_known;
    assign first_value = |(first_force & prefix_value);

    assign base_known = state_known & ~marker;
    assign base_value = state_value & ~marker;

    assign edge_event = valid & prefix_known[15] & base_known & (base_value ^ first_value);

    assign lane_event = inner_event | (first_force & {16{edge_event}});

    always_ff @(posedge clk) begin
        if (rst) begin
            state_known <= 1'b0;
            state_value <= 1'b0;
        end else if (valid & prefix_known[15]) begin
            state_known <= 1'b1;
            state_value <= prefix_value[15];
        end else begin
            state_known <= base_known;
            state_value <= base_value;
        end
    end

endmodule
