// Amplitude compares of one sample, giving the force flags of both window bits
module level_compare (
    input  logic [9:0]  sample,
    input  logic [10:0] lower_level,
    input  logic [10:0] lower_set_level,
    input  logic [10:0] upper_level,
    input  logic [10:0] upper_clear_level,
    output logic        lower_set,
    output logic        lower_clear,
    output logic        upper_set,
    output logic        upper_clear
);

    logic signed [10:0] value;

    assign value = {sample[9], sample};

    assign lower_set = value > $signed(lower_set_level);
    assign lower_clear = value < $signed(lower_level);
    assign upper_set = value > $signed(upper_level);
    assign upper_clear = value < $signed(upper_clear_level);

endmodule
