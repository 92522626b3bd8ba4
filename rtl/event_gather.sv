// Packer gather for one slot. From the rank's one-hot lane select we pick the
// lane number, the threshold T and the samples x0 and x1 around the event.
// For a falling event all three leave inverted, so the interpolator subtracts
// the same way in both directions, because ~p - ~q = q - p exactly.
module event_gather (
    input  logic [15:0]        lane_select,
    input  logic               is_exit,
    input  logic               is_upper,
    input  logic [15:0][9:0]   data,
    input  logic [9:0]         previous,
    input  logic [10:0]        lower_level,
    input  logic [10:0]        lower_set_level,
    input  logic [10:0]        upper_level,
    input  logic [10:0]        upper_clear_level,
    output logic [3:0]         lane,
    output logic [10:0]        threshold_term,
    output logic [10:0]        before_term,
    output logic [10:0]        after_term
);

    // Samples x0 and x1
    logic [15:0][9:0] before_data;
    logic [9:0]       before_sample;
    logic [9:0]       after_sample;

    assign before_data = {data[14:0], previous};

    always_comb begin
        before_sample = '0;
        after_sample = '0;
        lane = '0;
        for (int index = 0; index < 16; index++) begin
            before_sample = before_sample | ({10{lane_select[index]}} & before_data[index]);
            after_sample = after_sample | ({10{lane_select[index]}} & data[index]);
            lane = lane | ({4{lane_select[index]}} & 4'(index));
        end
    end

    // Threshold T
    logic [10:0] threshold;

    assign threshold = ({11{~is_exit & ~is_upper}} & lower_set_level)
                     | ({11{~is_exit & is_upper}} & upper_clear_level)
                     | ({11{is_exit & is_upper}} & upper_level)
                     | ({11{is_exit & ~is_upper}} & lower_level);

    // Direction
    logic [10:0] invert;

    assign invert = {11{is_exit ^ is_upper}};

    assign threshold_term = threshold ^ invert;
    assign before_term = {before_sample[9], before_sample} ^ invert;
    assign after_term = {after_sample[9], after_sample} ^ invert;

endmodule
