module tz_sram #(
    parameter TRANSPORT_STAGES = 1,
    parameter MASKED = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    input  wire [1:0]  write_halves,
    output wire [63:0] read_data
);

    // Access flags at the macro, on the free clock so that they load the 0 that
    // ends an access. The reset clears them at once: a reset that cuts a request
    // can leave the address and data registers holding any value, and the
    // macro must not take them at its next edge.
    wire write_access = enable & write;
    reg  memory_enable;
    reg  write_enable;
    reg  read_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            write_enable <= 1'b0;
            read_enable <= 1'b0;
        end else begin
            memory_enable <= enable;
            write_enable <= write_access;
            read_enable <= enable & ~write;
        end
    end

    // address and data, held between accesses by their gates alone
    wire        access_clk;
    wire        write_clk;
    reg  [7:0]  address_reg;
    reg  [63:0] write_data_reg;
    wire [63:0] mask_pins;

    tz_clock_gate u_access_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(access_clk)
    );

    tz_clock_gate u_write_gate (
        .clk(clk),
        .enable(write_access),
        .test_enable(scan_en),
        .gated_clk(write_clk)
    );

    always @(posedge access_clk) begin
        address_reg <= address;
    end

    always @(posedge write_clk) begin
        write_data_reg <= write_data;
    end

    // one write enable for each half word, and tied mask pins for a memory
    // that only takes whole words
    generate
        if (MASKED) begin : mask
            reg [1:0] write_halves_reg;

            always @(posedge write_clk) begin
                write_halves_reg <= write_halves;
            end

            assign mask_pins = {{32{write_halves_reg[1]}}, {32{write_halves_reg[0]}}};
        end else begin : whole_words
            assign mask_pins = {64{1'b1}};
        end
    endgenerate

    // macro, bist port tied off
    wire [63:0] macro_data;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(memory_enable),
        .A_WEN(write_enable),
        .A_REN(read_enable),
        .A_ADDR(address_reg),
        .A_DIN(write_data_reg),
        .A_DLY(1'b1),
        .A_DOUT(macro_data),
        .A_BM(mask_pins),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    // output register, loaded in the cycle after the macro reads
    reg         output_load;
    wire        output_clk;
    reg  [63:0] output_reg;

    always @(posedge clk) begin
        output_load <= read_enable;
    end

    tz_clock_gate u_output_gate (
        .clk(clk),
        .enable(output_load),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk) begin
        output_reg <= macro_data;
    end

    // transport registers toward the reader, each one cycle behind the stage before it
    wire [63:0] stage_data [0:TRANSPORT_STAGES];
    wire        stage_load [0:TRANSPORT_STAGES];

    assign stage_data[0] = output_reg;
    assign stage_load[0] = output_load;

    genvar stage;
    generate
        for (stage = 1; stage <= TRANSPORT_STAGES; stage = stage + 1) begin : transport
            reg         load;
            wire        gated_clk;
            reg  [63:0] data;

            always @(posedge clk) begin
                load <= stage_load[stage - 1];
            end

            tz_clock_gate u_gate (
                .clk(clk),
                .enable(load),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= stage_data[stage - 1];
            end

            // the stage holds its source's value from its first load on
`ifndef SYNTHESIS
            reg loaded;

            initial loaded = 1'b0;

            always @(posedge clk) begin
                if (load)
                    loaded <= 1'b1;

                if (loaded && !load && !scan_en && stage_data[stage - 1] !== data)
                    $error("tz_sram: transport stage %0d changes with its gate shut", stage);
            end
`endif

            assign stage_data[stage] = data;
            assign stage_load[stage] = load;
        end
    endgenerate

    assign read_data = stage_data[TRANSPORT_STAGES];

`ifndef SYNTHESIS
    // Address, data and mask must hold what the ports presented with the last
    // request, and tied mask pins are not compared. The copies are taken from
    // the ports on the free clock, so they do not share the gates. A reset or a
    // scan shift drops them, because every gate is open in a shift. The macro
    // keeps its read data until the next read, so the output register matches
    // it from its first load on.
    reg         output_loaded;
    reg         requested;
    reg         written;
    reg [7:0]   requested_address;
    reg [63:0]  requested_data;
    reg [63:0]  requested_mask;

    initial begin
        output_loaded = 1'b0;
        requested = 1'b0;
        written = 1'b0;
    end

    always @(posedge clk) begin
        if (output_load)
            output_loaded <= 1'b1;

        if (rst_n && !scan_en && requested && address_reg !== requested_address)
            $error("tz_sram: address_reg differs from the address of the last request");

        if (rst_n && !scan_en && written && (write_data_reg !== requested_data || MASKED && mask_pins !== requested_mask))
            $error("tz_sram: write data or mask differs from the last write request");

        if (output_loaded && !output_load && !scan_en && macro_data !== output_reg)
            $error("tz_sram: output_reg changes with its gate shut");

        if (!rst_n || scan_en) begin
            requested <= 1'b0;
            written <= 1'b0;
        end else begin
            if (enable === 1'b1) begin
                requested <= 1'b1;
                requested_address <= address;
            end

            if (enable === 1'b1 && write === 1'b1) begin
                written <= 1'b1;
                requested_data <= write_data;
                requested_mask <= {{32{write_halves[1]}}, {32{write_halves[0]}}};
            end
        end
    end
`endif

endmodule
