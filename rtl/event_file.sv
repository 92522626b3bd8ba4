// Event file, stages 9 and 10. In stage 9 the kept events of a valid block are
// stamped with the block count and written to consecutive entries from the
// one-hot write pointer. In stage 10 four read ports return the same events
// from the read pointer, which is the write pointer of the cycle before.
module event_file #(
    parameter int EVENT_DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        s8_valid,
    input  logic        s8_marker,
    input  logic        s8_overrun,
    input  logic [2:0]  s8_count,
    input  logic [15:0] s8_lane,
    input  logic [19:0] s8_frac,
    input  logic [11:0] s8_kind,

    output logic        s9_valid,
    output logic        s9_marker,
    output logic        s9_overrun,
    output logic [2:0]  s9_count,

    output logic [15:0] read_lane,
    output logic [19:0] read_frac,
    output logic [11:0] read_kind,

    input  logic [4:0]  event_index,
    output logic [31:0] event_entry,
    output logic [4:0]  write_index
);

    localparam int ENTRY_WIDTH = 26;
    localparam int PORTS = 4;

    logic [EVENT_DEPTH-1:0] write_pointer;
    logic [EVENT_DEPTH-1:0] read_pointer;
    logic [EVENT_DEPTH-1:0] next_pointer;
    logic [EVENT_DEPTH-1:0] entry_write;
    logic [EVENT_DEPTH-1:0] entry_valid;
    logic [ENTRY_WIDTH-1:0] entry [EVENT_DEPTH];
    logic [13:0] block_count;
    logic [PORTS-1:0] port_write;
    logic [PORTS:0] advance;
    logic [ENTRY_WIDTH-1:0] port_entry [PORTS];

    // Ports used by this block
    for (genvar port = 0; port < PORTS; port++) begin : g_port_write
        assign port_write[port] = s8_valid & (s8_count > 3'(port));
        assign port_entry[port] = {
            block_count,
            s8_lane[4*port+3:4*port],
            s8_frac[5*port+4:5*port],
            s8_kind[3*port+2:3*port]
        };
    end

    // Pointer step, one-hot over 0 to 4
    assign advance[0] = ~port_write[0];
    assign advance[1] = port_write[0] & ~port_write[1];
    assign advance[2] = port_write[1] & ~port_write[2];
    assign advance[3] = port_write[2] & ~port_write[3];
    assign advance[4] = port_write[3];

    always_comb begin
        next_pointer = '0;
        for (int index = 0; index < EVENT_DEPTH; index++) begin
            for (int step = 0; step <= PORTS; step++) begin
                next_pointer[index] |= advance[step] & write_pointer[(index - step + EVENT_DEPTH) % EVENT_DEPTH];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= EVENT_DEPTH'(1);
            read_pointer <= EVENT_DEPTH'(1);
        end else begin
            write_pointer <= next_pointer;
            read_pointer <= write_pointer;
        end
    end

    // Block count stamp
    always_ff @(posedge clk) begin
        if (rst) begin
            block_count <= '0;
        end else if (s8_valid) begin
            block_count <= block_count + 14'd1;
        end
    end

    // Entries
    for (genvar index = 0; index < EVENT_DEPTH; index++) begin : g_entry
        logic [PORTS-1:0] port_select;
        logic [ENTRY_WIDTH-1:0] write_data;
        logic [ENTRY_WIDTH-1:0] stored;
        logic gated_clk;

        for (genvar port = 0; port < PORTS; port++) begin : g_select
            assign port_select[port] = port_write[port] & write_pointer[(index - port + EVENT_DEPTH) % EVENT_DEPTH];
        end

        always_comb begin
            write_data = '0;
            for (int port = 0; port < PORTS; port++) begin
                write_data |= {ENTRY_WIDTH{port_select[port]}} & port_entry[port];
            end
        end

        assign entry_write[index] = |port_select;

        clock_gate u_gate (
            .clk(clk),
            .enable(entry_write[index]),
            .test_enable(scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= write_data;
        end

        assign entry[index] = stored;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= entry_valid | entry_write;
        end
    end

    // Stage 9 block registers
    always_ff @(posedge clk) begin
        if (rst) begin
            s9_valid <= 1'b0;
            s9_marker <= 1'b0;
        end else begin
            s9_valid <= s8_valid;
            s9_marker <= s8_marker;
        end
    end

    always_ff @(posedge clk) begin
        s9_overrun <= s8_overrun;
        s9_count <= s8_count;
    end

    // Stage 10 read ports
    logic [EVENT_DEPTH-1:0] read_select [PORTS];

    for (genvar port = 0; port < PORTS; port++) begin : g_read_select
        for (genvar index = 0; index < EVENT_DEPTH; index++) begin : g_bit
            assign read_select[port][index] = read_pointer[(index - port + EVENT_DEPTH) % EVENT_DEPTH];
        end
    end

    always_comb begin
        read_lane = '0;
        read_frac = '0;
        read_kind = '0;
        for (int port = 0; port < PORTS; port++) begin
            for (int index = 0; index < EVENT_DEPTH; index++) begin
                read_lane[4*port+:4] |= {4{read_select[port][index]}} & entry[index][11:8];
                read_frac[5*port+:5] |= {5{read_select[port][index]}} & entry[index][7:3];
                read_kind[3*port+:3] |= {3{read_select[port][index]}} & entry[index][2:0];
            end
        end
    end

    // Snapshot port and write index
    always_comb begin
        event_entry = '0;
        for (int index = 0; index < EVENT_DEPTH; index++) begin
            event_entry |= {32{event_index == 5'(index) && entry_valid[index]}} & {1'b1, 5'b0, entry[index]};
        end
    end

    always_comb begin
        write_index = '0;
        for (int index = 0; index < EVENT_DEPTH; index++) begin
            write_index |= {5{write_pointer[index]}} & 5'(index);
        end
    end

    // Pointer checks
    logic [EVENT_DEPTH-1:0] entry_read;

    always_comb begin
        entry_read = '0;
        for (int port = 0; port < PORTS; port++) begin
            entry_read |= {EVENT_DEPTH{s9_valid && s9_count > 3'(port)}} & read_select[port];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (read_pointer != '0 && (read_pointer & (read_pointer - 1'b1)) == '0);
            assert (write_pointer != '0 && (write_pointer & (write_pointer - 1'b1)) == '0);
            assert ((entry_read & entry_write) == '0);
        end
    end

endmodule
