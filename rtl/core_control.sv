// Core side of the load and snapshot handshakes. A synchronized load request
// puts the marker on the block captured at that edge, and the answer rises when
// that block enters stage 14. A synchronized snapshot request copies the four
// status words at once, and they are held until the next snapshot. The flush
// request, which the register side raises in its reset, abandons the marker in
// flight, so that a load is only ever answered by its own marker.
module core_control (
    input  logic        clk,
    input  logic        rst,

    input  logic        load_req,
    input  logic        snap_req,
    input  logic        flush_req,
    output logic        load_ack,
    output logic        snap_ack,
    output logic        flush_ack,
    output logic        core_running,
    output logic        core_ready,
    output logic        marker_in,

    input  logic        s13_marker,

    input  logic [3:0]  window_state,
    input  logic [4:0]  write_index,
    input  logic [15:0] overrun_count,
    input  logic [15:0] mark_count,
    input  logic [31:0] event_entry,

    output logic [31:0] snap_status,
    output logic [15:0] snap_overrun,
    output logic [15:0] snap_marks,
    output logic [31:0] snap_entry
);

    logic load_seen;
    logic snap_seen;
    logic flush_seen;
    logic loading;
    logic abandoned;
    logic marker_done;
    logic snap_take;

    sync_cell u_load_sync (
        .clk(clk),
        .d(load_req),
        .q(load_seen)
    );

    sync_cell u_snap_sync (
        .clk(clk),
        .d(snap_req),
        .q(snap_seen)
    );

    sync_cell u_flush_sync (
        .clk(clk),
        .d(flush_req),
        .q(flush_seen)
    );

    // Flush
    // A register reset can drop the load request and raise it again faster than
    // the synchronizer shows, so the request alone cannot tell an old load from
    // a new one. The marker in flight while the flush is seen is abandoned: it
    // still passes the stages, but it neither answers nor makes the core ready.
    always_ff @(posedge clk) begin
        if (rst) begin
            flush_ack <= 1'b0;
            abandoned <= 1'b0;
        end else begin
            flush_ack <= flush_seen;
            if (s13_marker) begin
                abandoned <= 1'b0;
            end else if (flush_seen & loading) begin
                abandoned <= 1'b1;
            end
        end
    end

    // Load
    assign marker_in = load_seen & ~loading & ~load_ack & ~flush_seen & ~rst;
    assign marker_done = s13_marker & ~abandoned & ~flush_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            loading <= 1'b0;
            load_ack <= 1'b0;
            core_ready <= 1'b0;
            core_running <= 1'b0;
        end else begin
            core_running <= 1'b1;
            if (marker_in) begin
                loading <= 1'b1;
            end else if (s13_marker) begin
                loading <= 1'b0;
            end
            if (marker_done) begin
                core_ready <= 1'b1;
            end
            if (marker_done & load_seen) begin
                load_ack <= 1'b1;
            end else if (~load_seen) begin
                load_ack <= 1'b0;
            end
        end
    end

    // Snapshot
    // A copy taken before the first load after a core reset would show the
    // reset state to a read that the register side accepted before that reset.
    assign snap_take = snap_seen & ~snap_ack & core_ready & ~flush_seen & ~rst;

    always_ff @(posedge clk) begin
        if (rst) begin
            snap_ack <= 1'b0;
        end else if (snap_take) begin
            snap_ack <= 1'b1;
        end else if (~snap_seen) begin
            snap_ack <= 1'b0;
        end
    end

    // An unknown window bit reads 0
    logic [3:0] window_status;

    assign window_status[0] = window_state[0] & window_state[1];
    assign window_status[1] = window_state[1];
    assign window_status[2] = window_state[2] & window_state[3];
    assign window_status[3] = window_state[3];

    always_ff @(posedge clk) begin
        if (snap_take) begin
            snap_status <= {19'd0, write_index, 4'd0, window_status};
            snap_overrun <= overrun_count;
            snap_marks <= mark_count;
            snap_entry <= event_entry;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(s13_marker && !loading));
            assert (!(marker_in && s13_marker));
            assert (!(marker_in && abandoned));
        end
    end

endmodule
