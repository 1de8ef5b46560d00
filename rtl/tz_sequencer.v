module tz_sequencer #(
    parameter COLUMNS = 10,
    parameter TRANSPORT_STAGES = 1
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    input  wire                   event_accept,
    output reg                    admit_ok,
    input  wire [1:0]             store_complete,
    output reg                    store_release,
    output reg                    store_release_index,
    input  wire [24:0]            layer_shift,
    output reg                    head_done,

    output reg                    tile_read_enable,
    output reg                    tile_read_store,
    output reg  [7:0]             tile_read_index,

    output reg  [3:0]             weight_read_enable,
    output reg  [31:0]            weight_read_address,

    output reg  [3:0]             act_read_enable,
    output reg  [31:0]            act_read_address,

    output wire                   weight_valid,
    output wire                   weight_first,
    output wire [1:0]             weight_bank,
    output wire                   weight_odd,
    output reg                    feed_pair,
    output wire                   feed_load,
    output wire                   feed_swap,
    output wire                   feed_advance,
    output reg                    gather_select,
    output wire                   gather_load,
    output reg                    gather_enable,
    output reg  [COLUMNS-1:0]     column_enable,

    output reg                    drain_phase,
    output reg                    lane_enable,
    output reg  [4:0]             requant_shift,
    output reg                    requant_head,
    output reg                    settings_enable,
    output reg                    write_valid,
    output reg                    write_pair,
    output reg                    write_parity,
    output reg                    write_offset,
    output reg  [7:0]             write_address_low,
    output reg  [7:0]             write_address_high,
    output reg                    head_valid,
    output reg  [1:0]             head_select
);

    localparam READ_LATENCY = 3 + TRANSPORT_STAGES;
    localparam LEAD = READ_LATENCY + 4;
    localparam OVERHEAD = 80;
    localparam START_DELAY = 128;
    localparam LATENCY = 4608;
    localparam FRAME_TIME = 48;

    // schedule length S of the specification
    localparam LENGTH1 = (16 > 2 * COLUMNS) ? 16 : 2 * COLUMNS;
    localparam LENGTH2 = (48 > 2 * COLUMNS) ? 48 : 2 * COLUMNS;
    localparam LENGTH4 = (192 > 2 * COLUMNS) ? 192 : 2 * COLUMNS;
    localparam LENGTH5 = (24 > 2 * COLUMNS) ? 24 : 2 * COLUMNS;
    localparam SCHEDULE = ((256 + COLUMNS - 1) / COLUMNS) * LENGTH1
                        + ((64 + COLUMNS - 1) / COLUMNS) * LENGTH2
                        + ((16 + COLUMNS - 1) / COLUMNS) * LENGTH2
                        + 2 * LENGTH4
                        + 3 * LENGTH5
                        + 5 * OVERHEAD;
    localparam BACKLOG_LIMIT = LATENCY - SCHEDULE - FRAME_TIME;

    // delay lines from the request cycle to the array
    localparam SELECT_DEPTH = READ_LATENCY + 1;
    localparam LOAD_DEPTH = READ_LATENCY + 2;
    localparam WINDOW_DEPTH = LEAD - 3 + COLUMNS;
    localparam DRAIN_DEPTH = LEAD + 12;

    // free-running cycle count for start times
    reg [12:0] now;
    reg [12:0] backlog;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            now <= 13'd0;
        else
            now <= now + 13'd1;
    end

    // backlog and admission. End words are at least eight cycles apart, so the
    // start cycle and the new backlog of an end word are prepared a cycle ahead.
    wire [12:0] backlog_decrement = (backlog != 13'd0) ? backlog - 13'd1 : 13'd0;
    wire [12:0] next_wait = (backlog > START_DELAY + 1) ? backlog : START_DELAY + 1;
    reg  [12:0] accept_start;
    reg  [12:0] accept_backlog;
    wire [12:0] backlog_next = event_accept ? accept_backlog : backlog_decrement;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            backlog <= 13'd0;
            admit_ok <= 1'b0;
        end else begin
            backlog <= backlog_next;
            admit_ok <= backlog_next <= BACKLOG_LIMIT;
        end
    end

    always @(posedge clk) begin
        accept_start <= now + next_wait;
        accept_backlog <= next_wait + SCHEDULE - 2;
    end

    // start times of accepted events, oldest first
    reg [12:0] pending [0:3];
    reg [1:0]  pending_read;
    reg [1:0]  pending_write;
    reg [2:0]  pending_count;

    // the start compare looks one cycle ahead, so the start itself comes from a register
    reg start_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            start_now <= 1'b0;
        else
            start_now <= (pending_count != 3'd0) && (pending[pending_read] == now + 13'd2);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_read <= 2'd0;
            pending_write <= 2'd0;
            pending_count <= 3'd0;
        end else begin
            if (event_accept)
                pending_write <= pending_write + 2'd1;
            if (start_now)
                pending_read <= pending_read + 2'd1;
            if (event_accept && !start_now)
                pending_count <= pending_count + 3'd1;
            else if (start_now && !event_accept)
                pending_count <= pending_count - 3'd1;
        end
    end

    // start times on their own clock, which runs only for an end word
    reg  [12:0] pending_next [0:3];
    wire        pending_clk;
    integer     entry;

    always @(*) begin
        for (entry = 0; entry < 4; entry = entry + 1)
            pending_next[entry] = (event_accept && pending_write == entry) ? accept_start : pending[entry];
    end

    tz_clock_gate u_pending_gate (
        .clk(clk),
        .enable(event_accept),
        .test_enable(scan_en),
        .gated_clk(pending_clk)
    );

    always @(posedge pending_clk) begin
        for (entry = 0; entry < 4; entry = entry + 1)
            pending[entry] <= pending_next[entry];
    end

`ifndef SYNTHESIS
    // The next start times hold outside event_accept, so a check on the enable
    // could never fail. They must equal free-clocked copies instead.
    reg [12:0] pending_copy [0:3];
    reg        pending_copy_loaded;
    integer    check_entry;

    initial pending_copy_loaded = 1'b0;

    always @(posedge clk) begin
        for (check_entry = 0; check_entry < 4; check_entry = check_entry + 1) begin
            if (pending_copy_loaded && rst_n && !scan_en && pending[check_entry] !== pending_copy[check_entry])
                $error("start time %0d differs from its free-clocked copy", check_entry);

            pending_copy[check_entry] <= pending_next[check_entry];
        end

        pending_copy_loaded <= rst_n && !scan_en;
    end
`endif

    function [8:0] layer_positions(input [2:0] index);
        case (index)
            3'd0: layer_positions = 9'd256;
            3'd1: layer_positions = 9'd64;
            3'd2: layer_positions = 9'd16;
            default: layer_positions = 9'd1;
        endcase
    endfunction

    // event run state, in request cycles
    reg       running;
    reg       in_tail;
    reg [2:0] layer;
    reg [1:0] group;
    reg [8:0] pass_base;
    reg [8:0] remaining;
    reg [7:0] step;
    reg       has_previous;
    reg [3:0] previous_valid;
    reg       event_store;
    reg       next_store;
    reg       starting;

    // layer table
    reg [7:0] taps;
    reg [1:0] last_group;
    reg [9:0] row_base;
    reg [7:0] pass_length;

    always @(*) begin
        case (layer)
            3'd0: begin
                taps = 8'd16;
                last_group = 2'd0;
                row_base = 10'd0;
                pass_length = LENGTH1;
            end
            3'd1: begin
                taps = 8'd48;
                last_group = 2'd0;
                row_base = 10'd16;
                pass_length = LENGTH2;
            end
            3'd2: begin
                taps = 8'd48;
                last_group = 2'd0;
                row_base = 10'd64;
                pass_length = LENGTH2;
            end
            3'd3: begin
                taps = 8'd192;
                last_group = 2'd1;
                row_base = 10'd112;
                pass_length = LENGTH4;
            end
            default: begin
                taps = 8'd24;
                last_group = 2'd2;
                row_base = 10'd496;
                pass_length = LENGTH5;
            end
        endcase
    end

    // positions of this pass
    wire       last_pass = remaining <= COLUMNS;
    wire [3:0] valid_count = last_pass ? remaining[3:0] : COLUMNS;
    wire       in_pass = running && !in_tail;
    wire       tap_valid = in_pass && (step < taps);
    wire       finishing = running && in_tail && (layer == 3'd4) && (step == OVERHEAD - 1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            in_tail <= 1'b0;
            layer <= 3'd0;
            group <= 2'd0;
            pass_base <= 9'd0;
            remaining <= 9'd0;
            step <= 8'd0;
            has_previous <= 1'b0;
            previous_valid <= 4'd0;
            event_store <= 1'b0;
            next_store <= 1'b0;
            starting <= 1'b0;
        end else begin
            starting <= start_now;
            if (start_now) begin
                running <= 1'b1;
                in_tail <= 1'b0;
                layer <= 3'd0;
                group <= 2'd0;
                pass_base <= 9'd0;
                remaining <= 9'd256;
                step <= 8'd0;
                has_previous <= 1'b0;
                event_store <= next_store;
                next_store <= ~next_store;
            end else if (in_pass) begin
                if (step == pass_length - 8'd1) begin
                    step <= 8'd0;
                    has_previous <= 1'b1;
                    previous_valid <= valid_count;
                    if (last_pass) begin
                        pass_base <= 9'd0;
                        remaining <= layer_positions(layer);
                        if (group == last_group) begin
                            group <= 2'd0;
                            in_tail <= 1'b1;
                        end else begin
                            group <= group + 2'd1;
                        end
                    end else begin
                        pass_base <= pass_base + COLUMNS;
                        remaining <= remaining - COLUMNS;
                    end
                end else begin
                    step <= step + 8'd1;
                end
            end else if (running) begin
                if (step == OVERHEAD - 1) begin
                    step <= 8'd0;
                    in_tail <= 1'b0;
                    has_previous <= 1'b0;
                    remaining <= layer_positions(layer + 3'd1);
                    if (layer == 3'd4)
                        running <= 1'b0;
                    else
                        layer <= layer + 3'd1;
                end else begin
                    step <= step + 8'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(start_now && running && !finishing));
            assert (!(event_accept && pending_count == 3'd4 && !start_now));
            assert (!(starting && !store_complete[event_store]));
        end
    end

    // tile store read, layer 1, one column per cycle
    wire       tile_now = in_pass && (layer == 3'd0) && (step < {4'd0, valid_count});
    wire [8:0] tile_index = pass_base + step;

    // weight row of this tap, word floor(3n / 2) and the next one
    reg  [9:0] group_offset;

    always @(*) begin
        case (group)
            2'd0: group_offset = 10'd0;
            2'd1: group_offset = {2'd0, taps};
            default: group_offset = {1'b0, taps, 1'b0};
        endcase
    end

    wire [9:0] weight_row = row_base + group_offset + {2'd0, step};
    wire [9:0] first_word = weight_row + (weight_row >> 1);
    wire [9:0] second_word = first_word + 10'd1;

    // activation reads, pair i reads word j of windows 2i and 2i + 1 at step 8j + i,
    // which lie in different banks
    wire [4:0] word_index = step[7:3];
    wire [2:0] pair_index = step[2:0];
    wire       read_now = tap_valid && (layer != 3'd0);
    wire       first_read = read_now && ({pair_index, 1'b0} < valid_count);
    wire       second_read = read_now && ({pair_index, 1'b1} < valid_count);
    wire [8:0] window = pass_base + {5'd0, pair_index, 1'b0};
    wire [10:0] window_word = {window, 2'b00} + {1'b0, window, 1'b0} + {6'd0, word_index};
    wire [7:0] first_address = window_word[8:1];
    wire [7:0] second_address = first_address + 8'd3;
    wire       first_parity = pass_base[0] ^ word_index[0];
    wire       read_pair = ~layer[0];

    integer bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_read_enable <= 1'b0;
            weight_read_enable <= 4'd0;
            act_read_enable <= 4'd0;
        end else begin
            tile_read_enable <= tile_now;
            for (bank = 0; bank < 4; bank = bank + 1) begin
                weight_read_enable[bank] <= tap_valid && ((first_word[1:0] == bank[1:0]) || (second_word[1:0] == bank[1:0]));
                act_read_enable[bank] <= (first_read && ({read_pair, first_parity} == bank[1:0])) || (second_read && ({read_pair, ~first_parity} == bank[1:0]));
            end
        end
    end

    always @(posedge clk) begin
        tile_read_store <= event_store;
        tile_read_index <= tile_index[7:0];
        for (bank = 0; bank < 4; bank = bank + 1) begin
            weight_read_address[8*bank +: 8] <= (first_word[1:0] == bank[1:0]) ? first_word[9:2] : second_word[9:2];
            act_read_address[8*bank +: 8] <= (first_parity == bank[0]) ? first_address : second_address;
        end
    end

    // array controls, delayed to the cycle where the read data arrives
    wire       first_now = running && (step == 8'd0);
    wire       load_now = read_now && (pair_index == 3'd0);
    wire       gather_now = in_pass && (layer == 3'd0) && (step == 8'd0);
    wire [6:0] select_now = {tap_valid, first_now, first_word[1:0], weight_row[0], load_now, first_parity};

    reg [6:0] select_line [0:SELECT_DEPTH-1];
    reg [1:0] load_line [0:LOAD_DEPTH-1];
    integer stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 0; stage < SELECT_DEPTH; stage = stage + 1)
                select_line[stage] <= 7'd0;
            for (stage = 0; stage < LOAD_DEPTH; stage = stage + 1)
                load_line[stage] <= 2'd0;
        end else begin
            select_line[0] <= select_now;
            for (stage = 1; stage < SELECT_DEPTH; stage = stage + 1)
                select_line[stage] <= select_line[stage - 1];
            load_line[0] <= {load_now, gather_now};
            for (stage = 1; stage < LOAD_DEPTH; stage = stage + 1)
                load_line[stage] <= load_line[stage - 1];
        end
    end

    assign weight_valid = select_line[SELECT_DEPTH - 1][6];
    assign weight_first = select_line[SELECT_DEPTH - 1][5];
    assign weight_bank = select_line[SELECT_DEPTH - 1][4:3];
    assign weight_odd = select_line[SELECT_DEPTH - 1][2];
    assign feed_load = select_line[SELECT_DEPTH - 1][1];
    assign feed_swap = select_line[SELECT_DEPTH - 1][0];
    assign feed_advance = load_line[LOAD_DEPTH - 1][1];
    assign gather_load = load_line[LOAD_DEPTH - 1][0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_pair <= 1'b0;
            gather_select <= 1'b0;
        end else begin
            feed_pair <= read_pair;
            gather_select <= layer == 3'd0;
        end
    end

    // gather clock, open while layer 1 runs. It is also open from a reset
    // until the first event has left layer 1, which clears the taps that a
    // reset can leave behind.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            gather_enable <= 1'b1;
        else
            gather_enable <= layer == 3'd0;
    end

    // requantize lane clock. A marker at the array input starts a drain, and
    // the last lane stage loads the zeros behind it 2 COLUMNS + 17 cycles
    // later. After a reset the lanes run until the first marker, since a
    // marker register that the reset left set can feed them.
    localparam [5:0] LANE_WINDOW = 2 * COLUMNS + 17;

    reg  [5:0] lane_count;
    reg        lane_flush;
    wire [5:0] lane_count_next = weight_first ? LANE_WINDOW : (lane_count != 6'd0) ? lane_count - 6'd1 : 6'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_count <= 6'd0;
            lane_flush <= 1'b1;
            lane_enable <= 1'b1;
        end else begin
            lane_count <= lane_count_next;
            if (weight_first)
                lane_flush <= 1'b0;
            lane_enable <= lane_flush | (lane_count_next != 6'd0);
        end
    end

    // a column's clock runs from one cycle before its first tap until row 11
    // has loaded its drain register and cleared its marker, 12 cycles into the
    // next pass. Columns without a position and the whole array between layers stop.
    wire       drain_window = step <= 8'd12;
    wire [3:0] larger_valid = (previous_valid > valid_count) ? previous_valid : valid_count;
    reg  [3:0] window_now;

    always @(*) begin
        if (in_pass && has_previous && drain_window)
            window_now = larger_valid;
        else if (in_pass)
            window_now = valid_count;
        else if (running && drain_window)
            window_now = previous_valid;
        else
            window_now = 4'd0;
    end

    reg [3:0] window_entry;
    reg [3:0] window_line [1:WINDOW_DEPTH-1];
    integer column;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_entry <= 4'd0;
            column_enable <= {COLUMNS{1'b0}};
        end else begin
            window_entry <= window_now;
            for (column = 0; column < COLUMNS; column = column + 1)
                column_enable[column] <= column < window_line[column + LEAD - 3];
        end
    end

    // the rest of the line runs only while a new count passes through it,
    // which takes WINDOW_DEPTH - 1 cycles from the entry register
    localparam [4:0] WINDOW_SPAN = WINDOW_DEPTH - 1;

    reg  [4:0] window_count;
    reg        window_enable;
    wire [4:0] window_count_next = (window_now != window_entry) ? WINDOW_SPAN : (window_count != 5'd0) ? window_count - 5'd1 : 5'd0;
    wire       window_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count <= 5'd0;
            window_enable <= 1'b0;
        end else begin
            window_count <= window_count_next;
            window_enable <= window_count_next != 5'd0;
        end
    end

    tz_clock_gate u_window_gate (
        .clk(clk),
        .enable(window_enable),
        .test_enable(scan_en),
        .gated_clk(window_clk)
    );

    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 1; stage < WINDOW_DEPTH; stage = stage + 1)
                window_line[stage] <= 4'd0;
        end else begin
            window_line[1] <= window_entry;
            for (stage = 2; stage < WINDOW_DEPTH; stage = stage + 1)
                window_line[stage] <= window_line[stage - 1];
        end
    end

`ifndef SYNTHESIS
    integer check_stage;

    always @(posedge clk) begin
        if (!window_enable && !scan_en) begin
            if (window_line[1] != window_entry)
                $error("window line stage 1 changes while its clock is stopped");
            for (check_stage = 2; check_stage < WINDOW_DEPTH; check_stage = check_stage + 1)
                if (window_line[check_stage] != window_line[check_stage - 1])
                    $error("window line stage %0d changes while its clock is stopped", check_stage);
        end
    end
`endif

    // drain of the previous pass starts with each pass and with the drain step
    wire drain_now = running && (step == 8'd0) && (in_tail || has_previous);

    reg drain_line [0:DRAIN_DEPTH-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 0; stage < DRAIN_DEPTH; stage = stage + 1)
                drain_line[stage] <= 1'b0;
        end else begin
            drain_line[0] <= drain_now;
            for (stage = 1; stage < DRAIN_DEPTH; stage = stage + 1)
                drain_line[stage] <= drain_line[stage - 1];
        end
    end

    // rows 2u and 2u + 1 reach the west edge on alternate cycles, the odd row
    // when the cycle count from a pass start is even
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drain_phase <= 1'b0;
        else if (start_now)
            drain_phase <= LEAD % 2 == 0;
        else
            drain_phase <= ~drain_phase;
    end

    // writer, one drained position every second cycle in pass order
    reg       writer_busy;
    reg [4:0] writer_count;
    reg [2:0] writer_layer;
    reg [1:0] writer_group;
    reg [8:0] writer_base;
    reg [8:0] writer_remaining;
    reg [4:0] writer_final;
    reg [1:0] writer_last_group;

    always @(*) begin
        case (writer_layer)
            3'd3: writer_last_group = 2'd1;
            3'd4: writer_last_group = 2'd2;
            default: writer_last_group = 2'd0;
        endcase
    end

    wire       writer_last_pass = writer_remaining <= COLUMNS;
    wire [3:0] writer_valid = writer_last_pass ? writer_remaining[3:0] : COLUMNS;
    wire       writer_issue = writer_busy && !writer_count[0];
    wire       writer_done = writer_busy && (writer_count == writer_final);
    wire [2:0] writer_next_layer = (writer_layer == 3'd4) ? 3'd0 : writer_layer + 3'd1;
    wire [8:0] writer_position = writer_base + {5'd0, writer_count[4:1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_busy <= 1'b0;
            writer_count <= 5'd0;
            writer_layer <= 3'd0;
            writer_group <= 2'd0;
            writer_base <= 9'd0;
            writer_remaining <= 9'd0;
            writer_final <= 5'd0;
        end else if (start_now) begin
            writer_busy <= 1'b0;
            writer_layer <= 3'd0;
            writer_group <= 2'd0;
            writer_base <= 9'd0;
            writer_remaining <= 9'd256;
        end else if (drain_line[DRAIN_DEPTH - 1]) begin
            writer_busy <= 1'b1;
            writer_count <= 5'd0;
            writer_final <= {writer_valid - 4'd1, 1'b0};
        end else if (writer_done) begin
            writer_busy <= 1'b0;
            if (writer_last_pass) begin
                writer_base <= 9'd0;
                if (writer_group == writer_last_group) begin
                    writer_group <= 2'd0;
                    writer_layer <= writer_next_layer;
                    writer_remaining <= layer_positions(writer_next_layer);
                end else begin
                    writer_group <= writer_group + 2'd1;
                    writer_remaining <= layer_positions(writer_layer);
                end
            end else begin
                writer_base <= writer_base + COLUMNS;
                writer_remaining <= writer_remaining - COLUMNS;
            end
        end else if (writer_busy) begin
            writer_count <= writer_count + 5'd1;
        end
    end

    // window and byte offset of the position in the next layer's input
    reg [5:0] target_window;
    reg [3:0] target_slot;

    always @(*) begin
        case (writer_layer)
            3'd0: begin
                target_window = {writer_position[7:5], writer_position[3:1]};
                target_slot = {2'd0, writer_position[4], writer_position[0]};
            end
            3'd1: begin
                target_window = {2'd0, writer_position[5:4], writer_position[2:1]};
                target_slot = {2'd0, writer_position[3], writer_position[0]};
            end
            3'd2: begin
                target_window = 6'd0;
                target_slot = writer_position[3:0];
            end
            default: begin
                target_window = 6'd0;
                target_slot = {2'd0, writer_group};
            end
        endcase
    end

    wire [4:0] target_word = {1'b0, target_slot} + {2'd0, target_slot[3:1]};
    wire [8:0] target_index = {1'b0, target_window, 2'b00} + {2'd0, target_window, 1'b0} + {4'd0, target_word};
    wire [8:0] target_next = target_index + 9'd1;

    reg [2:0] head_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            head_valid <= 1'b0;
            head_line <= 3'd0;
            head_done <= 1'b0;
            store_release <= 1'b0;
        end else begin
            write_valid <= writer_issue && (writer_layer != 3'd4);
            head_valid <= writer_issue && (writer_layer == 3'd4);
            head_line <= {head_line[1:0], writer_done && (writer_layer == 3'd4) && (writer_group == writer_last_group)};
            head_done <= head_line[2];
            store_release <= running && in_tail && (layer == 3'd0) && (step == OVERHEAD - 1);
        end
    end

    // eight entries so that every writer layer code selects within the table
    wire [39:0] shift_table = {15'd0, layer_shift};
    wire [4:0]  requant_shift_next = shift_table[5*writer_layer +: 5];
    wire        requant_head_next = writer_layer == 3'd4;

    // the lanes' copies of the layer settings load in the cycle after a change
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            settings_enable <= 1'b1;
        else
            settings_enable <= {requant_head_next, requant_shift_next} != {requant_head, requant_shift};
    end

    always @(posedge clk) begin
        write_pair <= writer_layer[0];
        write_parity <= target_window[0] ^ target_word[0];
        write_offset <= target_slot[0];
        write_address_low <= target_index[8:1];
        write_address_high <= target_next[8:1];
        head_select <= writer_group;
        requant_shift <= requant_shift_next;
        requant_head <= requant_head_next;
        store_release_index <= event_store;
    end

endmodule
