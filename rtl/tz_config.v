module tz_config (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // payload beats from the input
    input  wire        config_write,
    input  wire [1:0]  config_target,
    input  wire [10:0] config_address,
    input  wire [63:0] config_data,

    // registers
    output reg  [24:0] layer_shift,
    output reg  [7:0]  tot_cut,
    output reg  [15:0] conf_threshold,

    // sequencer reads
    input  wire [3:0]  weight_read_enable,
    input  wire [31:0] weight_read_address,

    // u_weight_bank0 to u_weight_bank3
    output wire        weight_bank0_enable,
    output wire        weight_bank0_write,
    output wire [7:0]  weight_bank0_address,
    output wire [63:0] weight_bank0_write_data,
    output wire        weight_bank1_enable,
    output wire        weight_bank1_write,
    output wire [7:0]  weight_bank1_address,
    output wire [63:0] weight_bank1_write_data,
    output wire        weight_bank2_enable,
    output wire        weight_bank2_write,
    output wire [7:0]  weight_bank2_address,
    output wire [63:0] weight_bank2_write_data,
    output wire        weight_bank3_enable,
    output wire        weight_bank3_write,
    output wire [7:0]  weight_bank3_address,
    output wire [63:0] weight_bank3_write_data
);

    localparam TARGET_WEIGHTS = 2'd0;
    localparam TARGET_DESCRIPTORS = 2'd1;
    localparam TARGET_CONTROL = 2'd2;

    // entry decode
    wire to_weights = config_write & (config_target == TARGET_WEIGHTS) & ~config_address[10];
    wire to_descriptors = config_write & (config_target == TARGET_DESCRIPTORS) & (config_address < 11'd5);
    wire to_control = config_write & (config_target == TARGET_CONTROL);

    // every register below changes only with a payload beat
    wire config_clk;

    tz_clock_gate u_config_gate (
        .clk(clk),
        .enable(config_write),
        .test_enable(scan_en),
        .gated_clk(config_clk)
    );

    // descriptor table and control registers
    reg [24:0] layer_shift_next;
    reg [7:0]  tot_cut_next;
    reg [15:0] conf_threshold_next;
    integer    layer;

    always @(*) begin
        layer_shift_next = layer_shift;
        tot_cut_next = tot_cut;
        conf_threshold_next = conf_threshold;

        for (layer = 0; layer < 5; layer = layer + 1) begin
            if (to_descriptors & (config_address[2:0] == layer)) begin
                layer_shift_next[5 * layer +: 5] = config_data[4:0];
            end
        end

        if (to_control & (config_address == 11'd0)) begin
            tot_cut_next = config_data[7:0];
        end

        if (to_control & (config_address == 11'd1)) begin
            conf_threshold_next = config_data[15:0];
        end
    end

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            layer_shift <= 25'd0;
            tot_cut <= 8'd0;
            conf_threshold <= 16'd256;
        end else begin
            layer_shift <= layer_shift_next;
            tot_cut <= tot_cut_next;
            conf_threshold <= conf_threshold_next;
        end
    end

    // weight word w goes to bank w mod 4 at address w / 4
    reg         weight_write;
    reg  [1:0]  weight_write_bank;
    reg  [7:0]  weight_write_address;
    reg  [63:0] weight_write_data;
    wire [1:0]  weight_write_bank_next = to_weights ? config_address[1:0] : weight_write_bank;
    wire [7:0]  weight_write_address_next = to_weights ? config_address[9:2] : weight_write_address;
    wire [63:0] weight_write_data_next = to_weights ? config_data : weight_write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_write <= 1'b0;
        end else begin
            weight_write <= to_weights;
        end
    end

    always @(posedge config_clk) begin
        weight_write_bank <= weight_write_bank_next;
        weight_write_address <= weight_write_address_next;
        weight_write_data <= weight_write_data_next;
    end

    // writes come only while no event is in flight, so they never meet a read
    wire [3:0] bank_write = {4{weight_write}} & (4'd1 << weight_write_bank);

    assign weight_bank0_enable = bank_write[0] | weight_read_enable[0];
    assign weight_bank0_write = bank_write[0];
    assign weight_bank0_address = bank_write[0] ? weight_write_address : weight_read_address[7:0];
    assign weight_bank0_write_data = weight_write_data;

    assign weight_bank1_enable = bank_write[1] | weight_read_enable[1];
    assign weight_bank1_write = bank_write[1];
    assign weight_bank1_address = bank_write[1] ? weight_write_address : weight_read_address[15:8];
    assign weight_bank1_write_data = weight_write_data;

    assign weight_bank2_enable = bank_write[2] | weight_read_enable[2];
    assign weight_bank2_write = bank_write[2];
    assign weight_bank2_address = bank_write[2] ? weight_write_address : weight_read_address[23:16];
    assign weight_bank2_write_data = weight_write_data;

    assign weight_bank3_enable = bank_write[3] | weight_read_enable[3];
    assign weight_bank3_write = bank_write[3];
    assign weight_bank3_address = bank_write[3] ? weight_write_address : weight_read_address[31:24];
    assign weight_bank3_write_data = weight_write_data;

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(|(bank_write & weight_read_enable)));
        end
    end

`ifndef SYNTHESIS
    // The next values of both groups hold outside config_write, so a check on
    // the enable could never fail. Free-clocked copies load the next values instead,
    // and each gated group must equal its copy.
    reg [48:0] register_copy;
    reg [73:0] weight_write_copy;
    reg        copies_loaded;

    initial copies_loaded = 1'b0;

    always @(posedge clk) begin
        if (copies_loaded && rst_n && !scan_en && {layer_shift, tot_cut, conf_threshold} !== register_copy)
            $error("tz_config: descriptor or control registers differ from their free-clocked copy");

        if (copies_loaded && rst_n && !scan_en && {weight_write_bank, weight_write_address, weight_write_data} !== weight_write_copy)
            $error("tz_config: weight write registers differ from their free-clocked copy");

        register_copy <= {layer_shift_next, tot_cut_next, conf_threshold_next};
        weight_write_copy <= {weight_write_bank_next, weight_write_address_next, weight_write_data_next};
        copies_loaded <= rst_n && !scan_en;
    end
`endif

endmodule
