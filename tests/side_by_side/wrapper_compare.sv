module wrapper_compare #(
    parameter string UNIT = ""
) (
    input  wire        clk,
    input  wire        checking,
    input  longint     cycle,

    input  wire        release_enable,
    input  wire        release_write_access,
    input  wire        release_output_load,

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

    // the access flags load on every edge, from the first one after reset
    register_compare #(.UNIT(UNIT), .REGISTER("memory_enable")) u_memory_enable (
        .clk(clk), .checking(checking), .cycle(cycle), .load(1'b1),
        .test_value(test_memory_enable), .release_value(release_memory_enable),
        .compared(compared[0]), .loads(loads[0])
    );

    register_compare #(.UNIT(UNIT), .REGISTER("write_enable")) u_write_enable (
        .clk(clk), .checking(checking), .cycle(cycle), .load(1'b1),
        .test_value(test_write_enable), .release_value(release_write_enable),
        .compared(compared[1]), .loads(loads[1])
    );

    register_compare #(.UNIT(UNIT), .REGISTER("read_enable")) u_read_enable (
        .clk(clk), .checking(checking), .cycle(cycle), .load(1'b1),
        .test_value(test_read_enable), .release_value(release_read_enable),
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

    register_compare #(.UNIT(UNIT), .REGISTER("output_reg"), .WIDTH(64)) u_output (
        .clk(clk), .checking(checking), .cycle(cycle), .load(release_output_load),
        .test_value(test_output), .release_value(release_output),
        .compared(compared[6]), .loads(loads[6])
    );

endmodule
