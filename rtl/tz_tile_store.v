module tz_tile_store #(
    parameter TRANSPORT_STAGES = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // compressor
    input  wire        tile_write,
    input  wire        tile_write_store,
    input  wire [7:0]  tile_write_index,
    input  wire [63:0] tile_write_mask,
    input  wire        event_begin,
    input  wire        event_begin_store,
    input  wire        event_complete,
    input  wire        event_complete_store,

    // gather read port
    input  wire        tile_read_enable,
    input  wire        tile_read_store,
    input  wire [7:0]  tile_read_index,
    output wire [63:0] tile_read_mask,

    // sequencer and input side
    input  wire        store_release,
    input  wire        store_release_index,
    output reg  [1:0]  store_free,
    output reg  [1:0]  store_complete,

    // u_tile_store0
    output wire        tile_store0_enable,
    output wire        tile_store0_write,
    output wire [7:0]  tile_store0_address,
    output wire [63:0] tile_store0_write_data,
    input  wire [63:0] tile_store0_read_data,

    // u_tile_store1
    output wire        tile_store1_enable,
    output wire        tile_store1_write,
    output wire [7:0]  tile_store1_address,
    output wire [63:0] tile_store1_write_data,
    input  wire [63:0] tile_store1_read_data
);

    localparam READ_LATENCY = 3 + TRANSPORT_STAGES;

    localparam STATE_FREE = 2'd0;
    localparam STATE_FILLING = 2'd1;
    localparam STATE_COMPLETE = 2'd2;

    // store requests
    wire write0 = tile_write & ~tile_write_store;
    wire write1 = tile_write & tile_write_store;
    wire read0 = tile_read_enable & ~tile_read_store;
    wire read1 = tile_read_enable & tile_read_store;

    assign tile_store0_enable = write0 | read0;
    assign tile_store0_write = write0;
    assign tile_store0_address = write0 ? tile_write_index : tile_read_index;
    assign tile_store0_write_data = tile_write_mask;

    assign tile_store1_enable = write1 | read1;
    assign tile_store1_write = write1;
    assign tile_store1_address = write1 ? tile_write_index : tile_read_index;
    assign tile_store1_write_data = tile_write_mask;

    // nonempty vectors, cleared when an event begins on the store
    reg  [255:0] nonempty0;
    reg  [255:0] nonempty1;
    wire         nonempty0_clk;
    wire         nonempty1_clk;

    wire [255:0] write_hot = 256'd1 << tile_write_index;
    wire         begin0 = event_begin & ~event_begin_store;
    wire         begin1 = event_begin & event_begin_store;
    wire         change0 = begin0 | write0;
    wire         change1 = begin1 | write1;
    wire [255:0] nonempty0_next = (begin0 ? 256'd0 : nonempty0) | (write0 ? write_hot : 256'd0);
    wire [255:0] nonempty1_next = (begin1 ? 256'd0 : nonempty1) | (write1 ? write_hot : 256'd0);

    tz_clock_gate u_nonempty0_gate (
        .clk(clk),
        .enable(change0),
        .test_enable(scan_en),
        .gated_clk(nonempty0_clk)
    );

    tz_clock_gate u_nonempty1_gate (
        .clk(clk),
        .enable(change1),
        .test_enable(scan_en),
        .gated_clk(nonempty1_clk)
    );

    always @(posedge nonempty0_clk) begin
        nonempty0 <= nonempty0_next;
    end

    always @(posedge nonempty1_clk) begin
        nonempty1 <= nonempty1_next;
    end

`ifndef SYNTHESIS
    // The next vectors hold outside their gates' enables, so a check on the
    // enable could never fail. They must equal free-clocked copies instead.
    reg [255:0] nonempty0_copy;
    reg [255:0] nonempty1_copy;
    reg         copies_loaded;

    initial copies_loaded = 1'b0;

    always @(posedge clk) begin
        if (copies_loaded && rst_n && !scan_en && nonempty0 !== nonempty0_copy)
            $error("tz_tile_store: nonempty0 differs from its free-clocked copy");

        if (copies_loaded && rst_n && !scan_en && nonempty1 !== nonempty1_copy)
            $error("tz_tile_store: nonempty1 differs from its free-clocked copy");

        nonempty0_copy <= nonempty0_next;
        nonempty1_copy <= nonempty1_next;
        copies_loaded <= rst_n && !scan_en;
    end
`endif

    // nonempty bit at request time travels with the read
    wire                    read_nonempty = tile_read_store ? nonempty1[tile_read_index] : nonempty0[tile_read_index];
    reg  [READ_LATENCY-1:0] read_nonempty_delay;
    reg  [READ_LATENCY-1:0] read_store_delay;

    always @(posedge clk) begin
        read_nonempty_delay <= {read_nonempty_delay[READ_LATENCY-2:0], read_nonempty};
        read_store_delay <= {read_store_delay[READ_LATENCY-2:0], tile_read_store};
    end

    wire [63:0] read_data = read_store_delay[READ_LATENCY-1] ? tile_store1_read_data : tile_store0_read_data;

    assign tile_read_mask = read_data & {64{read_nonempty_delay[READ_LATENCY-1]}};

    // store states
    reg  [1:0] state0;
    reg  [1:0] state1;
    wire       complete0 = event_complete & ~event_complete_store;
    wire       complete1 = event_complete & event_complete_store;
    wire       release0 = store_release & ~store_release_index;
    wire       release1 = store_release & store_release_index;
    reg  [1:0] state0_next;
    reg  [1:0] state1_next;

    always @(*) begin
        state0_next = state0;

        if (begin0) begin
            state0_next = STATE_FILLING;
        end else if (complete0) begin
            state0_next = STATE_COMPLETE;
        end else if (release0) begin
            state0_next = STATE_FREE;
        end
    end

    always @(*) begin
        state1_next = state1;

        if (begin1) begin
            state1_next = STATE_FILLING;
        end else if (complete1) begin
            state1_next = STATE_COMPLETE;
        end else if (release1) begin
            state1_next = STATE_FREE;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state0 <= STATE_FREE;
            state1 <= STATE_FREE;
            store_free <= 2'b11;
            store_complete <= 2'b00;
        end else begin
            state0 <= state0_next;
            state1 <= state1_next;
            store_free <= {state1_next == STATE_FREE, state0_next == STATE_FREE};
            store_complete <= {state1_next == STATE_COMPLETE, state0_next == STATE_COMPLETE};
        end
    end

    // store protocol
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(begin0 & (state0 != STATE_FREE) | begin1 & (state1 != STATE_FREE)));
            assert (!(complete0 & (state0 != STATE_FILLING) | complete1 & (state1 != STATE_FILLING)));
            assert (!(release0 & (state0 != STATE_COMPLETE) | release1 & (state1 != STATE_COMPLETE)));
            assert (!(write0 & (state0 != STATE_FILLING) | write1 & (state1 != STATE_FILLING)));
            assert (!(read0 & (state0 != STATE_COMPLETE) | read1 & (state1 != STATE_COMPLETE)));
        end
    end

endmodule
