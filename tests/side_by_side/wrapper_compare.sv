module wrapper_compare #(
    parameter string UNIT = ""
) (
    input  wire        clk,
    input  wire        checking,
    input  longint     cycle,

    input  wire        release_enable,
    input  wire        release_write_access,
    input  wire        release_output_load,

    input  wire        test_reset_n,
    input  wire        test_memory_enable,
    input  wire        test_write_enable,
    input  wire        test_read_enable,
    input  wire [7:0]  test_address,
    input  wire [63:0] test_write_data,
    input  wire [63:0] test_mask,
    input  wire [63:0] test_output,

    input  wire        release_memory_enable,
    input  wire        release_write_enable,
    input  wire        release_read_enable,
    input  wire [7:0]  release_address,
    input  wire [63:0] release_write_data,
    input  wire [63:0] release_mask,
    input  wire [63:0] release_output
);

    longint compared [7];
    longint loads [7];
    longint total;

    always_comb begin
        total = 0;
        for (int group = 0; group < 7; group++)
            total += compared[group];
    end

    // The access flags load on every edge, from the first one after reset.
    // Under test the reset clears them at once, while the release's take the
    // cleared request at the next edge, so in reset the release's value stands
    // in for both.
    wire memory_enable_seen = test_reset_n ? test_memory_enable : release_memory_enable;
    wire write_enable_seen = test_reset_n ? test_write_enable : release_write_enable;
    wire read_enable_seen = test_reset_n ? test_read_enable : release_read_enable;

    register_compare #(.UNIT(UNIT), .REGISTER("memory_enable")) u_memory_enable (
        .clk(clk), .checking(checking), .cycle(cycle), .load(1'b1),
        .test_value(memory_enable_seen), .release_value(release_memory_enable),
        .compared(compared[0]), .loads(loads[0])
    );

    register_compare #(.UNIT(UNIT), .REGISTER("write_enable")) u_write_enable (
        .clk(clk), .checking(checking), .cycle(cycle), .load(1'b1),
        .test_value(write_enable_seen), .release_value(release_write_enable),
        .compared(compared[1]), .loads(loads[1])
    );

    register_compare #(.UNIT(UNIT), .REGISTER("read_enable")) u_read_enable (
        .clk(clk), .checking(checking), .cycle(cycle), .load(1'b1),
        .test_value(read_enable_seen), .release_value(release_read_enable),
        .compared(compared[2]), .loads(loads[2])
    );

    register_compare #(.UNIT(UNIT), .REGISTER("address_reg"), .WIDTH(8)) u_address (
        .clk(clk), .checking(checking), .cycle(cycle), .load(release_enable),
        .test_value(test_address), .release_value(release_address),
        .compared(compared[3]), .loads(loads[3])
    );

    register_compare #(.UNIT(UNIT), .REGISTER("write_data_reg"), .WIDTH(64)) u_write_data (
        .clk(clk), .checking(checking), .cycle(cycle), .load(release_write_access),
        .test_value(test_write_data), .release_value(release_write_data),
        .compared(compared[4]), .loads(loads[4])
    );

    register_compare #(.UNIT(UNIT), .REGISTER("A_BM"), .WIDTH(64)) u_mask (
        .clk(clk), .checking(checking), .cycle(cycle), .load(release_write_access),
        .test_value(test_mask), .release_value(release_mask),
        .compared(compared[5]), .loads(loads[5])
    );

    // A reset cuts a read under test that the release still makes at its next
    // edge, so the output registers are compared again from the first read
    // after each reset.
    bit         output_stale = 1'b0;
    wire [63:0] output_seen = output_stale ? release_output : test_output;

    always @(negedge clk) begin
        if (!test_reset_n)
            output_stale <= 1'b1;
        else if (release_output_load === 1'b1)
            output_stale <= 1'b0;
    end

    register_compare #(.UNIT(UNIT), .REGISTER("output_reg"), .WIDTH(64)) u_output (
        .clk(clk), .checking(checking), .cycle(cycle), .load(release_output_load),
        .test_value(output_seen), .release_value(release_output),
        .compared(compared[6]), .loads(loads[6])
    );

endmodule
