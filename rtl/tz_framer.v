module tz_framer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // accepted events
    input  wire         event_accept,
    input  wire [23:0]  event_id,
    input  wire [7:0]   event_errors,
    input  wire [15:0]  event_hits,

    // head results, in event order
    input  wire         head_write,
    input  wire [1:0]   head_group,
    input  wire [191:0] head_values,
    input  wire         head_done,

    input  wire [15:0]  conf_threshold,

    // admission
    output reg          slot_free,
    output reg          slots_empty,

    // east stream
    output reg  [63:0]  out_data,
    output reg          out_valid,
    output reg          out_last,
    input  wire         out_ready
);

    // event_accept comes one edge after the end word, and the header passes the prefetch and output
    // registers before its transfer, so the countdown runs 4,608 - 4 edges
    localparam RELEASE_COUNT = 13'd4604;

    // slot counters, modulo 8 so that four reserved slots differ from none
    reg [2:0] reserve_count;
    reg [2:0] loaded_count;
    reg [2:0] sent_count;
    reg [1:0] result_slot;

    wire [1:0] reserve_slot = reserve_count[1:0];

    // head lanes as ring words: x, y, radius, confidence from low to high
    wire [191:0] group_words;

    genvar candidate;
    generate
        for (candidate = 0; candidate < 3; candidate = candidate + 1) begin : ring_format
            assign group_words[64 * candidate +: 16] = head_values[16 * (4 * candidate + 1) +: 16];
            assign group_words[64 * candidate + 16 +: 16] = head_values[16 * (4 * candidate + 2) +: 16];
            assign group_words[64 * candidate + 32 +: 16] = head_values[16 * (4 * candidate + 3) +: 16];
            assign group_words[64 * candidate + 48 +: 16] = head_values[16 * (4 * candidate) +: 16];
        end
    endgenerate

    // ring selection engine
    reg       select_busy;
    reg [2:0] select_step;
    reg       rank_valid;
    reg [6:0] rank_beaters;
    reg       rank_ring;
    reg [2:0] rank_candidate;
    reg [2:0] ring_count;

    wire [1:0] rank_low = {1'b0, rank_beaters[0]} + {1'b0, rank_beaters[1]} + {1'b0, rank_beaters[2]};
    wire [1:0] rank_high = {1'b0, rank_beaters[3]} + {1'b0, rank_beaters[4]} + {1'b0, rank_beaters[5]};
    wire [2:0] rank = {1'b0, rank_low} + {1'b0, rank_high} + {2'b00, rank_beaters[6]};
    wire       select_commit = rank_valid & (rank_candidate == 3'd6);
    wire [2:0] final_count = ring_count + rank_ring;

    // frame slots
    wire [4 * 448 - 1:0] slot_words;
    wire [4 * 21 - 1:0]  slot_order;
    wire [4 * 3 - 1:0]   slot_count;
    wire [4 * 24 - 1:0]  slot_id;
    wire [4 * 8 - 1:0]   slot_errors;
    wire [4 * 16 - 1:0]  slot_hits;
    wire [3:0]           slot_due;
    wire [3:0]           slot_selected;

    genvar slot;
    genvar group;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : frame_slot
            wire        reserve_here = event_accept & (reserve_slot == slot);
            wire        result_here = result_slot == slot;
            wire        meta_clk;
            reg  [23:0] id;
            reg  [7:0]  errors;
            reg  [15:0] hits;
            reg  [12:0] countdown;
            reg         due;
            reg         selected;
            reg  [2:0]  count;
            reg  [20:0] order;
            integer     position;

            // release countdown, zero once the header is due
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    countdown <= 13'd0;
                    due <= 1'b0;
                    selected <= 1'b0;
                end else begin
                    if (reserve_here) begin
                        countdown <= RELEASE_COUNT;
                    end else if (countdown != 13'd0) begin
                        countdown <= countdown - 13'd1;
                    end

                    due <= ~reserve_here & (countdown <= 13'd1);

                    if (reserve_here) begin
                        selected <= 1'b0;
                    end else if (select_commit & result_here) begin
                        selected <= 1'b1;
                    end
                end
            end

            // header fields, taken at reservation
            tz_clock_gate u_meta_gate (
                .clk(clk),
                .enable(reserve_here),
                .test_enable(scan_en),
                .gated_clk(meta_clk)
            );

            always @(posedge meta_clk) begin
                id <= event_id;
                errors <= event_errors;
                hits <= event_hits;
            end

            // ring order and count from the selection engine, clocked only while it ranks for this slot
            wire        rank_clk;
            wire        rank_clock_enable = rank_valid & result_here;
            reg  [20:0] order_next;
            wire [2:0]  count_next = (select_commit & result_here) ? final_count : count;

            always @(*) begin
                for (position = 0; position < 7; position = position + 1) begin
                    if (rank_valid & rank_ring & result_here & (rank == position)) begin
                        order_next[3 * position +: 3] = rank_candidate;
                    end else begin
                        order_next[3 * position +: 3] = order[3 * position +: 3];
                    end
                end
            end

            tz_clock_gate u_rank_gate (
                .clk(clk),
                .enable(rank_clock_enable),
                .test_enable(scan_en),
                .gated_clk(rank_clk)
            );

            always @(posedge rank_clk) begin
                order <= order_next;
                count <= count_next;
            end

`ifndef SYNTHESIS
            // The next values hold outside the rank enable, so a check on the enable
            // could never fail. The group must equal a free-clocked copy instead.
            reg [23:0] rank_copy;
            reg        rank_copy_loaded;

            initial rank_copy_loaded = 1'b0;

            always @(posedge clk) begin
                if (rank_copy_loaded && rst_n && !scan_en && {order, count} !== rank_copy)
                    $error("ring order of frame slot %0d differs from its free-clocked copy", slot);

                rank_copy <= {order_next, count_next};
                rank_copy_loaded <= rst_n && !scan_en;
            end
`endif

            // candidate words, one clock gate per head group
            for (group = 0; group < 3; group = group + 1) begin : words
                localparam WIDTH = (group == 2) ? 64 : 192;

                wire             group_clk;
                reg  [WIDTH-1:0] data;

                tz_clock_gate u_word_gate (
                    .clk(clk),
                    .enable(head_write & result_here & (head_group == group)),
                    .test_enable(scan_en),
                    .gated_clk(group_clk)
                );

                always @(posedge group_clk) begin
                    data <= group_words[WIDTH-1:0];
                end

                assign slot_words[448 * slot + 192 * group +: WIDTH] = data;
            end

            assign slot_order[21 * slot +: 21] = order;
            assign slot_count[3 * slot +: 3] = count;
            assign slot_id[24 * slot +: 24] = id;
            assign slot_errors[8 * slot +: 8] = errors;
            assign slot_hits[16 * slot +: 16] = hits;
            assign slot_due[slot] = due;
            assign slot_selected[slot] = selected;
        end
    endgenerate

    // rank of one candidate per cycle, counting the rings ahead of it in falling confidence with ties to the lower index
    wire [511:0] result_words = {64'd0, slot_words[448 * result_slot +: 448]};
    wire [15:0]  step_confidence = result_words[64 * select_step + 48 +: 16];
    wire [6:0]   step_beaters;

    genvar other;
    generate
        for (other = 0; other < 7; other = other + 1) begin : compare
            wire [15:0] confidence = result_words[64 * other + 48 +: 16];

            assign step_beaters[other] = (other < select_step) ? (confidence >= step_confidence) : (other > select_step) & (confidence > step_confidence);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_busy <= 1'b0;
            select_step <= 3'd0;
            rank_valid <= 1'b0;
            ring_count <= 3'd0;
            result_slot <= 2'd0;
        end else begin
            if (head_done) begin
                select_busy <= 1'b1;
                select_step <= 3'd0;
            end else if (select_busy) begin
                select_busy <= select_step != 3'd6;
                select_step <= select_step + 3'd1;
            end

            rank_valid <= select_busy;

            if (head_done) begin
                ring_count <= 3'd0;
            end else if (rank_valid & rank_ring) begin
                ring_count <= ring_count + 3'd1;
            end

            if (select_commit) begin
                result_slot <= result_slot + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        rank_beaters <= step_beaters;
        rank_ring <= step_confidence >= conf_threshold;
        rank_candidate <= select_step;
    end

    // next word for the prefetch register, with the candidate of the next ring word looked up one word ahead
    reg  [2:0]  word_index;
    reg  [2:0]  ring_candidate;
    wire [1:0]  send_slot = loaded_count[1:0];
    wire        send_pending = reserve_count != loaded_count;
    wire        next_valid = send_pending & slot_due[send_slot] & slot_selected[send_slot];
    wire [2:0]  send_count = slot_count[3 * send_slot +: 3];
    wire        next_last = word_index == send_count;
    wire [23:0] send_order = {3'd0, slot_order[21 * send_slot +: 21]};
    wire [2:0]  following_candidate = send_order[3 * word_index +: 3];
    wire [511:0] send_words = {64'd0, slot_words[448 * send_slot +: 448]};
    wire [63:0] ring_word = send_words[64 * ring_candidate +: 64];
    wire [63:0] header_word = {8'd0, slot_hits[16 * send_slot +: 16], slot_errors[8 * send_slot +: 8], 5'd0, send_count, slot_id[24 * send_slot +: 24]};
    wire [63:0] next_data = (word_index == 3'd0) ? header_word : ring_word;

    // out_ready only enables the prefetch and output registers, and an empty register loads regardless
    reg        prefetch_valid;
    reg        prefetch_last;
    reg [63:0] prefetch_data;
    wire       advance_out = out_ready | ~out_valid;
    wire       advance_prefetch = out_ready | ~out_valid | ~prefetch_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            out_data <= 64'd0;
            sent_count <= 3'd0;
        end else if (advance_out) begin
            out_valid <= prefetch_valid;
            out_last <= prefetch_last;
            out_data <= prefetch_data;

            // a last word in the register at an enabled edge has just been transferred
            if (out_valid & out_last) begin
                sent_count <= sent_count + 3'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch_valid <= 1'b0;
            prefetch_last <= 1'b0;
            prefetch_data <= 64'd0;
            word_index <= 3'd0;
            ring_candidate <= 3'd0;
            loaded_count <= 3'd0;
        end else if (advance_prefetch) begin
            prefetch_valid <= next_valid;
            prefetch_last <= next_valid & next_last;
            prefetch_data <= next_valid ? next_data : 64'd0;

            if (next_valid & next_last) begin
                word_index <= 3'd0;
                loaded_count <= loaded_count + 3'd1;
            end else if (next_valid) begin
                word_index <= word_index + 3'd1;
                ring_candidate <= following_candidate;
            end
        end
    end

    // reservation and slot release
    wire [2:0] reserve_next = reserve_count + {2'd0, event_accept};
    wire [2:0] held_next = reserve_next - sent_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserve_count <= 3'd0;
            slot_free <= 1'b1;
            slots_empty <= 1'b1;
        end else begin
            reserve_count <= reserve_next;
            slot_free <= held_next != 3'd4;
            slots_empty <= held_next == 3'd0;
        end
    end

    // slot invariants
    wire [2:0] held = reserve_count - sent_count;

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(event_accept & (held == 3'd4)));
            assert (!(send_pending & slot_due[send_slot] & ~slot_selected[send_slot]));
            assert (!(head_write & (select_busy | rank_valid)));
            assert (!((head_write | head_done) & (result_slot == reserve_slot) & (held != 3'd4)));
        end
    end

endmodule
