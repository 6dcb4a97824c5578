module polar_list_decoder_tb;
  import pdcch_tb_pkg::*;

  logic        clk;
  logic        rst_n;

  logic        cand_valid;
  logic        cand_ready;
  logic [63:0] cand_data;
  logic        cand_last;

  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        res_last;

  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  polar_list_decoder dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .cand_last  (cand_last),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clock
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.299;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  end

  longint edges;
  logic   reset_sampled;
  longint watchdog_cycles;

  initial begin
    edges = 0;
    reset_sampled = 0;
    watchdog_cycles = 2_000_000;
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    reset_sampled <= rst_n;
    if (edges == watchdog_cycles) begin
      error($sformatf("watchdog expired after %0d cycles", edges));
      finish_bench();
    end
  end

  // candidates and expected results of the run, in order
  logic [63:0] words [0:FILE_WORDS-1];
  logic [63:0] candidate_beats[$];
  int          candidate_first[$];
  int          candidate_count[$];
  int          candidate_length[$];
  int          candidate_assembly[$];
  message_t    expected_result[$];

  task automatic load_file(string name);
    int index;
    int total;
    int beats;
    int results;
    message_t message;

    for (int i = 0; i < FILE_WORDS; i++) begin
      words[i] = '0;
    end
    $readmemh({"tests/cases/decoder_", name, ".hex"}, words);
    if (words[0][63:48] != DECODER_MAGIC) begin
      error($sformatf("tests/cases/decoder_%s.hex is missing or not a decoder file", name));
      finish_bench();
    end
    total = int'(words[0][15:0]);
    index = 1;
    for (int c = 0; c < total; c++) begin
      beats = int'(words[index][31:16]);
      results = int'(words[index][15:0]);
      candidate_assembly.push_back(int'(words[index][47:32]));
      index++;
      candidate_first.push_back(candidate_beats.size());
      candidate_count.push_back(beats);
      candidate_length.push_back(int'(words[index][33:24]));
      for (int b = 0; b < beats; b++) begin
        candidate_beats.push_back(words[index]);
        index++;
      end
      if (results < 1 || results > 4) begin
        error($sformatf("decoder_%s: candidate %0d has %0d result beats", name, c, results));
        finish_bench();
      end
      message = '0;
      message.count = 3'(results);
      for (int b = 0; b < results; b++) begin
        message.beat[b] = words[index];
        index++;
      end
      expected_result.push_back(message);
    end
    if (words[index] != END_MARKER) begin
      error($sformatf("decoder_%s: no end marker after word %0d", name, index));
      finish_bench();
    end
    $display("decoder_%s: %0d candidates", name, total);
  endtask

  // candidate driver
  int  cand_gap_percent;
  bit  first_gap_free;
  int  next_candidate;
  int  current_beat;
  bit  driver_abort;
  bit  driver_busy;
  longint last_beat_edge[int];

  initial begin
    cand_gap_percent = 0;
    first_gap_free = 0;
    next_candidate = 0;
    current_beat = 0;
    driver_abort = 0;
    driver_busy = 0;
    cand_valid = 0;
    cand_data = '0;
    cand_last = 0;
  end

  task automatic send_candidates();
    int candidate;
    int wait_cycles;

    driver_busy = 1;
    while (next_candidate < candidate_first.size() && !driver_abort) begin
      candidate = next_candidate;
      for (int b = 0; b < candidate_count[candidate] && !driver_abort; b++) begin
        current_beat = b;
        wait_cycles = first_gap_free ? 0 : idle_cycles(cand_gap_percent);
        first_gap_free = 0;
        if (wait_cycles > 0) begin
          cand_valid <= #DRIVE_DELAY 0;
          repeat (wait_cycles) @(posedge clk);
        end
        cand_valid <= #DRIVE_DELAY 1;
        cand_data <= #DRIVE_DELAY candidate_beats[candidate_first[candidate] + b];
        cand_last <= #DRIVE_DELAY (b == candidate_count[candidate] - 1);
        do begin
          @(posedge clk);
        end while (!(cand_valid && cand_ready) && !driver_abort);
        if (!driver_abort && b == candidate_count[candidate] - 1) begin
          last_beat_edge[candidate] = edges;
        end
        cand_valid <= #DRIVE_DELAY 0;
      end
      if (!driver_abort) begin
        next_candidate++;
      end
    end
    cand_valid <= #DRIVE_DELAY 0;
    cand_last <= #DRIVE_DELAY 0;
    driver_busy = 0;
  endtask

  // result receiver
  int       res_ready_percent;
  int       next_result;
  message_t partial;
  logic     waiting;
  logic [64:0] held;
  logic     offered;
  longint   offer_edge;
  longint   previous_offer_edge;
  int       decode_max;
  int       decode_max_512;
  int       waited_headers;
  longint   longest_wait;
  int       saturated_headers;
  int       interval_max;
  bit       check_interval;
  bit       check_budget;
  int       result_timeout;
  int       cut_results;
  int       offered_headers;
  int       hold_pattern[$];
  longint   hold_until;

  // cycles in which the result port register could load, and the result before the current one
  longint   latest_load_edge;
  longint   previous_load_edge;
  longint   load_before_offer;
  logic     previous_valid;
  logic     previous_ready;
  longint   result_end_edge;
  longint   previous_end_edge;
  longint   release_edge;

  initial begin
    res_ready_percent = 100;
    next_result = 0;
    partial = '0;
    waiting = 0;
    held = '0;
    offered = 0;
    offer_edge = 0;
    previous_offer_edge = -1;
    decode_max = 0;
    decode_max_512 = 0;
    waited_headers = 0;
    longest_wait = 0;
    saturated_headers = 0;
    interval_max = 0;
    check_interval = 0;
    check_budget = 1;
    result_timeout = 4000;
    cut_results = 0;
    offered_headers = 0;
    hold_until = 0;
    res_ready = 0;
    latest_load_edge = -1;
    previous_load_edge = -1;
    load_before_offer = -1;
    previous_valid = 0;
    previous_ready = 0;
    result_end_edge = -1;
    previous_end_edge = -1;
    release_edge = -1;
  end

  always @(posedge clk) begin
    res_ready <= #DRIVE_DELAY (edges >= hold_until) && ($urandom_range(99) < res_ready_percent);
  end

  // candidate port monitor
  int taken_candidates;
  int taken_beats;
  int quiet_cycles;
  int held_candidates;
  int ready_low_cycles;

  initial begin
    taken_candidates = 0;
    taken_beats = 0;
    quiet_cycles = 0;
    held_candidates = 0;
    ready_low_cycles = 0;
  end

  always @(posedge clk) begin
    if (edges > 0 && !reset_sampled) begin
      if (cand_ready || res_valid) begin
        error($sformatf("cand_ready %b res_valid %b in reset", cand_ready, res_valid));
      end
      if (partial.count != 0) begin
        cut_results++;
      end
      partial = '0;
      waiting = 0;
      offered = 0;
      previous_offer_edge = -1;
      offered_headers = 0;
      taken_candidates = 0;
      taken_beats = 0;
      quiet_cycles = 0;
      ready_low_cycles = 0;
      latest_load_edge = -1;
      previous_load_edge = -1;
      previous_valid = 0;
      previous_ready = 0;
      result_end_edge = -1;
      previous_end_edge = -1;
      release_edge = -1;
    end else if (edges > 0) begin
      if (waiting && (!res_valid || {res_last, res_data} != held)) begin
        error("res_valid dropped or its beat changed before acceptance");
      end
      waiting = res_valid && !res_ready;
      held = {res_last, res_data};

      // a beat shown now was loaded in the cycle before, when the port register was empty or taken
      if (res_valid && partial.count == 0 && !offered) begin
        offered = 1;
        offer_edge = edges;
        if (latest_load_edge != edges - 1) begin
          error("result header shown without a load of the port register");
        end
        load_before_offer = previous_load_edge;
        previous_end_edge = result_end_edge;
        if (hold_pattern.size() > 0) begin
          hold_until = edges + longint'(hold_pattern[offered_headers % hold_pattern.size()]);
        end
        offered_headers++;
      end
      if (res_valid && res_last && (!previous_valid || previous_ready)) begin
        result_end_edge = edges;
      end
      previous_valid = res_valid;
      previous_ready = res_ready;
      if (!res_valid || res_ready) begin
        previous_load_edge = latest_load_edge;
        latest_load_edge = edges;
      end
      if (res_valid && res_ready) begin
        if (partial.count == 4) begin
          error("result longer than four beats");
        end else begin
          partial.beat[partial.count] = res_data;
          partial.count = partial.count + 1;
        end
        if (res_last) begin
          check_result(partial);
          partial = '0;
          offered = 0;
        end
      end

      // a candidate counts as held from its first beat to the offer of its result header, which
      // comes after the partition frees its buffer half. Beats beyond two held candidates wait
      // in the input queue of two beats.
      if (cand_valid && cand_ready) begin
        quiet_cycles = 0;
        taken_beats++;
        if (cand_last) begin
          taken_candidates++;
          taken_beats = 0;
        end
      end else begin
        quiet_cycles++;
      end

      // cand_ready is registered and can rise only every other cycle while one beat is queued
      held_candidates = taken_candidates - offered_headers + int'(taken_beats > 0);
      ready_low_cycles = cand_ready ? 0 : ready_low_cycles + 1;
      if (quiet_cycles >= 3 && ready_low_cycles >= 2 && (held_candidates <= 2 || taken_beats < 2)) begin
        error($sformatf("cand_ready low with %0d candidates held and %0d beats of the last taken", held_candidates,
                        taken_beats));
      end
    end
  end

  function automatic void check_result(message_t got);
    message_t    expected;
    logic [63:0] header;
    int          cycles;
    int          candidate;
    int          predicted;
    int          assembly;
    longint      start_edge;
    longint      step_edge;
    longint      header_edge;
    longint      expected_cycles;
    int          shift;

    candidate = next_result;
    if (candidate >= expected_result.size()) begin
      error($sformatf("result beyond the %0d candidates sent: 0x%016h", expected_result.size(), got.beat[0]));
      return;
    end
    expected = expected_result[candidate];
    header = got.beat[0];
    cycles = int'(header[63:52]);
    header[63:52] = expected.beat[0][63:52];
    if (header != expected.beat[0] || got.count != expected.count) begin
      error($sformatf("candidate %0d: result header 0x%016h (%0d beats), expected 0x%016h (%0d beats)", candidate,
                      got.beat[0], got.count, expected.beat[0], expected.count));
    end else begin
      for (int b = 1; b < int'(got.count); b++) begin
        if (got.beat[b] != expected.beat[b]) begin
          error($sformatf("candidate %0d: payload beat %0d 0x%016h, expected 0x%016h", candidate, b,
                          got.beat[b], expected.beat[b]));
        end
      end
    end

    // decode cycles: the decode starts two cycles after its last beat or in the cycle after the result
    // step released the candidate before it, the result step starts once the previous result has left,
    // and the header is loaded in the first cycle from then on in which the port register can take it
    if (!last_beat_edge.exists(candidate)) begin
      error($sformatf("candidate %0d: result without its last beat", candidate));
    end else begin
      start_edge = last_beat_edge[candidate] + 2;
      if (release_edge + 1 > start_edge) begin
        start_edge = release_edge + 1;
      end
      predicted = int'(expected.beat[0][63:52]);
      assembly = candidate_assembly[candidate];
      step_edge = start_edge + longint'(predicted - assembly);
      if (previous_end_edge > step_edge) begin
        step_edge = previous_end_edge;
      end
      header_edge = step_edge + longint'(assembly);
      if (offer_edge - 1 < header_edge || load_before_offer >= header_edge) begin
        error($sformatf("candidate %0d: header loaded at %0d, but it is ready at %0d and the port could load at %0d",
                        candidate, offer_edge - 1, header_edge, load_before_offer));
      end
      expected_cycles = offer_edge - 1 - start_edge;
      if (expected_cycles > longint'(predicted)) begin
        waited_headers++;
        if (expected_cycles - longint'(predicted) > longest_wait) begin
          longest_wait = expected_cycles - longint'(predicted);
        end
      end
      if (expected_cycles > 4095) begin
        expected_cycles = 4095;
        saturated_headers++;
      end
      if (longint'(cycles) != expected_cycles) begin
        error($sformatf("candidate %0d: %0d decode cycles, expected %0d (%0d without waits)", candidate, cycles,
                        expected_cycles, predicted));
      end
      shift = 164 - (int'(expected.beat[0][51:44]) + 24);
      release_edge = expected.beat[0][24] ? header_edge - longint'(2 + shift / 16 + shift % 16) : header_edge - 1;
    end
    // a result held back by res_ready counts its wait, which the long holds take past the budget
    if (cycles == 0 || (check_budget && candidate_length[candidate] == 512 && cycles > 2400)) begin
      error($sformatf("candidate %0d of length %0d: %0d decode cycles", candidate, candidate_length[candidate], cycles));
    end
    if (check_budget && cycles > decode_max) begin
      decode_max = cycles;
    end
    if (check_budget && candidate_length[candidate] == 512 && cycles > decode_max_512) begin
      decode_max_512 = cycles;
    end

    // results while candidates wait
    if (check_interval && previous_offer_edge >= 0 && last_beat_edge.exists(candidate)
        && last_beat_edge[candidate] < previous_offer_edge) begin
      if (offer_edge - previous_offer_edge > interval_max) begin
        interval_max = int'(offer_edge - previous_offer_edge);
      end
      if (offer_edge - previous_offer_edge > 2400) begin
        error($sformatf("candidate %0d: %0d cycles after the result before it", candidate,
                        offer_edge - previous_offer_edge));
      end
    end
    previous_offer_edge = offer_edge;
    next_result++;
  endfunction

  task automatic reset_partition(int cycles);
    rst_n <= #DRIVE_DELAY 0;
    repeat (cycles) @(posedge clk);
    rst_n <= #DRIVE_DELAY 1;
  endtask

  task automatic wait_for_results(longint timeout_cycles);
    longint deadline;
    deadline = edges + timeout_cycles;
    while (next_result < expected_result.size() && edges < deadline) begin
      @(posedge clk);
    end
    if (next_result < expected_result.size()) begin
      error($sformatf("%0d of %0d results after %0d cycles", next_result, expected_result.size(), timeout_cycles));
    end
    repeat (200) @(posedge clk);
    if (res_valid) begin
      error("result offered beyond the candidates sent");
    end
  endtask

  // the reset lands in the middle of a candidate; sending resumes at the first result not yet received
  task automatic run_with_reset(int reset_candidate);
    fork
      send_candidates();
      begin
        wait (next_candidate == reset_candidate && current_beat >= candidate_count[reset_candidate] / 2);
        @(posedge clk);
        $display("reset in candidate %0d with %0d results received", reset_candidate, next_result);
        fork
          reset_partition(CLK_RESET_CYCLES);
        join_none
        repeat (2) @(posedge clk);
        driver_abort = 1;
        wait (!driver_busy);
        driver_abort = 0;
        next_candidate = next_result;
        cand_valid <= #DRIVE_DELAY 1;
        cand_data <= #DRIVE_DELAY candidate_beats[candidate_first[next_candidate]];
        cand_last <= #DRIVE_DELAY 0;
        wait (rst_n);
      end
    join
    first_gap_free = 1;
    send_candidates();
  endtask

  string test_name;
  int    seed;
  string files[$];

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    case (test_name)
      "decode": files = '{"n64", "n128", "n256", "n512", "early_stop"};
      "lists": files = '{"list_order", "ties", "rnti_lists", "noise"};
      "stream": files = '{"n512", "noise"};
      "slots": files = '{"slots"};
      "hold": files = '{"n512", "early_stop", "rnti_lists"};
      default: begin
        error($sformatf("unknown test '%s'", test_name));
        finish_bench();
      end
    endcase
    foreach (files[i]) begin
      load_file(files[i]);
    end
    repeat (12) @(posedge clk);
    rst_n <= #DRIVE_DELAY 1;
    repeat (2) @(posedge clk);
    if (test_name == "stream") begin
      check_interval = 1;
      send_candidates();
    end else if (test_name == "hold") begin
      // holds longer than a decode, for decodes that finish behind a waiting result
      cand_gap_percent = 30;
      res_ready_percent = 50;
      hold_pattern = '{3000, 0, 800, 2600, 0, 6000, 0};
      check_budget = 0;
      result_timeout = 7000;
      send_candidates();
    end else begin
      cand_gap_percent = 30;
      res_ready_percent = 40;
      run_with_reset(candidate_first.size() / 2);
    end
    wait_for_results(longint'(result_timeout) * longint'(candidate_first.size()) + 10000);
    $display("results %0d, cut by the reset %0d, largest interval %0d", next_result, cut_results, interval_max);
    $display("decode cycles: largest %0d, largest of a 512-bit candidate %0d", decode_max, decode_max_512);
    $display("headers that waited %0d, longest wait %0d cycles, saturated %0d", waited_headers, longest_wait,
             saturated_headers);
    if (decode_max_512 > 0) begin
      $display("FIGURE decode_cycles %0d", decode_max_512);
    end
    finish_bench();
  end

endmodule
