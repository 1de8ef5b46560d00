module tz_gather #(
    parameter COLUMNS = 10
) (
    input  wire                   clk,
    input  wire [63:0]            tile_read_mask,
    input  wire                   gather_load,
    output wire [8*COLUMNS-1:0]   gather_data
);

    // bin counts of the mask that arrives, tap t in bits 3t+2 to 3t
    reg [47:0] bin_counts;

    genvar tap;
    generate
        for (tap = 0; tap < 16; tap = tap + 1) begin : bin_sums
            localparam CORNER = 16 * (tap / 4) + 2 * (tap % 4);

            wire [2:0] upper = {2'd0, tile_read_mask[CORNER]} + {2'd0, tile_read_mask[CORNER + 1]};
            wire [2:0] lower = {2'd0, tile_read_mask[CORNER + 8]} + {2'd0, tile_read_mask[CORNER + 9]};

            always @(posedge clk) begin
                bin_counts[3*tap +: 3] <= upper + lower;
            end
        end
    endgenerate

    // one column per cycle takes the counts, then shifts a tap out each cycle
    wire [COLUMNS-1:0] column_load;

    assign column_load[0] = gather_load;

    genvar column;
    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : columns
            reg [47:0] taps;

            if (column > 0) begin : load_chain
                reg load;

                always @(posedge clk) begin
                    load <= column_load[column - 1];
                end

                assign column_load[column] = load;
            end

            always @(posedge clk) begin
                if (column_load[column])
                    taps <= bin_counts;
                else
                    taps <= {3'd0, taps[47:3]};
            end

            assign gather_data[8*column +: 8] = {5'd0, taps[2:0]};
        end
    endgenerate

endmodule
