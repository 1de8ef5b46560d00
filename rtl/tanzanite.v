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

    // chains are stitched after synthesis
    assign scan_out = 16'd0;

    wire rst_sync_n;

    tz_reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .rst_sync_n(rst_sync_n)
    );

    // input and admission
    wire        admit_ok;
    wire        slot_free;
    wire        slots_empty;
    wire        event_accept;
    wire [23:0] event_id;
    wire [7:0]  event_errors;
    wire [15:0] event_hits;
    wire        words_pending;
    wire [1:0]  word_valid;
    wire [1:0]  word_ready;
    wire [3:0]  word_kind;
    wire [13:0] word_row;
    wire [13:0] word_column;
    wire [15:0] word_tot;
    wire        config_write;
    wire [1:0]  config_target;
    wire [10:0] config_address;
    wire [63:0] config_data;

    tz_input u_input (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .in_data(in_data),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .admit_ok(admit_ok),
        .slot_free(slot_free),
        .slots_empty(slots_empty),
        .event_accept(event_accept),
        .event_id(event_id),
        .event_errors(event_errors),
        .event_hits(event_hits),
        .words_pending(words_pending),
        .word_valid(word_valid),
        .word_ready(word_ready),
        .word_kind(word_kind),
        .word_row(word_row),
        .word_column(word_column),
        .word_tot(word_tot),
        .config_write(config_write),
        .config_target(config_target),
        .config_address(config_address),
        .config_data(config_data)
    );

    // configuration
    wire [24:0]  layer_shift;
    wire [7:0]   tot_cut;
    wire [15:0]  conf_threshold;
    wire [3:0]   weight_read_enable;
    wire [31:0]  weight_read_address;
    wire [3:0]   weight_enable;
    wire [3:0]   weight_write;
    wire [31:0]  weight_address;
    wire [255:0] weight_write_data;
    wire [255:0] weight_read_data;

    tz_config u_config (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .config_write(config_write),
        .config_target(config_target),
        .config_address(config_address),
        .config_data(config_data),
        .layer_shift(layer_shift),
        .tot_cut(tot_cut),
        .conf_threshold(conf_threshold),
        .weight_read_enable(weight_read_enable),
        .weight_read_address(weight_read_address),
        .weight_bank0_enable(weight_enable[0]),
        .weight_bank0_write(weight_write[0]),
        .weight_bank0_address(weight_address[7:0]),
        .weight_bank0_write_data(weight_write_data[63:0]),
        .weight_bank1_enable(weight_enable[1]),
        .weight_bank1_write(weight_write[1]),
        .weight_bank1_address(weight_address[15:8]),
        .weight_bank1_write_data(weight_write_data[127:64]),
        .weight_bank2_enable(weight_enable[2]),
        .weight_bank2_write(weight_write[2]),
        .weight_bank2_address(weight_address[23:16]),
        .weight_bank2_write_data(weight_write_data[191:128]),
        .weight_bank3_enable(weight_enable[3]),
        .weight_bank3_write(weight_write[3]),
        .weight_bank3_address(weight_address[31:24]),
        .weight_bank3_write_data(weight_write_data[255:192])
    );

    // tile compression and the tile stores
    wire [1:0]   store_free;
    wire [1:0]   store_complete;
    wire         tile_write;
    wire         tile_write_store;
    wire [7:0]   tile_write_index;
    wire [63:0]  tile_write_mask;
    wire         event_begin;
    wire         event_begin_store;
    wire         event_complete;
    wire         event_complete_store;
    wire         tile_read_enable;
    wire         tile_read_store;
    wire [7:0]   tile_read_index;
    wire [63:0]  tile_read_mask;
    wire         store_release;
    wire         store_release_index;
    wire [1:0]   tile_enable;
    wire [1:0]   tile_write_port;
    wire [15:0]  tile_address;
    wire [127:0] tile_write_data;
    wire [127:0] tile_read_data;

    tz_compressor u_compressor (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .words_pending(words_pending),
        .word_valid(word_valid),
        .word_ready(word_ready),
        .word_kind(word_kind),
        .word_row(word_row),
        .word_column(word_column),
        .word_tot(word_tot),
        .tot_cut(tot_cut),
        .store_free(store_free),
        .tile_write(tile_write),
        .tile_write_store(tile_write_store),
        .tile_write_index(tile_write_index),
        .tile_write_mask(tile_write_mask),
        .event_begin(event_begin),
        .event_begin_store(event_begin_store),
        .event_complete(event_complete),
        .event_complete_store(event_complete_store)
    );

    tz_tile_store #(
        .TRANSPORT_STAGES(TRANSPORT_STAGES)
    ) u_tile_store (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .tile_write(tile_write),
        .tile_write_store(tile_write_store),
        .tile_write_index(tile_write_index),
        .tile_write_mask(tile_write_mask),
        .event_begin(event_begin),
        .event_begin_store(event_begin_store),
        .event_complete(event_complete),
        .event_complete_store(event_complete_store),
        .tile_read_enable(tile_read_enable),
        .tile_read_store(tile_read_store),
        .tile_read_index(tile_read_index),
        .tile_read_mask(tile_read_mask),
        .store_release(store_release),
        .store_release_index(store_release_index),
        .store_free(store_free),
        .store_complete(store_complete),
        .tile_store0_enable(tile_enable[0]),
        .tile_store0_write(tile_write_port[0]),
        .tile_store0_address(tile_address[7:0]),
        .tile_store0_write_data(tile_write_data[63:0]),
        .tile_store0_read_data(tile_read_data[63:0]),
        .tile_store1_enable(tile_enable[1]),
        .tile_store1_write(tile_write_port[1]),
        .tile_store1_address(tile_address[15:8]),
        .tile_store1_write_data(tile_write_data[127:64]),
        .tile_store1_read_data(tile_read_data[127:64])
    );

    // sequencer
    wire                 head_done;
    wire [3:0]           act_read_enable;
    wire [31:0]          act_read_address;
    wire                 weight_valid;
    wire                 weight_first;
    wire [1:0]           weight_bank;
    wire                 weight_odd;
    wire                 feed_pair;
    wire                 feed_load;
    wire                 feed_swap;
    wire                 feed_advance;
    wire                 gather_select;
    wire                 gather_load;
    wire                 gather_enable;
    wire [COLUMNS-1:0]   column_enable;
    wire                 drain_phase;
    wire                 lane_enable;
    wire [4:0]           requant_shift;
    wire                 requant_head;
    wire                 settings_enable;
    wire                 write_valid;
    wire                 write_pair;
    wire                 write_parity;
    wire                 write_offset;
    wire [7:0]           write_address_low;
    wire [7:0]           write_address_high;
    wire                 head_valid;
    wire [1:0]           head_select;

    tz_sequencer #(
        .COLUMNS(COLUMNS),
        .TRANSPORT_STAGES(TRANSPORT_STAGES)
    ) u_sequencer (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .event_accept(event_accept),
        .admit_ok(admit_ok),
        .store_complete(store_complete),
        .store_release(store_release),
        .store_release_index(store_release_index),
        .layer_shift(layer_shift),
        .head_done(head_done),
        .tile_read_enable(tile_read_enable),
        .tile_read_store(tile_read_store),
        .tile_read_index(tile_read_index),
        .weight_read_enable(weight_read_enable),
        .weight_read_address(weight_read_address),
        .act_read_enable(act_read_enable),
        .act_read_address(act_read_address),
        .weight_valid(weight_valid),
        .weight_first(weight_first),
        .weight_bank(weight_bank),
        .weight_odd(weight_odd),
        .feed_pair(feed_pair),
        .feed_load(feed_load),
        .feed_swap(feed_swap),
        .feed_advance(feed_advance),
        .gather_select(gather_select),
        .gather_load(gather_load),
        .gather_enable(gather_enable),
        .column_enable(column_enable),
        .drain_phase(drain_phase),
        .lane_enable(lane_enable),
        .requant_shift(requant_shift),
        .requant_head(requant_head),
        .settings_enable(settings_enable),
        .write_valid(write_valid),
        .write_pair(write_pair),
        .write_parity(write_parity),
        .write_offset(write_offset),
        .write_address_low(write_address_low),
        .write_address_high(write_address_high),
        .head_valid(head_valid),
        .head_select(head_select)
    );

    // layer-1 activations
    wire [8*COLUMNS-1:0] gather_data;

    tz_gather #(
        .COLUMNS(COLUMNS)
    ) u_gather (
        .clk(clk),
        .scan_en(scan_en),
        .tile_read_mask(tile_read_mask),
        .gather_load(gather_load),
        .gather_enable(gather_enable),
        .gather_data(gather_data)
    );

    // systolic array
    wire [255:0] act_read_data;
    wire [287:0] drain_data;

    tz_array #(
        .COLUMNS(COLUMNS)
    ) u_array (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .column_enable(column_enable),
        .weight_read_data(weight_read_data),
        .weight_valid(weight_valid),
        .weight_first(weight_first),
        .weight_bank(weight_bank),
        .weight_odd(weight_odd),
        .act_read_data(act_read_data),
        .feed_pair(feed_pair),
        .feed_load(feed_load),
        .feed_swap(feed_swap),
        .feed_advance(feed_advance),
        .gather_select(gather_select),
        .gather_data(gather_data),
        .drain_data(drain_data)
    );

    // requantization and the activation bank ports
    wire [3:0]   act_enable;
    wire [3:0]   act_write;
    wire [31:0]  act_address;
    wire [255:0] act_write_data;
    wire [7:0]   act_write_halves;
    wire         head_write;
    wire [1:0]   head_group;
    wire [191:0] head_values;

    tz_requant u_requant (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .drain_data(drain_data),
        .drain_phase(drain_phase),
        .lane_enable(lane_enable),
        .shift(requant_shift),
        .head_mode(requant_head),
        .settings_enable(settings_enable),
        .write_valid(write_valid),
        .write_pair(write_pair),
        .write_parity(write_parity),
        .write_offset(write_offset),
        .write_address_low(write_address_low),
        .write_address_high(write_address_high),
        .head_valid(head_valid),
        .head_select(head_select),
        .act_read_enable(act_read_enable),
        .act_read_address(act_read_address),
        .act_enable(act_enable),
        .act_write(act_write),
        .act_address(act_address),
        .act_write_data(act_write_data),
        .act_write_halves(act_write_halves),
        .head_write(head_write),
        .head_group(head_group),
        .head_values(head_values)
    );

    // ring selection and the result stream
    tz_framer u_framer (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .event_accept(event_accept),
        .event_id(event_id),
        .event_errors(event_errors),
        .event_hits(event_hits),
        .head_write(head_write),
        .head_group(head_group),
        .head_values(head_values),
        .head_done(head_done),
        .conf_threshold(conf_threshold),
        .slot_free(slot_free),
        .slots_empty(slots_empty),
        .out_data(out_data),
        .out_valid(out_valid),
        .out_last(out_last),
        .out_ready(out_ready)
    );

    // memories
    tz_sram #(
        .TRANSPORT_STAGES(TRANSPORT_STAGES),
        .MASKED(0)
    ) u_tile_store0 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .enable(tile_enable[0]),
        .write(tile_write_port[0]),
        .address(tile_address[7:0]),
        .write_data(tile_write_data[63:0]),
        .write_halves(2'b11),
        .read_data(tile_read_data[63:0])
    );

    tz_sram #(
        .TRANSPORT_STAGES(TRANSPORT_STAGES),
        .MASKED(0)
    ) u_tile_store1 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .enable(tile_enable[1]),
        .write(tile_write_port[1]),
        .address(tile_address[15:8]),
        .write_data(tile_write_data[127:64]),
        .write_halves(2'b11),
        .read_data(tile_read_data[127:64])
    );

    tz_sram #(
        .TRANSPORT_STAGES(TRANSPORT_STAGES)
    ) u_act_bank0 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .enable(act_enable[0]),
        .write(act_write[0]),
        .address(act_address[7:0]),
        .write_data(act_write_data[63:0]),
        .write_halves(act_write_halves[1:0]),
        .read_data(act_read_data[63:0])
    );

    tz_sram #(
        .TRANSPORT_STAGES(TRANSPORT_STAGES)
    ) u_act_bank1 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .enable(act_enable[1]),
        .write(act_write[1]),
        .address(act_address[15:8]),
        .write_data(act_write_data[127:64]),
        .write_halves(act_write_halves[3:2]),
        .read_data(act_read_data[127:64])
    );

    tz_sram #(
        .TRANSPORT_STAGES(TRANSPORT_STAGES)
    ) u_act_bank2 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .enable(act_enable[2]),
        .write(act_write[2]),
        .address(act_address[23:16]),
        .write_data(act_write_data[191:128]),
        .write_halves(act_write_halves[5:4]),
        .read_data(act_read_data[191:128])
    );

    tz_sram #(
        .TRANSPORT_STAGES(TRANSPORT_STAGES)
    ) u_act_bank3 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .enable(act_enable[3]),
        .write(act_write[3]),
        .address(act_address[31:24]),
        .write_data(act_write_data[255:192]),
        .write_halves(act_write_halves[7:6]),
        .read_data(act_read_data[255:192])
    );

    tz_sram #(
        .TRANSPORT_STAGES(TRANSPORT_STAGES),
        .MASKED(0)
    ) u_weight_bank0 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .enable(weight_enable[0]),
        .write(weight_write[0]),
        .address(weight_address[7:0]),
        .write_data(weight_write_data[63:0]),
        .write_halves(2'b11),
        .read_data(weight_read_data[63:0])
    );

    tz_sram #(
        .TRANSPORT_STAGES(TRANSPORT_STAGES),
        .MASKED(0)
    ) u_weight_bank1 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .enable(weight_enable[1]),
        .write(weight_write[1]),
        .address(weight_address[15:8]),
        .write_data(weight_write_data[127:64]),
        .write_halves(2'b11),
        .read_data(weight_read_data[127:64])
    );

    tz_sram #(
        .TRANSPORT_STAGES(TRANSPORT_STAGES),
        .MASKED(0)
    ) u_weight_bank2 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .enable(weight_enable[2]),
        .write(weight_write[2]),
        .address(weight_address[23:16]),
        .write_data(weight_write_data[191:128]),
        .write_halves(2'b11),
        .read_data(weight_read_data[191:128])
    );

    tz_sram #(
        .TRANSPORT_STAGES(TRANSPORT_STAGES),
        .MASKED(0)
    ) u_weight_bank3 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .scan_en(scan_en),
        .enable(weight_enable[3]),
        .write(weight_write[3]),
        .address(weight_address[31:24]),
        .write_data(weight_write_data[255:192]),
        .write_halves(2'b11),
        .read_data(weight_read_data[255:192])
    );

endmodule
