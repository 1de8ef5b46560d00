// The testbench instantiates tanzanite, so this module takes the name. The
// design under test drives the ports, and the release only gets the inputs.
module tanzanite #(
    parameter COLUMNS = 11,
    parameter TRANSPORT_STAGES = 1
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [63:0] in_data,
    input  wire        in_valid,
    output wire        in_ready,

    output wire [63:0] out_data,
    output wire        out_valid,
    output wire        out_last,
    input  wire        out_ready,

    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    tanzanite_under_test #(
        .COLUMNS(COLUMNS),
        .TRANSPORT_STAGES(TRANSPORT_STAGES)
    ) u_test (
        .clk(clk),
        .rst_n(rst_n),
        .in_data(in_data),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .out_data(out_data),
        .out_valid(out_valid),
        .out_last(out_last),
        .out_ready(out_ready),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    wire        release_in_ready;
    wire [63:0] release_out_data;
    wire        release_out_valid;
    wire        release_out_last;
    wire [15:0] release_scan_out;

    release_tanzanite #(
        .COLUMNS(COLUMNS),
        .TRANSPORT_STAGES(TRANSPORT_STAGES)
    ) u_release (
        .clk(clk),
        .rst_n(rst_n),
        .in_data(in_data),
        .in_valid(in_valid),
        .in_ready(release_in_ready),
        .out_data(release_out_data),
        .out_valid(release_out_valid),
        .out_last(release_out_last),
        .out_ready(out_ready),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(release_scan_out)
    );

    bit     checking = 1'b0;
    longint cycle = 0;

    always @(negedge rst_n)
        checking <= 1'b1;

    always @(posedge clk)
        cycle <= cycle + 1;

    // The comparison holds only in functional mode.
    always @(negedge clk) begin
        if (checking && scan_en !== 1'b0)
            $fatal(1, "release registers: scan_en is %b, the comparison holds only with scan_en low", scan_en);
    end

    // ports in every cycle from reset
    longint port_compared;
    longint port_loads;

    register_compare #(
        .UNIT("port"),
        .REGISTER("in_ready, out_valid, out_last, scan_out, out_data"),
        .WIDTH(83)
    ) u_ports (
        .clk(clk),
        .checking(checking),
        .cycle(cycle),
        .load(1'b1),
        .test_value({in_ready, out_valid, out_last, scan_out, out_data}),
        .release_value({release_in_ready, release_out_valid, release_out_last, release_scan_out, release_out_data}),
        .compared(port_compared),
        .loads(port_loads)
    );

    // memory wrappers, with the mask as the macro sees it
`define WRAPPER_COMPARE(name) \
    wrapper_compare #(.UNIT(`"name`")) name``_registers ( \
        .clk(clk), \
        .checking(checking), \
        .cycle(cycle), \
        .release_enable(u_release.name.enable), \
        .release_write_access(u_release.name.write_access), \
        .release_output_load(u_release.name.output_load), \
        .test_reset_n(u_test.name.rst_n), \
        .test_memory_enable(u_test.name.memory_enable), \
        .test_write_enable(u_test.name.write_enable), \
        .test_read_enable(u_test.name.read_enable), \
        .test_address(u_test.name.address_reg), \
        .test_write_data(u_test.name.write_data_reg), \
        .test_mask(u_test.name.u_macro.A_BM), \
        .test_output(u_test.name.output_reg), \
        .release_memory_enable(u_release.name.memory_enable), \
        .release_write_enable(u_release.name.write_enable), \
        .release_read_enable(u_release.name.read_enable), \
        .release_address(u_release.name.address_reg), \
        .release_write_data(u_release.name.write_data_reg), \
        .release_mask(u_release.name.u_macro.A_BM), \
        .release_output(u_release.name.output_reg) \
    );

    `WRAPPER_COMPARE(u_tile_store0)
    `WRAPPER_COMPARE(u_tile_store1)
    `WRAPPER_COMPARE(u_act_bank0)
    `WRAPPER_COMPARE(u_act_bank1)
    `WRAPPER_COMPARE(u_act_bank2)
    `WRAPPER_COMPARE(u_act_bank3)
    `WRAPPER_COMPARE(u_weight_bank0)
    `WRAPPER_COMPARE(u_weight_bank1)
    `WRAPPER_COMPARE(u_weight_bank2)
    `WRAPPER_COMPARE(u_weight_bank3)

