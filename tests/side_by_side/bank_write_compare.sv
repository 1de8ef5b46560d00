module bank_write_compare #(
    parameter string BANK = ""
) (
    input  wire        clk,
    input  wire        checking,
    input  longint     cycle,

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

    longint writes = 0;

    task automatic mismatch(string what, string test_value, string reference_value);
        $display("SIDE BY SIDE MISMATCH at cycle %0d (%0.1f ns): %s %s is %s under test, %s in the reference",
                 cycle + 1, $realtime, BANK, what, test_value, reference_value);
        $fatal(1, "side by side: %s differs", BANK);
    endtask

    // the macro inputs are registered, so at the falling edge they hold what the next rising edge writes
    wire test_writes = test_select & test_write;
    wire reference_writes = reference_select & reference_write;

    always @(negedge clk) begin
        if (checking && (test_writes || reference_writes)) begin
            if (test_writes !== reference_writes)
                mismatch("select and write enable", $sformatf("%b%b", test_select, test_write),
                         $sformatf("%b%b", reference_select, reference_write));
            if (test_address !== reference_address)
                mismatch("write address", $sformatf("%h", test_address), $sformatf("%h", reference_address));
            if (test_mask !== reference_mask)
                mismatch("write mask", $sformatf("%h", test_mask), $sformatf("%h", reference_mask));
            if ((test_data & test_mask) !== (reference_data & reference_mask))
                mismatch("write data under the mask", $sformatf("%h", test_data & test_mask),
                         $sformatf("%h", reference_data & reference_mask));
            writes++;
        end
    end

endmodule
