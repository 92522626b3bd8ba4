// Register port in the clk_reg domain. It holds ID, EVENT_INDEX and the shadow
// settings itself, and reaches the core through two four-phase handshakes: the
// load request, which has the core copy the shadow registers, and the snapshot
// request, which has it copy its status words. One transfer runs at a time and
// nothing is accepted while a handshake is up, so whatever crosses is stable.
// After its own reset the port first flushes the core, so that a marker that the
// reset cut short is not taken for the answer to the next load.
module register_port #(
    parameter int EVENT_DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        load_req,
    output logic        snap_req,
    output logic        flush_req,
    input  logic        load_ack,
    input  logic        snap_ack,
    input  logic        flush_ack,
    input  logic        core_running,
    input  logic        core_ready,
    input  logic [31:0] snap_status,
    input  logic [15:0] snap_overrun,
    input  logic [15:0] snap_marks,
    input  logic [31:0] snap_entry,

    output logic [2:0]  set_mode,
    output logic        set_slope_req,
    output logic [9:0]  set_lower,
    output logic [9:0]  set_upper,
    output logic [8:0]  set_hyst,
    output logic [12:0] set_slope_min,
    output logic [12:0] set_slope_max,
    output logic [23:0] set_width_min,
    output logic [23:0] set_width_max,
    output logic [15:0] set_holdoff,
    output logic [4:0]  event_index
);

    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CONTROL = 8'h01;
    localparam logic [7:0] ADDR_LOWER = 8'h02;
    localparam logic [7:0] ADDR_UPPER = 8'h03;
    localparam logic [7:0] ADDR_HYSTERESIS = 8'h04;
    localparam logic [7:0] ADDR_SLOPE_MIN = 8'h05;
    localparam logic [7:0] ADDR_SLOPE_MAX = 8'h06;
    localparam logic [7:0] ADDR_WIDTH_MIN = 8'h07;
    localparam logic [7:0] ADDR_WIDTH_MAX = 8'h08;
    localparam logic [7:0] ADDR_HOLDOFF = 8'h09;
    localparam logic [7:0] ADDR_COMMIT = 8'h0F;
    localparam logic [7:0] ADDR_STATUS = 8'h10;
    localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h11;
    localparam logic [7:0] ADDR_MARK_COUNT = 8'h12;
    localparam logic [7:0] ADDR_EVENT_INDEX = 8'h13;
    localparam logic [7:0] ADDR_EVENT_ENTRY = 8'h14;

    localparam logic [31:0] ID_VALUE = {8'h54, 8'h47, 8'h01, 8'(EVENT_DEPTH)};

    // Core answers and state
    logic load_ack_seen;
    logic snap_ack_seen;
    logic flush_ack_seen;
    logic running_seen;
    logic ready_seen;

    sync_cell u_sync_load_ack (
        .clk(clk),
        .d(load_ack),
        .q(load_ack_seen)
    );

    sync_cell u_sync_snap_ack (
        .clk(clk),
        .d(snap_ack),
        .q(snap_ack_seen)
    );

    sync_cell u_sync_flush_ack (
        .clk(clk),
        .d(flush_ack),
        .q(flush_ack_seen)
    );

    sync_cell u_sync_running (
        .clk(clk),
        .d(core_running),
        .q(running_seen)
    );

    sync_cell u_sync_ready (
        .clk(clk),
        .d(core_ready),
        .q(ready_seen)
    );

    // Request decode
    logic commit_write;
    logic status_read;
    logic local_access;

    assign commit_write = reg_write & (reg_addr == ADDR_COMMIT);
    assign status_read = ~reg_write & ((reg_addr == ADDR_STATUS)
                                     | (reg_addr == ADDR_OVERRUN_COUNT)
                                     | (reg_addr == ADDR_MARK_COUNT)
                                     | (reg_addr == ADDR_EVENT_ENTRY));
    assign local_access = ~commit_write & ~status_read;

    // Readiness and priority
    logic load_release;
    logic load_commit;
    logic snap_release;
    logic reset_load_due;
    logic reload_wait;
    logic flush_wait;
    logic idle;
    logic load_due;
    logic auto_load;
    logic request_open;
    logic accept_local;
    logic accept_commit;
    logic accept_status;
    logic start_load;
    logic load_done;
    logic snap_answered;
    logic status_done;

    // An answer still up from a transfer that a register reset abandoned keeps
    // the port busy until it falls. Starting a new handshake over it would
    // take the old answer for the new one.
    assign idle = ~load_req & ~load_release & ~snap_req & ~snap_release & ~reg_ack
                & ~load_ack_seen & ~snap_ack_seen;

    assign load_due = reset_load_due | (running_seen & ~ready_seen);
    // Loads and status reads wait for the flush; a local access waits for it
    // only behind the load that it holds back.
    assign auto_load = idle & load_due & running_seen & ~flush_wait;
    assign request_open = idle & ~(load_due & running_seen) & ~reload_wait & reg_req;
    assign accept_local = request_open & local_access;
    assign accept_commit = request_open & commit_write & running_seen & ~flush_wait;
    assign accept_status = request_open & status_read & ready_seen & ~flush_wait;
    assign start_load = auto_load | accept_commit;

    assign load_done = load_release & ~load_ack_seen;
    assign snap_answered = snap_req & snap_ack_seen;

    // A status read that sees the core not ready (a core reset since it was
    // accepted) is withdrawn without reg_ack, answered or not. The requester
    // still holds it, and it is accepted again after the load that the core
    // now needs.
    assign status_done = snap_answered & ready_seen;

    // Handshakes
    always_ff @(posedge clk) begin
        if (rst) begin
            load_req <= 1'b0;
            load_release <= 1'b0;
            load_commit <= 1'b0;
            snap_req <= 1'b0;
            snap_release <= 1'b0;
            reset_load_due <= 1'b1;
            reload_wait <= 1'b0;
            flush_req <= 1'b1;
            flush_wait <= 1'b1;
        end else begin
            load_req <= start_load | (load_req & ~load_ack_seen);
            load_release <= (load_req | load_release) & load_ack_seen;
            load_commit <= accept_commit | (load_commit & ~load_done);
            snap_req <= accept_status | (snap_req & ~snap_ack_seen & ready_seen);
            snap_release <= (snap_req | snap_release) & snap_ack_seen;
            reset_load_due <= reset_load_due & ~start_load;
            // A load that ends with the core not ready was cut by a core reset
            // after the answer. The core may still be running a second load for
            // the request it saw high after its reset, so nothing is accepted
            // until it is seen ready again.
            reload_wait <= (load_done | reload_wait) & ~ready_seen;
            // A full flush handshake after the reset. An answer still up from
            // an earlier flush comes from the same register reset or from one
            // before it with no load started since, so it serves as well.
            flush_req <= flush_req & ~flush_ack_seen;
            flush_wait <= flush_wait & (flush_req | flush_ack_seen);
        end
    end

    // Snapshot word select
    logic [1:0] status_select;
    logic [1:0] status_select_next;

    always_comb begin
        case (reg_addr)
            ADDR_OVERRUN_COUNT: status_select_next = 2'd1;
            ADDR_MARK_COUNT: status_select_next = 2'd2;
            ADDR_EVENT_ENTRY: status_select_next = 2'd3;
            default: status_select_next = 2'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (accept_status) begin
            status_select <= status_select_next;
        end
    end

    logic [31:0] status_data;

    always_comb begin
        case (status_select)
            2'd1: status_data = {16'd0, snap_overrun};
            2'd2: status_data = {16'd0, snap_marks};
            2'd3: status_data = snap_entry;
            default: status_data = snap_status;
        endcase
    end

    // Local read data
    logic [31:0] local_data;

    always_comb begin
        case (reg_addr)
            ADDR_ID: local_data = ID_VALUE;
            ADDR_CONTROL: local_data = {28'd0, set_slope_req, set_mode};
            ADDR_LOWER: local_data = {22'd0, set_lower};
            ADDR_UPPER: local_data = {22'd0, set_upper};
            ADDR_HYSTERESIS: local_data = {23'd0, set_hyst};
            ADDR_SLOPE_MIN: local_data = {19'd0, set_slope_min};
            ADDR_SLOPE_MAX: local_data = {19'd0, set_slope_max};
            ADDR_WIDTH_MIN: local_data = {8'd0, set_width_min};
            ADDR_WIDTH_MAX: local_data = {8'd0, set_width_max};
            ADDR_HOLDOFF: local_data = {16'd0, set_holdoff};
            ADDR_EVENT_INDEX: local_data = {27'd0, event_index};
            default: local_data = 32'd0;
        endcase
    end

    // Acknowledge and read data
    logic local_read;

    assign local_read = accept_local & ~reg_write;

    always_ff @(posedge clk) begin
        if (rst) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= accept_local | (load_done & load_commit) | status_done;
            reg_rdata <= ({32{local_read}} & local_data) | ({32{status_done}} & status_data);
        end
    end

    // Shadow registers and EVENT_INDEX
    logic local_write;

    assign local_write = accept_local & reg_write;

    always_ff @(posedge clk) begin
        if (rst) begin
            set_mode <= 3'd0;
            set_slope_req <= 1'b0;
            set_lower <= 10'h200;
            set_upper <= 10'h1FF;
            set_hyst <= 9'd0;
            set_slope_min <= 13'h1000;
            set_slope_max <= 13'h0FFF;
            set_width_min <= 24'd0;
            set_width_max <= 24'hFF_FFFF;
            set_holdoff <= 16'd0;
            event_index <= 5'd0;
        end else if (local_write) begin
            case (reg_addr)
                ADDR_CONTROL: begin
                    set_mode <= reg_wdata[2:0];
                    set_slope_req <= reg_wdata[3];
                end
                ADDR_LOWER: set_lower <= reg_wdata[9:0];
                ADDR_UPPER: set_upper <= reg_wdata[9:0];
                ADDR_HYSTERESIS: set_hyst <= reg_wdata[8:0];
                ADDR_SLOPE_MIN: set_slope_min <= reg_wdata[12:0];
                ADDR_SLOPE_MAX: set_slope_max <= reg_wdata[12:0];
                ADDR_WIDTH_MIN: set_width_min <= reg_wdata[23:0];
                ADDR_WIDTH_MAX: set_width_max <= reg_wdata[23:0];
                ADDR_HOLDOFF: set_holdoff <= reg_wdata[15:0];
                ADDR_EVENT_INDEX: event_index <= reg_wdata[4:0];
                default: ;
            endcase
        end
    end

    // Protocol invariants
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(load_req && snap_req));
            assert (!(reg_ack && (load_req || snap_req)));
            assert (!(load_req && load_release));
            assert (!(snap_req && snap_release));
            assert (!(flush_wait && (load_req || snap_req)));
        end
    end

    assert property (@(posedge clk) disable iff (rst) !(reg_ack && $past(reg_ack)));

endmodule
