// Packer rank. We keep the first four events of a block as slots 0 to 3, in
// lane order, and a lane whose bits both change gives the lower bit's event
// first when that bit was set, else the upper bit's. A saturating prefix count
// of the events ahead of each lane, in thermometer code up to four, tells
// which slot each of the lane's events goes to.
module event_rank (
    input  logic [15:0]       lower_event,
    input  logic [15:0]       upper_event,
    input  logic [15:0]       lower_value,
    input  logic [15:0]       upper_value,
    input  logic [15:0]       slope_ok,
    output logic [3:0][15:0]  slot_select,
    output logic [3:0][2:0]   slot_kind
);

    // Saturating sum of two thermometer counts, bit i meaning at least i + 1
    function automatic logic [3:0] count_add(input logic [3:0] left, input logic [3:0] right);
        logic [4:0] left_full;
        logic [4:0] right_full;
        logic [3:0] result;
        left_full = {left, 1'b1};
        right_full = {right, 1'b1};
        for (int total = 1; total <= 4; total++) begin
            result[total - 1] = 1'b0;
            for (int part = 0; part <= total; part++) begin
                result[total - 1] = result[total - 1] | (left_full[part] & right_full[total - part]);
            end
        end
        return result;
    endfunction

    logic [15:0] any_event;
    logic [15:0] both_events;

    assign any_event = lower_event | upper_event;
    assign both_events = lower_event & upper_event;

    // Events up to each lane, Kogge-Stone
    logic [15:0][3:0] lane_count;
    logic [15:0][3:0] total_count;

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane_count
        assign lane_count[lane] = {2'b00, both_events[lane], any_event[lane]};
    end

    always_comb begin
        total_count = lane_count;
        for (int span = 1; span < 16; span = span * 2) begin
            for (int lane = 15; lane >= span; lane--) begin
                total_count[lane] = count_add(total_count[lane - span], total_count[lane]);
            end
        end
    end

    // Slot of each event
    logic [15:0][3:0] ahead;
    logic [3:0][15:0] first_select;
    logic [3:0][15:0] second_select;

    assign ahead = {total_count[14:0], 4'b0000};

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane_slot
        assign first_select[0][lane] = any_event[lane] & ~ahead[lane][0];
        assign first_select[1][lane] = any_event[lane] & ahead[lane][0] & ~ahead[lane][1];
        assign first_select[2][lane] = any_event[lane] & ahead[lane][1] & ~ahead[lane][2];
        assign first_select[3][lane] = any_event[lane] & ahead[lane][2] & ~ahead[lane][3];

        assign second_select[0][lane] = 1'b0;
        assign second_select[1][lane] = both_events[lane] & ~ahead[lane][0];
        assign second_select[2][lane] = both_events[lane] & ahead[lane][0] & ~ahead[lane][1];
        assign second_select[3][lane] = both_events[lane] & ahead[lane][1] & ~ahead[lane][2];
    end

    // Kind of each lane's two events
    logic [15:0] first_upper;
    logic [15:0] first_exit;
    logic [15:0] second_upper;
    logic [15:0] second_exit;

    assign first_upper = upper_event & ~(lower_event & lower_value);
    assign first_exit = (first_upper & upper_value) | (~first_upper & ~lower_value);
    assign second_upper = lower_value;
    assign second_exit = (lower_value & upper_value) | ~lower_value;

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        assign slot_select[slot] = first_select[slot] | second_select[slot];
        assign slot_kind[slot][2] = |((first_select[slot] & first_exit) | (second_select[slot] & second_exit));
        assign slot_kind[slot][1] = |((first_select[slot] & first_upper) | (second_select[slot] & second_upper));
        assign slot_kind[slot][0] = |(slot_select[slot] & slope_ok);
    end

endmodule
