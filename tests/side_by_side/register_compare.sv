module register_compare #(
    parameter string UNIT = "",
    parameter int    INDEX = -1,
    parameter string REGISTER = "",
    parameter int    WIDTH = 1
) (
    input  wire             clk,
    input  wire             checking,
    input  longint          cycle,

    // the release register loads at the next rising edge
    input  wire             load,

    input  wire [WIDTH-1:0] test_value,
    input  wire [WIDTH-1:0] release_value,

    output longint          compared,
    output longint          loads
);

    bit loading = 1'b0;
    bit loaded = 1'b0;

    initial begin
        compared = 0;
        loads = 0;
    end

    function automatic string name();
        return INDEX < 0 ? $sformatf("%s %s", UNIT, REGISTER) : $sformatf("%s[%0d] %s", UNIT, INDEX, REGISTER);
    endfunction

    // Registers without a reset hold unrelated values in the two designs until
    // they first load, so the comparison starts after the release's first load
    // and then holds through every later reset. The load is sampled at the
    // falling edge, like the values, so it is what the next rising edge takes.
    always @(negedge clk) begin
        if (loaded) begin
            if (test_value !== release_value) begin
                $display("RELEASE REGISTER MISMATCH at cycle %0d (%0.1f ns): %s is %h under test, %h in the release",
                         cycle + 1, $realtime, name(), test_value, release_value);
                $fatal(1, "release registers: %s differs", name());
            end
            compared++;
        end

        if (checking && load === 1'b1) begin
            loading <= 1'b1;
            loads++;
        end
    end

    always @(posedge clk) begin
        if (loading)
            loaded <= 1'b1;
    end

endmodule
