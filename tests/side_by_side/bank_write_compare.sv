module bank_write_compare #(
    parameter string BANK = ""
) (
    input  wire        clk,
    input  wire        checking,
    input  longint     cycle,
    input  int         offset,

    input  wire        test_select,
    input  wire        test_write,
    input  wire [7:0]  test_address,
    input  wire [63:0] test_data,
    input  wire [63:0] test_mask,

    input  wire        reference_select,
    input  wire        reference_write,
    input  wire [7:0]  reference_address,
    input  wire [63:0] reference_data,
    input  wire [63:0] reference_mask
);

    // The macro inputs are registered, so at the falling edge they hold what
    // the next rising edge writes. Only the data under the mask is compared.
    wire         test_writes = test_select & test_write;
    wire         reference_writes = reference_select & reference_write;
    wire [135:0] test_item = {test_address, test_mask, test_data & test_mask};
    wire [135:0] reference_item = {reference_address, reference_mask, reference_data & reference_mask};

    stream_compare #(
        .STREAM(BANK),
        .ITEM("write"),
        .WIDTH(136)
    ) u_stream (
        .clk(clk),
        .checking(checking),
        .cycle(cycle),
        .offset(offset),
        .test_valid(test_writes),
        .test_value(test_item),
        .reference_valid(reference_writes),
        .reference_value(reference_item)
    );

endmodule
