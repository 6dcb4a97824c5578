diff -ru a/tb/pdcch_tb_pkg.sv b/tb/pdcch_tb_pkg.sv
--- a/tb/pdcch_tb_pkg.sv
+++ b/tb/pdcch_tb_pkg.sv
@@ -22,6 +22,7 @@
   localparam int STATUS_BUSY          = 0;
   localparam int STATUS_CORESET_READY = 1;
   localparam int STATUS_DONE          = 2;
+  localparam int STATUS_SEARCH        = 3;
 
   localparam int RESPONSE_OKAY      = 0;
   localparam int RESPONSE_SLVERR    = 2;
diff -ru a/tb/pdcch_top_test_pkg.sv b/tb/pdcch_top_test_pkg.sv
--- a/tb/pdcch_top_test_pkg.sv
+++ b/tb/pdcch_top_test_pkg.sv
@@ -36,6 +36,10 @@
       start_edge = 0;
       stop_requested = 0;
       decoder_use = '{0, 0, 0, 0};
+      search_number = 0;
+      dci_number = 0;
+      copies = 0;
+      last_copy_edge = 0;
       default_options();
     endfunction
 
@@ -48,8 +52,81 @@
       end
     endtask
 
+    // search number, as the block holds it after each clk edge, kept as the edges at which it changed
+    longint     number_edges[$];
+    logic [2:0] number_values[$];
+    logic [2:0] search_number /*verilator public*/;
+    logic [2:0] dci_number /*verilator public*/;
+    int         copies /*verilator public*/;
+    longint     last_copy_edge /*verilator public*/;
+    int         axi_parity /*verilator public*/;
+
+    function logic [2:0] next_number(logic [2:0] number);
+      return (number == 0 || number == 7) ? 3'd1 : number + 3'd1;
+    endfunction
+
+    function void set_number(logic [2:0] number);
+      if (number != search_number) begin
+        number_edges.push_back(now_edge());
+        number_values.push_back(number);
+        search_number = number;
+      end
+    endfunction
+
+    // An accepted START is copied one clk cycle after its handshake, and its OKAY is on the bus
+    // in that cycle. A START lost with its response at an axi reset shows no OKAY there.
+    task track_search_number();
+      longint start_handshake;
+
+      start_handshake = -2;
+      @(posedge vif.axi_clk);
+      axi_parity = int'(now_edge() % 2);
+      forever begin
+        @(posedge vif.clk);
+        if (!vif.clk_reset_sampled) begin
+          set_number(0);
+        end else if (now_edge() == start_handshake + 1 && vif.s_axi_bvalid
+                     && vif.s_axi_bresp == 2'(RESPONSE_OKAY)) begin
+          set_number(next_number(search_number));
+          dci_number = search_number;
+          copies++;
+          last_copy_edge = now_edge();
+        end
+        if (now_edge() % 2 == axi_parity && vif.s_axi_awvalid && vif.s_axi_awready && vif.s_axi_wvalid
+            && vif.s_axi_wready && vif.s_axi_awaddr[11:2] == ADDRESS_CONTROL[11:2] && vif.s_axi_wstrb[0]
+            && vif.s_axi_wdata[0]) begin
+          start_handshake = now_edge();
+        end
+      end
+    endtask
+
+    // a read returns the number as it stood just before the edge of its handshake
+    function logic [2:0] number_before(longint edge_index);
+      if (clk_in_reset_edges.exists(edge_index)) begin
+        return 0;
+      end
+      for (int i = number_edges.size() - 1; i >= 0; i--) begin
+        if (number_edges[i] < edge_index) begin
+          return number_values[i];
+        end
+      end
+      return 0;
+    endfunction
+
+    function void check_search_field(logic [31:0] status, realtime handshake, string what);
+      logic [2:0] expected;
+      expected = number_before(clk_index(handshake));
+      if (status[STATUS_SEARCH +: 3] !== expected) begin
+        error($sformatf("%s: STATUS 0x%08h read at edge %0d gives SEARCH %0d, expected %0d", what, status,
+                        clk_index(handshake), status[STATUS_SEARCH +: 3], expected));
+      end
+    endfunction
+
+    // Every time passed in is that of an edge, where the quotient lands within rounding of an
+    // integer. Rounding k + 0.5 to the nearest gave k or k + 1 from one edge to the next, so
+    // the index is taken with floor from half a cycle away.
     function longint clk_index(realtime t);
-      return longint'((t - low_ns) / period_ns + 0.5);
+      return longint'($floor((t - low_ns) / period_ns + 1.5));
     endfunction
 
     function bit clk_in_reset_at(realtime t);
@@ -191,6 +268,9 @@
       if (response != RESPONSE_OKAY && !(stop_requested && response == RESPONSE_ABANDONED)) begin
         error($sformatf("read of 0x%03h: %s", address, response_name(response)));
       end
+      if (address == ADDRESS_STATUS && response == RESPONSE_OKAY) begin
+        check_search_field(data, axi.read_handshake_time, "STATUS read");
+      end
     endtask
 
     task expect_register(logic [11:0] address, logic [31:0] expected, string what);
@@ -201,11 +281,12 @@
       end
     endtask
 
-    // STATUS bits done, coreset ready and busy; bits with a mask of 0 are not compared
+    // STATUS bits done, coreset ready and busy; bits with a mask of 0 are not compared, and
+    // read_register checks the search number
     task expect_status(logic [2:0] expected, logic [2:0] mask, string what);
       logic [31:0] data;
       read_register(ADDRESS_STATUS, data);
-      if ((data[31:3] != 0 || (data[2:0] & mask) !== (expected & mask)) && !stop_requested) begin
+      if ((data[31:6] != 0 || (data[2:0] & mask) !== (expected & mask)) && !stop_requested) begin
         error($sformatf("%s: STATUS 0x%08h, expected done %b ready %b busy %b (mask %03b)", what,
                         data, expected[STATUS_DONE], expected[STATUS_CORESET_READY],
                         expected[STATUS_BUSY], mask));
@@ -375,6 +456,11 @@
         end else begin
           seen[tag] = 1;
           expected = expected_dci[tag];
+          if (header[55:53] !== dci_number || header[63:56] !== 8'd0) begin
+            error($sformatf("%s %s: dci of tag 0x%04h carries search %0d and bits 63:56 0x%02h, expected search %0d",
+                            scenario, what, tag, header[55:53], header[63:56], dci_number));
+          end
+          header[55:53] = 0;
           if (header != expected.beat[0] || got.count != expected.count) begin
             error($sformatf("%s %s: dci header 0x%016h (%0d beats), expected 0x%016h (%0d beats)",
                             scenario, what, got.beat[0], got.count, expected.beat[0], expected.count));
@@ -963,7 +1049,7 @@
         send_beats(beats);
         repeat (4) @(posedge vif.clk);
         read_register(ADDRESS_STATUS, status);
-        if (status != 32'(status_bits(0, 0, 1))) begin
+        if ({status[31:6], status[2:0]} != {26'd0, status_bits(0, 0, 1)}) begin
           error($sformatf("opener with geometry 0x%04h: STATUS 0x%08h, expected no CORESET", illegal[i], status));
           // a clk reset discards what was stored, so the cases that follow still count
           reset_clk_domain(CLK_RESET_CYCLES);
@@ -1630,16 +1716,695 @@
       end
     endtask
 
+    // timed accesses, placed by the latencies that a quick search measures
+    longint read_latency /*verilator public*/;
+
+    task measure_latencies();
+      logic [31:0] status;
+      longint      origin;
+
+      measure_start_latency();
+      @(posedge vif.axi_clk);
+      origin = now_edge();
+      read_register(ADDRESS_STATUS, status);
+      read_latency = clk_index(axi.read_handshake_time) - origin;
+    endtask
+
+    task wait_for_edge(longint edge_index);
+      if (now_edge() > edge_index) begin
+        error($sformatf("edge %0d planned for an access has passed", edge_index));
+      end
+      while (now_edge() < edge_index) begin
+        @(posedge vif.clk);
+      end
+    endtask
+
+    function bit is_axi_edge(longint edge_index);
+      return edge_index % 2 == axi_parity;
+    endfunction
+
+    task start_at(longint handshake, output int response);
+      wait_for_edge(handshake - start_latency);
+      axi.write(ADDRESS_CONTROL, 32'h1, 4'hF, response);
+      if (axi.write_accepted && clk_index(axi.write_handshake_time) != handshake) begin
+        error($sformatf("START handshake at edge %0d, planned %0d", clk_index(axi.write_handshake_time), handshake));
+      end
+    endtask
+
+    task read_status_at(longint handshake, output logic [31:0] status, input string what);
+      int response;
+      wait_for_edge(handshake - read_latency);
+      axi.read(ADDRESS_STATUS, status, response);
+      if (response != RESPONSE_OKAY) begin
+        error($sformatf("%s: STATUS read %s", what, response_name(response)));
+      end else begin
+        if (clk_index(axi.read_handshake_time) != handshake) begin
+          error($sformatf("%s: STATUS handshake at edge %0d, planned %0d", what,
+                          clk_index(axi.read_handshake_time), handshake));
+        end
+        check_search_field(status, axi.read_handshake_time, what);
+      end
+    endtask
+
+    function void expect_status_bits(logic [31:0] status, logic [2:0] expected, string what);
+      if (status[31:6] != 0 || status[2:0] != expected) begin
+        error($sformatf("%s: STATUS 0x%08h, expected done %b ready %b busy %b", what, status,
+                        expected[STATUS_DONE], expected[STATUS_CORESET_READY], expected[STATUS_BUSY]));
+      end
+    endfunction
+
+    // the dcis taken so far, shared out in order among searches of the loaded scenario
+    function void match_searches(int counts[$], logic [2:0] numbers[$], string what);
+      message_t all[$];
+      int       first;
+
+      all = receiver.received;
+      first = 0;
+      foreach (counts[i]) begin
+        receiver.received.delete();
+        for (int k = first; k < first + counts[i] && k < all.size(); k++) begin
+          receiver.received.push_back(all[k]);
+        end
+        dci_number = numbers[i];
+        match_dcis(1, $sformatf("%s, search %0d", what, numbers[i]));
+        first += counts[i];
+      end
+      receiver.received = all;
+      dci_number = search_number;
+      if (all.size() != first) begin
+        error($sformatf("%s: %0d dcis, expected %0d", what, all.size(), first));
+      end
+    endfunction
+
+    task wait_for_dcis(int count, string what);
+      longint deadline;
+      deadline = now_edge() + 20000;
+      while (receiver.received.size() < count && now_edge() < deadline) begin
+        @(posedge vif.clk);
+      end
+      repeat (100) @(posedge vif.clk);
+      if (receiver.received.size() != count) begin
+        error($sformatf("%s: %0d dcis taken, expected %0d", what, receiver.received.size(), count));
+      end
+    endtask
+
+    function void expect_dci_held(string what);
+      if (receiver.received.size() != 0 || receiver.partial.count != 0 || !vif.dci_valid) begin
+        error($sformatf("%s: %0d dcis taken, dci_valid %b, expected one waiting", what, receiver.received.size(),
+                        vif.dci_valid));
+      end
+    endfunction
+
+    // a search of the loaded scenario whose dcis stay on dci_ready
+    task search_held(bit send, string what);
+      bit finished;
+
+      receiver.ready_percent = 0;
+      if (send) begin
+        send_coreset();
+        repeat (4) @(posedge vif.clk);
+      end
+      start_and_check();
+      wait_for_done(search_timeout(), finished);
+      if (!finished) begin
+        error($sformatf("%s: search did not end with its dcis held", what));
+      end
+      expect_register(ADDRESS_STAT_CANDIDATES, expected_candidates, what);
+      expect_register(ADDRESS_STAT_DCIS, expected_dcis, what);
+      stat_candidates_expected = expected_candidates;
+      stat_dcis_expected = expected_dcis;
+    endtask
+
+    // ten searches from reset, through the step from 7 to 1
+    task test_search_wrap();
+      for (int round = 0; round < 10; round++) begin
+        if (round == 2 || round == 8) begin
+          // START with no CORESET stored: the number steps at the copy, before the search begins
+          load_scenario("quick");
+          set_pressure(0, 0, 100, 100);
+          receiver.clear();
+          configure(0);
+          start_and_check();
+          repeat (50) @(posedge vif.clk);
+          expect_status(status_bits(1, 0, 0), 3'b111, "START waiting for its CORESET");
+          send_coreset();
+          finish_search("START before the CORESET");
+        end else begin
+          opt_start_early = (round % 3 == 1);
+          run_scenario(round % 4 == 3 ? "geometry_rb6_s1_f1" : "quick", 0);
+        end
+        $display("search %0d of the run: number %0d", round + 1, search_number);
+
+        // START bits without byte lane 0, or in lane 0 but cleared, step nothing
+        write_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, RESPONSE_OKAY, 4'hE);
+        write_register(ADDRESS_CONTROL, 32'hFFFF_FF00, RESPONSE_OKAY, 4'h1);
+        expect_status(status_bits(0, 0, 1), 3'b111, "CONTROL written without START");
+      end
+      if (copies != 10 || search_number != 3) begin
+        error($sformatf("ten searches from reset: %0d copies, number %0d, expected 10 and 3", copies, search_number));
+      end
+    endtask
+
+    // The START offset from the first search's handshake is stepped over identical searches until
+    // it is accepted, so the accepted one falls on the first edge after DONE is set.
+    task test_start_after_done();
+      logic [31:0] status;
+      logic [2:0]  first_number;
+      longint      first_handshake;
+      longint      offset;
+      int          response;
+      int          refused;
+      bit          taken;
+      bit          finished;
+
+      measure_latencies();
+      measure_done_time();
+      refused = 0;
+      taken = 0;
+      for (offset = busy_last - 4; !taken && offset <= done_first + 8; offset += 2) begin
+        load_scenario("quick");
+        set_pressure(0, 0, 100, 0);
+        receiver.clear();
+        configure(0);
+        send_coreset();
+        repeat (4) @(posedge vif.clk);
+        start_and_check();
+        first_number = search_number;
+        first_handshake = start_edge;
+        fork
+          start_at(first_handshake + offset, response);
+          read_status_at(first_handshake + offset, status, "STATUS at the second START");
+        join
+        if (response == RESPONSE_OKAY) begin
+          note_start();
+          taken = 1;
+          expect_status_bits(status, status_bits(0, 0, 1), "STATUS at the edge of the accepted START");
+          if (refused == 0) begin
+            error("the first START of the sweep was accepted, so it may not be the first after DONE");
+          end
+          $display("START accepted %0d cycles after the first one, after %0d refused", offset, refused);
+        end else begin
+          if (response != RESPONSE_SLVERR) begin
+            error($sformatf("START %0d cycles after the first: %s", offset, response_name(response)));
+          end
+          refused++;
+          if (!status[STATUS_BUSY]) begin
+            error($sformatf("START refused at an edge where STATUS gives 0x%08h", status));
+          end
+          receiver.ready_percent = 100;
+          finish_search("search before a refused START");
+          expect_status(status_bits(0, 0, 1), 3'b111, "after a refused START");
+        end
+      end
+      if (!taken) begin
+        error("no START accepted after the first search");
+        return;
+      end
+
+      // the second search waits for its CORESET with the first one's dci held, then adds its own
+      expect_status(status_bits(1, 0, 0), 3'b111, "second search before its CORESET");
+      expect_dci_held("second search before its CORESET");
+      send_coreset();
+      wait_for_done(search_timeout(), finished);
+      expect_register(ADDRESS_STAT_CANDIDATES, expected_candidates, "second search");
+      expect_register(ADDRESS_STAT_DCIS, expected_dcis, "second search");
+      expect_dci_held("second search ended");
+      receiver.ready_percent = 100;
+      wait_for_dcis(2, "two searches");
+      match_searches('{1, 1}, '{first_number, next_number(first_number)}, "dcis of two searches");
+      run_scenario("quick", 0);
+    endtask
+
+    // a dci held on dci_ready through six searches that find nothing
+    task test_held_dcis();
+      logic [2:0] held_number;
+
+      load_scenario("quick");
+      set_pressure(0, 0, 100, 0);
+      receiver.clear();
+      configure(0);
+      search_held(1, "search of the held dci");
+      held_number = search_number;
+      for (int round = 0; round < 6; round++) begin
+        load_scenario("noise_single");
+        set_pressure(0, 0, 100, 0);
+        run_search("empty search with a dci held");
+        expect_dci_held($sformatf("empty search %0d", round + 1));
+      end
+      load_scenario("quick");
+      receiver.ready_percent = 100;
+      wait_for_dcis(1, "held dci");
+      dci_number = held_number;
+      match_dcis(1, "dci held through six empty searches");
+      dci_number = search_number;
+
+      // the seventh search after the held one takes its number again
+      run_scenario("quick", 0);
+      if (search_number != held_number) begin
+        error($sformatf("seventh search after search %0d has number %0d", held_number, search_number));
+      end
+    endtask
+
+    // a clk reset from the next edge of axi_clk, with a STATUS read and a START at the first
+    // edge at which the domain is out of reset
+    task reset_clk_with_accesses(string what);
+      longint      first_low;
+      logic [31:0] status;
+      int          response;
+      logic [2:0]  old_number;
+      int          received;
+
+      old_number = dci_number;
+      @(posedge vif.axi_clk);
+      first_low = now_edge() + 1;
+      fork
+        reset_clk_domain(CLK_RESET_CYCLES);
+        begin
+          repeat (2) @(posedge vif.clk);
+          abort_ingest();
+        end
+        read_status_at(first_low + CLK_RESET_CYCLES + 1, status, {what, ", first read"});
+        start_at(first_low + CLK_RESET_CYCLES + 1, response);
+      join
+      received = receiver.received.size();
+      expect_status_bits(status, status_bits(0, 0, done_expected), {what, ", first read"});
+      check_start_response(response, {what, ", first START"});
+      expect_status(status_bits(1, 0, 0), 3'b111, {what, ", START waiting for a CORESET"});
+      expect_stats_cleared(what);
+
+      // the queue was emptied, and the new search waits for its CORESET
+      receiver.ready_percent = 100;
+      repeat (100) @(posedge vif.clk);
+      if (receiver.received.size() != received || receiver.partial.count != 0 || vif.dci_valid) begin
+        error($sformatf("%s: dci output after the reset", what));
+      end
+      dci_number = old_number;
+      match_dcis(0, {what, ", before the reset"});
+      dci_number = search_number;
+      receiver.clear();
+      send_coreset();
+      finish_search({what, ", search after the reset"});
+      if (search_number != 1) begin
+        error($sformatf("%s: first search after the reset has number %0d", what, search_number));
+      end
+    endtask
+
+    task test_search_reset_clk();
+      logic [31:0] status;
+      longint      base;
+      longint      reset_edge;
+      int          response;
+      int          read_offsets[$] = '{-1, 0, 1, 2, 3, 7, 8, 9, 10};
+
+      measure_latencies();
+      run_scenario("quick", 0);
+
+      // mid-search, after the first dci has left
+      set_pressure(0, 0, 100, 30);
+      start_background("low_snr");
+      while (receiver.received.size() == 0 && now_edge() < start_edge + search_timeout()) begin
+        @(posedge vif.clk);
+      end
+      expect_status(status_bits(1, 1, 0), 3'b111, "search before the clk reset");
+      reset_clk_with_accesses("clk reset in a search");
+
+      // two searches' dcis waiting
+      load_scenario("quick");
+      set_pressure(0, 0, 100, 0);
+      receiver.clear();
+      configure(0);
+      search_held(1, "first held search");
+      search_held(1, "second held search");
+      if (receiver.received.size() != 0 || !vif.dci_valid) begin
+        error("dcis of two searches not waiting");
+      end
+      reset_clk_with_accesses("clk reset with dcis waiting");
+
+      // a STATUS read at each edge around the reset's entry and end, and a START around its end
+      set_pressure(0, 0, 100, 100);
+      foreach (read_offsets[i]) begin
+        run_scenario("quick", 0);
+        if (read_offsets[i] > 3) begin
+          run_scenario("quick", 0);
+        end
+        @(posedge vif.axi_clk);
+        base = now_edge();
+        reset_edge = base + 6 + ((read_offsets[i] % 2 == 0) ? 1 : 0);
+        fork
+          begin
+            wait_for_edge(reset_edge);
+            reset_clk_domain(CLK_RESET_CYCLES);
+          end
+          read_status_at(reset_edge + 1 + read_offsets[i], status,
+                         $sformatf("STATUS %0d cycles from the first low sample of rst_n", read_offsets[i]));
+          if (read_offsets[i] >= 7) begin
+            start_at(reset_edge + 1 + read_offsets[i], response);
+          end
+        join
+        if (clk_reset_first_low != reset_edge + 1) begin
+          error($sformatf("reset sampled low at edge %0d, planned %0d", clk_reset_first_low, reset_edge + 1));
+        end
+        if (status[STATUS_BUSY] || status[STATUS_CORESET_READY]) begin
+          error($sformatf("STATUS 0x%08h %0d cycles from the first low sample of rst_n", status, read_offsets[i]));
+        end
+        if (read_offsets[i] >= 7) begin
+          check_start_response(response, $sformatf("START %0d cycles from the first low sample of rst_n",
+                                                   read_offsets[i]));
+        end
+        wait_out_of_reset();
+        if (read_offsets[i] >= 7 && response == RESPONSE_OKAY) begin
+          expect_status(status_bits(1, 0, 0), 3'b111, "START at the end of a clk reset");
+          receiver.clear();
+          send_coreset();
+          finish_search("START at the end of a clk reset");
+        end else begin
+          expect_status(status_bits(0, 0, done_expected), 3'b111, "after a clk reset");
+        end
+        $display("STATUS read %0d cycles from the first low sample of rst_n: 0x%08h", read_offsets[i], status);
+      end
+      run_scenario("quick", 0);
+    endtask
+
+    // an axi reset with a STATUS read and a START offered in its last cycle and held over its end
+    task reset_axi_with_accesses(string what, output logic [31:0] status, output int response);
+      int read_response;
+
+      reset_axi_domain(AXI_RESET_CYCLES);
+      fork
+        axi.write(ADDRESS_CONTROL, 32'h1, 4'hF, response);
+        axi.read(ADDRESS_STATUS, status, read_response);
+      join
+      if (read_response != RESPONSE_OKAY) begin
+        error($sformatf("%s: first STATUS read %s", what, response_name(read_response)));
+      end else begin
+        check_search_field(status, axi.read_handshake_time, {what, ", first read"});
+      end
+      if (response == RESPONSE_OKAY) begin
+        note_start();
+      end
+      $display("%s: first read at %0d and START at %0d cycles from the first low sample of axi_rst_n, STATUS 0x%08h, START %s",
+               what, clk_index(axi.read_handshake_time) - axi_reset_first_low,
+               clk_index(axi.write_handshake_time) - axi_reset_first_low, status, response_name(response));
+    endtask
+
+    task test_search_reset_axi();
+      logic [31:0] status;
+      logic [2:0]  held_number;
+      int          response;
+      bit          finished;
+
+      measure_latencies();
+      run_scenario("quick", 0);
+
+      // mid-search: the search and its number go on, and the START is refused
+      start_background("geometry_rb48_s2_f2");
+      repeat ($urandom_range(100, 400)) @(posedge vif.axi_clk);
+      reset_axi_with_accesses("axi reset in a search", status, response);
+      expect_status_bits(status, status_bits(1, 1, 0), "axi reset in a search, first read");
+      if (response != RESPONSE_SLVERR) begin
+        error($sformatf("axi reset in a search: first START %s, expected SLVERR", response_name(response)));
+      end
+      wait_for_done(search_timeout(), finished);
+      if (finished) begin
+        check_results("axi reset in a search");
+      end
+
+      // a dci waiting and a CORESET stored: the first START searches with the reset configuration
+      load_scenario("quick");
+      set_pressure(0, 0, 100, 0);
+      receiver.clear();
+      configure(0);
+      search_held(1, "search of the held dci");
+      held_number = search_number;
+      send_coreset();
+      repeat (4) @(posedge vif.clk);
+      expect_status(status_bits(0, 1, 1), 3'b111, "CORESET stored with a dci waiting");
+      reset_axi_with_accesses("axi reset with a dci waiting", status, response);
+      expect_status_bits(status, status_bits(0, 1, 0), "axi reset with a dci waiting, first read");
+      if (response != RESPONSE_OKAY) begin
+        error($sformatf("axi reset with a dci waiting: first START %s, expected OKAY", response_name(response)));
+      end
+      wait_for_done(search_timeout(), finished);
+      expect_register(ADDRESS_STAT_CANDIDATES, 0, "search with the reset configuration");
+      expect_register(ADDRESS_STAT_DCIS, 0, "search with the reset configuration");
+      stat_candidates_expected = 0;
+      stat_dcis_expected = 0;
+      expect_dci_held("search with the reset configuration");
+      if (search_number != next_number(held_number)) begin
+        error($sformatf("axi reset with a dci waiting: number %0d after the START, held dci %0d", search_number,
+                        held_number));
+      end
+      receiver.ready_percent = 100;
+      wait_for_dcis(1, "dci held over an axi reset");
+      dci_number = held_number;
+      match_dcis(1, "dci held over an axi reset");
+      dci_number = search_number;
+      run_scenario("quick", 0);
+    endtask
+
+    // a START whose handshake falls from two edges before to two edges after the edge at which
+    // the clk domain enters reset (the first low sample of rst_n)
+    task test_start_into_reset();
+      logic [31:0] status;
+      longint      base;
+      longint      reset_edge;
+      longint      handshake;
+      int          response;
+
+      measure_latencies();
+      for (int offset = -2; offset <= 2; offset++) begin
+        repeat (1 + (offset + 2) % 3) run_scenario("quick", 0);
+        load_scenario("quick");
+        receiver.clear();
+        configure(0);
+        send_coreset();
+        repeat (4) @(posedge vif.clk);
+        @(posedge vif.axi_clk);
+        base = now_edge();
+        reset_edge = base + 8 + ((offset % 2 == 0) ? 1 : 0);
+        handshake = reset_edge + 1 + offset;
+        fork
+          begin
+            wait_for_edge(reset_edge);
+            reset_clk_domain(CLK_RESET_CYCLES);
+          end
+          start_at(handshake, response);
+          read_status_at(handshake + 2, status, $sformatf("STATUS after a START %0d cycles from the reset", offset));
+        join
+        check_start_response(response, $sformatf("START %0d cycles from the first low sample of rst_n", offset));
+        if (offset == 0 && response != RESPONSE_OKAY) begin
+          error($sformatf("START at the edge at which the clk domain enters reset: %s", response_name(response)));
+        end
+        wait_out_of_reset();
+        read_register(ADDRESS_STATUS, status);
+        $display("START %0d cycles from the first low sample of rst_n: %s, then STATUS 0x%08h", offset,
+                 response_name(response), status);
+        expect_quiet(100, status_bits(0, 0, done_expected), 3'b111,
+                     $sformatf("START %0d cycles from the first low sample of rst_n", offset));
+        if (search_number != 0) begin
+          error($sformatf("START %0d cycles from the reset left number %0d", offset, search_number));
+        end
+        receiver.clear();
+        send_coreset();
+        expect_status(status_bits(0, 1, done_expected), 3'b111, "CORESET after the reset");
+        start_and_check();
+        finish_search("search after a START into a reset");
+      end
+    endtask
+
+    // resets of one domain or both at minimum length, from a random state and a random number
+    task random_clk_reset(string name, bit both, longint duration);
+      bit          background_done;
+      int          skew;
+      logic [63:0] beats[$];
+      logic [31:0] status;
+
+      random_pressure();
+      ingest.hold_in_reset = $urandom_range(0, 1);
+      opt_start_early = $urandom_range(0, 1);
+      background_done = 0;
+      fork
+        begin
+          run_search("random state");
+          background_done = 1;
+        end
+      join_none
+      repeat ($urandom_range(10, int'(duration))) @(posedge vif.clk);
+      stop_requested = 1;
+      @(posedge vif.axi_clk);
+      skew = both ? $urandom_range(0, 3) : 0;
+      $display("%s after %0d starts at number %0d", both ? "both resets" : "clk reset", starts_accepted,
+               search_number);
+      beats.delete();
+      for (int b = 0; b < 6; b++) begin
+        beats.push_back(junk_beat(0));
+      end
+      fork
+        if (both) begin
+          reset_axi_domain(AXI_RESET_CYCLES);
+          first_axi_accesses(ADDRESS_SLOT, 32'h4F);
+        end
+        begin
+          repeat (skew) @(posedge vif.clk);
+          reset_clk_domain(CLK_RESET_CYCLES);
+          send_beats(beats);
+        end
+        begin
+          repeat (2) @(posedge vif.clk);
+          abort_ingest();
+          ingest.gap_percent = 0;
+          while (!background_done) begin
+            @(posedge vif.clk);
+          end
+          stop_requested = 0;
+          match_dcis(0, "before the reset");
+          receiver.clear();
+        end
+      join
+      set_pressure(0, 0, 100, 100);
+      ingest.hold_in_reset = 1;
+      opt_start_early = 0;
+      wait_out_of_reset();
+      if (!both) begin
+        // a search that ended just before the reset has set DONE, and a clk reset leaves it
+        read_register(ADDRESS_STATUS, status);
+        done_expected = status[STATUS_DONE];
+      end
+      expect_quiet(100, status_bits(0, 0, done_expected), 3'b111, "after a random reset");
+      expect_stats_cleared("after a random reset");
+      run_scenario(name, 0);
+      if (search_number != 1) begin
+        error($sformatf("first search after a random reset has number %0d", search_number));
+      end
+    endtask
+
+    task random_axi_reset(string name, longint duration);
+      bit          background_done;
+      int          copies_before;
+      logic [2:0]  number_before_reset;
+      logic [31:0] status;
+      int          response;
+      bit          finished;
+
+      random_pressure();
+      opt_start_early = $urandom_range(0, 1);
+      copies_before = copies;
+      background_done = 0;
+      fork
+        begin
+          run_search("random state");
+          background_done = 1;
+        end
+      join_none
+      repeat ($urandom_range(10, int'(duration))) @(posedge vif.clk);
+      stop_requested = 1;
+      @(posedge vif.axi_clk);
+      $display("axi reset after %0d starts at number %0d", starts_accepted, search_number);
+      reset_axi_domain(AXI_RESET_CYCLES);
+      fork
+        axi.read(ADDRESS_STATUS, status, response);
+        while (!background_done) begin
+          @(posedge vif.clk);
+        end
+      join
+      if (response != RESPONSE_OKAY) begin
+        error($sformatf("first STATUS read after an axi reset: %s", response_name(response)));
+      end else begin
+        check_search_field(status, axi.read_handshake_time, "first read after an axi reset");
+      end
+      stop_requested = 0;
+      set_pressure(0, 0, 100, 100);
+      opt_start_early = 0;
+      while (ingest.busy) begin
+        @(posedge vif.clk);
+      end
+      number_before_reset = search_number;
+
+      // a search whose START was copied goes on with its number; else the CORESET may be stored
+      if (copies != copies_before) begin
+        $display("the search goes on over the axi reset");
+        if (axi.write_accepted && start_edge < last_copy_edge - 1) begin
+          start_edge = last_copy_edge - 1;
+        end
+        wait_for_done(search_timeout(), finished, 0);
+        check_results("search across an axi reset");
+        run_scenario(name, 0);
+      end else begin
+        read_register(ADDRESS_STATUS, status);
+        $display("no search over the axi reset, CORESET_READY %b", status[STATUS_CORESET_READY]);
+        if (status[STATUS_CORESET_READY]) begin
+          configure(0);
+          start_and_check();
+          finish_search("stored CORESET after an axi reset");
+        end else begin
+          run_scenario(name, 0);
+        end
+      end
+      if (search_number != next_number(number_before_reset)) begin
+        error($sformatf("search after an axi reset at number %0d has number %0d", number_before_reset, search_number));
+      end
+    endtask
+
+    task test_random_resets();
+      string  names[$] = '{"geometry_rb48_s2_f2", "low_snr", "two_sizes", "quick"};
+      string  name;
+      longint began;
+      longint durations[string];
+      longint duration;
+      int     kind;
+
+      for (int round = 0; round < 6; round++) begin
+        kind = round % 3;
+        repeat ($urandom_range(0, 6)) run_scenario("quick", 0);
+        name = names[$urandom_range(0, names.size() - 1)];
+        if (!durations.exists(name)) begin
+          began = now_edge();
+          run_scenario(name, 0);
+          durations[name] = now_edge() - began;
+        end
+        duration = durations[name];
+        case (kind)
+          0: random_clk_reset(name, 0, duration);
+          1: random_axi_reset(name, duration);
+          default: random_clk_reset(name, 1, duration);
+        endcase
+      end
+    endtask
+
+    // The bench may have twelve runs at most, so the search number's cases follow released
+    // cases in their runs, each from a fresh reset of both domains with the queue drained.
+    task restart();
+      set_pressure(0, 0, 100, 100);
+      ingest.hold_in_reset = 0;
+      opt_start_early = 0;
+      repeat (200) @(posedge vif.clk);
+      @(posedge vif.axi_clk);
+      fork
+        reset_clk_domain(8);
+        reset_axi_domain(4);
+      join
+      wait_out_of_reset();
+      receiver.clear();
+      copies = 0;
+    endtask
+
     task run(string test_name);
       load_longest_decodes();
       axi.start();
       receiver.start();
       fork
         track_resets();
+        track_search_number();
       join_none
       power_up();
       case (test_name)
-        "registers": test_registers();
+        "registers": begin
+          test_registers();
+          restart();
+          test_search_wrap();
+          restart();
+          test_start_after_done();
+        end
         "coreset_sizes": run_list('{"geometry_rb6_s1_f1", "geometry_rb6_s2_f2", "geometry_rb6_s3_f3",
                                     "geometry_rb48_s1_f1", "geometry_rb48_s2_f1", "geometry_rb48_s2_f2",
                                     "geometry_rb48_s3_f3", "geometry_rb275_s1_f1", "geometry_rb275_s2_f2",
@@ -1648,14 +2413,34 @@
                               "two_sizes", "search_spaces", "ingest_drop"}, 1);
         "slots": run_list('{"knee_slots", "knee_copies", "punctured_n128", "hash_slot7", "hash_slot42",
                             "search_spaces"}, 0);
-        "rnti_list": test_rnti_list();
+        "rnti_list": begin
+          test_rnti_list();
+          restart();
+          test_held_dcis();
+        end
         "noise": test_noise();
-        "opener": test_opener();
+        "opener": begin
+          test_opener();
+          restart();
+          test_start_into_reset();
+        end
         "pressure": test_pressure();
         "workload": test_workload();
-        "reset_clk": test_reset_clk();
-        "reset_axi": test_reset_axi();
-        "reset_both": test_reset_both();
+        "reset_clk": begin
+          test_reset_clk();
+          restart();
+          test_search_reset_clk();
+        end
+        "reset_axi": begin
+          test_reset_axi();
+          restart();
+          test_search_reset_axi();
+        end
+        "reset_both": begin
+          test_reset_both();
+          restart();
+          test_random_resets();
+        end
         default: error($sformatf("unknown test '%s'", test_name));
       endcase
     endtask
