package pdcch_top_test_pkg;
  import pdcch_tb_pkg::*;
  import pdcch_transactors_pkg::*;

  class pdcch_top_test;
    virtual pdcch_ports_if vif;
    axi_lite_master        axi;
    llr_ingest_driver      ingest;
    dci_receiver           receiver;

    // members that other processes read are public, because Verilator otherwise drops
    // stores to them that are followed by a wait inside a loop
    real period_ns /*verilator public*/;
    real low_ns /*verilator public*/;

    // a domain is in reset at an edge when its reset was sampled low at the edge before
    bit clk_in_reset_edges[longint];

    function new(virtual pdcch_ports_if vif);
      this.vif = vif;
      if (!$value$plusargs("period_ns=%f", period_ns)) begin
        period_ns = 1.299;
      end
      low_ns = period_ns - $floor(period_ns * 500.0) / 1000.0;
      axi = new(vif);
      ingest = new(vif);
      receiver = new(vif);
      starts_accepted = 0;
      starts_since_axi_reset = 0;
      searches_since_clk_reset = 0;
      done_expected = 0;
      stat_candidates_expected = 0;
      stat_dcis_expected = 0;
      last_search_cycles = 0;
      last_decode_max = 0;
      start_edge = 0;
      stop_requested = 0;
      decoder_use = '{0, 0, 0, 0};
      default_options();
    endfunction

    task track_resets();
      forever begin
        @(posedge vif.clk);
        if (!vif.clk_reset_sampled) begin
          clk_in_reset_edges[now_edge()] = 1;
        end
      end
    endtask

    function longint clk_index(realtime t);
      return longint'((t - low_ns) / period_ns + 0.5);
    endfunction

    function bit clk_in_reset_at(realtime t);
      return clk_in_reset_edges.exists(clk_index(t));
    endfunction

    function longint now_edge();
      return clk_index($realtime);
    endfunction

    // scenario
    string       scenario;
    logic [63:0] words [0:FILE_WORDS-1];
    logic [11:0] config_address[$];
    logic [31:0] config_data[$];
    logic [63:0] coreset_beats[$];
    int          last_opener /*verilator public*/;
    message_t    expected_dci[int];
    int          dci_total /*verilator public*/;
    logic [31:0] expected_candidates /*verilator public*/;
    logic [31:0] expected_dcis /*verilator public*/;
    int          longest_decode[string];

    // what the block should show now
    int          starts_accepted /*verilator public*/;
    int          starts_since_axi_reset /*verilator public*/;
    int          searches_since_clk_reset /*verilator public*/;
    bit          done_expected /*verilator public*/;
    logic [31:0] stat_candidates_expected /*verilator public*/;
    logic [31:0] stat_dcis_expected /*verilator public*/;
    longint      last_search_cycles /*verilator public*/;
    longint      last_decode_max /*verilator public*/;
    longint      start_edge /*verilator public*/;
    int          decoder_use[4];
    bit          start_parity_seen[2][2];
    bit          done_parity_seen[2][2];

    // search options
    bit opt_configure /*verilator public*/;
    bit opt_strobed /*verilator public*/;
    bit opt_start_early /*verilator public*/;
    bit opt_disturb /*verilator public*/;
    bit stop_requested /*verilator public*/;

    // longest decode of each scenario, as STAT_DECODE_MAX gives it when no result waits
    function void load_longest_decodes();
      int    file;
      string line;
      string name;
      int    cycles;

      file = $fopen("tests/cases/decode_max.txt", "r");
      if (file == 0) begin
        error("tests/cases/decode_max.txt is missing");
        return;
      end
      while ($fgets(line, file) != 0) begin
        if (line.len() > 1 && line.substr(0, 1) != "//" && $sscanf(line, "%s %d", name, cycles) == 2) begin
          longest_decode[name] = cycles;
        end
      end
      $fclose(file);
    endfunction

    task load_scenario(string name);
      int index;
      int config_total;
      int beat_total;
      message_t message;
      int tag;

      scenario = name;
      config_address.delete();
      config_data.delete();
      coreset_beats.delete();
      expected_dci.delete();
      for (int i = 0; i < FILE_WORDS; i++) begin
        words[i] = '0;
      end
      $readmemh({"tests/cases/", name, ".hex"}, words);
      if (words[0][63:48] != SCENARIO_MAGIC) begin
        error($sformatf("tests/cases/%s.hex is missing or not a scenario file", name));
        finish_bench();
      end
      config_total = int'(words[0][47:32]);
      beat_total = int'(words[0][31:16]);
      dci_total = int'(words[0][15:0]);
      expected_candidates = words[1][63:32];
      expected_dcis = words[1][31:0];
      index = 2;
      for (int i = 0; i < config_total; i++) begin
        config_address.push_back(words[index][43:32]);
        config_data.push_back(words[index][31:0]);
        index++;
      end
      last_opener = 0;
      for (int i = 0; i < beat_total; i++) begin
        if (words[index][63:60] == 4'hF) begin
          last_opener = i;
        end
        coreset_beats.push_back(words[index]);
        index++;
      end
      for (int i = 0; i < dci_total; i++) begin
        message = '0;
        message.beat[0] = words[index];
        message.count = 3'(1 + payload_beats(int'(words[index][50:43])));
        index++;
        for (int b = 1; b < message.count; b++) begin
          message.beat[b] = words[index];
          index++;
        end
        tag = int'(message.beat[0][15:0]);
        if (expected_dci.exists(tag)) begin
          error($sformatf("%s: tag 0x%04h listed twice", name, tag));
        end
        expected_dci[tag] = message;
      end
      if (words[index] != END_MARKER) begin
        error($sformatf("%s: no end marker after word %0d", name, index));
        finish_bench();
      end
    endtask

    // register access
    task write_register(logic [11:0] address, logic [31:0] data,
                        int expected = RESPONSE_OKAY, logic [3:0] strobe = 4'hF);
      int response;
      axi.write(address, data, strobe, response);
      if (response != expected && !(stop_requested && response == RESPONSE_ABANDONED)) begin
        error($sformatf("write of 0x%08h to 0x%03h: %s, expected %s", data, address,
                        response_name(response), response_name(expected)));
      end
    endtask

    task read_register(logic [11:0] address, output logic [31:0] data);
      int response;
      axi.read(address, data, response);
      if (response != RESPONSE_OKAY && !(stop_requested && response == RESPONSE_ABANDONED)) begin
        error($sformatf("read of 0x%03h: %s", address, response_name(response)));
      end
    endtask

    task expect_register(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      read_register(address, data);
      if (data !== expected && !stop_requested) begin
        error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
      end
    endtask

    // STATUS bits done, coreset ready and busy; bits with a mask of 0 are not compared
    task expect_status(logic [2:0] expected, logic [2:0] mask, string what);
      logic [31:0] data;
      read_register(ADDRESS_STATUS, data);
      if ((data[31:3] != 0 || (data[2:0] & mask) !== (expected & mask)) && !stop_requested) begin
        error($sformatf("%s: STATUS 0x%08h, expected done %b ready %b busy %b (mask %03b)", what,
                        data, expected[STATUS_DONE], expected[STATUS_CORESET_READY],
                        expected[STATUS_BUSY], mask));
      end
    endtask

    function logic [2:0] status_bits(bit busy, bit ready, bit done);
      logic [2:0] bits;
      bits[STATUS_BUSY] = busy;
      bits[STATUS_CORESET_READY] = ready;
      bits[STATUS_DONE] = done;
      return bits;
    endfunction

    task expect_stats_cleared(string what);
      expect_register(ADDRESS_STAT_CANDIDATES, 0, what);
      expect_register(ADDRESS_STAT_DCIS, 0, what);
      expect_register(ADDRESS_STAT_SEARCH_CYCLES, 0, what);
      expect_register(ADDRESS_STAT_DECODE_MAX, 0, what);
    endtask

    function void set_pressure(int ingest_gap, int axi_gap, int axi_ready, int dci_ready_percent);
      ingest.gap_percent = ingest_gap;
      axi.gap_percent = axi_gap;
      axi.ready_percent = axi_ready;
      receiver.ready_percent = dci_ready_percent;
    endfunction

    function void random_pressure();
      set_pressure($urandom_range(0, 60), $urandom_range(0, 60), $urandom_range(30, 100),
                   $urandom_range(10, 100));
    endfunction

    // search steps
    task configure(bit strobed);
      logic [3:0]  remaining;
      logic [3:0]  strobe;
      logic [31:0] lanes;

      foreach (config_address[i]) begin
        if (stop_requested) begin
          return;
        end
        if (strobed && is_read_write(config_address[i])) begin
          write_register(config_address[i], $urandom());
          remaining = 4'hF;
          while (remaining != 0 && !stop_requested) begin
            strobe = 4'($urandom()) & remaining;
            if (strobe != 0) begin
              lanes = strobe_mask(strobe);
              write_register(config_address[i], (config_data[i] & lanes) | ($urandom() & ~lanes),
                             RESPONSE_OKAY, strobe);
              remaining = remaining & ~strobe;
            end
          end
        end else begin
          write_register(config_address[i], config_data[i]);
        end
      end
    endtask

    task send_coreset();
      ingest.beats = coreset_beats;
      ingest.accepted = 0;
      ingest.expect_ready = 1;
      ingest.send();
      ingest.expect_ready = 0;
    endtask

    task abort_ingest();
      ingest.abort = 1;
      while (ingest.busy) begin
        @(posedge vif.clk);
      end
      ingest.abort = 0;
    endtask

    function void note_start();
      starts_accepted++;
      starts_since_axi_reset++;
      done_expected = 0;
      start_edge = clk_index(axi.write_handshake_time);
    endfunction

    task start_search(int expected = RESPONSE_OKAY);
      int response;
      axi.write(ADDRESS_CONTROL, 32'h1, 4'hF, response);
      if (response == RESPONSE_OKAY) begin
        note_start();
      end
      if (response != expected && !(stop_requested && response == RESPONSE_ABANDONED)) begin
        error($sformatf("START: %s, expected %s", response_name(response), response_name(expected)));
      end
    endtask

    // an accepted start raises BUSY, and another START is then refused without effect
    task start_and_check();
      start_search(RESPONSE_OKAY);
      start_search(RESPONSE_SLVERR);
      expect_status(status_bits(1, 0, 0), 3'b101, "after START");
      expect_register(ADDRESS_STAT_CANDIDATES, stat_candidates_expected, "STAT_CANDIDATES during a search");
    endtask

    // polls STATUS until BUSY falls; DONE must follow unless a reset of the axi_clk domain may have hidden it
    bit done_seen /*verilator public*/;

    task wait_for_done(longint timeout_cycles, output bit finished, input bit done_required = 1);
      logic [31:0] status;
      longint      deadline;
      int          settle;

      finished = 0;
      done_seen = 0;
      settle = 0;
      deadline = now_edge() + timeout_cycles;
      while (now_edge() < deadline && !stop_requested) begin
        read_register(ADDRESS_STATUS, status);
        if (status[STATUS_BUSY] && status[STATUS_DONE]) begin
          error("STATUS shows DONE while BUSY");
        end
        if (!status[STATUS_BUSY]) begin
          finished = 1;
          if (status[STATUS_DONE]) begin
            done_seen = 1;
            break;
          end
          settle++;
          if (settle > 8) begin
            if (done_required) begin
              error("BUSY fell but DONE was not set");
            end
            break;
          end
        end
        repeat ($urandom_range(0, 4)) @(posedge vif.axi_clk);
      end
      if (!finished && !stop_requested && now_edge() >= deadline) begin
        error($sformatf("%s: search did not end within %0d cycles", scenario, timeout_cycles));
      end
      if (finished) begin
        done_expected = done_seen;
        searches_since_clk_reset++;
      end
    endtask

    function longint search_timeout();
      return 4000 * longint'(expected_candidates) + 20000;
    endfunction

    function void match_dcis(bit require_all, string what);
      bit          seen[int];
      message_t    got;
      message_t    expected;
      logic [63:0] header;
      int          tag;

      foreach (receiver.received[i]) begin
        got = receiver.received[i];
        header = got.beat[0];
        header[52:51] = 0;
        tag = int'(header[15:0]);
        decoder_use[got.beat[0][52:51]]++;
        if (!expected_dci.exists(tag)) begin
          error($sformatf("%s %s: unexpected dci, header 0x%016h", scenario, what, got.beat[0]));
        end else if (seen.exists(tag)) begin
          error($sformatf("%s %s: dci of tag 0x%04h repeated", scenario, what, tag));
        end else begin
          seen[tag] = 1;
          expected = expected_dci[tag];
          if (header != expected.beat[0] || got.count != expected.count) begin
            error($sformatf("%s %s: dci header 0x%016h (%0d beats), expected 0x%016h (%0d beats)",
                            scenario, what, got.beat[0], got.count, expected.beat[0], expected.count));
          end else begin
            for (int b = 1; b < int'(got.count); b++) begin
              if (got.beat[b] != expected.beat[b]) begin
                error($sformatf("%s %s: dci of tag 0x%04h payload beat %0d is 0x%016h, expected 0x%016h",
                                scenario, what, tag, b, got.beat[b], expected.beat[b]));
              end
            end
          end
        end
      end
      if (require_all) begin
        foreach (expected_dci[tag]) begin
          if (!seen.exists(tag)) begin
            error($sformatf("%s %s: dci of tag 0x%04h missing", scenario, what, tag));
          end
        end
      end
    endfunction

    task check_results(string what);
      logic [31:0] value;
      longint      deadline;

      read_register(ADDRESS_STAT_CANDIDATES, value);
      if (value != expected_candidates) begin
        error($sformatf("%s %s: STAT_CANDIDATES %0d, expected %0d", scenario, what, value, expected_candidates));
      end
      read_register(ADDRESS_STAT_DCIS, value);
      if (value != expected_dcis) begin
        error($sformatf("%s %s: STAT_DCIS %0d, expected %0d", scenario, what, value, expected_dcis));
      end
      read_register(ADDRESS_STAT_SEARCH_CYCLES, value);
      last_search_cycles = value;
      if (value == 0 || longint'(value) > now_edge() - start_edge) begin
        error($sformatf("%s %s: STAT_SEARCH_CYCLES %0d, but %0d cycles passed since START", scenario, what,
                        value, now_edge() - start_edge));
      end
      read_register(ADDRESS_STAT_DECODE_MAX, value);
      last_decode_max = value;

      // a result waits for the decoder's port only while the dci output holds the result queue
      if (!longest_decode.exists(scenario)) begin
        error($sformatf("%s %s: no longest decode for the scenario", scenario, what));
      end else if (receiver.ready_percent == 100 ? value != longest_decode[scenario]
                   : (value < longest_decode[scenario] || value > 4095)) begin
        error($sformatf("%s %s: STAT_DECODE_MAX %0d, longest decode %0d, dci ready %0d%%", scenario, what, value,
                        longest_decode[scenario], receiver.ready_percent));
      end
      if (stop_requested) begin
        return;
      end
      stat_candidates_expected = expected_candidates;
      stat_dcis_expected = expected_dcis;

      deadline = now_edge() + 20000 + longint'(dci_total) * 4 * 100 * 4 / (receiver.ready_percent + 1);
      while (receiver.received.size() < dci_total && now_edge() < deadline && !stop_requested) begin
        @(posedge vif.clk);
      end
      if (stop_requested) begin
        return;
      end
      repeat (100) @(posedge vif.clk);
      match_dcis(1, what);
    endtask

    // moves CORESET_GEOMETRY away and back while a CORESET is received
    task disturb_geometry();
      logic [31:0] geometry;
      bit          found;

      found = 0;
      foreach (config_address[i]) begin
        if (config_address[i] == ADDRESS_CORESET_GEOMETRY) begin
          geometry = config_data[i];
          found = 1;
        end
      end
      if (!found || last_opener + 3 >= coreset_beats.size()) begin
        return;
      end
      while (!(ingest.accepted >= last_opener + 3 || stop_requested)) begin
        @(posedge vif.clk);
      end
      write_register(ADDRESS_CORESET_GEOMETRY, {geometry[31:11], geometry[10:9] == 2'd1 ? 2'd3 : 2'd1,
                                                geometry[8:0] == 9'd6 ? 9'd48 : 9'd6});
      repeat ($urandom_range(0, 20)) @(posedge vif.axi_clk);
      write_register(ADDRESS_CORESET_GEOMETRY, geometry);
    endtask

    // configuration writes in a search apply to the next one only
    task disturb_configuration();
      foreach (config_address[i]) begin
        if (config_address[i] >= ADDRESS_SS_CONFIG0 || config_address[i] == ADDRESS_SLOT) begin
          write_register(config_address[i], 32'h0);
        end
      end
    endtask

    task run_search(string what);
      int start_beat;
      bit finished;

      receiver.clear();
      if (opt_configure) begin
        configure(opt_strobed);
      end
      if (stop_requested) begin
        return;
      end
      if (opt_start_early && coreset_beats.size() > last_opener + 2) begin
        start_beat = last_opener + 1 + $urandom_range(0, coreset_beats.size() - last_opener - 2);
        fork
          send_coreset();
          begin
            while (!(ingest.accepted >= start_beat || stop_requested)) begin
              @(posedge vif.clk);
            end
            if (!stop_requested) begin
              start_and_check();
            end
          end
        join
      end else begin
        fork
          send_coreset();
          if (opt_disturb) begin
            disturb_geometry();
          end
        join
        if (stop_requested) begin
          return;
        end
        repeat (4) @(posedge vif.clk);
        if (vif.llr_ready) begin
          error($sformatf("%s: llr_ready high after the CORESET's last beat", scenario));
        end
        expect_status(status_bits(0, 1, done_expected), 3'b111, "stored CORESET before START");
        start_and_check();
        if (vif.llr_ready) begin
          error($sformatf("%s: llr_ready high in a search", scenario));
        end
      end
      if (stop_requested) begin
        return;
      end
      if (opt_disturb) begin
        disturb_configuration();
      end
      wait_for_done(search_timeout(), finished);
      if (stop_requested || !finished) begin
        return;
      end
      check_results(what);
    endtask

    function void default_options();
      opt_configure = 1;
      opt_strobed = 0;
      opt_start_early = 0;
      opt_disturb = 0;
    endfunction

    task run_scenario(string name, bit pressure);
      string start_point;
      string write_kind;

      load_scenario(name);
      if (pressure) begin
        random_pressure();
        opt_strobed = $urandom_range(0, 1);
        opt_start_early = $urandom_range(0, 1);
      end else begin
        set_pressure(0, 0, 100, 100);
      end
      start_point = opt_start_early ? "START during ingest" : "START after ingest";
      write_kind = opt_strobed ? "byte writes" : "word writes";
      $display("scenario %s: %0d decodes, %0d dcis, ingest gaps %0d%%, axi gaps %0d%%, axi ready %0d%%, dci ready %0d%%, %s, %s",
               name, expected_candidates, expected_dcis, ingest.gap_percent, axi.gap_percent,
               axi.ready_percent, receiver.ready_percent, start_point, write_kind);
      run_search("search");
      $display("scenario %s: %0d search cycles, decode max %0d", name, last_search_cycles, last_decode_max);
      default_options();
    endtask

    // resets, asserted from the current edge for the given number of cycles
    longint clk_reset_first_low /*verilator public*/;
    longint axi_reset_first_low /*verilator public*/;

    // toggle values at each reset: starts since the last axi reset, ended searches since the last clk reset
    function void note_parities(int domain);
      start_parity_seen[domain][starts_since_axi_reset % 2] = 1;
      done_parity_seen[domain][searches_since_clk_reset % 2] = 1;
    endfunction

    function void check_parities(int domain, string what);
      $display("%s after start toggles of value %b%b and done toggles of value %b%b", what,
               start_parity_seen[domain][1], start_parity_seen[domain][0],
               done_parity_seen[domain][1], done_parity_seen[domain][0]);
      if (!(start_parity_seen[domain][0] && start_parity_seen[domain][1]
            && done_parity_seen[domain][0] && done_parity_seen[domain][1])) begin
        error($sformatf("%s: resets after odd and even toggles not all covered (start %b%b, done %b%b)", what,
                        start_parity_seen[domain][1], start_parity_seen[domain][0],
                        done_parity_seen[domain][1], done_parity_seen[domain][0]));
      end
    endfunction

    task reset_clk_domain(int cycles);
      note_parities(0);
      vif.rst_n <= #DRIVE_DELAY 0;
      @(posedge vif.clk);
      clk_reset_first_low = now_edge();
      repeat (cycles - 1) @(posedge vif.clk);
      vif.rst_n <= #DRIVE_DELAY 1;
      stat_candidates_expected = 0;
      stat_dcis_expected = 0;
      searches_since_clk_reset = 0;
    endtask

    task reset_axi_domain(int cycles);
      note_parities(1);
      vif.axi_rst_n <= #DRIVE_DELAY 0;
      @(posedge vif.axi_clk);
      axi_reset_first_low = now_edge();
      repeat (cycles - 1) @(posedge vif.axi_clk);
      vif.axi_rst_n <= #DRIVE_DELAY 1;
      done_expected = 0;
      starts_since_axi_reset = 0;
    endtask

    task wait_out_of_reset();
      repeat (2) @(posedge vif.axi_clk);
    endtask

    // no search or dci may follow a reset on its own
    task expect_quiet(int cycles, logic [2:0] status, logic [2:0] mask, string what);
      int received;
      received = receiver.received.size();
      expect_status(status, mask, what);
      repeat (cycles) @(posedge vif.clk);
      expect_status(status, mask, what);
      if (receiver.received.size() != received || receiver.partial.count != 0 || vif.dci_valid) begin
        error($sformatf("%s: dci output after the reset", what));
      end
    endtask

    task power_up();
      vif.rst_n = 0;
      vif.axi_rst_n = 0;
      repeat (12) @(posedge vif.axi_clk);
      vif.rst_n <= #DRIVE_DELAY 1;
      vif.axi_rst_n <= #DRIVE_DELAY 1;
      wait_out_of_reset();
    endtask

    // registers
    task check_reset_values(string what);
      expect_register(ADDRESS_ID, ID_VALUE, what);
      expect_status(3'b000, 3'b111, what);
      for (logic [11:0] address = ADDRESS_CORESET_GEOMETRY; address < ADDRESS_STAT_CANDIDATES; address += 4) begin
        if (is_read_write(address)) begin
          expect_register(address, 0, what);
        end
      end
      expect_stats_cleared(what);
    endtask

    task check_register_map();
      logic [11:0] unmapped[$] = '{12'h00C, 12'h024, 12'h028, 12'h02C, 12'h048, 12'h04C, 12'h078,
                                   12'h090, 12'h0FC, 12'h400, 12'hFFC};
      logic [11:0] read_only[$] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_STAT_CANDIDATES, ADDRESS_STAT_DCIS,
                                    ADDRESS_STAT_SEARCH_CYCLES, ADDRESS_STAT_DECODE_MAX};
      logic [31:0] value;
      logic [31:0] first;
      logic [31:0] second;
      logic [3:0]  strobe;

      foreach (unmapped[i]) begin
        write_register(unmapped[i], $urandom());
        expect_register(unmapped[i], 0, "unmapped address");
      end
      foreach (read_only[i]) begin
        write_register(read_only[i], $urandom());
      end
      expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
      expect_status(3'b000, 3'b111, "STATUS after a write");
      expect_stats_cleared("STAT registers after a write");

      // reserved bits
      for (logic [11:0] address = ADDRESS_CORESET_GEOMETRY; address < ADDRESS_STAT_CANDIDATES; address += 4) begin
        if (is_read_write(address)) begin
          value = $urandom();
          write_register(address, value);
          expect_register(address, value & writable_mask(address), "read-write register");
          write_register(address, '1);
          expect_register(address, writable_mask(address), "read-write register of ones");
        end
      end

      // byte strobes
      for (logic [11:0] address = ADDRESS_CORESET_GEOMETRY; address < ADDRESS_STAT_CANDIDATES; address += 4) begin
        if (is_read_write(address)) begin
          for (int round = 0; round < 3; round++) begin
            first = $urandom();
            second = $urandom();
            strobe = (round == 0) ? 4'h0 : 4'($urandom());
            write_register(address, first);
            write_register(address, second, RESPONSE_OKAY, strobe);
            expect_register(address, ((first & ~strobe_mask(strobe)) | (second & strobe_mask(strobe)))
                                     & writable_mask(address), $sformatf("strobe %04b", strobe));
          end
        end
      end

      // CONTROL without START
      write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
      write_register(ADDRESS_CONTROL, 32'h0);
      repeat (20) @(posedge vif.clk);
      expect_status(3'b000, 3'b111, "CONTROL written without START");
    endtask

    // a read and a write of one register; the read returns the old value when both meet in one cycle
    task check_collisions();
      logic [11:0] addresses[$] = '{ADDRESS_CORESET_GEOMETRY, ADDRESS_SLOT, ADDRESS_RNTI_PAIR0 + 12'h8,
                                    ADDRESS_SS_CONFIG0 + 12'h10, ADDRESS_SS_SIZES0 + 12'h30};
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      int          write_response;
      int          read_response;
      longint      write_edge;
      longint      read_edge;
      int          same_cycle;

      same_cycle = 0;
      set_pressure(0, 0, 100, 100);
      foreach (addresses[i]) begin
        for (int offset = -2; offset <= 2; offset++) begin
          old_value = $urandom() & writable_mask(addresses[i]);
          new_value = ~old_value & writable_mask(addresses[i]);
          write_register(addresses[i], old_value);
          @(posedge vif.axi_clk);
          fork
            begin
              repeat (offset < 0 ? -offset : 0) @(posedge vif.axi_clk);
              axi.write(addresses[i], new_value, 4'hF, write_response);
            end
            begin
              repeat (offset > 0 ? offset : 0) @(posedge vif.axi_clk);
              axi.read(addresses[i], value, read_response);
            end
          join
          write_edge = clk_index(axi.write_handshake_time);
          read_edge = clk_index(axi.read_handshake_time);
          if (write_response != RESPONSE_OKAY || read_response != RESPONSE_OKAY) begin
            error($sformatf("collision at 0x%03h: write %s, read %s", addresses[i],
                            response_name(write_response), response_name(read_response)));
          end
          if (read_edge == write_edge) begin
            same_cycle++;
          end
          if (value != (read_edge <= write_edge ? old_value : new_value)) begin
            error($sformatf("collision at 0x%03h, read %0d cycles after the write: 0x%08h (old 0x%08h, new 0x%08h)",
                            addresses[i], read_edge - write_edge, value, old_value, new_value));
          end
          expect_register(addresses[i], new_value, "after a collision");
        end
      end
      if (same_cycle == 0) begin
        error("no read met a write in the same cycle");
      end
      for (logic [11:0] address = ADDRESS_CORESET_GEOMETRY; address < ADDRESS_STAT_CANDIDATES; address += 4) begin
        if (is_read_write(address)) begin
          write_register(address, 0);
        end
      end
    endtask

    task test_registers();
      bit finished;

      load_scenario("quick");
      check_reset_values("reset value");
      check_register_map();
      check_collisions();

      // START before the first CORESET waits for it
      configure(1);
      start_and_check();
      expect_status(status_bits(1, 0, 0), 3'b111, "START without a CORESET");
      repeat (50) @(posedge vif.clk);
      expect_status(status_bits(1, 0, 0), 3'b111, "START without a CORESET");
      send_coreset();
      wait_for_done(search_timeout(), finished);
      check_results("START before the opener");

      // configuration changes in ingest and in the search
      opt_disturb = 1;
      run_scenario("geometry_rb6_s3_f3", 0);

      // START while the clk domain is in reset
      fork
        reset_clk_domain(40);
        begin
          repeat (6) @(posedge vif.axi_clk);
          start_search(RESPONSE_SLVERR);
          expect_status(status_bits(0, 0, done_expected), 3'b111, "STATUS in clk reset");
          expect_stats_cleared("STAT registers in clk reset");
          write_register(ADDRESS_SLOT, 32'h55);
          expect_register(ADDRESS_SLOT, 32'h55, "SLOT written in clk reset");
        end
      join
      wait_out_of_reset();
      expect_quiet(100, status_bits(0, 0, done_expected), 3'b111, "after START in clk reset");
      expect_stats_cleared("STAT registers after clk reset");
      configure(0);
      run_scenario("geometry_rb6_s3_f3", 0);

      // one candidate in each decoder
      check_decoder_copies();
    endtask

    // scenario runs
    task run_list(string names[$], bit pressure);
      foreach (names[i]) begin
        run_scenario(names[i], pressure);
      end
    endtask

    // Every decoder is free when a search starts, and a decode of N = 512 outlasts the dispatch
    // of four candidates, so round-robin hands the first four to four different decoders.
    function void check_first_decoders(logic [15:0] tags[$], string what);
      int decoder_of[logic [15:0]];
      bit used[4];

      foreach (receiver.received[i]) begin
        decoder_of[receiver.received[i].beat[0][15:0]] = int'(receiver.received[i].beat[0][52:51]);
      end
      foreach (tags[i]) begin
        if (!decoder_of.exists(tags[i])) begin
          error($sformatf("%s %s: no dci of tag 0x%04h", scenario, what, tags[i]));
        end else if (used[decoder_of[tags[i]]]) begin
          error($sformatf("%s %s: tag 0x%04h decoded by decoder %0d, which had an earlier candidate",
                          scenario, what, tags[i], decoder_of[tags[i]]));
        end else begin
          used[decoder_of[tags[i]]] = 1;
        end
      end
    endfunction

    // Single-candidate searches go round the four decoders, which are copies of one design,
    // so each takes the same decode cycles for the same candidate.
    task check_decoder_copies();
      longint first_max;
      bit     used[4];
      int     decoder;

      for (int round = 0; round < 4; round++) begin
        run_scenario("quick", 0);
        if (receiver.received.size() != 1) begin
          continue;
        end
        decoder = int'(receiver.received[0].beat[0][52:51]);
        if (used[decoder]) begin
          error($sformatf("quick search %0d: decoder %0d again within four searches", round, decoder));
        end
        used[decoder] = 1;
        if (round == 0) begin
          first_max = last_decode_max;
        end else if (last_decode_max != first_max) begin
          error($sformatf("quick search %0d: STAT_DECODE_MAX %0d in decoder %0d, %0d in the first search", round,
                          last_decode_max, decoder, first_max));
        end
      end
    endtask

    task test_rnti_list();
      run_list('{"rnti_list", "rnti_turn0", "rnti_turn1", "rnti_turn2"}, 1);

      // lists of four loaded behind lists of eight in each decoder
      run_scenario("rnti_halves", 1);
      check_first_decoders('{16'h0010, 16'h0011, 16'h0012, 16'h0013}, "first four candidates");
    endtask

    // one noise search in each decoder, whose stop leaf depends on the partial sums of every path
    task test_noise();
      run_list('{"noise_only", "other_handsets", "low_snr"}, 1);
      for (int round = 0; round < 4; round++) begin
        run_scenario("noise_single", 0);
      end
    endtask

    task test_workload();
      longint per_candidate;

      run_scenario("sustained", 0);
      per_candidate = (last_search_cycles + longint'(expected_candidates) - 1) / longint'(expected_candidates);
      $display("decoders used: %0d %0d %0d %0d", decoder_use[0], decoder_use[1], decoder_use[2], decoder_use[3]);
      $display("FIGURE cycles_per_candidate %0d", per_candidate);
      $display("FIGURE decode_cycles %0d", last_decode_max);
    endtask

    // dci output held off until the result queue and the decoders stall, then every interface pressed at once
    task test_pressure();
      bit finished;

      load_scenario("low_snr");
      set_pressure(50, 50, 30, 0);
      receiver.clear();
      configure(1);
      send_coreset();
      repeat (4) @(posedge vif.clk);
      start_and_check();
      repeat (20000) @(posedge vif.clk);
      if (receiver.received.size() != 0 || receiver.partial.count != 0) begin
        error("dci accepted while dci_ready was low");
      end
      receiver.ready_percent = 5;
      wait_for_done(search_timeout(), finished);
      if (finished) begin
        check_results("dci output held");
      end

      load_scenario("two_sizes");
      set_pressure(50, 50, 30, 5);
      opt_strobed = 1;
      opt_start_early = 1;
      run_search("every interface pressed");
      default_options();
    endtask

    // openers before, inside and after a CORESET, and openers with a geometry that stores nothing
    task send_beats(logic [63:0] beats[$]);
      ingest.beats = beats;
      ingest.accepted = 0;
      ingest.expect_ready = 1;
      ingest.send();
      ingest.expect_ready = 0;
    endtask

    function logic [63:0] junk_beat(bit opener);
      logic [63:0] beat;
      beat = {$urandom(), $urandom()};
      if (opener) begin
        beat[63:60] = 4'hF;
      end else if (beat[63:60] == 4'hF) begin
        beat[63:60] = 4'h0;
      end
      return beat;
    endfunction

    task test_opener();
      logic [63:0] beats[$];
      logic [31:0] geometry;
      logic [31:0] status;
      logic [31:0] illegal[$] = '{32'h0000_0205, 32'h0000_0314, 32'h0000_0200, 32'h0000_0030};

      run_scenario("ingest_drop", 0);

      // beats after a search and before the next opener are dropped
      load_scenario("quick");
      beats.delete();
      for (int i = 0; i < 30; i++) begin
        beats.push_back(junk_beat(0));
      end
      send_beats(beats);
      repeat (4) @(posedge vif.clk);
      expect_status(status_bits(0, 0, 1), 3'b111, "beats without an opener");

      // an opener with a geometry that stores nothing
      foreach (config_address[i]) begin
        if (config_address[i] == ADDRESS_CORESET_GEOMETRY) begin
          geometry = config_data[i];
        end
      end
      // enough beats of symbol 0 to fill the CORESET that such an opener would describe
      foreach (illegal[i]) begin
        write_register(ADDRESS_CORESET_GEOMETRY, illegal[i]);
        beats.delete();
        beats.push_back(junk_beat(1));
        for (int b = 0; b < (18 * int'(illegal[i][8:0]) + 9) / 10 * (illegal[i][10:9] == 0 ? 1 : int'(illegal[i][10:9])) + 10; b++) begin
          beats.push_back(junk_beat(0) & 64'h0FFF_FFFF_FFFF_FFFF);
        end
        send_beats(beats);
        repeat (4) @(posedge vif.clk);
        read_register(ADDRESS_STATUS, status);
        if (status != 32'(status_bits(0, 0, 1))) begin
          error($sformatf("opener with geometry 0x%04h: STATUS 0x%08h, expected no CORESET", illegal[i], status));
          // a clk reset discards what was stored, so the cases that follow still count
          reset_clk_domain(CLK_RESET_CYCLES);
          wait_out_of_reset();
        end
      end

      // an opener inside a CORESET starts it again
      configure(0);
      beats.delete();
      for (int b = 0; b < coreset_beats.size() - 2; b++) begin
        beats.push_back(b == 0 ? coreset_beats[b] : junk_beat(0) & 64'h0FFF_FFFF_FFFF_FFFF);
      end
      send_beats(beats);
      repeat (4) @(posedge vif.clk);
      expect_status(status_bits(0, 0, 1), 3'b111, "CORESET cut short");
      opt_configure = 0;
      run_scenario("quick", 0);

      // a CORESET of another geometry, with pressure
      run_scenario("geometry_rb48_s2_f1", 1);
    endtask

    // resets with accesses in the first cycle after them
    task reset_clk_and_resume(bit resend, bit restart);
      int response;

      fork
        reset_clk_domain(CLK_RESET_CYCLES);
        begin
          repeat (2) @(posedge vif.clk);
          abort_ingest();
        end
      join
      if (resend) begin
        fork
          send_coreset();
        join_none
      end
      if (restart) begin
        axi.write(ADDRESS_CONTROL, 32'h1, 4'hF, response);
        check_start_response(response, "START in the first cycle after a clk reset");
        if (response == RESPONSE_SLVERR) begin
          wait_out_of_reset();
          start_search(RESPONSE_OKAY);
        end
      end
    endtask

    // a START is refused exactly when the clk domain is in reset at its handshake
    task check_start_response(int response, string what);
      int expected;
      if (!axi.write_accepted) begin
        error($sformatf("%s: not accepted", what));
        return;
      end
      expected = clk_in_reset_at(axi.write_handshake_time) ? RESPONSE_SLVERR : RESPONSE_OKAY;
      if (response != expected) begin
        error($sformatf("%s: %s, expected %s", what, response_name(response), response_name(expected)));
      end
      if (response == RESPONSE_OKAY) begin
        note_start();
      end
    endtask

    task finish_search(string what);
      bit finished;
      while (ingest.busy) begin
        @(posedge vif.clk);
      end
      wait_for_done(search_timeout(), finished);
      if (finished) begin
        check_results(what);
      end
    endtask

    // after a clk reset that ended a search: nothing runs until a START, then the search passes
    task recover_after_clk_reset(string what, bit done_known = 1);
      int          received;
      logic [31:0] status;

      received = receiver.received.size();
      wait_out_of_reset();
      // a search that ended just before the reset has set DONE, and a clk reset leaves it
      if (!done_known) begin
        read_register(ADDRESS_STATUS, status);
        done_expected = status[STATUS_DONE];
      end
      expect_quiet(100, status_bits(0, 0, done_expected), 3'b111, what);
      expect_stats_cleared(what);
      match_dcis(0, {what, ", before the reset"});
      if (receiver.received.size() != received) begin
        error($sformatf("%s: dci completed after the reset", what));
      end
      receiver.clear();
      send_coreset();
      expect_quiet(100, status_bits(0, 1, done_expected), 3'b111, {what, ", CORESET stored"});
      start_and_check();
      finish_search({what, ", search after the reset"});
    endtask

    task wait_for_dci_in_flight(longint timeout_cycles);
      longint deadline;
      deadline = now_edge() + timeout_cycles;
      while (!(receiver.received.size() >= 1 && receiver.partial.count != 0) && now_edge() < deadline) begin
        @(posedge vif.clk);
      end
      if (now_edge() >= deadline) begin
        error($sformatf("%s: no dci in flight within %0d cycles", scenario, timeout_cycles));
      end
    endtask

    task start_background(string name);
      load_scenario(name);
      receiver.clear();
      configure(0);
      send_coreset();
      repeat (4) @(posedge vif.clk);
      start_and_check();
    endtask

    task toggle_start_parity(bit odd);
      if ((starts_since_axi_reset % 2) != odd) begin
        run_scenario("quick", 0);
      end
    endtask

    // clk reset alone in ingest, in a search, in dci output and in each cycle of both crossings
    task test_reset_clk();
      run_scenario("quick", 0);

      // ingest, then an opener and a START in the first cycle after the reset
      load_scenario("geometry_rb48_s2_f1");
      receiver.clear();
      configure(0);
      set_pressure(30, 0, 100, 100);
      fork
        send_coreset();
      join_none
      while (!(ingest.accepted >= coreset_beats.size() / 2)) begin
        @(posedge vif.clk);
      end
      @(posedge vif.clk);
      ingest.gap_percent = 0;
      reset_clk_and_resume(1, 1);
      finish_search("clk reset in ingest");

      // search, after an odd and an even number of starts
      for (int parity = 1; parity >= 0; parity--) begin
        toggle_start_parity(parity);
        start_background("geometry_rb48_s2_f2");
        repeat ($urandom_range(300, 3000)) @(posedge vif.clk);
        $display("clk reset in a search after %0d starts", starts_since_axi_reset);
        reset_clk_and_resume(0, 0);
        recover_after_clk_reset("clk reset in a search");
      end

      // dci output
      load_scenario("low_snr");
      set_pressure(0, 0, 100, 10);
      start_background("low_snr");
      wait_for_dci_in_flight(search_timeout());
      reset_clk_and_resume(0, 0);
      set_pressure(0, 0, 100, 100);
      recover_after_clk_reset("clk reset in dci output", 0);

      sweep_start_clk();
      sweep_done_clk();
      check_parities(0, "clk resets");
    endtask

    // start crossing: the clk reset reaches its first low sample at the START handshake plus offset
    longint start_latency /*verilator public*/;

    task measure_start_latency();
      longint origin;
      load_scenario("quick");
      set_pressure(0, 0, 100, 100);
      receiver.clear();
      configure(0);
      send_coreset();
      repeat (4) @(posedge vif.clk);
      @(posedge vif.axi_clk);
      origin = now_edge();
      start_search(RESPONSE_OKAY);
      start_latency = clk_index(axi.write_handshake_time) - origin;
      finish_search("start latency");
    endtask

    task sweep_start_clk();
      longint      origin;
      longint      handshake;
      int          response;
      logic [31:0] status;
      int          refused;
      int          taken;
      int          kept;

      measure_start_latency();
      refused = 0;
      taken = 0;
      kept = 0;
      for (int offset = -2; offset <= 6; offset++) begin
        receiver.clear();
        send_coreset();
        repeat (4) @(posedge vif.clk);
        @(posedge vif.axi_clk);
        origin = now_edge();
        fork
          begin
            repeat (4) @(posedge vif.axi_clk);
            axi.write(ADDRESS_CONTROL, 32'h1, 4'hF, response);
          end
          begin
            repeat (7 + start_latency + offset) @(posedge vif.clk);
            reset_clk_domain(CLK_RESET_CYCLES);
          end
        join
        handshake = clk_index(axi.write_handshake_time);
        if (clk_reset_first_low - handshake != offset) begin
          error($sformatf("start sweep: reset at %0d cycles from the handshake, planned %0d",
                          clk_reset_first_low - handshake, offset));
        end
        check_start_response(response, $sformatf("START with a clk reset %0d cycles later", offset));
        if (response == RESPONSE_OKAY) begin
          taken++;
        end else begin
          refused++;
        end
        wait_out_of_reset();
        read_register(ADDRESS_STATUS, status);
        if (status[STATUS_BUSY]) begin
          // only a start accepted fewer than three cycles before the domain enters reset may survive it
          if (response != RESPONSE_OKAY || clk_reset_first_low + 1 - handshake >= 3) begin
            error($sformatf("start sweep %0d: BUSY after the reset", offset));
          end
          kept++;
          receiver.clear();
          send_coreset();
          finish_search($sformatf("start sweep %0d, surviving START", offset));
        end else begin
          expect_quiet(100, status_bits(0, 0, done_expected), 3'b111, $sformatf("start sweep %0d", offset));
          expect_stats_cleared($sformatf("start sweep %0d", offset));
          receiver.clear();
          send_coreset();
          expect_quiet(100, status_bits(0, 1, done_expected), 3'b111, $sformatf("start sweep %0d, CORESET stored", offset));
          start_and_check();
          finish_search($sformatf("start sweep %0d, search after the reset", offset));
        end
      end
      $display("start sweep of rst_n: %0d STARTs refused, %0d accepted, %0d kept over the reset", refused, taken, kept);
      if (refused == 0 || taken == 0) begin
        error($sformatf("start sweep: %0d refused and %0d accepted STARTs", refused, taken));
      end
    endtask

    // done crossing: STATUS polled back to back gives the cycles from the START handshake
    longint busy_last /*verilator public*/;
    longint done_first /*verilator public*/;

    task measure_done_time();
      longint      origin;
      longint      handshake;
      logic [31:0] status;

      load_scenario("quick");
      set_pressure(0, 0, 100, 100);
      receiver.clear();
      configure(0);
      send_coreset();
      repeat (4) @(posedge vif.clk);
      @(posedge vif.axi_clk);
      origin = now_edge();
      start_search(RESPONSE_OKAY);
      handshake = clk_index(axi.write_handshake_time);
      start_latency = handshake - origin;
      busy_last = 0;
      done_first = 0;
      while (done_first == 0 && now_edge() - handshake < search_timeout()) begin
        read_register(ADDRESS_STATUS, status);
        if (status[STATUS_BUSY]) begin
          busy_last = clk_index(axi.read_handshake_time) - handshake;
        end
        if (status[STATUS_DONE]) begin
          done_first = clk_index(axi.read_handshake_time) - handshake;
        end
      end
      if (done_first == 0) begin
        error("done sweep: the quick search did not end");
        finish_bench();
      end
      $display("quick search: START handshake %0d cycles after the call, BUSY last seen at %0d, DONE first seen at %0d",
               start_latency, busy_last, done_first);
      searches_since_clk_reset++;
      done_expected = 1;
      finish_search("done sweep calibration");
    endtask

    task timed_search_with_reset(longint reset_edge, bit clk_domain);
      longint origin;
      int     response;

      receiver.clear();
      send_coreset();
      repeat (4) @(posedge vif.clk);
      @(posedge vif.axi_clk);
      origin = now_edge();
      fork
        begin
          repeat (4) @(posedge vif.axi_clk);
          axi.write(ADDRESS_CONTROL, 32'h1, 4'hF, response);
          if (response != RESPONSE_OKAY) begin
            error($sformatf("timed START: %s", response_name(response)));
          end else begin
            note_start();
          end
        end
        begin
          if (clk_domain) begin
            repeat (7 + start_latency + reset_edge) @(posedge vif.clk);
            reset_clk_domain(CLK_RESET_CYCLES);
          end else begin
            repeat ((6 + start_latency + reset_edge) / 2) @(posedge vif.axi_clk);
            reset_axi_domain(AXI_RESET_CYCLES);
          end
        end
      join
    endtask

    task sweep_done_clk();
      logic [31:0] status;
      longint      handshake;
      longint      entering;
      int          done_values[2];

      measure_done_time();
      done_values = '{0, 0};
      for (longint offset = busy_last - 4; offset <= done_first + 2; offset++) begin
        timed_search_with_reset(offset, 1);
        handshake = start_edge;
        entering = clk_reset_first_low + 1;
        if (clk_reset_first_low - handshake != offset) begin
          error($sformatf("done sweep: reset at %0d cycles from the handshake, planned %0d",
                          clk_reset_first_low - handshake, offset));
        end
        wait_out_of_reset();
        read_register(ADDRESS_STATUS, status);
        done_values[status[STATUS_DONE]]++;
        if (entering <= handshake + busy_last && status[STATUS_DONE]) begin
          error($sformatf("done sweep %0d: DONE after a reset that came before the search ended", offset));
        end
        if (clk_reset_first_low >= handshake + done_first && !status[STATUS_DONE]) begin
          error($sformatf("done sweep %0d: DONE lost by a clk reset", offset));
        end
        done_expected = status[STATUS_DONE];
        recover_after_clk_reset($sformatf("done sweep %0d", offset));
      end
      $display("done sweep of rst_n: DONE clear after %0d resets, set after %0d", done_values[0], done_values[1]);
    endtask

    // axi reset alone in ingest, in a search, in dci output, in transactions and in each cycle of both crossings
    task reset_axi_and_resume(logic [11:0] address, logic [31:0] data);
      reset_axi_domain(AXI_RESET_CYCLES);
      first_axi_accesses(address, data);
    endtask

    task first_axi_accesses(logic [11:0] address, logic [31:0] data);
      int          write_response;
      int          read_response;
      logic [31:0] value;

      fork
        axi.write(address, data, 4'hF, write_response);
        axi.read(ADDRESS_ID, value, read_response);
      join
      if (write_response != RESPONSE_OKAY || read_response != RESPONSE_OKAY || value != ID_VALUE) begin
        error($sformatf("first accesses after an axi reset: write %s, read %s of 0x%08h",
                        response_name(write_response), response_name(read_response), value));
      end
      expect_register(address, data & writable_mask(address), "write in the first cycle after an axi reset");
    endtask

    // the search that was running goes on, and the next one passes
    task recover_after_axi_reset(string what, bit done_required);
      bit finished;

      foreach (config_address[i]) begin
        if (config_address[i] != ADDRESS_SLOT) begin
          expect_register(config_address[i], 0, {what, ", configuration"});
        end
      end
      while (ingest.busy) begin
        @(posedge vif.clk);
      end
      wait_for_done(search_timeout(), finished, done_required);
      if (finished) begin
        check_results(what);
        if (receiver.cut_count != 0) begin
          error($sformatf("%s: a dci was cut", what));
        end
      end
      expect_quiet(100, status_bits(0, 0, done_seen), 3'b101, {what, ", after the search"});
      run_scenario(scenario, 0);
    endtask

    task test_reset_axi();
      run_scenario("quick", 0);

      // ingest goes on; the configuration is written again before START
      load_scenario("geometry_rb48_s2_f1");
      receiver.clear();
      configure(0);
      set_pressure(30, 0, 100, 100);
      fork
        send_coreset();
      join_none
      while (!(ingest.accepted >= coreset_beats.size() / 2)) begin
        @(posedge vif.clk);
      end
      @(posedge vif.axi_clk);
      reset_axi_and_resume(ADDRESS_SLOT, 32'h2A);
      expect_status(status_bits(0, 0, 0), 3'b101, "axi reset in ingest");
      configure(0);
      while (ingest.busy) begin
        @(posedge vif.clk);
      end
      set_pressure(0, 0, 100, 100);
      repeat (4) @(posedge vif.clk);
      expect_status(status_bits(0, 1, 0), 3'b111, "CORESET received across an axi reset");
      start_and_check();
      finish_search("axi reset in ingest");

      // search, after an odd and an even number of starts
      for (int parity = 1; parity >= 0; parity--) begin
        toggle_start_parity(parity);
        start_background("geometry_rb48_s2_f2");
        repeat ($urandom_range(100, 400)) @(posedge vif.axi_clk);
        $display("axi reset in a search after %0d starts", starts_since_axi_reset);
        reset_axi_and_resume(ADDRESS_SLOT, 32'h15);
        recover_after_axi_reset("axi reset in a search", 1);
      end

      // dci output
      load_scenario("low_snr");
      set_pressure(0, 0, 100, 10);
      start_background("low_snr");
      wait_for_dci_in_flight(search_timeout());
      @(posedge vif.axi_clk);
      reset_axi_and_resume(ADDRESS_SLOT, 32'h33);
      recover_after_axi_reset("axi reset in dci output", 0);
      set_pressure(0, 0, 100, 100);

      sweep_transactions_axi();
      sweep_start_axi();
      sweep_done_axi();
      check_parities(1, "axi resets");
    endtask

    // a write and a read abandoned by the reset in each of their cycles, and held over it
    task sweep_transactions_axi();
      int          write_response;
      int          read_response;
      logic [31:0] value;

      for (int hold = 0; hold <= 1; hold++) begin
        axi.hold_in_reset = hold;
        for (int offset = 0; offset <= 4; offset++) begin
          @(posedge vif.axi_clk);
          fork
            axi.write(ADDRESS_C_RNTI, 32'h1234, 4'hF, write_response);
            axi.read(ADDRESS_ID, value, read_response);
            begin
              repeat (offset) @(posedge vif.axi_clk);
              reset_axi_domain(AXI_RESET_CYCLES);
            end
          join
          wait_out_of_reset();
          expect_register(ADDRESS_C_RNTI, (axi.write_accepted && clk_index(axi.write_handshake_time)
                                           > axi_reset_first_low + 2 * AXI_RESET_CYCLES) ? 32'h1234 : 32'h0,
                          $sformatf("C_RNTI after an axi reset %0d cycles into a write (%s)", offset,
                                    response_name(write_response)));
          if (read_response == RESPONSE_OKAY && value != ID_VALUE) begin
            error($sformatf("ID read across an axi reset: 0x%08h", value));
          end
        end
      end
      axi.hold_in_reset = 0;
    endtask

    // start crossing: the axi reset reaches its first low sample at the START handshake plus offset
    task sweep_start_axi();
      longint      origin;
      longint      handshake;
      int          response;
      logic [31:0] status;
      bit          stored;
      int          searched;
      int          dropped;

      measure_start_latency();
      stored = 0;
      searched = 0;
      dropped = 0;
      for (int offset = -4; offset <= 6; offset += 2) begin
        receiver.clear();
        configure(0);
        if (!stored) begin
          send_coreset();
        end
        repeat (4) @(posedge vif.clk);
        @(posedge vif.axi_clk);
        origin = now_edge();
        fork
          begin
            repeat (4) @(posedge vif.axi_clk);
            axi.write(ADDRESS_CONTROL, 32'h1, 4'hF, response);
          end
          begin
            repeat ((6 + start_latency + offset) / 2) @(posedge vif.axi_clk);
            reset_axi_domain(AXI_RESET_CYCLES);
          end
        join
        handshake = origin + 8 + start_latency;
        if (axi_reset_first_low - handshake != offset) begin
          error($sformatf("axi start sweep: reset at %0d cycles from the handshake, planned %0d",
                          axi_reset_first_low - handshake, offset));
        end
        wait_out_of_reset();
        repeat (20) @(posedge vif.clk);
        read_register(ADDRESS_STATUS, status);
        if (status[STATUS_BUSY]) begin
          if (!axi.write_accepted) begin
            error($sformatf("axi start sweep %0d: a search without an accepted START", offset));
          end
          note_start();
          searched++;
          recover_after_axi_reset($sformatf("axi start sweep %0d", offset), 1);
          stored = 0;
        end else begin
          if (response == RESPONSE_OKAY) begin
            error($sformatf("axi start sweep %0d: START answered OKAY and lost", offset));
          end
          dropped++;
          expect_quiet(100, status_bits(0, 1, 0), 3'b111, $sformatf("axi start sweep %0d", offset));
          stored = 1;
        end
      end
      $display("start sweep of axi_rst_n: %0d STARTs searched, %0d dropped", searched, dropped);
      if (searched == 0 || dropped == 0) begin
        error($sformatf("axi start sweep: %0d searches and %0d dropped STARTs", searched, dropped));
      end
      if (stored) begin
        configure(0);
        start_and_check();
        finish_search("after the axi start sweep");
      end
    endtask

    task sweep_done_axi();
      logic [31:0] status;
      longint      handshake;
      int          done_values[2];
      bit          finished;

      measure_done_time();
      done_values = '{0, 0};
      for (longint offset = busy_last - 8; offset <= done_first + 4; offset += 2) begin
        configure(0);
        timed_search_with_reset(offset, 0);
        handshake = start_edge;
        if (axi_reset_first_low - handshake != offset) begin
          error($sformatf("axi done sweep: reset at %0d cycles from the handshake, planned %0d",
                          axi_reset_first_low - handshake, offset));
        end
        wait_out_of_reset();
        wait_for_done(search_timeout(), finished, 0);
        done_values[done_seen]++;
        // DONE is set only when the search ends after the axi_clk domain has left reset
        if (axi_reset_first_low + AXI_RESET_CYCLES * 2 + 2 <= handshake + busy_last && !done_seen) begin
          error($sformatf("axi done sweep %0d: done event lost", offset));
        end
        if (axi_reset_first_low > handshake + done_first && done_seen) begin
          error($sformatf("axi done sweep %0d: DONE not cleared by the reset", offset));
        end
        if (finished) begin
          check_results($sformatf("axi done sweep %0d", offset));
        end
        expect_quiet(100, status_bits(0, 0, done_seen), 3'b101, $sformatf("axi done sweep %0d", offset));
        configure(0);
        receiver.clear();
        send_coreset();
        repeat (4) @(posedge vif.clk);
        start_and_check();
        finish_search($sformatf("axi done sweep %0d, search after the reset", offset));
      end
      $display("done sweep of axi_rst_n: DONE clear after %0d resets, set after %0d", done_values[0], done_values[1]);
    endtask

    // both resets at their minimum lengths from a random state
    task test_reset_both();
      longint      duration;
      longint      began;
      bit          background_done;
      int          skew;
      logic [63:0] beats[$];

      load_scenario("geometry_rb48_s2_f2");
      began = now_edge();
      run_scenario("geometry_rb48_s2_f2", 0);
      duration = now_edge() - began;
      for (int round = 0; round < 5; round++) begin
        random_pressure();
        ingest.hold_in_reset = $urandom_range(0, 1);
        opt_start_early = $urandom_range(0, 1);
        background_done = 0;
        fork
          begin
            run_search("random state");
            background_done = 1;
          end
        join_none
        repeat ($urandom_range(10, int'(duration))) @(posedge vif.clk);
        stop_requested = 1;
        @(posedge vif.axi_clk);
        skew = (round % 3 == 2) ? $urandom_range(1, 3) : 0;
        $display("both resets after %0d starts, the clk reset %0d cycles after the axi reset", starts_accepted, skew);
        beats.delete();
        for (int b = 0; b < 6; b++) begin
          beats.push_back(junk_beat(0));
        end
        fork
          begin
            reset_axi_domain(AXI_RESET_CYCLES);
            first_axi_accesses(ADDRESS_SLOT, 32'h4F);
          end
          begin
            repeat (skew) @(posedge vif.clk);
            reset_clk_domain(CLK_RESET_CYCLES);
            // beats before an opener, in the first cycle out of reset
            send_beats(beats);
          end
          begin
            repeat (2) @(posedge vif.clk);
            abort_ingest();
            ingest.gap_percent = 0;
            while (!background_done) begin
              @(posedge vif.clk);
            end
            stop_requested = 0;
            match_dcis(0, "before both resets");
            receiver.clear();
          end
        join
        set_pressure(0, 0, 100, 100);
        ingest.hold_in_reset = 1;
        opt_start_early = 0;
        expect_quiet(100, status_bits(0, 0, 0), 3'b111, "after both resets");
        expect_stats_cleared("after both resets");
        foreach (config_address[i]) begin
          expect_register(config_address[i], config_address[i] == ADDRESS_SLOT ? 32'h4F : 32'h0,
                          "configuration after both resets");
        end
        run_scenario(scenario, 0);
      end
    endtask

    task run(string test_name);
      load_longest_decodes();
      axi.start();
      receiver.start();
      fork
        track_resets();
      join_none
      power_up();
      case (test_name)
        "registers": test_registers();
        "coreset_sizes": run_list('{"geometry_rb6_s1_f1", "geometry_rb6_s2_f2", "geometry_rb6_s3_f3",
                                    "geometry_rb48_s1_f1", "geometry_rb48_s2_f1", "geometry_rb48_s2_f2",
                                    "geometry_rb48_s3_f3", "geometry_rb275_s1_f1", "geometry_rb275_s2_f2",
                                    "geometry_rb275_s3_f3"}, 0);
        "vectors": run_list('{"interleave_b2_r2", "interleave_b3_r3", "interleave_b6_r3", "interleave_b6_r6",
                              "two_sizes", "search_spaces", "ingest_drop"}, 1);
        "slots": run_list('{"knee_slots", "knee_copies", "punctured_n128", "hash_slot7", "hash_slot42",
                            "search_spaces"}, 0);
        "rnti_list": test_rnti_list();
        "noise": test_noise();
        "opener": test_opener();
        "pressure": test_pressure();
        "workload": test_workload();
        "reset_clk": test_reset_clk();
        "reset_axi": test_reset_axi();
        "reset_both": test_reset_both();
        default: error($sformatf("unknown test '%s'", test_name));
      endcase
    endtask
  endclass

endpackage
