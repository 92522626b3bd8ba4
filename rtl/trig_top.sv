// Ongole-TRIG window and slew-rate trigger block
module trig_top #(
    parameter int EVENT_DEPTH = 24
) (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         smp_in_valid,
    input  logic [159:0] smp_in_data,
    output logic         smp_out_valid,
    output logic [159:0] smp_out_data,
    output logic         trg_valid,
    output logic [3:0]   trg_lane,
    output logic [4:0]   trg_frac,

    input  logic         clk_reg,
    input  logic         rst_reg_n,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    // Chains are stitched after placement
    assign scan_out = '0;

    // Resets
    logic core_rst_n_synced;
    logic reg_rst_n_synced;
    logic core_rst;
    logic reg_rst;

    sync_cell u_core_reset_sync (
        .clk(clk_core),
        .d(rst_core_n),
        .q(core_rst_n_synced)
    );

    sync_cell u_reg_reset_sync (
        .clk(clk_reg),
        .d(rst_reg_n),
        .q(reg_rst_n_synced)
    );

    assign core_rst = ~core_rst_n_synced;
    assign reg_rst = ~reg_rst_n_synced;

    // Register side
    logic load_req;
    logic snap_req;
    logic flush_req;
    logic load_ack;
    logic snap_ack;
    logic flush_ack;
    logic core_running;
    logic core_ready;
    logic [31:0] snap_status;
    logic [15:0] snap_overrun;
    logic [15:0] snap_marks;
    logic [31:0] snap_entry;
    logic [2:0] set_mode;
    logic set_slope_req;
    logic [9:0] set_lower;
    logic [9:0] set_upper;
    logic [8:0] set_hyst;
    logic [12:0] set_slope_min;
    logic [12:0] set_slope_max;
    logic [23:0] set_width_min;
    logic [23:0] set_width_max;
    logic [15:0] set_holdoff;
    logic [4:0] event_index;

    register_port #(
        .EVENT_DEPTH(EVENT_DEPTH)
    ) u_register_port (
        .clk(clk_reg),
        .rst(reg_rst),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .load_req(load_req),
        .snap_req(snap_req),
        .flush_req(flush_req),
        .load_ack(load_ack),
        .snap_ack(snap_ack),
        .flush_ack(flush_ack),
        .core_running(core_running),
        .core_ready(core_ready),
        .snap_status(snap_status),
        .snap_overrun(snap_overrun),
        .snap_marks(snap_marks),
        .snap_entry(snap_entry),
        .set_mode(set_mode),
        .set_slope_req(set_slope_req),
        .set_lower(set_lower),
        .set_upper(set_upper),
        .set_hyst(set_hyst),
        .set_slope_min(set_slope_min),
        .set_slope_max(set_slope_max),
        .set_width_min(set_width_min),
        .set_width_max(set_width_max),
        .set_holdoff(set_holdoff),
        .event_index(event_index)
    );

    // Stages 0 to 8
    logic marker_in;
    logic s4_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic s4_marker;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [159:0] s4_data;
    logic s8_valid;
    logic s8_marker;
    logic s8_overrun;
    logic [2:0] s8_count;
    logic [15:0] s8_lane;
    logic [19:0] s8_frac;
    logic [11:0] s8_kind;
    logic [3:0] window_state;
    logic [15:0] overrun_count;

    trig_front u_front (
        .clk(clk_core),
        .rst(core_rst),
        .scan_en(scan_en),
        .in_valid(smp_in_valid),
        .in_data(smp_in_data),
        .marker_in(marker_in),
        .set_lower(set_lower),
        .set_upper(set_upper),
        .set_hyst(set_hyst),
        .set_slope_min(set_slope_min),
        .set_slope_max(set_slope_max),
        .s4_valid(s4_valid),
        .s4_marker(s4_marker),
        .s4_data(s4_data),
        .s8_valid(s8_valid),
        .s8_marker(s8_marker),
        .s8_overrun(s8_overrun),
        .s8_count(s8_count),
        .s8_lane(s8_lane),
        .s8_frac(s8_frac),
        .s8_kind(s8_kind),
        .window_state(window_state),
        .overrun_count(overrun_count)
    );

    // Sample delay, stages 5 to 14
    logic s14_valid;
    logic [159:0] s14_data;

    sample_delay #(
        .STAGES(10),
        .WIDTH(160)
    ) u_sample_delay (
        .clk(clk_core),
        .rst(core_rst),
        .scan_en(scan_en),
        .in_valid(s4_valid),
        .in_data(s4_data),
        .out_valid(s14_valid),
        .out_data(s14_data)
    );

    // Stage 9 and event file
    logic s9_valid;
    logic s9_marker;
    logic s9_overrun;
    logic [2:0] s9_count;
    logic [15:0] read_lane;
    logic [19:0] read_frac;
    logic [11:0] read_kind;
    logic [31:0] event_entry;
    logic [4:0] write_index;

    event_file #(
        .EVENT_DEPTH(EVENT_DEPTH)
    ) u_event_file (
        .clk(clk_core),
        .rst(core_rst),
        .scan_en(scan_en),
        .s8_valid(s8_valid),
        .s8_marker(s8_marker),
        .s8_overrun(s8_overrun),
        .s8_count(s8_count),
        .s8_lane(s8_lane),
        .s8_frac(s8_frac),
        .s8_kind(s8_kind),
        .s9_valid(s9_valid),
        .s9_marker(s9_marker),
        .s9_overrun(s9_overrun),
        .s9_count(s9_count),
        .read_lane(read_lane),
        .read_frac(read_frac),
        .read_kind(read_kind),
        .event_index(event_index),
        .event_entry(event_entry),
        .write_index(write_index)
    );

    // Stage 10 settings and pairing
    logic [3:0] control;
    logic s10_valid;
    logic s10_marker;
    logic [1:0] s10_candidate;
    logic s10_edge;
    logic [17:0] s10_close_pos;
    logic [17:0] s10_open_pos;
    logic [14:0] s10_age;

    settings_copy #(
        .WIDTH(4),
        .RESET_VALUE(4'd0)
    ) u_control_copy (
        .clk(clk_core),
        .rst(core_rst),
        .scan_en(scan_en),
        .load(s8_marker),
        .value_in({set_slope_req, set_mode}),
        .value(control)
    );

    pair_select u_pair_select (
        .clk(clk_core),
        .rst(core_rst),
        .mode(control[2:0]),
        .slope_req(control[3]),
        .s9_valid(s9_valid),
        .s9_marker(s9_marker),
        .s9_overrun(s9_overrun),
        .s9_count(s9_count),
        .read_lane(read_lane),
        .read_frac(read_frac),
        .read_kind(read_kind),
        .s10_valid(s10_valid),
        .s10_marker(s10_marker),
        .s10_candidate(s10_candidate),
        .s10_edge(s10_edge),
        .s10_close_pos(s10_close_pos),
        .s10_open_pos(s10_open_pos),
        .s10_age(s10_age)
    );

    // Stages 11 and 12
    logic [47:0] width_limits;
    logic s11_marker;
    logic s12_valid;
    logic s12_marker;
    logic [1:0] s12_pass;
    logic [17:0] s12_close_pos;

    settings_copy #(
        .WIDTH(48),
        .RESET_VALUE({24'hFF_FFFF, 24'h00_0000})
    ) u_limits_copy (
        .clk(clk_core),
        .rst(core_rst),
        .scan_en(scan_en),
        .load(s10_marker),
        .value_in({set_width_max, set_width_min}),
        .value(width_limits)
    );

    qualifier u_qualifier (
        .clk(clk_core),
        .rst(core_rst),
        .width_min(width_limits[23:0]),
        .width_max(width_limits[47:24]),
        .s10_valid(s10_valid),
        .s10_marker(s10_marker),
        .s10_candidate(s10_candidate),
        .s10_edge(s10_edge),
        .s10_close_pos(s10_close_pos),
        .s10_open_pos(s10_open_pos),
        .s10_age(s10_age),
        .s11_marker(s11_marker),
        .s12_valid(s12_valid),
        .s12_marker(s12_marker),
        .s12_pass(s12_pass),
        .s12_close_pos(s12_close_pos)
    );

    // Stage 13
    logic [15:0] holdoff;
    logic s13_marker;
    logic s13_mark;
    logic [3:0] s13_lane;
    logic [4:0] s13_frac;
    logic [15:0] mark_count;

    settings_copy #(
        .WIDTH(16),
        .RESET_VALUE(16'd0)
    ) u_holdoff_copy (
        .clk(clk_core),
        .rst(core_rst),
        .scan_en(scan_en),
        .load(s11_marker),
        .value_in(set_holdoff),
        .value(holdoff)
    );

    mark_merge u_mark_merge (
        .clk(clk_core),
        .rst(core_rst),
        .holdoff(holdoff),
        .s12_valid(s12_valid),
        .s12_marker(s12_marker),
        .s12_pass(s12_pass),
        .s12_close_pos(s12_close_pos),
        .s13_marker(s13_marker),
        .s13_mark(s13_mark),
        .s13_lane(s13_lane),
        .s13_frac(s13_frac),
        .mark_count(mark_count)
    );

    // Stages 14 and 15
    output_stage u_output_stage (
        .clk(clk_core),
        .rst(core_rst),
        .scan_en(scan_en),
        .s13_mark(s13_mark),
        .s13_lane(s13_lane),
        .s13_frac(s13_frac),
        .s14_valid(s14_valid),
        .s14_data(s14_data),
        .smp_out_valid(smp_out_valid),
        .smp_out_data(smp_out_data),
        .trg_valid(trg_valid),
        .trg_lane(trg_lane),
        .trg_frac(trg_frac)
    );

    // Handshakes and status
    core_control u_core_control (
        .clk(clk_core),
        .rst(core_rst),
        .load_req(load_req),
        .snap_req(snap_req),
        .flush_req(flush_req),
        .load_ack(load_ack),
        .snap_ack(snap_ack),
        .flush_ack(flush_ack),
        .core_running(core_running),
        .core_ready(core_ready),
        .marker_in(marker_in),
        .s13_marker(s13_marker),
        .window_state(window_state),
        .write_index(write_index),
        .overrun_count(overrun_count),
        .mark_count(mark_count),
        .event_entry(event_entry),
        .snap_status(snap_status),
        .snap_overrun(snap_overrun),
        .snap_marks(snap_marks),
        .snap_entry(snap_entry)
    );

endmodule
