module tz_compressor (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // words from the input buffer, lane 0 ahead of lane 1
    input  wire        words_pending,
    input  wire [1:0]  word_valid,
    output wire [1:0]  word_ready,
    input  wire [3:0]  word_kind,
    input  wire [13:0] word_row,
    input  wire [13:0] word_column,
    input  wire [15:0] word_tot,

    input  wire [7:0]  tot_cut,
    input  wire [1:0]  store_free,

    // tile store
    output reg         tile_write,
    output reg         tile_write_store,
    output reg  [7:0]  tile_write_index,
    output reg  [63:0] tile_write_mask,
    output reg         event_begin,
    output reg         event_begin_store,
    output reg         event_complete,
    output reg         event_complete_store
);

    localparam KIND_HIT = 2'd0;
    localparam KIND_START = 2'd1;
    localparam KIND_END = 2'd2;

    // event and accumulator state
    reg        event_store;
    reg        turn;
    reg        open_valid;
    reg [3:0]  open_row;
    reg [1:0]  busy;
    reg [1:0]  closed;
    reg [1:0]  owner;
    reg [3:0]  tile_row0;
    reg [3:0]  tile_row1;
    reg [15:0] occupied0;
    reg [15:0] occupied1;
    reg [1:0]  ending;

    // accumulator write stage
    reg [1:0]  stage_clear;
    reg [1:0]  stage_put0;
    reg [1:0]  stage_put1;
    reg [3:0]  stage_tile0;
    reg [5:0]  stage_bit0;
    reg [3:0]  stage_tile1;
    reg [5:0]  stage_bit1;

    // flush
    reg        flush_pointer;
    reg        flush_valid;
    reg        flush_store;
    reg [7:0]  flush_index;
    reg [31:0] flush_select;

    // word 0
    wire [1:0] kind0 = word_kind[1:0];
    wire [3:0] row_tile0 = word_row[6:3];
    wire       counted0 = word_valid[0] & (kind0 == KIND_HIT) & (word_tot[7:0] > tot_cut);
    wire       same0 = open_valid & (row_tile0 == open_row);
    wire       needs0 = counted0 & ~same0;
    wire       turn_busy = turn ? busy[1] : busy[0];
    wire       store_ready0 = event_store ? store_free[1] : store_free[0];
    wire       start_blocked0 = (kind0 == KIND_START) & ~store_ready0;

    assign word_ready[0] = ~(needs0 & turn_busy) & ~start_blocked0;

    wire       take0 = word_valid[0] & word_ready[0];
    wire       open0 = take0 & needs0;
    wire       finish0 = take0 & (kind0 == KIND_END);
    wire       begin0 = take0 & (kind0 == KIND_START);
    wire       put0 = take0 & counted0;
    wire       target0 = needs0 ? turn : ~turn;

    // state seen by word 1
    wire       turn_middle = turn ^ open0;
    wire       open_valid_middle = open0 | open_valid & ~finish0;
    wire [3:0] open_row_middle = open0 ? row_tile0 : open_row;
    wire       turn_busy_middle = open0 ? (turn ? busy[0] : busy[1]) : turn_busy;
    wire       event_store_middle = event_store ^ finish0;
    wire       lane0_clear = ~word_valid[0] | word_ready[0];

    // word 1
    wire [1:0] kind1 = word_kind[3:2];
    wire [3:0] row_tile1 = word_row[13:10];
    wire       counted1 = word_valid[1] & (kind1 == KIND_HIT) & (word_tot[15:8] > tot_cut);
    wire       same1 = open_valid_middle & (row_tile1 == open_row_middle);
    wire       needs1 = counted1 & ~same1;
    wire       store_ready1 = event_store_middle ? store_free[1] : store_free[0];
    wire       start_blocked1 = (kind1 == KIND_START) & ~store_ready1;

    // word 1 waits behind word 0, also when it needs the accumulator that word 0 has just closed
    assign word_ready[1] = lane0_clear & ~(needs1 & turn_busy_middle) & ~start_blocked1;

    wire       take1 = word_valid[1] & word_ready[1];
    wire       open1 = take1 & needs1;
    wire       finish1 = take1 & (kind1 == KIND_END);
    wire       begin1 = take1 & (kind1 == KIND_START);
    wire       put1 = take1 & counted1;
    wire       target1 = needs1 ? turn_middle : ~turn_middle;

    // accumulator events
    wire [1:0] opened_by0 = {open0 & turn, open0 & ~turn};
    wire [1:0] opened_by1 = {open1 & turn_middle, open1 & ~turn_middle};
    wire       close0 = open_valid & (open0 | finish0);
    wire       close1 = open_valid_middle & (open1 | finish1);
    wire [1:0] closed_by0 = {close0 & ~turn, close0 & turn};
    wire [1:0] closed_by1 = {close1 & ~turn_middle, close1 & turn_middle};
    wire [1:0] write0 = {put0 & target0, put0 & ~target0};
    wire [1:0] write1 = {put1 & target1, put1 & ~target1};
    wire [15:0] column_tile0 = 16'd1 << word_column[6:3];
    wire [15:0] column_tile1 = 16'd1 << word_column[13:10];

    // flush pick, lowest nonempty tile of the oldest closed accumulator
    wire [15:0] flush_candidates = flush_pointer ? occupied1 : occupied0;
    wire        flush_active = flush_pointer ? closed[1] : closed[0];
    wire [15:0] flush_pick = flush_candidates & (~flush_candidates + 16'd1);
    wire [15:0] flush_remaining = flush_candidates & ~flush_pick;
    wire        flush_last = flush_active & (flush_remaining == 16'd0);
    wire [1:0]  flush_done = {flush_last & flush_pointer, flush_last & ~flush_pointer};
    wire [3:0]  flush_row = flush_pointer ? tile_row1 : tile_row0;
    wire [3:0]  flush_column;

    assign flush_column[0] = |(flush_pick & 16'haaaa);
    assign flush_column[1] = |(flush_pick & 16'hcccc);
    assign flush_column[2] = |(flush_pick & 16'hf0f0);
    assign flush_column[3] = |(flush_pick & 16'hff00);

    // control state
    reg        event_store_next;
    reg        turn_next;
    reg        open_valid_next;
    reg [1:0]  busy_next;
    reg [1:0]  closed_next;
    reg        flush_pointer_next;
    reg [15:0] occupied0_next;
    reg [15:0] occupied1_next;

    always @(*) begin
        event_store_next = event_store_middle ^ finish1;
        turn_next = turn_middle ^ open1;
        open_valid_next = open1 | open_valid_middle & ~finish1;
        busy_next = opened_by0 | opened_by1 | busy & ~flush_done;
        closed_next = closed_by0 | closed_by1 | closed & ~flush_done;
        flush_pointer_next = flush_pointer ^ flush_last;

        if (opened_by0[0]) begin
            occupied0_next = column_tile0 | (write1[0] ? column_tile1 : 16'd0);
        end else if (opened_by1[0]) begin
            occupied0_next = column_tile1;
        end else if (flush_active & ~flush_pointer) begin
            occupied0_next = flush_remaining;
        end else begin
            occupied0_next = occupied0 | (write0[0] ? column_tile0 : 16'd0) | (write1[0] ? column_tile1 : 16'd0);
        end

        if (opened_by0[1]) begin
            occupied1_next = column_tile0 | (write1[1] ? column_tile1 : 16'd0);
        end else if (opened_by1[1]) begin
            occupied1_next = column_tile1;
        end else if (flush_active & flush_pointer) begin
            occupied1_next = flush_remaining;
        end else begin
            occupied1_next = occupied1 | (write0[1] ? column_tile0 : 16'd0) | (write1[1] ? column_tile1 : 16'd0);
        end
    end

    // words come only from a full input entry, and flush steps only while a flush is active
    wire control_change = words_pending | flush_active;
    wire control_clk;

    tz_clock_gate u_control_gate (
        .clk(clk),
        .enable(control_change),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            event_store <= 1'b0;
            turn <= 1'b0;
            open_valid <= 1'b0;
            busy <= 2'b00;
            closed <= 2'b00;
            occupied0 <= 16'd0;
            occupied1 <= 16'd0;
            flush_pointer <= 1'b0;
        end else begin
            event_store <= event_store_next;
            turn <= turn_next;
            open_valid <= open_valid_next;
            busy <= busy_next;
            closed <= closed_next;
            flush_pointer <= flush_pointer_next;
            occupied0 <= occupied0_next;
            occupied1 <= occupied1_next;
        end
    end

    // open rows and the word stage, used only after a word is taken
    reg [3:0] open_row_next;
    reg [1:0] owner_next;
    reg [3:0] tile_row0_next;
    reg [3:0] tile_row1_next;

    always @(*) begin
        open_row_next = open_row;
        owner_next = owner;
        tile_row0_next = tile_row0;
        tile_row1_next = tile_row1;

        if (open1) begin
            open_row_next = row_tile1;
        end else if (open0) begin
            open_row_next = row_tile0;
        end

        if (opened_by0[0]) begin
            owner_next[0] = event_store;
            tile_row0_next = row_tile0;
        end else if (opened_by1[0]) begin
            owner_next[0] = event_store_middle;
            tile_row0_next = row_tile1;
        end

        if (opened_by0[1]) begin
            owner_next[1] = event_store;
            tile_row1_next = row_tile0;
        end else if (opened_by1[1]) begin
            owner_next[1] = event_store_middle;
            tile_row1_next = row_tile1;
        end
    end

    wire [3:0] stage_tile0_next = words_pending ? word_column[6:3] : stage_tile0;
    wire [5:0] stage_bit0_next = words_pending ? {word_row[2:0], word_column[2:0]} : stage_bit0;
    wire [3:0] stage_tile1_next = words_pending ? word_column[13:10] : stage_tile1;
    wire [5:0] stage_bit1_next = words_pending ? {word_row[9:7], word_column[9:7]} : stage_bit1;
    wire       word_clk;

    tz_clock_gate u_word_gate (
        .clk(clk),
        .enable(words_pending),
        .test_enable(scan_en),
        .gated_clk(word_clk)
    );

    always @(posedge word_clk) begin
        open_row <= open_row_next;
        owner <= owner_next;
        tile_row0 <= tile_row0_next;
        tile_row1 <= tile_row1_next;
        stage_tile0 <= stage_tile0_next;
        stage_bit0 <= stage_bit0_next;
        stage_tile1 <= stage_tile1_next;
        stage_bit1 <= stage_bit1_next;
    end

    // accumulator write stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_clear <= 2'b00;
            stage_put0 <= 2'b00;
            stage_put1 <= 2'b00;
        end else begin
            stage_clear <= opened_by0 | opened_by1;
            stage_put0 <= write0;
            stage_put1 <= write1;
        end
    end

    // hit bits of the two lanes
    wire [15:0]   stage_tile_hot0 = 16'd1 << stage_tile0;
    wire [63:0]   stage_bit_hot0 = 64'd1 << stage_bit0;
    wire [15:0]   stage_tile_hot1 = 16'd1 << stage_tile1;
    wire [63:0]   stage_bit_hot1 = 64'd1 << stage_bit1;
    wire [1023:0] hit_bits0;
    wire [1023:0] hit_bits1;
    wire [2047:0] accumulator_bits;

    genvar tile;
    genvar acc;
    generate
        for (tile = 0; tile < 16; tile = tile + 1) begin : hit_decode
            assign hit_bits0[64 * tile +: 64] = {64{stage_tile_hot0[tile]}} & stage_bit_hot0;
            assign hit_bits1[64 * tile +: 64] = {64{stage_tile_hot1[tile]}} & stage_bit_hot1;
        end

        // tile-row accumulators on gated clocks, and opening one clears its old row
        for (acc = 0; acc < 2; acc = acc + 1) begin : accumulator
            wire          gated_clk;
            reg  [1023:0] data;

            tz_clock_gate u_clock_gate (
                .clk(clk),
                .enable(stage_put0[acc] | stage_put1[acc]),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= (stage_clear[acc] ? 1024'd0 : data) | (stage_put0[acc] ? hit_bits0 : 1024'd0) | (stage_put1[acc] ? hit_bits1 : 1024'd0);
            end

            assign accumulator_bits[1024 * acc +: 1024] = data;
        end
    endgenerate

    // flush, pick then read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_valid <= 1'b0;
            tile_write <= 1'b0;
        end else begin
            flush_valid <= flush_active & (flush_candidates != 16'd0);
            tile_write <= flush_valid;
        end
    end

    // the pick is read only after a cycle with an active flush
    wire        pick_clk;
    wire        flush_store_next = flush_active ? (flush_pointer ? owner[1] : owner[0]) : flush_store;
    wire [7:0]  flush_index_next = flush_active ? {flush_row, flush_column} : flush_index;
    wire [31:0] flush_select_next = flush_active ? {flush_pointer ? flush_pick : 16'd0, flush_pointer ? 16'd0 : flush_pick} : flush_select;

    tz_clock_gate u_pick_gate (
        .clk(clk),
        .enable(flush_active),
        .test_enable(scan_en),
        .gated_clk(pick_clk)
    );

    always @(posedge pick_clk) begin
        flush_store <= flush_store_next;
        flush_index <= flush_index_next;
        flush_select <= flush_select_next;
    end

    wire [63:0] tile_pick [0:32];

    assign tile_pick[0] = 64'd0;

    genvar part;
    generate
        for (part = 0; part < 32; part = part + 1) begin : flush_read
            assign tile_pick[part + 1] = tile_pick[part] | ({64{flush_select[part]}} & accumulator_bits[64 * part +: 64]);
        end
    endgenerate

    // the tile store takes these only with tile_write
    wire        write_clk;
    wire        tile_write_store_next = flush_valid ? flush_store : tile_write_store;
    wire [7:0]  tile_write_index_next = flush_valid ? flush_index : tile_write_index;
    wire [63:0] tile_write_mask_next = flush_valid ? tile_pick[32] : tile_write_mask;

    tz_clock_gate u_write_gate (
        .clk(clk),
        .enable(flush_valid),
        .test_enable(scan_en),
        .gated_clk(write_clk)
    );

    always @(posedge write_clk) begin
        tile_write_store <= tile_write_store_next;
        tile_write_index <= tile_write_index_next;
        tile_write_mask <= tile_write_mask_next;
    end

    // event begin and completion
    wire [1:0] ends_now = {finish0 & event_store | finish1 & event_store_middle, finish0 & ~event_store | finish1 & ~event_store_middle};
    wire [1:0] held;

    assign held[0] = busy[0] & ~owner[0] | busy[1] & ~owner[1] | flush_valid & ~flush_store | tile_write & ~tile_write_store;
    assign held[1] = busy[0] & owner[0] | busy[1] & owner[1] | flush_valid & flush_store | tile_write & tile_write_store;

    wire       complete0 = ending[0] & ~held[0];
    wire       complete1 = ending[1] & ~held[1] & ~complete0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ending <= 2'b00;
            event_begin <= 1'b0;
            event_complete <= 1'b0;
        end else begin
            ending <= ends_now | ending & ~{complete1, complete0};
            event_begin <= begin0 | begin1;
            event_complete <= complete0 | complete1;
        end
    end

    always @(posedge clk) begin
        event_begin_store <= begin0 ? event_store : event_store_middle;
        event_complete_store <= complete1;
    end

    // accumulator invariants
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(|(opened_by0 & busy) | |(opened_by1 & busy)));
            assert (!(|(ends_now & ending)));
            assert (!(flush_active & (flush_candidates == 16'd0)));
        end
    end

    // shut gates hold their registers
`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!control_change && !scan_en && {event_store_next, turn_next, open_valid_next, busy_next, closed_next, flush_pointer_next, occupied0_next, occupied1_next} !== {event_store, turn, open_valid, busy, closed, flush_pointer, occupied0, occupied1})
            $error("tz_compressor: control state changes with its gate shut");
    end

    // The next values of the word stage, the flush pick and the tile write hold
    // outside their gates' enables, so a check on the enable could never fail.
    // Free-clocked copies load the next values instead, and each gated group must
    // equal its copy.
    reg [33:0] word_stage_copy;
    reg [40:0] flush_pick_copy;
    reg [72:0] tile_write_copy;
    reg        copies_loaded;

    initial copies_loaded = 1'b0;

    always @(posedge clk) begin
        if (copies_loaded && rst_n && !scan_en && {open_row, owner, tile_row0, tile_row1, stage_tile0, stage_bit0, stage_tile1, stage_bit1} !== word_stage_copy)
            $error("tz_compressor: open rows or word stage differ from their free-clocked copy");

        if (copies_loaded && rst_n && !scan_en && {flush_store, flush_index, flush_select} !== flush_pick_copy)
            $error("tz_compressor: flush pick differs from its free-clocked copy");

        if (copies_loaded && rst_n && !scan_en && {tile_write_store, tile_write_index, tile_write_mask} !== tile_write_copy)
            $error("tz_compressor: tile write registers differ from their free-clocked copy");

        word_stage_copy <= {open_row_next, owner_next, tile_row0_next, tile_row1_next, stage_tile0_next, stage_bit0_next, stage_tile1_next, stage_bit1_next};
        flush_pick_copy <= {flush_store_next, flush_index_next, flush_select_next};
        tile_write_copy <= {tile_write_store_next, tile_write_index_next, tile_write_mask_next};
        copies_loaded <= rst_n && !scan_en;
    end
`endif

endmodule
