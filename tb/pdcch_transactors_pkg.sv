package pdcch_transactors_pkg;
  import pdcch_tb_pkg::*;

  class axi_lite_master;
    virtual pdcch_ports_if vif;

    // members that other processes read are public, because Verilator otherwise drops
    // stores to them that are followed by a wait inside a loop
    int      gap_percent /*verilator public*/;
    int      ready_percent /*verilator public*/;
    bit      hold_in_reset /*verilator public*/;
    int      timeout_cycles /*verilator public*/;

    bit      write_busy /*verilator public*/;
    bit      read_busy /*verilator public*/;
    bit      write_accepted /*verilator public*/;
    realtime write_handshake_time /*verilator public*/;
    realtime read_handshake_time /*verilator public*/;

    function new(virtual pdcch_ports_if vif);
      this.vif = vif;
      gap_percent = 0;
      ready_percent = 100;
      hold_in_reset = 0;
      timeout_cycles = 2000;
      write_busy = 0;
      read_busy = 0;
      write_accepted = 0;
      write_handshake_time = 0;
      read_handshake_time = 0;
      vif.s_axi_awvalid = 0;
      vif.s_axi_awaddr = '0;
      vif.s_axi_wvalid = 0;
      vif.s_axi_wdata = '0;
      vif.s_axi_wstrb = '0;
      vif.s_axi_bready = 0;
      vif.s_axi_arvalid = 0;
      vif.s_axi_araddr = '0;
      vif.s_axi_rready = 0;
    endfunction

    function void start();
      fork
        monitor();
      join_none
    endfunction

    // slave rules, checked at every edge once reset has acted
    task monitor();
      int          writes_due;
      int          reads_due;
      logic        bvalid_waiting;
      logic [1:0]  bresp_held;
      logic        rvalid_waiting;
      logic [33:0] read_held;

      writes_due = 0;
      reads_due = 0;
      bvalid_waiting = 0;
      bresp_held = '0;
      rvalid_waiting = 0;
      read_held = '0;
      @(posedge vif.axi_clk);
      forever begin
        @(posedge vif.axi_clk);
        if (!vif.axi_reset_sampled) begin
          if (vif.s_axi_awready || vif.s_axi_wready || vif.s_axi_arready || vif.s_axi_bvalid || vif.s_axi_rvalid) begin
            error($sformatf("axi handshake output high in reset (awready %b wready %b bvalid %b arready %b rvalid %b)",
                            vif.s_axi_awready, vif.s_axi_wready, vif.s_axi_bvalid, vif.s_axi_arready, vif.s_axi_rvalid));
          end
          writes_due = 0;
          reads_due = 0;
          bvalid_waiting = 0;
          rvalid_waiting = 0;
        end else begin
          if (vif.s_axi_awready !== vif.s_axi_wready) begin
            error($sformatf("awready %b and wready %b differ", vif.s_axi_awready, vif.s_axi_wready));
          end
          if (vif.s_axi_awready && !(vif.s_axi_awvalid && vif.s_axi_wvalid)) begin
            error("awready high without both address and data valid");
          end
          if (vif.s_axi_arready && !vif.s_axi_arvalid) begin
            error("arready high without arvalid");
          end
          if (bvalid_waiting && (!vif.s_axi_bvalid || vif.s_axi_bresp != bresp_held)) begin
            error("bvalid dropped or bresp changed before acceptance");
          end
          if (rvalid_waiting && (!vif.s_axi_rvalid || {vif.s_axi_rresp, vif.s_axi_rdata} != read_held)) begin
            error("rvalid dropped or read data changed before acceptance");
          end
          if (vif.s_axi_bvalid && vif.s_axi_bready) begin
            if (writes_due == 0) begin
              error("write response without a write");
            end else begin
              writes_due--;
            end
          end
          if (vif.s_axi_rvalid && vif.s_axi_rready) begin
            if (reads_due == 0) begin
              error("read response without a read");
            end else begin
              reads_due--;
            end
          end
          if (vif.s_axi_awvalid && vif.s_axi_awready && vif.s_axi_wvalid && vif.s_axi_wready) begin
            writes_due++;
          end
          if (vif.s_axi_arvalid && vif.s_axi_arready) begin
            reads_due++;
          end
          bvalid_waiting = vif.s_axi_bvalid && !vif.s_axi_bready;
          bresp_held = vif.s_axi_bresp;
          rvalid_waiting = vif.s_axi_rvalid && !vif.s_axi_rready;
          read_held = {vif.s_axi_rresp, vif.s_axi_rdata};
        end
      end
    endtask

    // the first valid is driven at the call, before any edge; a reset abandons the transaction
    task write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
               output int response);
      int  address_wait;
      int  data_wait;
      int  cycle;
      bit  address_done;
      bit  data_done;

      if (write_busy) begin
        error("two writes at once in the bench");
      end
      write_busy = 1;
      write_accepted = 0;
      response = RESPONSE_ABANDONED;
      address_wait = idle_cycles(gap_percent);
      data_wait = idle_cycles(gap_percent);
      address_done = 0;
      data_done = 0;
      cycle = 0;

      // address and data
      while (!(address_done && data_done)) begin
        if (cycle == address_wait) begin
          vif.s_axi_awvalid <= #DRIVE_DELAY 1;
          vif.s_axi_awaddr <= #DRIVE_DELAY address;
        end
        if (cycle == data_wait) begin
          vif.s_axi_wvalid <= #DRIVE_DELAY 1;
          vif.s_axi_wdata <= #DRIVE_DELAY data;
          vif.s_axi_wstrb <= #DRIVE_DELAY strobe;
        end
        @(posedge vif.axi_clk);
        cycle++;
        if (vif.s_axi_awvalid && vif.s_axi_awready) begin
          address_done = 1;
          vif.s_axi_awvalid <= #DRIVE_DELAY 0;
        end
        if (vif.s_axi_wvalid && vif.s_axi_wready) begin
          data_done = 1;
          vif.s_axi_wvalid <= #DRIVE_DELAY 0;
        end
        if (address_done && data_done) begin
          write_accepted = 1;
          write_handshake_time = $realtime;
        end else if (!vif.axi_rst_n && !hold_in_reset) begin
          vif.s_axi_awvalid <= #DRIVE_DELAY 0;
          vif.s_axi_wvalid <= #DRIVE_DELAY 0;
          write_busy = 0;
          return;
        end else if (cycle > timeout_cycles) begin
          error($sformatf("write to 0x%03h not accepted", address));
          vif.s_axi_awvalid <= #DRIVE_DELAY 0;
          vif.s_axi_wvalid <= #DRIVE_DELAY 0;
          write_busy = 0;
          return;
        end
      end

      // response, due in the next cycle
      cycle = 0;
      forever begin
        vif.s_axi_bready <= #DRIVE_DELAY ($urandom_range(99) < ready_percent);
        @(posedge vif.axi_clk);
        cycle++;
        if (!vif.axi_reset_sampled) begin
          break;
        end
        if (cycle == 1 && !vif.s_axi_bvalid) begin
          error($sformatf("write response to 0x%03h not in the cycle after the handshake", address));
        end
        if (vif.s_axi_bvalid && vif.s_axi_bready) begin
          response = vif.s_axi_bresp;
          break;
        end
        if (cycle > timeout_cycles) begin
          error($sformatf("no write response from 0x%03h", address));
          break;
        end
      end
      vif.s_axi_bready <= #DRIVE_DELAY 0;
      write_busy = 0;
    endtask

    task read(input logic [11:0] address, output logic [31:0] data, output int response);
      int address_wait;
      int cycle;

      if (read_busy) begin
        error("two reads at once in the bench");
      end
      read_busy = 1;
      response = RESPONSE_ABANDONED;
      data = '0;
      address_wait = idle_cycles(gap_percent);
      cycle = 0;

      // address
      forever begin
        if (cycle == address_wait) begin
          vif.s_axi_arvalid <= #DRIVE_DELAY 1;
          vif.s_axi_araddr <= #DRIVE_DELAY address;
        end
        @(posedge vif.axi_clk);
        cycle++;
        if (vif.s_axi_arvalid && vif.s_axi_arready) begin
          vif.s_axi_arvalid <= #DRIVE_DELAY 0;
          read_handshake_time = $realtime;
          break;
        end
        if (!vif.axi_rst_n && !hold_in_reset) begin
          vif.s_axi_arvalid <= #DRIVE_DELAY 0;
          read_busy = 0;
          return;
        end
        if (cycle > timeout_cycles) begin
          error($sformatf("read of 0x%03h not accepted", address));
          vif.s_axi_arvalid <= #DRIVE_DELAY 0;
          read_busy = 0;
          return;
        end
      end

      // data, due in the next cycle
      cycle = 0;
      forever begin
        vif.s_axi_rready <= #DRIVE_DELAY ($urandom_range(99) < ready_percent);
        @(posedge vif.axi_clk);
        cycle++;
        if (!vif.axi_reset_sampled) begin
          break;
        end
        if (cycle == 1 && !vif.s_axi_rvalid) begin
          error($sformatf("read data of 0x%03h not in the cycle after the handshake", address));
        end
        if (vif.s_axi_rvalid && vif.s_axi_rready) begin
          response = vif.s_axi_rresp;
          data = vif.s_axi_rdata;
          break;
        end
        if (cycle > timeout_cycles) begin
          error($sformatf("no read data from 0x%03h", address));
          break;
        end
      end
      vif.s_axi_rready <= #DRIVE_DELAY 0;
      read_busy = 0;
    endtask
  endclass

  class llr_ingest_driver;
    virtual pdcch_ports_if vif;

    int          gap_percent /*verilator public*/;
    bit          hold_in_reset /*verilator public*/;
    bit          expect_ready /*verilator public*/;
    bit          abort /*verilator public*/;
    bit          busy /*verilator public*/;
    logic [63:0] beats[$];
    int          accepted /*verilator public*/;
    int          timeout_cycles /*verilator public*/;

    function new(virtual pdcch_ports_if vif);
      this.vif = vif;
      timeout_cycles = 2000;
      gap_percent = 0;
      hold_in_reset = 1;
      expect_ready = 0;
      abort = 0;
      busy = 0;
      accepted = 0;
      vif.llr_valid = 0;
      vif.llr_data = '0;
    endfunction

    // sends the queued beats; the first valid is driven at the call, before any edge
    task send();
      int wait_cycles;
      int waited;

      busy = 1;
      abort = 0;
      while (beats.size() > 0 && !abort) begin
        wait_cycles = idle_cycles(gap_percent);
        if (wait_cycles > 0) begin
          vif.llr_valid <= #DRIVE_DELAY 0;
          repeat (wait_cycles) @(posedge vif.clk);
        end
        if (abort) begin
          break;
        end
        vif.llr_valid <= #DRIVE_DELAY 1;
        vif.llr_data <= #DRIVE_DELAY beats[0];
        waited = 0;
        forever begin
          @(posedge vif.clk);
          if (vif.llr_valid && vif.llr_ready) begin
            break;
          end
          if (abort) begin
            break;
          end
          if (!vif.rst_n && !hold_in_reset) begin
            abort = 1;
            break;
          end
          if (expect_ready && vif.clk_reset_sampled) begin
            error("llr_ready low outside reset while a CORESET is received");
            expect_ready = 0;
          end
          waited++;
          if (waited > timeout_cycles) begin
            error("ingest beat not accepted");
            abort = 1;
            break;
          end
        end
        if (abort) begin
          break;
        end
        void'(beats.pop_front());
        accepted++;
        vif.llr_valid <= #DRIVE_DELAY 0;
      end
      vif.llr_valid <= #DRIVE_DELAY 0;
      beats.delete();
      busy = 0;
    endtask
  endclass

  class dci_receiver;
    virtual pdcch_ports_if vif;

    int       ready_percent /*verilator public*/;
    message_t received[$];
    int       cut_count /*verilator public*/;
    message_t partial /*verilator public*/;

    function new(virtual pdcch_ports_if vif);
      this.vif = vif;
      ready_percent = 100;
      cut_count = 0;
      partial = '0;
      vif.dci_ready = 0;
    endfunction

    function void start();
      fork
        monitor();
      join_none
    endfunction

    function void clear();
      received.delete();
      cut_count = 0;
    endfunction

    task monitor();
      logic        waiting;
      logic [64:0] held;
      int          beats;

      waiting = 0;
      held = '0;
      @(posedge vif.clk);
      forever begin
        vif.dci_ready <= #DRIVE_DELAY ($urandom_range(99) < ready_percent);
        @(posedge vif.clk);
        if (!vif.clk_reset_sampled) begin
          if (vif.dci_valid) begin
            error("dci_valid high in reset");
          end
          if (partial.count != 0) begin
            cut_count++;
          end
          partial = '0;
          waiting = 0;
        end else begin
          if (waiting && (!vif.dci_valid || {vif.dci_last, vif.dci_data} != held)) begin
            error("dci_valid dropped or its beat changed before acceptance");
          end
          waiting = vif.dci_valid && !vif.dci_ready;
          held = {vif.dci_last, vif.dci_data};
          if (vif.dci_valid && vif.dci_ready) begin
            if (partial.count == 4) begin
              error($sformatf("dci of tag 0x%04h longer than four beats", partial.beat[0][15:0]));
            end else begin
              partial.beat[partial.count] = vif.dci_data;
              partial.count = partial.count + 1;
            end
            beats = 1 + payload_beats(int'(partial.beat[0][50:43]));
            if (int'(partial.count) == beats && !vif.dci_last) begin
              error($sformatf("dci of tag 0x%04h has no dci_last on its last beat", partial.beat[0][15:0]));
            end
            if (vif.dci_last) begin
              if (int'(partial.count) != beats) begin
                error($sformatf("dci of tag 0x%04h has %0d beats for a payload of %0d bits",
                                partial.beat[0][15:0], partial.count, partial.beat[0][50:43]));
              end
              received.push_back(partial);
              partial = '0;
            end
          end
        end
      end
    endtask
  endclass

endpackage
