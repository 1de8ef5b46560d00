module tz_array #(
    parameter COLUMNS = 10
) (
    input  wire                   clk,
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

    always @(posedge clk) begin
        weight_stage <= weight_valid ? selected_row : 96'd0;
        first_stage <= weight_first;
        row_weight <= weight_stage;
        row_first <= first_stage;
    end

    // activation words of the read pair
    wire [63:0] even_word = feed_pair ? act_read_data[191:128] : act_read_data[63:0];
    wire [63:0] odd_word = feed_pair ? act_read_data[255:192] : act_read_data[127:64];

    // columns 2i and 2i + 1 load the same word of adjacent windows, pair i one cycle after pair i - 1
    wire [PAIRS-1:0] pair_load;
    wire [PAIRS-1:0] pair_swap;

    assign pair_load[0] = feed_load;
    assign pair_swap[0] = feed_swap;

    genvar pair;
    generate
        for (pair = 1; pair < PAIRS; pair = pair + 1) begin : pair_chain
            reg load;
            reg swap;

            always @(posedge clk) begin
                load <= pair_load[pair - 1];
                swap <= pair_swap[pair - 1];
            end

            assign pair_load[pair] = load;
            assign pair_swap[pair] = swap;
        end
    endgenerate

    // cell links
    wire [7:0]  act_link    [0:11][0:COLUMNS-1];
    wire [7:0]  weight_link [0:11][0:COLUMNS-1];
    wire        first_link  [0:11][0:COLUMNS-1];
    wire [23:0] drain_link  [0:11][0:COLUMNS-1];
    wire [7:0]  row_input   [0:11];
    wire        row_marker  [0:11];
    wire [7:0]  column_input [0:COLUMNS-1];
    wire [COLUMNS-1:0] column_clock;
    wire [COLUMNS-1:0] word_advance;

    assign word_advance[0] = feed_advance;

    genvar row;
    genvar column;
    generate
        // row r starts r cycles late
        for (row = 0; row < 12; row = row + 1) begin : rows
            if (row == 0) begin : direct
                assign row_input[row] = row_weight[7:0];
                assign row_marker[row] = row_first;
            end else begin : skewed
                reg [8:0] skew [0:row-1];
                integer stage;

                always @(posedge clk) begin
                    skew[0] <= {row_first, row_weight[8*row +: 8]};
                    for (stage = 1; stage < row; stage = stage + 1)
                        skew[stage] <= skew[stage - 1];
                end

                assign row_input[row] = skew[row - 1][7:0];
                assign row_marker[row] = skew[row - 1][8];
            end

            assign drain_data[24*row +: 24] = drain_link[row][0];
        end

        for (column = 0; column < COLUMNS; column = column + 1) begin : columns
            // column feeder, the word in use and the next one. Zeros shift in behind
            // the last word, so the taps past a window's end multiply zero.
            reg [63:0] next_word;
            reg [63:0] current_word;
            wire take_odd = (column % 2 == 0) ? pair_swap[column / 2] : ~pair_swap[column / 2];

            always @(posedge clk) begin
                if (pair_load[column / 2])
                    next_word <= take_odd ? odd_word : even_word;
                if (word_advance[column])
                    current_word <= next_word;
                else
                    current_word <= {8'd0, current_word[63:8]};
            end

            if (column > 0) begin : advance_chain
                reg advance;

                always @(posedge clk) begin
                    advance <= word_advance[column - 1];
                end

                assign word_advance[column] = advance;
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
                    .clk_gated(column_clock[column]),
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
