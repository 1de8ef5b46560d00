module tz_requant (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    input  wire [287:0]   drain_data,
    input  wire           drain_phase,
    input  wire           lane_enable,
    input  wire [4:0]     shift,
    input  wire           head_mode,
    input  wire           settings_enable,

    input  wire           write_valid,
    input  wire           write_pair,
    input  wire           write_parity,
    input  wire           write_offset,
    input  wire [7:0]     write_address_low,
    input  wire [7:0]     write_address_high,
    input  wire           head_valid,
    input  wire [1:0]     head_select,

    input  wire [3:0]     act_read_enable,
    input  wire [31:0]    act_read_address,

    output wire [3:0]     act_enable,
    output wire [3:0]     act_write,
    output wire [31:0]    act_address,
    output wire [255:0]   act_write_data,
    output wire [7:0]     act_write_halves,

    output wire           head_write,
    output wire [1:0]     head_group,
    output wire [191:0]   head_values
);

    // layer settings clock
    wire settings_clk;

    tz_clock_gate u_settings_gate (
        .clk(clk),
        .enable(settings_enable),
        .test_enable(scan_en),
        .gated_clk(settings_clk)
    );

    // remainder masks, bit s - 1 and the bits below it
    reg [31:0] half_bit;
    reg [31:0] below_half;
    reg [31:0] half_bit_next;
    reg [31:0] below_half_next;
    integer mask_bit;

    always @(*) begin
        for (mask_bit = 0; mask_bit < 32; mask_bit = mask_bit + 1) begin
            half_bit_next[mask_bit] = {27'd0, shift} == mask_bit + 1;
            below_half_next[mask_bit] = {27'd0, shift} > mask_bit + 1;
        end
    end

    always @(posedge settings_clk) begin
        half_bit <= half_bit_next;
        below_half <= below_half_next;
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!settings_enable && !scan_en && (half_bit_next != half_bit || below_half_next != below_half))
            $error("requantize masks change while their clock is stopped");
    end
`endif

    // lane results of one position, all lanes aligned
    wire [15:0] aligned [0:11];

    // rows 2u and 2u + 1 deliver on alternate cycles, so they share one rounding unit
    genvar unit;
    generate
        for (unit = 0; unit < 6; unit = unit + 1) begin : units
            // local copies of the layer settings and of the row phase keep the fanout inside the unit.
            // The phase toggles every cycle, so its copy takes the inverse of the previous value.
            reg [4:0] unit_shift;
            reg       unit_head;
            reg       unit_phase;

            always @(posedge settings_clk) begin
                unit_shift <= shift;
                unit_head <= head_mode;
            end

            always @(posedge clk) begin
                unit_phase <= ~drain_phase;
            end

            // lane clock, shared by every stage of the unit
            wire lane_clk;

            tz_clock_gate u_lane_gate (
                .clk(clk),
                .enable(lane_enable),
                .test_enable(scan_en),
                .gated_clk(lane_clk)
            );

            // coarse shift by whole bytes, and the remainder against one half
            wire [23:0] sum = unit_phase ? drain_data[48*unit + 24 +: 24] : drain_data[48*unit +: 24];
            wire signed [31:0] extended = {{8{sum[23]}}, sum};
            wire signed [31:0] coarse_value = extended >>> {unit_shift[4:3], 3'b000};

            reg signed [23:0] coarse_reg;
            reg               at_half;
            reg               above_half;
            wire              at_half_next = |(extended & half_bit);
            wire              above_half_next = |(extended & below_half);

            always @(posedge lane_clk) begin
                coarse_reg <= coarse_value[23:0];
                at_half <= at_half_next;
                above_half <= above_half_next;
            end

            // fine shift and the round-half-to-even decision
            wire signed [23:0] floor_value = coarse_reg >>> unit_shift[2:0];
            wire               round_next = at_half & (above_half | floor_value[0]);

            reg [23:0] floor_reg;
            reg        round_reg;

            always @(posedge lane_clk) begin
                floor_reg <= floor_value;
                round_reg <= round_next;
            end

            // round, then clamp to 0..127 or 0..65535. The limits are judged on the
            // floor value, so only the low 16 bits need the increment.
            wire [15:0] rounded = floor_reg[15:0] + {15'd0, round_reg};
            wire negative = floor_reg[23] & ~(&floor_reg & round_reg);
            wire over_byte = ~floor_reg[23] & ((|floor_reg[22:7]) | (&floor_reg[6:0] & round_reg));
            wire over_half = ~floor_reg[23] & ((|floor_reg[22:16]) | (&floor_reg[15:0] & round_reg));
            wire [15:0] clamped_byte = over_byte ? 16'd127 : rounded;
            wire [15:0] clamped_half = over_half ? 16'hFFFF : rounded;

            wire [15:0] result_next = negative ? 16'd0 : unit_head ? clamped_half : clamped_byte;
            reg  [15:0] result;

            always @(posedge lane_clk) begin
                result <= result_next;
            end

            // deskew, row r waits 11 - r cycles and row 2u + 1 taps the chain one stage before row 2u
            reg [15:0] delay [1:11-2*unit];
            integer stage;

            always @(posedge lane_clk) begin
                delay[1] <= result;
                for (stage = 2; stage <= 11 - 2*unit; stage = stage + 1)
                    delay[stage] <= delay[stage - 1];
            end

`ifndef SYNTHESIS
            integer check_stage;

            always @(posedge clk) begin
                if (!settings_enable && !scan_en && {head_mode, shift} != {unit_head, unit_shift})
                    $error("settings of requantize unit %0d change while their clock is stopped", unit);

                if (!lane_enable && !scan_en) begin
                    if (coarse_value[23:0] != coarse_reg || at_half_next != at_half || above_half_next != above_half)
                        $error("coarse stage of requantize unit %0d changes while its clock is stopped", unit);
                    if (floor_value != floor_reg || round_next != round_reg)
                        $error("floor stage of requantize unit %0d changes while its clock is stopped", unit);
                    if (result_next != result || delay[1] != result)
                        $error("result of requantize unit %0d changes while its clock is stopped", unit);
                    for (check_stage = 2; check_stage <= 11 - 2*unit; check_stage = check_stage + 1)
                        if (delay[check_stage] != delay[check_stage - 1])
                            $error("deskew stage %0d of requantize unit %0d changes while its clock is stopped", check_stage, unit);
                end
            end
`endif

            assign aligned[2*unit] = delay[11 - 2*unit];

            if (unit == 5) begin : direct
                assign aligned[2*unit + 1] = result;
            end else begin : tapped
                assign aligned[2*unit + 1] = delay[10 - 2*unit];
            end
        end
    endgenerate

    // position descriptor, registered next to the write logic
    reg       position_write;
    reg       position_pair;
    reg       position_parity;
    reg       position_offset;
    reg [7:0] position_address_low;
    reg [7:0] position_address_high;
    reg       position_head;
    reg [1:0] position_group;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_write <= 1'b0;
            position_head <= 1'b0;
        end else begin
            position_write <= write_valid;
            position_head <= head_valid;
        end
    end

    always @(posedge clk) begin
        position_pair <= write_pair;
        position_parity <= write_parity;
        position_offset <= write_offset;
        position_address_low <= write_address_low;
        position_address_high <= write_address_high;
        position_group <= head_select;
    end

    // twelve bytes into two masked words, word j and word j + 1
    wire [63:0] low_word = position_offset ? {aligned[3][7:0], aligned[2][7:0], aligned[1][7:0], aligned[0][7:0], 32'd0}
                                           : {aligned[7][7:0], aligned[6][7:0], aligned[5][7:0], aligned[4][7:0],
                                              aligned[3][7:0], aligned[2][7:0], aligned[1][7:0], aligned[0][7:0]};
    wire [63:0] high_word = position_offset ? {aligned[11][7:0], aligned[10][7:0], aligned[9][7:0], aligned[8][7:0],
                                               aligned[7][7:0], aligned[6][7:0], aligned[5][7:0], aligned[4][7:0]}
                                            : {32'd0, aligned[11][7:0], aligned[10][7:0], aligned[9][7:0], aligned[8][7:0]};

    // words for the even and the odd bank of the write pair
    reg [3:0]  bank_write;
    reg [63:0] even_data;
    reg [63:0] odd_data;
    reg [1:0]  even_halves;
    reg [1:0]  odd_halves;
    reg [7:0]  even_address;
    reg [7:0]  odd_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bank_write <= 4'd0;
        else
            bank_write <= {{2{position_write & position_pair}}, {2{position_write & ~position_pair}}};
    end

    // write words on their own clock, which runs only for a position write
    wire        write_clk;
    wire [63:0] even_data_next = position_parity ? high_word : low_word;
    wire [63:0] odd_data_next = position_parity ? low_word : high_word;
    wire [1:0]  even_halves_next = position_parity ? {position_offset, 1'b1} : {1'b1, ~position_offset};
    wire [1:0]  odd_halves_next = position_parity ? {1'b1, ~position_offset} : {position_offset, 1'b1};
    wire [7:0]  even_address_next = position_parity ? position_address_high : position_address_low;
    wire [7:0]  odd_address_next = position_parity ? position_address_low : position_address_high;

    tz_clock_gate u_write_gate (
        .clk(clk),
        .enable(position_write),
        .test_enable(scan_en),
        .gated_clk(write_clk)
    );

    always @(posedge write_clk) begin
        even_data <= even_data_next;
        odd_data <= odd_data_next;
        even_halves <= even_halves_next;
        odd_halves <= odd_halves_next;
        even_address <= even_address_next;
        odd_address <= odd_address_next;
    end

`ifndef SYNTHESIS
    // Only the gate holds the write words, so they must equal the words
    // presented with the last position write. The copy is taken on the free
    // clock, apart from the gate. A reset or a scan shift drops it, because
    // every gate is open in a shift.
    reg [147:0] written_words;
    reg         written;

    initial written = 1'b0;

    always @(posedge clk) begin
        if (rst_n && !scan_en && written && {even_data, odd_data, even_halves, odd_halves, even_address, odd_address} !== written_words)
            $error("write words differ from the words of the last position write");

        if (!rst_n || scan_en) begin
            written <= 1'b0;
        end else if (position_write === 1'b1) begin
            written <= 1'b1;
            written_words <= {even_data_next, odd_data_next, even_halves_next, odd_halves_next, even_address_next, odd_address_next};
        end
    end
`endif

    // bank ports, a write takes the place of a read
    assign act_enable = act_read_enable | bank_write;
    assign act_write = bank_write;
    assign act_address[7:0] = bank_write[0] ? even_address : act_read_address[7:0];
    assign act_address[15:8] = bank_write[1] ? odd_address : act_read_address[15:8];
    assign act_address[23:16] = bank_write[2] ? even_address : act_read_address[23:16];
    assign act_address[31:24] = bank_write[3] ? odd_address : act_read_address[31:24];
    assign act_write_data = {odd_data, even_data, odd_data, even_data};
    assign act_write_halves = {odd_halves, even_halves, odd_halves, even_halves};

    // a layer reads one pair and writes the other, so a read never meets a write
    integer check;

    always @(posedge clk) begin
        if (rst_n) begin
            for (check = 0; check < 4; check = check + 1)
                assert (!(act_read_enable[check] && bank_write[check]));
        end
    end

    // head results for the framer, straight from the aligned lane registers
    assign head_write = position_head;
    assign head_group = position_group;

    genvar value;
    generate
        for (value = 0; value < 12; value = value + 1) begin : head_lanes
            assign head_values[16*value +: 16] = aligned[value];
        end
    endgenerate

endmodule
