// The testbench instantiates tanzanite, so this module takes the name. The
// design under test drives the ports, and the reference only gets the inputs.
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

    wire        reference_in_ready;
    wire [63:0] reference_out_data;
    wire        reference_out_valid;
    wire        reference_out_last;
    wire [15:0] reference_scan_out;

    reference_tanzanite #(
        .COLUMNS(COLUMNS),
        .TRANSPORT_STAGES(TRANSPORT_STAGES)
    ) u_reference (
        .clk(clk),
        .rst_n(rst_n),
        .in_data(in_data),
        .in_valid(in_valid),
        .in_ready(reference_in_ready),
        .out_data(reference_out_data),
        .out_valid(reference_out_valid),
        .out_last(reference_out_last),
        .out_ready(out_ready),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(reference_scan_out)
    );

    // Registers without a reset start apart in the two designs, so the
    // comparison starts when rst_n is first asserted.
    bit     checking = 1'b0;
    longint cycle = 0;
    longint compared_cycles = 0;

    always @(negedge rst_n)
        checking <= 1'b1;

    // A mismatch names the rising edge, counted from time zero, that takes the
    // value. Every value is sampled at the falling edge before it.
    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic mismatch(string what, string test_value, string reference_value);
        $display("SIDE BY SIDE MISMATCH at cycle %0d (%0.1f ns): %s is %s under test, %s in the reference",
                 cycle + 1, $realtime, what, test_value, reference_value);
        $fatal(1, "side by side: %s differs", what);
    endtask

    // output ports in every cycle, with no offset, and out_data while either design offers a word
    always @(negedge clk) begin
        if (checking) begin
            compared_cycles++;
            if (in_ready !== reference_in_ready)
                mismatch("port in_ready", $sformatf("%h", in_ready), $sformatf("%h", reference_in_ready));
            if (out_valid !== reference_out_valid)
                mismatch("port out_valid", $sformatf("%h", out_valid), $sformatf("%h", reference_out_valid));
            if (out_last !== reference_out_last)
                mismatch("port out_last", $sformatf("%h", out_last), $sformatf("%h", reference_out_last));
            if (scan_out !== reference_scan_out)
                mismatch("port scan_out", $sformatf("%h", scan_out), $sformatf("%h", reference_scan_out));
            if ((out_valid || reference_out_valid) && out_data !== reference_out_data)
                mismatch("port out_data", $sformatf("%h", out_data), $sformatf("%h", reference_out_data));
        end
    end

    // Declared offsets, in cycles by which each internal stream under test
    // follows the reference. The runner passes one plusarg for each stream
    // of the offsets file and their number, so a stream missing from the file
    // or unknown here stops the run.
    int bank_offset [4];
    int head_offset;
    int declared_streams;

    initial begin
        if (!$value$plusargs("offset_streams=%d", declared_streams))
            $fatal(1, "side by side: no stream offsets given (+offset_streams=N)");
        if (!$value$plusargs("offset_u_act_bank0=%d", bank_offset[0]))
            $fatal(1, "side by side: no offset declared for u_act_bank0");
        if (!$value$plusargs("offset_u_act_bank1=%d", bank_offset[1]))
            $fatal(1, "side by side: no offset declared for u_act_bank1");
        if (!$value$plusargs("offset_u_act_bank2=%d", bank_offset[2]))
            $fatal(1, "side by side: no offset declared for u_act_bank2");
        if (!$value$plusargs("offset_u_act_bank3=%d", bank_offset[3]))
            $fatal(1, "side by side: no offset declared for u_act_bank3");
        if (!$value$plusargs("offset_head=%d", head_offset))
            $fatal(1, "side by side: no offset declared for head");
        if (declared_streams != 5)
            $fatal(1, "side by side: %0d stream offsets declared, the comparison has 5 streams", declared_streams);

        $display("SIDE BY SIDE offsets: u_act_bank0 %0d, u_act_bank1 %0d, u_act_bank2 %0d, u_act_bank3 %0d, head %0d",
                 bank_offset[0], bank_offset[1], bank_offset[2], bank_offset[3], head_offset);
    end

    // Head results as the framer takes them, one item for each group. Group 2
    // carries outputs 24 to 27 in lanes 0 to 3, and its other lanes are
    // discarded by the framer, so they are cleared here.
    wire         test_head_write = u_test.u_framer.head_write;
    wire [1:0]   test_head_group = u_test.u_framer.head_group;
    wire [191:0] test_head_values = u_test.u_framer.head_values;
    wire         reference_head_write = u_reference.u_framer.head_write;
    wire [1:0]   reference_head_group = u_reference.u_framer.head_group;
    wire [191:0] reference_head_values = u_reference.u_framer.head_values;

    wire [191:0] test_head_lanes = test_head_group == 2'd2 ? {128'd0, test_head_values[63:0]} : test_head_values;
    wire [191:0] reference_head_lanes = reference_head_group == 2'd2 ? {128'd0, reference_head_values[63:0]} : reference_head_values;

    stream_compare #(
        .STREAM("head"),
        .ITEM("write"),
        .WIDTH(194)
    ) u_head (
        .clk(clk),
        .checking(checking),
        .cycle(cycle),
        .offset(head_offset),
        .test_valid(test_head_write),
        .test_value({test_head_group, test_head_lanes}),
        .reference_valid(reference_head_write),
        .reference_value({reference_head_group, reference_head_lanes})
    );

    // activation bank writes at the macro inputs
    bank_write_compare #(.BANK("u_act_bank0")) u_bank0 (
        .clk(clk),
        .checking(checking),
        .cycle(cycle),
        .offset(bank_offset[0]),
        .test_select(u_test.u_act_bank0.u_macro.A_MEN),
        .test_write(u_test.u_act_bank0.u_macro.A_WEN),
        .test_address(u_test.u_act_bank0.u_macro.A_ADDR),
        .test_data(u_test.u_act_bank0.u_macro.A_DIN),
        .test_mask(u_test.u_act_bank0.u_macro.A_BM),
        .reference_select(u_reference.u_act_bank0.u_macro.A_MEN),
        .reference_write(u_reference.u_act_bank0.u_macro.A_WEN),
        .reference_address(u_reference.u_act_bank0.u_macro.A_ADDR),
        .reference_data(u_reference.u_act_bank0.u_macro.A_DIN),
        .reference_mask(u_reference.u_act_bank0.u_macro.A_BM)
    );

    bank_write_compare #(.BANK("u_act_bank1")) u_bank1 (
        .clk(clk),
        .checking(checking),
        .cycle(cycle),
        .offset(bank_offset[1]),
        .test_select(u_test.u_act_bank1.u_macro.A_MEN),
        .test_write(u_test.u_act_bank1.u_macro.A_WEN),
        .test_address(u_test.u_act_bank1.u_macro.A_ADDR),
        .test_data(u_test.u_act_bank1.u_macro.A_DIN),
        .test_mask(u_test.u_act_bank1.u_macro.A_BM),
        .reference_select(u_reference.u_act_bank1.u_macro.A_MEN),
        .reference_write(u_reference.u_act_bank1.u_macro.A_WEN),
        .reference_address(u_reference.u_act_bank1.u_macro.A_ADDR),
        .reference_data(u_reference.u_act_bank1.u_macro.A_DIN),
        .reference_mask(u_reference.u_act_bank1.u_macro.A_BM)
    );

    bank_write_compare #(.BANK("u_act_bank2")) u_bank2 (
        .clk(clk),
        .checking(checking),
        .cycle(cycle),
        .offset(bank_offset[2]),
        .test_select(u_test.u_act_bank2.u_macro.A_MEN),
        .test_write(u_test.u_act_bank2.u_macro.A_WEN),
        .test_address(u_test.u_act_bank2.u_macro.A_ADDR),
        .test_data(u_test.u_act_bank2.u_macro.A_DIN),
        .test_mask(u_test.u_act_bank2.u_macro.A_BM),
        .reference_select(u_reference.u_act_bank2.u_macro.A_MEN),
        .reference_write(u_reference.u_act_bank2.u_macro.A_WEN),
        .reference_address(u_reference.u_act_bank2.u_macro.A_ADDR),
        .reference_data(u_reference.u_act_bank2.u_macro.A_DIN),
        .reference_mask(u_reference.u_act_bank2.u_macro.A_BM)
    );

    bank_write_compare #(.BANK("u_act_bank3")) u_bank3 (
        .clk(clk),
        .checking(checking),
        .cycle(cycle),
        .offset(bank_offset[3]),
        .test_select(u_test.u_act_bank3.u_macro.A_MEN),
        .test_write(u_test.u_act_bank3.u_macro.A_WEN),
        .test_address(u_test.u_act_bank3.u_macro.A_ADDR),
        .test_data(u_test.u_act_bank3.u_macro.A_DIN),
        .test_mask(u_test.u_act_bank3.u_macro.A_BM),
        .reference_select(u_reference.u_act_bank3.u_macro.A_MEN),
        .reference_write(u_reference.u_act_bank3.u_macro.A_WEN),
        .reference_address(u_reference.u_act_bank3.u_macro.A_ADDR),
        .reference_data(u_reference.u_act_bank3.u_macro.A_DIN),
        .reference_mask(u_reference.u_act_bank3.u_macro.A_BM)
    );

    // a run that compared nothing must not count as a pass
    final
        $display("SIDE BY SIDE compared %0d cycles, %0d activation-bank writes, %0d head groups",
                 compared_cycles,
                 u_bank0.u_stream.compared + u_bank1.u_stream.compared + u_bank2.u_stream.compared + u_bank3.u_stream.compared,
                 u_head.compared);

endmodule
