module stream_compare #(
    parameter string STREAM = "",
    parameter string ITEM = "item",
    parameter int    WIDTH = 1
) (
    input  wire             clk,
    input  wire             checking,
    input  longint          cycle,
    input  int              offset,

    input  wire             test_valid,
    input  wire [WIDTH-1:0] test_value,

    input  wire             reference_valid,
    input  wire [WIDTH-1:0] reference_value
);

    longint compared = 0;

    logic [WIDTH-1:0] test_values [$];
    longint           test_cycles [$];
    logic [WIDTH-1:0] reference_values [$];
    longint           reference_cycles [$];

    // hex in 64-bit groups, most significant first
    function automatic string text(logic [WIDTH-1:0] value);
        int    top = (WIDTH - 1) / 64 * 64;
        string result = $sformatf("%0h", 64'(value >> top));

        for (int low = top - 64; low >= 0; low -= 64)
            result = {result, " ", $sformatf("%h", 64'(value >> low))};
        return result;
    endfunction

    function automatic string side(logic [WIDTH-1:0] value, longint at);
        return $sformatf("%s at cycle %0d", text(value), at);
    endfunction

    task automatic mismatch(string what, string test_side, string reference_side);
        $display("SIDE BY SIDE MISMATCH at cycle %0d (%0.1f ns): %s %s %0d %s, under test %s, in the reference %s",
                 cycle + 1, $realtime, STREAM, ITEM, compared, what, test_side, reference_side);
        $fatal(1, "side by side: %s differs", STREAM);
    endtask

    // Items are paired in order, so a missing or extra item shows up as a
    // changed value or offset at the next pair, or as a leftover at the end.
    always @(negedge clk) begin
        if (checking) begin
            if (test_valid) begin
                test_values.push_back(test_value);
                test_cycles.push_back(cycle + 1);
            end

            if (reference_valid) begin
                reference_values.push_back(reference_value);
                reference_cycles.push_back(cycle + 1);
            end

            while (test_values.size() > 0 && reference_values.size() > 0) begin
                if (test_values[0] !== reference_values[0])
                    mismatch($sformatf("differs, declared offset %0d", offset),
                             side(test_values[0], test_cycles[0]), side(reference_values[0], reference_cycles[0]));

                if (test_cycles[0] - reference_cycles[0] != offset)
                    mismatch($sformatf("has offset %0d against the declared %0d", test_cycles[0] - reference_cycles[0], offset),
                             side(test_values[0], test_cycles[0]), side(reference_values[0], reference_cycles[0]));

                void'(test_values.pop_front());
                void'(test_cycles.pop_front());
                void'(reference_values.pop_front());
                void'(reference_cycles.pop_front());
                compared++;
            end
        end
    end

    // The simulator skips final blocks after a fatal stop, so only a run that
    // ended normally reports its leftovers here.
    final begin
        if (test_values.size() > 0)
            $display("SIDE BY SIDE MISMATCH at the end of the run: %s %s %0d is missing in the reference, under test %s, in the reference none, declared offset %0d",
                     STREAM, ITEM, compared, side(test_values[0], test_cycles[0]), offset);
        else if (reference_values.size() > 0)
            $display("SIDE BY SIDE MISMATCH at the end of the run: %s %s %0d is missing under test, under test none, in the reference %s, declared offset %0d",
                     STREAM, ITEM, compared, side(reference_values[0], reference_cycles[0]), offset);
    end

endmodule
