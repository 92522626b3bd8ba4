// Stage 13: holdoff and merge of the two slots into the block's mark
module mark_merge (
    input  logic        clk,
    input  logic        rst,

    input  logic [15:0] holdoff,

    input  logic        s12_valid,
    input  logic        s12_marker,
    input  logic [1:0]  s12_pass,
    input  logic [17:0] s12_close_pos,

    output logic        s13_marker,
    output logic        s13_mark,
    output logic [3:0]  s13_lane,
    output logic [4:0]  s13_frac,
    output logic [15:0] mark_count
);

    logic [15:0] holdoff_left;
    logic quiet;
    logic mark;
    logic [8:0] mark_pos;

    // A load ends any holdoff at the marked block
    assign quiet = s12_marker | (holdoff_left == 16'd0);
    assign mark = s12_valid & (|s12_pass) & quiet;
    assign mark_pos = s12_pass[0] ? s12_close_pos[8:0] : s12_close_pos[17:9];

    always_ff @(posedge clk) begin
        if (rst) begin
            holdoff_left <= '0;
        end else if (s12_valid & ~quiet) begin
            holdoff_left <= holdoff_left - 16'd1;
        end else if (mark) begin
            holdoff_left <= holdoff;
        end else if (s12_marker) begin
            holdoff_left <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            mark_count <= '0;
        end else if (mark) begin
            mark_count <= mark_count + 16'd1;
        end
    end

    // Stage 13 registers
    always_ff @(posedge clk) begin
        if (rst) begin
            s13_marker <= 1'b0;
            s13_mark <= 1'b0;
        end else begin
            s13_marker <= s12_marker;
            s13_mark <= mark;
        end
    end

    always_ff @(posedge clk) begin
        s13_lane <= mark_pos[8:5];
        s13_frac <= mark_pos[4:0];
    end

endmodule
