module tz_array #(
    parameter COLUMNS = 10
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,
    input  wire [COLUMNS-1:0]     column_enable,

    input  wire [255:0]           weight_read_data,
    input  wire                   weight_valid,
    input  wire                   weight_first,
    input  wire [1:0]             weight_bank,
    input  wire                   weight_odd,

    input  wire [255:0]           act_read_data,
    input  wire                   feed_pair,
    input  wire                   feed_load,
    input  wire                   feed_swap,
    input  wire                   feed_advance,
    input  wire                   gather_select,
    input  wire [8*COLUMNS-1:0]   gather_data,

    output wire [12*24-1:0]       drain_data
);

    localparam PAIRS = (COLUMNS + 1) / 2;

    // weight row from two banks, odd rows start at byte lane 4
    wire [1:0]   second_bank = weight_bank + 2'd1;
    wire [63:0]  first_word = weight_read_data[64*weight_bank +: 64];
    wire [63:0]  second_word = weight_read_data[64*second_bank +: 64];
    wire [127:0] word_pair = {second_word, first_word};
    wire [95:0]  selected_row = weight_odd ? word_pair[127:32] : word_pair[95:0];

    reg [95:0] weight_stage;
    reg        first_stage;
    reg [95:0] row_weight;
    reg        row_first;

    // The weight bytes are zero outside a tap, so the weight stages and the
    // row skew can stop 13 cycles after the last valid tap, once zeros fill
    // the longest skew. The window opens for a flush after every reset.
    localparam FEED_CYCLES = 13;

    reg [3:0] feed_count;
    reg       feed_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_count <= FEED_CYCLES - 1;
            feed_open <= 1'b1;
        end else begin
            feed_open <= weight_valid | (feed_count != 4'd0);
            if (weight_valid)
                feed_count <= FEED_CYCLES - 1;
            else if (feed_count != 4'd0)
                feed_count <= feed_count - 4'd1;
        end
    end

    wire feed_enable = weight_valid | feed_open;
    wire feed_clock;

    tz_clock_gate u_feed_gate (
        .clk(clk),
        .enable(feed_enable),
        .test_enable(scan_en),
        .gated_clk(feed_clock)
    );

    wire [95:0] weight_stage_next = weight_valid ? selected_row : 96'd0;

    always @(posedge feed_clock) begin
        weight_stage <= weight_stage_next;
        row_weight <= weight_stage;
    end

    always @(posedge clk) begin
        first_stage <= weight_first;
        row_first <= first_stage;
    end

`ifndef SYNTHESIS
    // stopped feed clock
    always @(posedge clk) begin
        if (!feed_enable && !scan_en && (weight_stage_next != weight_stage || weight_stage != row_weight))
            $error("weight stage changes while the feed clock is stopped");
    end
`endif

    // activation words of the read pair
    wire [63:0] even_word = feed_pair ? act_read_data[191:128] : act_read_data[63:0];
    wire [63:0] odd_word = feed_pair ? act_read_data[255:192] : act_read_data[127:64];

    // columns 2i and 2i + 1 load the same word of adjacent windows, pair i one cycle after pair i - 1
    wire [PAIRS-1:0] pair_load;
    wire [PAIRS-1:0] pair_swap;
    wire [PAIRS-1:0] pair_clock;

    assign pair_load[0] = feed_load;
    assign pair_swap[0] = feed_swap;

    genvar pair;
    generate
        for (pair = 1; pair < PAIRS; pair = pair + 1) begin : pair_chain
            reg load;
            reg swap;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    load <= 1'b0;
                else
                    load <= pair_load[pair - 1];
            end

            always @(posedge clk) begin
                swap <= pair_swap[pair - 1];
            end

            assign pair_load[pair] = load;
            assign pair_swap[pair] = swap;
        end

        // a pair's next words load only with the pair's load, and the gate
        // alone holds them
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : pairs
            tz_clock_gate u_load_gate (
                .clk(clk),
                .enable(pair_load[pair]),
                .test_enable(scan_en),
                .gated_clk(pair_clock[pair])
            );
        end
    endgenerate

    // A column's current word is all zeros eight shifts after its last advance,
    // so its clock runs from the advance to that point. The window of column c
    // is column 0's window c cycles later. A reset opens the window for a flush.
    reg [2:0] shift_count;
    reg       shift_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_count <= 3'd7;
            shift_open <= 1'b1;
        end else begin
            shift_open <= feed_advance | (shift_count != 3'd0);
            if (feed_advance)
                shift_count <= 3'd7;
            else if (shift_count != 3'd0)
                shift_count <= shift_count - 3'd1;
        end
    end

    // A row's drain registers hold zeros from 2 COLUMNS cycles after its drain
    // load at column 0, once the last sum and the zeros behind it have passed.
    // Column c moves only in cycles c to 2 COLUMNS - 1 - c of that window, so
    // each row has one drain gate for every four columns, open for the window of
    // its westmost column. Row r's windows are row 0's, r cycles later. A reset
    // opens every window until the count has run out, so that the sums that
    // it interrupted shift out and zeros follow them.
    localparam DRAIN_CYCLES = 2 * COLUMNS;
    localparam SEGMENT_COLUMNS = 4;
    localparam SEGMENTS = (COLUMNS + SEGMENT_COLUMNS - 1) / SEGMENT_COLUMNS;

    reg  [4:0]          drain_count;
    wire [4:0]          drain_count_next = row_first ? DRAIN_CYCLES - 1 : (drain_count != 5'd0) ? drain_count - 5'd1 : 5'd0;
    wire                drain_active_next = row_first | (drain_count != 5'd0);
    reg                 drain_flush;
    wire                drain_flush_next = drain_flush & (drain_count_next != 5'd0);
    reg  [SEGMENTS-1:0] drain_window;
    integer segment;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_count <= DRAIN_CYCLES - 1;
            drain_flush <= 1'b1;
            drain_window <= {SEGMENTS{1'b1}};
        end else begin
            drain_count <= drain_count_next;
            drain_flush <= drain_flush_next;
            for (segment = 0; segment < SEGMENTS; segment = segment + 1)
                drain_window[segment] <= drain_flush_next || drain_active_next && (drain_count_next >= SEGMENT_COLUMNS * segment) && (drain_count_next <= DRAIN_CYCLES - 1 - SEGMENT_COLUMNS * segment);
        end
    end

    // cell links
    wire [7:0]  act_link    [0:11][0:COLUMNS-1];
    wire [7:0]  weight_link [0:11][0:COLUMNS-1];
    wire        first_link  [0:11][0:COLUMNS-1];
    wire [23:0] drain_link  [0:11][0:COLUMNS-1];
    wire [7:0]  row_input   [0:11];
    wire        row_marker  [0:11];
    wire [SEGMENTS-1:0] drain_enable [0:11];
    wire [SEGMENTS-1:0] drain_clock [0:11];
    wire [7:0]  column_input [0:COLUMNS-1];
    wire [COLUMNS-1:0] column_clock;
    wire [COLUMNS-1:0] word_advance;
    wire [COLUMNS-1:0] word_shift;

    assign word_advance[0] = feed_advance;
    assign word_shift[0] = shift_open;

    genvar row;
    genvar column;
    genvar stage;
    genvar part;
    generate
        // row r starts r cycles late
        for (row = 0; row < 12; row = row + 1) begin : rows
            if (row == 0) begin : direct
                assign row_input[row] = row_weight[7:0];
                assign row_marker[row] = row_first;
                assign drain_enable[row] = drain_window;
            end else begin : skewed
                // the markers stay on the free clock, which flushes them to zero during a reset
                reg [7:0] skew [0:row-1];
                reg       marker_skew [0:row-1];
                wire [7:0] skew_next [0:row-1];
                integer step;

                assign skew_next[0] = row_weight[8*row +: 8];

                for (stage = 1; stage < row; stage = stage + 1) begin : links
                    assign skew_next[stage] = skew[stage - 1];
                end

                always @(posedge feed_clock) begin
                    for (step = 0; step < row; step = step + 1)
                        skew[step] <= skew_next[step];
                end

                always @(posedge clk) begin
                    marker_skew[0] <= row_first;
                    for (step = 1; step < row; step = step + 1)
                        marker_skew[step] <= marker_skew[step - 1];
                end

`ifndef SYNTHESIS
                // stopped feed clock
                always @(posedge clk) begin
                    for (step = 0; step < row; step = step + 1) begin
                        if (!feed_enable && !scan_en && skew_next[step] != skew[step])
                            $error("row skew changes while the feed clock is stopped");
                    end
                end
`endif

                assign row_input[row] = skew[row - 1];
                assign row_marker[row] = marker_skew[row - 1];

                reg [SEGMENTS-1:0] drain_open;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        drain_open <= {SEGMENTS{1'b1}};
                    else
                        drain_open <= drain_enable[row - 1];
                end

                assign drain_enable[row] = drain_open;
            end

            for (part = 0; part < SEGMENTS; part = part + 1) begin : segments
                tz_clock_gate u_drain_gate (
                    .clk(clk),
                    .enable(drain_enable[row][part]),
                    .test_enable(scan_en),
                    .gated_clk(drain_clock[row][part])
                );
            end

            assign drain_data[24*row +: 24] = drain_link[row][0];
        end

        for (column = 0; column < COLUMNS; column = column + 1) begin : columns
            // column feeder, the word in use and the next one. Zeros shift in behind
            // the last word, so the taps past a window's end multiply zero.
            reg [63:0] next_word;
            reg [63:0] current_word;
            wire take_odd = (column % 2 == 0) ? pair_swap[column / 2] : ~pair_swap[column / 2];
            wire [63:0] next_word_next = take_odd ? odd_word : even_word;
            wire [63:0] current_word_next = word_advance[column] ? next_word : {8'd0, current_word[63:8]};
            wire word_enable = word_advance[column] | word_shift[column];
            wire word_clock;

            tz_clock_gate u_word_gate (
                .clk(clk),
                .enable(word_enable),
                .test_enable(scan_en),
                .gated_clk(word_clock)
            );

            always @(posedge pair_clock[column / 2]) begin
                next_word <= next_word_next;
            end

            always @(posedge word_clock) begin
                current_word <= current_word_next;
            end

`ifndef SYNTHESIS
            // next_word must hold the word of its pair's last load. Pair p loads p
            // cycles after feed_load, which a history of the column's own tracks
            // apart from the pair's chain and gate. A reset or a scan shift drops the
            // loads in flight and the record, because the history powers up apart
            // from the chain and every gate is open in a shift.
            reg  [PAIRS-1:0] load_history;
            reg  [PAIRS-1:0] swap_history;
            wire [PAIRS-1:0] history_loads = {load_history[PAIRS-2:0], feed_load};
            wire [PAIRS-1:0] history_swaps = {swap_history[PAIRS-2:0], feed_swap};
            wire             history_load = history_loads[column / 2];
            wire             history_odd = (column % 2 == 0) ? history_swaps[column / 2] : ~history_swaps[column / 2];
            reg  [63:0]      loaded_word;
            reg              word_loaded;

            initial word_loaded = 1'b0;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    load_history <= {PAIRS{1'b0}};
                else if (scan_en)
                    load_history <= {PAIRS{1'b0}};
                else
                    load_history <= history_loads;
            end

            always @(posedge clk) begin
                swap_history <= history_swaps;
            end

            always @(posedge clk) begin
                if (rst_n && !scan_en && word_loaded && next_word !== loaded_word)
                    $error("next_word differs from the word of its pair's last load");

                if (!rst_n || scan_en) begin
                    word_loaded <= 1'b0;
                end else if (history_load === 1'b1) begin
                    word_loaded <= 1'b1;
                    loaded_word <= history_odd ? odd_word : even_word;
                end
            end

            // stopped feeder clock
            always @(posedge clk) begin
                if (!word_enable && !scan_en && current_word_next != current_word)
                    $error("current_word changes while its clock is stopped");
            end
`endif

            if (column > 0) begin : advance_chain
                reg advance;
                reg shift;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        advance <= 1'b0;
                        shift <= 1'b1;
                    end else begin
                        advance <= word_advance[column - 1];
                        shift <= word_shift[column - 1];
                    end
                end

                assign word_advance[column] = advance;
                assign word_shift[column] = shift;
            end

            assign column_input[column] = gather_select ? gather_data[8*column +: 8] : current_word[7:0];

            tz_clock_gate u_gate (
                .clk(clk),
                .enable(column_enable[column]),
                .test_enable(scan_en),
                .gated_clk(column_clock[column])
            );

            for (row = 0; row < 12; row = row + 1) begin : cells
                wire [7:0]  act_in;
                wire [7:0]  weight_in;
                wire        first_in;
                wire [23:0] drain_in;

                if (row == 0) begin : north_edge
                    assign act_in = column_input[column];
                end else begin : north_link
                    assign act_in = act_link[row - 1][column];
                end

                if (column == 0) begin : west_edge
                    assign weight_in = row_input[row];
                    assign first_in = row_marker[row];
                end else begin : west_link
                    assign weight_in = weight_link[row][column - 1];
                    assign first_in = first_link[row][column - 1];
                end

                if (column == COLUMNS - 1) begin : east_edge
                    assign drain_in = 24'd0;
                end else begin : east_link
                    assign drain_in = drain_link[row][column + 1];
                end

                tz_array_cell u_cell (
                    .clk(clk),
                    .rst_n(rst_n),
                    .clk_gated(column_clock[column]),
                    .clk_drain(drain_clock[row][column / SEGMENT_COLUMNS]),
                    .drain_enable(drain_enable[row][column / SEGMENT_COLUMNS]),
                    .test_enable(scan_en),
                    .act_in(act_in),
                    .weight_in(weight_in),
                    .first_in(first_in),
                    .drain_in(drain_in),
                    .act_out(act_link[row][column]),
                    .weight_out(weight_link[row][column]),
                    .first_out(first_link[row][column]),
                    .drain_out(drain_link[row][column])
                );
            end
        end
    endgenerate

endmodule
