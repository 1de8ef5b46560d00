module tz_gather #(
    parameter COLUMNS = 10
) (
    input  wire                   clk,
    input  wire                   scan_en,
    input  wire [63:0]            tile_read_mask,
    input  wire                   gather_load,
    input  wire                   gather_enable,
    output wire [8*COLUMNS-1:0]   gather_data
);

    // layer-1 clocks, the counts and the taps change only while they run
    wire counts_clk;

    tz_clock_gate u_gate (
        .clk(clk),
        .enable(gather_enable),
        .test_enable(scan_en),
        .gated_clk(counts_clk)
    );

    // bin counts of the mask that arrives, tap t in bits 3t+2 to 3t
    reg  [47:0] bin_counts;
    wire [47:0] bin_counts_next;

    genvar tap;
    generate
        for (tap = 0; tap < 16; tap = tap + 1) begin : bin_sums
            localparam CORNER = 16 * (tap / 4) + 2 * (tap % 4);

            wire [2:0] upper = {2'd0, tile_read_mask[CORNER]} + {2'd0, tile_read_mask[CORNER + 1]};
            wire [2:0] lower = {2'd0, tile_read_mask[CORNER + 8]} + {2'd0, tile_read_mask[CORNER + 9]};

            assign bin_counts_next[3*tap +: 3] = gather_enable ? upper + lower : bin_counts[3*tap +: 3];
        end
    endgenerate

    always @(posedge counts_clk) begin
        bin_counts <= bin_counts_next;
    end

`ifndef SYNTHESIS
    // The next counts hold outside gather_enable, so a check on the enable could
    // never fail. The counts must equal a free-clocked copy instead, from the
    // first edge at which the enable is known.
    reg [47:0] counts_copy;
    reg        counts_copy_loaded;

    initial counts_copy_loaded = 1'b0;

    always @(posedge clk) begin
        if (counts_copy_loaded && !scan_en && bin_counts !== counts_copy)
            $error("gather bin counts differ from their free-clocked copy");

        counts_copy <= bin_counts_next;
        counts_copy_loaded <= !scan_en && (gather_enable === 1'b0 || gather_enable === 1'b1);
    end
`endif

    // one column per cycle takes the counts, then shifts a tap out each cycle
    wire [COLUMNS-1:0] column_load;

    assign column_load[0] = gather_load;

    genvar column;
    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : columns
            reg  [47:0] taps;
            wire [47:0] taps_next = column_load[column] ? bin_counts : {3'd0, taps[47:3]};
            wire        taps_clk;

            if (column > 0) begin : load_chain
                reg load;

                always @(posedge clk) begin
                    load <= column_load[column - 1];
                end

                assign column_load[column] = load;
            end

            tz_clock_gate u_gate (
                .clk(clk),
                .enable(gather_enable),
                .test_enable(scan_en),
                .gated_clk(taps_clk)
            );

            always @(posedge taps_clk) begin
                taps <= taps_next;
            end

            assign gather_data[8*column +: 8] = {5'd0, taps[2:0]};

`ifndef SYNTHESIS
            always @(posedge clk) begin
                if (!gather_enable && !scan_en && taps_next != taps)
                    $error("gather taps of column %0d change while their clock is stopped", column);
            end
`endif
        end
    endgenerate

endmodule
