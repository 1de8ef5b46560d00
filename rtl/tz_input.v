module tz_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // west stream
    input  wire [63:0] in_data,
    input  wire        in_valid,
    output reg         in_ready,

    // admission
    input  wire        admit_ok,
    input  wire        slot_free,
    input  wire        slots_empty,

    // accepted events
    output reg         event_accept,
    output reg  [23:0] event_id,
    output wire [7:0]  event_errors,
    output wire [15:0] event_hits,

    // words to the compressor, lane 0 ahead of lane 1
    output wire        words_pending,
    output wire [1:0]  word_valid,
    input  wire [1:0]  word_ready,
    output wire [3:0]  word_kind,
    output wire [13:0] word_row,
    output wire [13:0] word_column,
    output wire [15:0] word_tot,

    // configuration payload
    output reg         config_write,
    output reg  [1:0]  config_target,
    output reg  [10:0] config_address,
    output reg  [63:0] config_data
);

    localparam TYPE_FILL = 3'd0;
    localparam TYPE_HIT = 3'd1;
    localparam TYPE_START = 3'd2;
    localparam TYPE_END = 3'd3;
    localparam TYPE_CONFIG = 3'd4;

    // protocol state, updated at the accepting edge
    reg        in_event;
    reg [10:0] payload_remaining;
    reg        payload_active;
    reg        payload_kept;
    reg [6:0]  last_row;
    reg [7:0]  error_count;
    reg [15:0] hit_count;
    reg [2:0]  holdoff;
    reg [23:0] current_id;

    // input buffer
    reg        entry0_full;
    reg        entry0_header;
    reg        entry0_payload;
    reg [1:0]  entry0_lanes;
    reg [63:0] entry0_data;
    reg        entry1_full;
    reg        entry1_header;
    reg        entry1_payload;
    reg [1:0]  entry1_lanes;
    reg [63:0] entry1_data;

    // configuration packet in progress
    reg [1:0]  header_target;
    reg [10:0] payload_address;

    wire accept = in_valid & in_ready;

    // word 0 of the beat
    wire [2:0] type0 = in_data[31:29];
    wire [6:0] row0 = in_data[22:16];
    wire       decode0 = ~payload_active;
    wire       is_fill0 = type0 == TYPE_FILL;
    wire       is_hit0 = type0 == TYPE_HIT;
    wire       is_start0 = type0 == TYPE_START;
    wire       is_end0 = type0 == TYPE_END;
    wire       is_config0 = type0 == TYPE_CONFIG;
    wire       bad_target0 = in_data[27:26] == 2'd3;
    wire       hit_inside0 = decode0 & is_hit0 & in_event;
    wire       opens0 = decode0 & is_start0 & ~in_event;
    wire       closes0 = decode0 & is_end0 & in_event;
    wire       header0 = decode0 & is_config0;
    wire       header_kept0 = header0 & ~in_event & ~bad_target0;

    // state between the two words
    wire       in_event_middle = opens0 | in_event & ~closes0;

    // word 1, ignored after a header in word 0
    wire [2:0] type1 = in_data[63:61];
    wire [6:0] row1 = in_data[54:48];
    wire       decode1 = decode0 & ~is_config0;
    wire       is_fill1 = type1 == TYPE_FILL;
    wire       is_hit1 = type1 == TYPE_HIT;
    wire       is_start1 = type1 == TYPE_START;
    wire       is_end1 = type1 == TYPE_END;
    wire       is_config1 = type1 == TYPE_CONFIG;
    wire       bad_target1 = in_data[59:58] == 2'd3;
    wire       hit_inside1 = decode1 & is_hit1 & in_event_middle;
    wire       opens1 = decode1 & is_start1 & ~in_event_middle;
    wire       closes1 = decode1 & is_end1 & in_event_middle;
    wire       header1 = decode1 & is_config1;
    wire       header_kept1 = header1 & ~in_event_middle & ~bad_target1;

    // row order, three compares side by side
    wire       row0_late = row0 < last_row;
    wire       row1_late = row1 < last_row;
    wire       row1_below_row0 = row1 < row0;

    // after a hit in word 0, word 1 is late if it is below row0 or below last_row, which is exact
    // whether or not row0 was kept and keeps the row0 compare off the word 1 decision
    wire       row_hit0 = hit_inside0 & ~row0_late;
    wire       late1 = hit_inside0 & row1_below_row0 | ~opens0 & row1_late;
    wire       row_hit1 = hit_inside1 & ~late1;

    // words kept and dropped
    wire       good0 = row_hit0 | opens0 | closes0 | header_kept0;
    wire       good1 = row_hit1 | opens1 | closes1 | header_kept1;
    wire       error0 = decode0 & ~is_fill0 & ~good0;
    wire       error1 = decode1 & ~is_fill1 & ~good1;

    // last_row clears at a start word unless a hit follows it in the same beat
    wire       row_clear = opens1 | opens0 & ~hit_inside1;

    wire       end_accept = accept & (closes0 | closes1);
    wire       beat_header = header_kept0 | header_kept1;

    // a beat of dropped words still takes a buffer entry for one cycle, which keeps in_ready shallow
    wire       enqueue = accept & (~payload_active | payload_kept);

    // saturating error sums, prepared from the count alone
    wire [7:0] count_plus1 = (error_count == 8'hff) ? 8'hff : error_count + 8'd1;
    wire [7:0] count_plus2 = (error_count >= 8'hfe) ? 8'hff : error_count + 8'd2;

    // saturating hit sums
    wire [15:0] hits_plus1 = (hit_count == 16'hffff) ? 16'hffff : hit_count + 16'd1;
    wire [15:0] hits_plus2 = (hit_count >= 16'hfffe) ? 16'hffff : hit_count + 16'd2;

    // beat classification into the protocol state
    reg        in_event_next;
    reg [10:0] payload_remaining_next;
    reg        payload_active_next;
    reg        payload_kept_next;
    reg [6:0]  last_row_next;
    reg [23:0] current_id_next;
    reg [23:0] event_id_next;

    always @(*) begin
        in_event_next = in_event;
        payload_remaining_next = payload_remaining;
        payload_active_next = payload_active;
        payload_kept_next = payload_kept;
        last_row_next = last_row;
        current_id_next = current_id;
        event_id_next = event_id;

        if (accept) begin
            in_event_next = decode1 ? opens1 | in_event_middle & ~closes1 : in_event_middle;

            if (payload_active) begin
                payload_remaining_next = payload_remaining - 11'd1;
                payload_active_next = payload_remaining != 11'd1;
            end else if (header0) begin
                payload_remaining_next = in_data[10:0];
                payload_active_next = in_data[10:0] != 11'd0;
                payload_kept_next = header_kept0;
            end else if (header1) begin
                payload_remaining_next = in_data[42:32];
                payload_active_next = in_data[42:32] != 11'd0;
                payload_kept_next = header_kept1;
            end

            if (row_clear) begin
                last_row_next = 7'd0;
            end else if (row_hit1) begin
                last_row_next = row1;
            end else if (row_hit0) begin
                last_row_next = row0;
            end

            // event identifier of the open event
            if (opens1) begin
                current_id_next = in_data[55:32];
            end else if (opens0) begin
                current_id_next = in_data[23:0];
            end

            // read only with event_accept, which follows an accepted end word
            event_id_next = (opens0 & closes1) ? in_data[23:0] : current_id;
        end
    end

    // a beat is only accepted with in_ready high, so the beat state holds while it is low
    wire beat_clk;

    tz_clock_gate u_beat_gate (
        .clk(clk),
        .enable(in_ready),
        .test_enable(scan_en),
        .gated_clk(beat_clk)
    );

    always @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_event <= 1'b0;
            payload_remaining <= 11'd0;
            payload_active <= 1'b0;
            payload_kept <= 1'b0;
            last_row <= 7'd0;
        end else begin
            in_event <= in_event_next;
            payload_remaining <= payload_remaining_next;
            payload_active <= payload_active_next;
            payload_kept <= payload_kept_next;
            last_row <= last_row_next;
        end
    end

    always @(posedge beat_clk) begin
        current_id <= current_id_next;
        event_id <= event_id_next;
    end

    // errors of the accepted beat, counted one cycle later to keep the adder off the input path
    reg beat_error0;
    reg beat_error1;
    reg beat_closes0;
    reg beat_closes1;
    reg beat_hit0;
    reg beat_hit1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_error0 <= 1'b0;
            beat_error1 <= 1'b0;
            beat_closes0 <= 1'b0;
            beat_closes1 <= 1'b0;
            beat_hit0 <= 1'b0;
            beat_hit1 <= 1'b0;
            event_accept <= 1'b0;
        end else begin
            beat_error0 <= accept & error0;
            beat_error1 <= accept & error1;
            beat_closes0 <= accept & closes0;
            beat_closes1 <= accept & closes1;
            beat_hit0 <= accept & row_hit0;
            beat_hit1 <= accept & row_hit1;
            event_accept <= end_accept;
        end
    end

    // errors up to an end word go with it, later ones start the next count
    reg [7:0] error_count_next;

    always @(*) begin
        error_count_next = error_count;

        if (beat_closes0) begin
            error_count_next = {7'd0, beat_error1};
        end else if (beat_closes1) begin
            error_count_next = 8'd0;
        end else if (beat_error0 & beat_error1) begin
            error_count_next = count_plus2;
        end else if (beat_error0 | beat_error1) begin
            error_count_next = count_plus1;
        end
    end

    assign event_errors = (beat_closes1 & beat_error0) ? count_plus1 : error_count;

    // accepted hits of the open event; a hit after an end word is an error, so the count restarts at zero
    reg [15:0] hit_count_next;

    always @(*) begin
        hit_count_next = hit_count;

        if (beat_closes0 | beat_closes1) begin
            hit_count_next = 16'd0;
        end else if (beat_hit0 & beat_hit1) begin
            hit_count_next = hits_plus2;
        end else if (beat_hit0 | beat_hit1) begin
            hit_count_next = hits_plus1;
        end
    end

    assign event_hits = (beat_closes1 & beat_hit0) ? hits_plus1 : hit_count;

    // counts on one gate
    wire count_change = beat_closes0 | beat_closes1 | beat_error0 | beat_error1 | beat_hit0 | beat_hit1;
    wire count_clk;

    tz_clock_gate u_count_gate (
        .clk(clk),
        .enable(count_change),
        .test_enable(scan_en),
        .gated_clk(count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_count <= 8'd0;
            hit_count <= 16'd0;
        end else begin
            error_count <= error_count_next;
            hit_count <= hit_count_next;
        end
    end

    // head of the buffer
    wire [2:0] head_type0 = entry0_data[31:29];
    wire [2:0] head_type1 = entry0_data[63:61];
    wire       head_words = entry0_full & ~entry0_payload;
    wire       header_lane0 = head_words & entry0_lanes[0] & (head_type0 == TYPE_CONFIG);
    wire       header_lane1 = head_words & entry0_lanes[1] & (head_type1 == TYPE_CONFIG);

    // the word after a payload beat waits one cycle, so that a new tot_cut applies to it
    wire       words_open = head_words & ~config_write;

    assign words_pending = head_words;
    assign word_valid[0] = words_open & entry0_lanes[0] & (head_type0 != TYPE_CONFIG);
    assign word_valid[1] = words_open & entry0_lanes[1] & (head_type1 != TYPE_CONFIG);
    assign word_kind[1:0] = head_type0[1:0] - 2'd1;
    assign word_kind[3:2] = head_type1[1:0] - 2'd1;
    assign word_row[6:0] = entry0_data[22:16];
    assign word_row[13:7] = entry0_data[54:48];
    assign word_column[6:0] = entry0_data[14:8];
    assign word_column[13:7] = entry0_data[46:40];
    assign word_tot[7:0] = entry0_data[7:0];
    assign word_tot[15:8] = entry0_data[39:32];

    // a header proceeds once every earlier event has sent its frame
    wire       pipeline_empty = slots_empty & (holdoff == 3'd0);
    wire       lane0_taken = word_valid[0] & word_ready[0];
    wire       lane0_header_go = header_lane0 & pipeline_empty;
    wire       lane0_done = ~entry0_lanes[0] | lane0_taken | lane0_header_go;
    wire       lane1_taken = word_valid[1] & word_ready[1];
    wire       lane1_header_go = header_lane1 & pipeline_empty & lane0_done;
    wire       lane1_done = ~entry0_lanes[1] | lane1_taken | lane1_header_go;
    wire       payload_pop = entry0_full & entry0_payload;
    wire       pop = payload_pop | head_words & lane0_done & lane1_done;
    wire       header_go = lane0_header_go | lane1_header_go;

    // buffer moves
    wire       load0_from_input = enqueue & (~entry0_full | pop & ~entry1_full);
    wire       load0_from_entry1 = pop & entry1_full;
    wire       load1_from_input = enqueue & entry0_full & (entry1_full | ~pop);
    wire       entry0_full_next = load0_from_input | load0_from_entry1 | entry0_full & ~pop;
    wire       entry1_full_next = load1_from_input | entry1_full & ~pop;
    wire       entry0_header_next = load0_from_entry1 ? entry1_header : load0_from_input ? beat_header : entry0_header & ~header_go;
    wire       entry1_header_next = load1_from_input ? beat_header : entry1_header & ~pop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry0_full <= 1'b0;
            entry0_header <= 1'b0;
            entry0_payload <= 1'b0;
            entry0_lanes <= 2'b00;
            entry1_full <= 1'b0;
            entry1_header <= 1'b0;
            entry1_payload <= 1'b0;
            entry1_lanes <= 2'b00;
        end else begin
            entry0_full <= entry0_full_next;
            entry1_full <= entry1_full_next;
            entry0_header <= entry0_header_next;
            entry1_header <= entry1_header_next;

            if (load0_from_entry1) begin
                entry0_payload <= entry1_payload;
                entry0_lanes <= entry1_lanes;
            end else if (load0_from_input) begin
                entry0_payload <= payload_active;
                entry0_lanes <= {good1, good0};
            end else if (lane0_done) begin
                entry0_lanes[0] <= 1'b0;
            end

            if (load1_from_input) begin
                entry1_payload <= payload_active;
                entry1_lanes <= {good1, good0};
            end
        end
    end

    // an empty entry takes in_data while in_ready is high, whether or not a beat is transferred, which keeps
    // in_valid off these enables. in_ready is never high while entry 1 is full.
    wire        entry0_change = in_ready | entry1_full;
    wire        entry0_clk;
    wire        entry1_clk;
    wire [63:0] entry0_data_next = load0_from_entry1 ? entry1_data : (in_ready & (~entry0_full | pop)) ? in_data : entry0_data;
    wire [63:0] entry1_data_next = (in_ready & (~entry1_full | pop)) ? in_data : entry1_data;

    tz_clock_gate u_entry0_gate (
        .clk(clk),
        .enable(entry0_change),
        .test_enable(scan_en),
        .gated_clk(entry0_clk)
    );

    tz_clock_gate u_entry1_gate (
        .clk(clk),
        .enable(in_ready),
        .test_enable(scan_en),
        .gated_clk(entry1_clk)
    );

    always @(posedge entry0_clk) begin
        entry0_data <= entry0_data_next;
    end

    always @(posedge entry1_clk) begin
        entry1_data <= entry1_data_next;
    end

    // in_ready and the pause after an end word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holdoff <= 3'd0;
            in_ready <= 1'b0;
        end else begin
            // 6 more edges with in_ready low, so the next end word comes 8 edges later at the earliest
            if (end_accept) begin
                holdoff <= 3'd6;
            end else if (holdoff != 3'd0) begin
                holdoff <= holdoff - 3'd1;
            end

            // nothing is taken behind a waiting header, since an end word there would hold a frame slot
            // that the header waits for, with its start word stuck behind the header
            in_ready <= ~end_accept & (holdoff == 3'd0) & ~entry1_full_next & ~entry0_header_next & ~entry1_header_next & slot_free & admit_ok;
        end
    end

    // configuration writes, one payload beat per cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_write <= 1'b0;
        end else begin
            config_write <= payload_pop;
        end
    end

    // addresses past 1,023 stop there, so a long packet never wraps onto entry 0
    reg [1:0]  header_target_next;
    reg [10:0] payload_address_next;

    always @(*) begin
        header_target_next = header_target;
        payload_address_next = payload_address;

        if (lane0_header_go) begin
            header_target_next = entry0_data[27:26];
            payload_address_next = {1'b0, entry0_data[25:16]};
        end else if (lane1_header_go) begin
            header_target_next = entry0_data[59:58];
            payload_address_next = {1'b0, entry0_data[57:48]};
        end else if (payload_pop & ~payload_address[10]) begin
            payload_address_next = payload_address + 11'd1;
        end
    end

    // a header and a payload beat both stand in entry 0
    wire header_clk;

    tz_clock_gate u_header_gate (
        .clk(clk),
        .enable(entry0_full),
        .test_enable(scan_en),
        .gated_clk(header_clk)
    );

    always @(posedge header_clk) begin
        header_target <= header_target_next;
        payload_address <= payload_address_next;
    end

    // payload beat to the configuration registers
    wire        payload_clk;
    wire [1:0]  config_target_next = payload_pop ? header_target : config_target;
    wire [10:0] config_address_next = payload_pop ? payload_address : config_address;
    wire [63:0] config_data_next = payload_pop ? entry0_data : config_data;

    tz_clock_gate u_payload_gate (
        .clk(clk),
        .enable(payload_pop),
        .test_enable(scan_en),
        .gated_clk(payload_clk)
    );

    always @(posedge payload_clk) begin
        config_target <= config_target_next;
        config_address <= config_address_next;
        config_data <= config_data_next;
    end

    // buffer invariants
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(enqueue & entry1_full & ~pop));
            assert (!(lane1_taken & ~lane0_done));
        end
    end

`ifndef SYNTHESIS
    // Each next value here holds outside its gate's enable, so a check on the
    // enable could never fail. Free-clocked copies load the next values instead,
    // and each gated group must equal its copy.
    reg [68:0] beat_copy;
    reg [23:0] count_copy;
    reg [63:0] entry0_copy;
    reg [63:0] entry1_copy;
    reg [12:0] header_copy;
    reg [76:0] payload_copy;
    reg        copies_loaded;

    initial copies_loaded = 1'b0;

    always @(posedge clk) begin
        if (copies_loaded && rst_n && !scan_en && {in_event, payload_remaining, payload_active, payload_kept, last_row, current_id, event_id} !== beat_copy)
            $error("tz_input: beat state differs from its free-clocked copy");

        if (copies_loaded && rst_n && !scan_en && {error_count, hit_count} !== count_copy)
            $error("tz_input: error or hit count differs from its free-clocked copy");

        if (copies_loaded && rst_n && !scan_en && entry0_data !== entry0_copy)
            $error("tz_input: entry0_data differs from its free-clocked copy");

        if (copies_loaded && rst_n && !scan_en && entry1_data !== entry1_copy)
            $error("tz_input: entry1_data differs from its free-clocked copy");

        if (copies_loaded && rst_n && !scan_en && {header_target, payload_address} !== header_copy)
            $error("tz_input: header_target or payload_address differs from its free-clocked copy");

        if (copies_loaded && rst_n && !scan_en && {config_target, config_address, config_data} !== payload_copy)
            $error("tz_input: configuration beat differs from its free-clocked copy");

        beat_copy <= {in_event_next, payload_remaining_next, payload_active_next, payload_kept_next, last_row_next, current_id_next, event_id_next};
        count_copy <= {error_count_next, hit_count_next};
        entry0_copy <= entry0_data_next;
        entry1_copy <= entry1_data_next;
        header_copy <= {header_target_next, payload_address_next};
        payload_copy <= {config_target_next, config_address_next, config_data_next};
        copies_loaded <= rst_n && !scan_en;
    end
`endif

endmodule
