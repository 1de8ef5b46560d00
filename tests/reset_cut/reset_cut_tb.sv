`timescale 1ns / 1ps

module reset_cut_tb;

  localparam real PERIOD_NS = 5.88;
  localparam real CUT_WINDOW_NS = 0.1;
  localparam real RESET_OFFSET_NS = 0.05;
  localparam real SAMPLE_LEAD_NS = 0.01;
  localparam int BANKS = 4;
  localparam int WORDS = 256;
  localparam int RESET_EDGES = 4;
  localparam int CUT_RESET_EDGES = 2;
  localparam int IDLE_EDGES = 8;
  localparam int SETTLE_EDGES = 16;
  localparam int READY_EDGES = 200;
  localparam int PACKET_BEATS = 8;
  localparam int PACKET_FIRST = 676;
  localparam int LATER_BEATS = 4;
  localparam int LATER_FIRST = 240;
  localparam int REPORT_LIMIT = 4;

  // the cell models load X at a rising edge while this flag is set
  bit cut = 1'b0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] in_data = '0;
  logic in_valid = 1'b0;
  logic out_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire in_ready;
  wire [63:0] out_data;
  wire out_valid;
  wire out_last;
  wire [15:0] scan_out;

  tanzanite dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_ready(out_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int edges = 0;

  always @(posedge clk)
    edges++;

  // weight macro pins and words
  wire [BANKS-1:0] macro_enable = {dut.\u_weight_bank3.u_macro .A_MEN , dut.\u_weight_bank2.u_macro .A_MEN ,
                                   dut.\u_weight_bank1.u_macro .A_MEN , dut.\u_weight_bank0.u_macro .A_MEN };
  wire [BANKS-1:0] macro_write = {dut.\u_weight_bank3.u_macro .A_WEN , dut.\u_weight_bank2.u_macro .A_WEN ,
                                  dut.\u_weight_bank1.u_macro .A_WEN , dut.\u_weight_bank0.u_macro .A_WEN };
  wire [7:0] macro_address [BANKS];

  assign macro_address[0] = dut.\u_weight_bank0.u_macro .A_ADDR;
  assign macro_address[1] = dut.\u_weight_bank1.u_macro .A_ADDR;
  assign macro_address[2] = dut.\u_weight_bank2.u_macro .A_ADDR;
  assign macro_address[3] = dut.\u_weight_bank3.u_macro .A_ADDR;

  // the other memories keep their contents through a reset too
  localparam int OTHERS = 6;
  localparam string OTHER_NAME [OTHERS] = '{"u_tile_store0", "u_tile_store1", "u_act_bank0", "u_act_bank1", "u_act_bank2",
                                            "u_act_bank3"};
  wire [OTHERS-1:0] other_enable = {dut.\u_act_bank3.u_macro .A_MEN , dut.\u_act_bank2.u_macro .A_MEN ,
                                    dut.\u_act_bank1.u_macro .A_MEN , dut.\u_act_bank0.u_macro .A_MEN ,
                                    dut.\u_tile_store1.u_macro .A_MEN , dut.\u_tile_store0.u_macro .A_MEN };
  wire [OTHERS-1:0] other_write = {dut.\u_act_bank3.u_macro .A_WEN , dut.\u_act_bank2.u_macro .A_WEN ,
                                   dut.\u_act_bank1.u_macro .A_WEN , dut.\u_act_bank0.u_macro .A_WEN ,
                                   dut.\u_tile_store1.u_macro .A_WEN , dut.\u_tile_store0.u_macro .A_WEN };

  function automatic logic [63:0] stored(int bank, int word);
    case (bank)
      0: return dut.\u_weight_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word];
      1: return dut.\u_weight_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word];
      2: return dut.\u_weight_bank2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word];
      default: return dut.\u_weight_bank3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word];
    endcase
  endfunction

  task automatic store(int bank, int word, logic [63:0] value);
    case (bank)
      0: dut.\u_weight_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
      1: dut.\u_weight_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
      2: dut.\u_weight_bank2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
      default: dut.\u_weight_bank3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
    endcase
  endtask

  function automatic logic [63:0] preload_word(int bank, int word);
    return {16'h5eed, 8'(bank), 8'(word), 32'(word * 32'd2654435761 + bank)};
  endfunction

  function automatic logic [63:0] payload_word(int packet, int beat);
    return {16'hfeed, 8'(packet), 8'(beat), 32'h0d15ea5e ^ 32'(beat * 32'd40503)};
  endfunction

  // weight word w is entry w / 4 of bank w mod 4
  logic [63:0] snapshot [BANKS][WORDS];
  logic [63:0] expected [BANKS][WORDS];
  bit          in_packet [BANKS][WORDS];
  int          written_edge [BANKS][WORDS];
  int          possible_edge [BANKS][WORDS];
  bit          reported [BANKS][WORDS];
  string       possible_pins [BANKS];

  bit    watching = 1'b0;
  bit    watching_others = 1'b0;
  int    other_writes = 0;
  string pass_name = "";
  bit    reference = 1'b0;
  int    write_edges [$];
  int    write_banks [$];
  int    write_words [$];
  int    watch_edge = 0;
  int    watch_bank = 0;
  string watched_pins;
  int    errors = 0;

  // The macro samples its pins at the rising edge, so they are read just
  // before it. The kit's model ignores an unknown A_MEN or A_WEN and an
  // unknown address, so such an edge marks every entry that it could write.
  task automatic watch(int bank, int edge_number);
    logic       enable = macro_enable[bank];
    logic       write = macro_write[bank];
    logic [7:0] address = macro_address[bank];
    string      pins = $sformatf("A_MEN %b, A_WEN %b, A_ADDR %b", enable, write, address);

    if (edge_number == watch_edge && bank == watch_bank)
      watched_pins = pins;
    if (enable === 1'b0 || write === 1'b0)
      return;

    if (enable === 1'b1 && write === 1'b1 && !$isunknown(address)) begin
      if (reference) begin
        write_edges.push_back(edge_number - 1);
        write_banks.push_back(bank);
        write_words.push_back(address);
      end
      if (!in_packet[bank][address] && written_edge[bank][address] == 0)
        written_edge[bank][address] = edge_number;
      return;
    end

    for (int word = 0; word < WORDS; word++) begin
      logic [7:0] candidate = word;
      if (candidate ==? address && !in_packet[bank][word] && possible_edge[bank][word] == 0) begin
        possible_edge[bank][word] = edge_number;
        possible_pins[bank] = pins;
      end
    end
  endtask

  initial forever begin
    @(negedge clk);
    #(PERIOD_NS / 2 - SAMPLE_LEAD_NS);
    if (watching)
      for (int bank = 0; bank < BANKS; bank++)
        watch(bank, edges + 1);
    if (watching_others)
      for (int other = 0; other < OTHERS; other++)
        if (other_enable[other] !== 1'b0 && other_write[other] !== 1'b0) begin
          if (other_writes < REPORT_LIMIT)
            $display("RESET CUT ERROR: %s: %s may be written at edge %0d (A_MEN %b, A_WEN %b)", pass_name, OTHER_NAME[other],
                     edges + 1, other_enable[other], other_write[other]);
          other_writes++;
        end
  end

  task automatic fail(string message);
    $display("RESET CUT FAIL: %s", message);
    $fatal(1, "reset_cut_tb: check failed");
  endtask

  // called at a falling edge
  task automatic send(logic [63:0] beat);
    bit taken;
    int waited = 0;
    in_valid = 1'b1;
    in_data = beat;
    do begin
      taken = in_ready === 1'b1;
      @(negedge clk);
      waited++;
    end while (!taken && waited < READY_EDGES);
    if (!taken)
      fail($sformatf("in_ready stayed low for %0d edges from edge %0d", READY_EDGES, edges - READY_EDGES));
    in_valid = 1'b0;
    in_data = 'x;
  endtask

  // header: type 4, target 0 (weights), first entry, length in beats
  task automatic send_packet(int packet, int first, int beats);
    send({32'd0, 3'd4, 3'd0, 10'(first), 5'd0, 11'(beats)});
    for (int beat = 0; beat < beats; beat++)
      send(payload_word(packet, beat));
  endtask

  task automatic claim_packet(int packet, int first, int beats);
    for (int beat = 0; beat < beats; beat++) begin
      in_packet[(first + beat) % BANKS][(first + beat) / BANKS] = 1'b1;
      expected[(first + beat) % BANKS][(first + beat) / BANKS] = payload_word(packet, beat);
    end
  endtask

  // Every register loads X at one edge with rst_n low, as at power-up, then the
  // weights are preloaded into the macros' arrays and taken as the snapshot.
  task automatic start_pass();
    watching = 1'b0;
    watched_pins = "";
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 'x;
    #(PERIOD_NS / 2 - CUT_WINDOW_NS) cut = 1'b1;
    #(2 * CUT_WINDOW_NS) cut = 1'b0;
    edges = 0;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_EDGES) @(negedge clk);

    for (int bank = 0; bank < BANKS; bank++) begin
      possible_pins[bank] = "";
      for (int word = 0; word < WORDS; word++) begin
        store(bank, word, preload_word(bank, word));
        snapshot[bank][word] = stored(bank, word);
        in_packet[bank][word] = 1'b0;
        written_edge[bank][word] = 0;
        possible_edge[bank][word] = 0;
        reported[bank][word] = 1'b0;
      end
    end
    watching = 1'b1;
  endtask

  // every word outside the packets against the snapshot, each reported once,
  // and the words of the packets that must have arrived
  task automatic compare(string name, int first, int beats, output int changed, output int missing);
    changed = 0;
    missing = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        logic [63:0] value = stored(bank, word);
        string problem = "";
        if (in_packet[bank][word] || reported[bank][word])
          continue;
        if (possible_edge[bank][word] != 0)
          problem = $sformatf("may be written at edge %0d (%s)", possible_edge[bank][word], possible_pins[bank]);
        else if (written_edge[bank][word] != 0)
          problem = $sformatf("written at edge %0d", written_edge[bank][word]);
        else if (value !== snapshot[bank][word])
          problem = $sformatf("holds %h, %h before", value, snapshot[bank][word]);
        if (problem == "")
          continue;
        reported[bank][word] = 1'b1;
        if (changed < REPORT_LIMIT)
          $display("RESET CUT ERROR: %s: u_weight_bank%0d address %0d %s", name, bank, word, problem);
        changed++;
      end
    end
    if (changed > REPORT_LIMIT)
      $display("RESET CUT ERROR: %s: %0d weight words outside the packet changed or may be written", name, changed);

    for (int beat = 0; beat < beats; beat++) begin
      int bank = (first + beat) % BANKS;
      int word = (first + beat) / BANKS;
      if (stored(bank, word) !== expected[bank][word]) begin
        $display("RESET CUT ERROR: %s: u_weight_bank%0d address %0d holds %h, not payload word %0d %h",
                 name, bank, word, stored(bank, word), beat, expected[bank][word]);
        missing++;
      end
    end
  endtask

  // a later packet right after the settling edges, which must arrive whole
  task automatic later_packet(string name, output int changed, output int missing);
    claim_packet(2, LATER_FIRST, LATER_BEATS);
    send_packet(2, LATER_FIRST, LATER_BEATS);
    repeat (SETTLE_EDGES) @(negedge clk);
    compare({name, ", later packet"}, LATER_FIRST, LATER_BEATS, changed, missing);
  endtask

  task automatic reference_pass();
    int changed;
    int missing;
    int later_changed;
    int later_missing;
    reference = 1'b1;
    start_pass();
    claim_packet(1, PACKET_FIRST, PACKET_BEATS);
    send_packet(1, PACKET_FIRST, PACKET_BEATS);
    repeat (SETTLE_EDGES) @(negedge clk);
    reference = 1'b0;
    compare("no cut", PACKET_FIRST, PACKET_BEATS, changed, missing);
    later_packet("no cut", later_changed, later_missing);
    if (changed + missing + later_changed + later_missing != 0)
      fail($sformatf("the packets without a cut left %0d wrong weight words",
                     changed + missing + later_changed + later_missing));
    if (write_edges.size() != PACKET_BEATS)
      fail($sformatf("%0d weight writes seen for %0d payload beats", write_edges.size(), PACKET_BEATS));
    for (int beat = 0; beat < PACKET_BEATS; beat++)
      if (write_banks[beat] != (PACKET_FIRST + beat) % BANKS || write_words[beat] != (PACKET_FIRST + beat) / BANKS)
        fail($sformatf("payload word %0d written to u_weight_bank%0d address %0d", beat, write_banks[beat],
                       write_words[beat]));
    $display("no cut: %0d payload words registered at edges %0d to %0d, and %0d later words, all in place",
             PACKET_BEATS, write_edges[0], write_edges[PACKET_BEATS - 1], LATER_BEATS);
  endtask

  // rst_n falls just before or just after the rising edge at which the
  // wrapper registers payload word beat, while every register that captures
  // at that edge loads X
  task automatic cut_pass(int beat, bit reset_early);
    int cut_edge = write_edges[beat];
    string name = $sformatf("cut at edge %0d, rst_n %s it (payload word %0d, u_weight_bank%0d address %0d)", cut_edge,
                            reset_early ? "before" : "after", beat, write_banks[beat], write_words[beat]);
    int changed;
    int missing;
    int later_changed;
    int later_missing;
    string outcome;

    start_pass();
    pass_name = name;
    watch_edge = cut_edge + 1;
    watch_bank = write_banks[beat];
    claim_packet(1, PACKET_FIRST, PACKET_BEATS);
    fork
      send_packet(1, PACKET_FIRST, PACKET_BEATS);
    join_none
    wait (edges == cut_edge - 1);
    @(negedge clk);
    other_writes = 0;
    watching_others = 1'b1;
    #(PERIOD_NS / 2 - CUT_WINDOW_NS) cut = 1'b1;
    if (reset_early) begin
      #(CUT_WINDOW_NS - RESET_OFFSET_NS) rst_n = 1'b0;
      #(RESET_OFFSET_NS + CUT_WINDOW_NS) cut = 1'b0;
    end else begin
      #(CUT_WINDOW_NS + RESET_OFFSET_NS) rst_n = 1'b0;
      #(CUT_WINDOW_NS - RESET_OFFSET_NS) cut = 1'b0;
    end
    disable fork;
    in_valid = 1'b0;
    in_data = 'x;

    repeat (CUT_RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_EDGES) @(negedge clk);
    watching_others = 1'b0;
    compare(name, 0, 0, changed, missing);
    later_packet(name, later_changed, later_missing);
    outcome = $sformatf("%0d words outside the packet changed, then %0d with a later packet", changed, later_changed);
    $display("%s: at edge %0d %s; %s, whose %0d words %s; %0d possible writes into the other memories", name,
             cut_edge + 1, watched_pins, outcome, LATER_BEATS,
             later_missing == 0 ? "arrived" : $sformatf("lack %0d", later_missing), other_writes);
    if (changed + later_changed + later_missing + other_writes != 0)
      errors++;
  endtask

  initial begin
    reference_pass();
    for (int beat = 0; beat < PACKET_BEATS; beat++) begin
      cut_pass(beat, 1'b0);
      cut_pass(beat, 1'b1);
    end
    if (errors != 0)
      fail($sformatf("%0d of %0d cuts changed a weight outside the packet, lost a later packet %s",
                     errors, 2 * PACKET_BEATS, "or opened another memory to a write"));
    $display("RESET CUT PASS");
    $finish;
  end

endmodule