`undef WRAPPER_COMPARE

    // A reset cuts under test the access that the release still makes at its
    // next edge, so while the internal reset is asserted the memories under
    // test take the release's contents.
`define MEMORY_FOLLOWS(name) \
    always @(negedge clk) \
        if (!u_test.rst_sync_n) \
            u_test.name.u_macro.i_SRAM_1P_behavioral_bm_bist.memory = u_release.name.u_macro.i_SRAM_1P_behavioral_bm_bist.memory;

    `MEMORY_FOLLOWS(u_tile_store0)
    `MEMORY_FOLLOWS(u_tile_store1)
    `MEMORY_FOLLOWS(u_act_bank0)
    `MEMORY_FOLLOWS(u_act_bank1)
    `MEMORY_FOLLOWS(u_act_bank2)
    `MEMORY_FOLLOWS(u_act_bank3)
    `MEMORY_FOLLOWS(u_weight_bank0)
    `MEMORY_FOLLOWS(u_weight_bank1)
    `MEMORY_FOLLOWS(u_weight_bank2)
    `MEMORY_FOLLOWS(u_weight_bank3)

`undef MEMORY_FOLLOWS

    // column feeders, from each pair's first load
    longint next_word_compared [COLUMNS];
    longint next_word_loads [COLUMNS];

    genvar column;
    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : columns
            register_compare #(
                .UNIT("u_array.columns"),
                .INDEX(column),
                .REGISTER("next_word"),
                .WIDTH(64)
            ) u_next_word (
                .clk(clk),
                .checking(checking),
                .cycle(cycle),
                .load(u_release.u_array.pair_load[column / 2]),
                .test_value(u_test.u_array.columns[column].next_word),
                .release_value(u_release.u_array.columns[column].next_word),
                .compared(next_word_compared[column]),
                .loads(next_word_loads[column])
            );
        end
    endgenerate

    // requantize write words, from the first position write
    longint write_word_compared;
    longint write_word_loads;

    register_compare #(
        .UNIT("u_requant"),
        .REGISTER("even_data, odd_data, even_halves, odd_halves, even_address, odd_address"),
        .WIDTH(148)
    ) u_write_words (
        .clk(clk),
        .checking(checking),
        .cycle(cycle),
        .load(u_release.u_requant.position_write),
        .test_value({u_test.u_requant.even_data, u_test.u_requant.odd_data, u_test.u_requant.even_halves,
                     u_test.u_requant.odd_halves, u_test.u_requant.even_address, u_test.u_requant.odd_address}),
        .release_value({u_release.u_requant.even_data, u_release.u_requant.odd_data, u_release.u_requant.even_halves,
                        u_release.u_requant.odd_halves, u_release.u_requant.even_address, u_release.u_requant.odd_address}),
        .compared(write_word_compared),
        .loads(write_word_loads)
    );

    // a run that compared nothing must not count as a pass
    final begin
        longint wrapper_compared = 0;
        longint next_word_total = 0;
        longint next_word_load_total = 0;
        bit [9:0] written;
        longint wrapper_writes = 0;

        wrapper_compared = u_tile_store0_registers.total + u_tile_store1_registers.total + u_act_bank0_registers.total + u_act_bank1_registers.total
                         + u_act_bank2_registers.total + u_act_bank3_registers.total + u_weight_bank0_registers.total + u_weight_bank1_registers.total
                         + u_weight_bank2_registers.total + u_weight_bank3_registers.total;
        wrapper_writes = u_tile_store0_registers.loads[4] + u_tile_store1_registers.loads[4] + u_act_bank0_registers.loads[4] + u_act_bank1_registers.loads[4]
                       + u_act_bank2_registers.loads[4] + u_act_bank3_registers.loads[4] + u_weight_bank0_registers.loads[4] + u_weight_bank1_registers.loads[4]
                       + u_weight_bank2_registers.loads[4] + u_weight_bank3_registers.loads[4];
        written = {u_weight_bank3_registers.compared[4] > 0, u_weight_bank2_registers.compared[4] > 0,
                   u_weight_bank1_registers.compared[4] > 0, u_weight_bank0_registers.compared[4] > 0,
                   u_act_bank3_registers.compared[4] > 0, u_act_bank2_registers.compared[4] > 0,
                   u_act_bank1_registers.compared[4] > 0, u_act_bank0_registers.compared[4] > 0,
                   u_tile_store1_registers.compared[4] > 0, u_tile_store0_registers.compared[4] > 0};
        for (int index = 0; index < COLUMNS; index++) begin
            next_word_total += next_word_compared[index];
            next_word_load_total += next_word_loads[index];
        end

        // written wrappers as a mask, tile stores in bits 1:0, activation banks in 5:2, weight banks in 9:6
        $display("RELEASE REGISTERS compared %0d cycles, wrappers %0d values with writes in %03h (%0d writes), next_word %0d values (%0d loads), write words %0d values (%0d loads)",
                 port_compared, wrapper_compared, written, wrapper_writes, next_word_total, next_word_load_total,
                 write_word_compared, write_word_loads);
    end

endmodule
