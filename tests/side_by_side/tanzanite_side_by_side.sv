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
    longint head_values = 0;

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

    // output ports, out_data while either design offers a word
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

    // Head results as the framer takes them. Group 2 carries outputs 24 to
    // 27 in lanes 0 to 3, and its other lanes are discarded by the framer.
    wire         test_head_write = u_test.u_framer.head_write;
    wire [1:0]   test_head_group = u_test.u_framer.head_group;
    wire [191:0] test_head_values = u_test.u_framer.head_values;
    wire         reference_head_write = u_reference.u_framer.head_write;
    wire [1:0]   reference_head_group = u_reference.u_framer.head_group;
    wire [191:0] reference_head_values = u_reference.u_framer.head_values;

    always @(negedge clk) begin
        if (checking && (test_head_write || reference_head_write)) begin
            if (test_head_write !== reference_head_write)
                mismatch("head write", $sformatf("%h", test_head_write), $sformatf("%h", reference_head_write));
            if (test_head_group !== reference_head_group)
                mismatch("head group", $sformatf("%h", test_head_group), $sformatf("%h", reference_head_group));
            for (int lane = 0; lane < (test_head_group == 2'd2 ? 4 : 12); lane++) begin
                if (test_head_values[16*lane +: 16] !== reference_head_values[16*lane +: 16])
                    mismatch($sformatf("head output %0d (group %0d lane %0d)", 12*test_head_group + lane, test_head_group, lane),
                             $sformatf("%h", test_head_values[16*lane +: 16]),
                             $sformatf("%h", reference_head_values[16*lane +: 16]));
                head_values++;
            end
        end
    end

    // activation bank writes at the macro inputs
    bank_write_compare #(.BANK("u_act_bank0")) u_bank0 (
        .clk(clk),
        .checking(checking),
        .cycle(cycle),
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
        $display("SIDE BY SIDE compared %0d cycles, %0d activation-bank writes, %0d head outputs",
                 compared_cycles, u_bank0.writes + u_bank1.writes + u_bank2.writes + u_bank3.writes, head_values);

endmodule
