// Stage 10: pairing of a block's events by mode. In the edge modes the first
// event that qualifies goes to slot 0 and needs no interval. In the pair modes
// a pair is a closing event right after an opening one, or the first event
// closing the open event carried from earlier blocks, so a block closes at most
// two pairs. The earlier pair goes to slot 0 and the later one to slot 1.
module pair_select (
    input  logic        clk,
    input  logic        rst,

    input  logic [2:0]  mode,
    input  logic        slope_req,

    input  logic        s9_valid,
    input  logic        s9_marker,
    input  logic        s9_overrun,
    input  logic [2:0]  s9_count,
    input  logic [15:0] read_lane,
    input  logic [19:0] read_frac,
    input  logic [11:0] read_kind,

    output logic        s10_valid,
    output logic        s10_marker,
    output logic [1:0]  s10_candidate,
    output logic        s10_edge,
    output logic [17:0] s10_close_pos,
    output logic [17:0] s10_open_pos,
    output logic [14:0] s10_age
);

    localparam int SLOTS = 4;

    logic [SLOTS-1:0] active;
    logic [SLOTS-1:0] last;
    logic [SLOTS-1:0] slope_pass;
    logic [SLOTS-1:0] is_exit;
    logic [SLOTS-1:0] is_upper;
    logic [8:0] pos [SLOTS];
    logic [SLOTS-1:0] edge_hit;
    logic [SLOTS-1:0] edge_first;
    logic [SLOTS-1:0] opening;
    logic [SLOTS-1:0] closing;
    logic [SLOTS-1:0] pair;
    logic [SLOTS-1:0] first;
    logic [SLOTS-1:0] second;

    logic open_valid;
    logic [8:0] open_pos;
    logic [14:0] open_age;
    logic carried;
    logic [14:0] carried_age;

    // Mode decode
    logic edge_entry;
    logic edge_exit;
    logic edge_either;
    logic width_inside;
    logic width_outside;
    logic rise_time;
    logic fall_time;

    assign edge_entry = mode == 3'd1;
    assign edge_exit = mode == 3'd2;
    assign edge_either = mode == 3'd3;
    assign width_inside = mode == 3'd4;
    assign width_outside = mode == 3'd5;
    assign rise_time = mode == 3'd6;
    assign fall_time = mode == 3'd7;

    // Event classes
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        assign active[slot] = s9_valid & (s9_count > 3'(slot));
        assign is_exit[slot] = read_kind[3*slot+2];
        assign is_upper[slot] = read_kind[3*slot+1];
        assign slope_pass[slot] = read_kind[3*slot] | ~slope_req;
        assign pos[slot] = {read_lane[4*slot+:4], read_frac[5*slot+:5]};

        assign edge_hit[slot] = active[slot] & slope_pass[slot]
                              & (edge_either | (edge_entry & ~is_exit[slot]) | (edge_exit & is_exit[slot]));

        assign opening[slot] = active[slot]
                             & ((width_inside & ~is_exit[slot])
                              | (width_outside & is_exit[slot])
                              | (rise_time & ~is_exit[slot] & ~is_upper[slot])
                              | (fall_time & ~is_exit[slot] & is_upper[slot]));

        assign closing[slot] = active[slot]
                             & ((width_inside & is_exit[slot])
                              | (width_outside & ~is_exit[slot])
                              | (rise_time & is_exit[slot] & is_upper[slot])
                              | (fall_time & is_exit[slot] & ~is_upper[slot]));
    end

    assign last = active & ~{1'b0, active[SLOTS-1:1]};

    // Pairs
    assign carried = open_valid & ~s9_marker;
    assign carried_age = (&open_age) ? open_age : open_age + 15'd1;

    assign pair[0] = closing[0] & carried;
    assign pair[3:1] = closing[3:1] & opening[2:0];

    assign first[0] = pair[0];
    assign first[1] = pair[1];
    assign first[2] = pair[2] & ~pair[0];
    assign first[3] = pair[3] & ~pair[0] & ~pair[1];

    assign second[1:0] = 2'b00;
    assign second[2] = pair[2] & pair[0];
    assign second[3] = pair[3] & (pair[0] | pair[1]);

    assign edge_first[0] = edge_hit[0];
    assign edge_first[1] = edge_hit[1] & ~edge_hit[0];
    assign edge_first[2] = edge_hit[2] & ~|edge_hit[1:0];
    assign edge_first[3] = edge_hit[3] & ~|edge_hit[2:0];

    // Slot data
    logic [1:0] candidate;
    logic [8:0] close_first;
    logic [8:0] open_first;
    logic [8:0] close_second;
    logic [8:0] open_second;
    logic [8:0] last_pos;
    logic last_opening;

    assign candidate[0] = |((first | edge_first) & slope_pass);
    assign candidate[1] = |(second & slope_pass);

    always_comb begin
        close_first = '0;
        open_first = {9{first[0]}} & open_pos;
        close_second = '0;
        open_second = '0;
        last_pos = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            close_first |= {9{first[slot] | edge_first[slot]}} & pos[slot];
            close_second |= {9{second[slot]}} & pos[slot];
            last_pos |= {9{last[slot]}} & pos[slot];
        end
        for (int slot = 1; slot < SLOTS; slot++) begin
            open_first |= {9{first[slot]}} & pos[slot-1];
            open_second |= {9{second[slot]}} & pos[slot-1];
        end
    end

    assign last_opening = |(last & opening);

    // Open event
    always_ff @(posedge clk) begin
        if (rst) begin
            open_valid <= 1'b0;
        end else if (s9_valid & s9_overrun) begin
            open_valid <= 1'b0;
        end else if (|active) begin
            open_valid <= last_opening;
        end else begin
            open_valid <= carried;
        end
    end

    always_ff @(posedge clk) begin
        if (|active) begin
            open_pos <= last_pos;
            open_age <= '0;
        end else if (s9_valid) begin
            open_age <= carried_age;
        end
    end

    // Stage 10 registers
    always_ff @(posedge clk) begin
        if (rst) begin
            s10_valid <= 1'b0;
            s10_marker <= 1'b0;
            s10_candidate <= 2'b00;
            s10_edge <= 1'b0;
        end else begin
            s10_valid <= s9_valid;
            s10_marker <= s9_marker;
            s10_candidate <= candidate;
            s10_edge <= |edge_first;
        end
    end

    always_ff @(posedge clk) begin
        s10_close_pos <= {close_second, close_first};
        s10_open_pos <= {open_second, open_first};
        s10_age <= first[0] ? carried_age : 15'd0;
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert ($countones(pair) <= 2);
            assert (!(|pair && |edge_hit));
        end
    end

endmodule
