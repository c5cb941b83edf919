// Lock-step test of the prf RTL against the RTL of a release under one stream of traffic.
// LOCKSTEP_REFERENCE names the release's renamed top (release 2.0 by default), and
// LOCKSTEP_DEPTH_LIMIT_MAX the largest queue-depth limit that both designs store, whose
// acknowledges the run must see (1 to 6 by default).
`timescale 1ns / 1ps

`ifndef LOCKSTEP_REFERENCE
`define LOCKSTEP_REFERENCE rel20_prf
`endif
`ifndef LOCKSTEP_DEPTH_LIMIT_MAX
`define LOCKSTEP_DEPTH_LIMIT_MAX 6
`endif
`define LOCKSTEP_STRING(name) `"name`"

module prf_lockstep_tb;

  localparam int RING_HALF_PS = 5000;
  localparam int EDGE_MARGIN_PS = 60;     // resets change this far from every clock edge
  localparam int PORTS = 12;
  localparam int WRITE_PORTS = 4;
  localparam int BANKS = 8;
  localparam int SHOWN = 20;
  localparam int HOLD_FALL_LIMIT = 400;   // core cycles after the first reset
  localparam int DEPTH_LIMIT_MAX = `LOCKSTEP_DEPTH_LIMIT_MAX;

  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_REPLY = 2'd2;
  localparam logic [1:0] COMMAND_ACK = 2'd3;

  typedef enum {SPREAD, HOT, DUPLICATE, FORWARD, ONE_ADDRESS, MIXED} mode_t;
  typedef enum {CORE_ALONE, RING_ALONE, BOTH} reset_kind_t;

  int     seed = 1;
  int     traffic_cycles = 6000;
  int     core_half_ps = 533;             // 1.066 ns core clock
  longint ring_offset_ps;

  // INPUTS OF BOTH DESIGNS
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [11:0]  req_valid = '0;
  logic [107:0] req_tag = '0;
  logic [3:0]   wb_valid = '0;
  logic [35:0]  wb_tag = '0;
  logic [255:0] wb_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [39:0]  ring_in_data = '0;
  logic [11:0]  scan_in = '0;

  // CURRENT RTL
  logic [11:0]  current_hold;
  logic [11:0]  current_opnd_valid;
  logic [107:0] current_opnd_tag;
  logic [767:0] current_opnd_data;
  logic         current_ring_out_valid;
  logic [39:0]  current_ring_out_data;
  logic [11:0]  current_scan_out;

  prf u_current (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_tag        (req_tag),
    .hold           (current_hold),
    .wb_valid       (wb_valid),
    .wb_tag         (wb_tag),
    .wb_data        (wb_data),
    .opnd_valid     (current_opnd_valid),
    .opnd_tag       (current_opnd_tag),
    .opnd_data      (current_opnd_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (current_ring_out_valid),
    .ring_out_data  (current_ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (current_scan_out)
  );

  // RELEASE RTL
  logic [11:0]  release_hold;
  logic [11:0]  release_opnd_valid;
  logic [107:0] release_opnd_tag;
  logic [767:0] release_opnd_data;
  logic         release_ring_out_valid;
  logic [39:0]  release_ring_out_data;
  logic [11:0]  release_scan_out;

  `LOCKSTEP_REFERENCE u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_tag        (req_tag),
    .hold           (release_hold),
    .wb_valid       (wb_valid),
    .wb_tag         (wb_tag),
    .wb_data        (wb_data),
    .opnd_valid     (release_opnd_valid),
    .opnd_tag       (release_opnd_tag),
    .opnd_data      (release_opnd_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (release_ring_out_valid),
    .ring_out_data  (release_ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (release_scan_out)
  );

  // CLOCKS
  task automatic run_core_clock();
    forever #(core_half_ps * 1ps) clk = !clk;
  endtask

  task automatic run_ring_clock();
    #(ring_offset_ps * 1ps);
    forever #(RING_HALF_PS * 1ps) ring_clk = !ring_clk;
  endtask

  // A reset pin that changed on a clock edge would race the synchronizers, and the two
  // designs could then see it on different edges.
  function automatic bit near_clock_edge();
    longint now = longint'($realtime * 1000.0);
    longint core_phase = now % core_half_ps;
    longint ring_phase = (now + 4 * RING_HALF_PS - ring_offset_ps) % RING_HALF_PS;
    return core_phase < EDGE_MARGIN_PS || core_phase > core_half_ps - EDGE_MARGIN_PS
        || ring_phase < EDGE_MARGIN_PS || ring_phase > RING_HALF_PS - EDGE_MARGIN_PS;
  endfunction

  task automatic wait_quiet();
    while (near_clock_edge()) #(20ps);
  endtask

  // MISMATCHES
  int mismatches = 0;

  function automatic void mismatch(string what);
    mismatches++;
    if (mismatches <= SHOWN) $display("MISMATCH %s (at %.3f ns)", what, $realtime);
    if (mismatches == SHOWN + 1) $display("MISMATCH further mismatches are counted, not shown");
  endfunction

  // TRAFFIC CLASSES
  int seen [string];
  int requests_by_port [PORTS];
  int writebacks_by_port [WRITE_PORTS];

  initial begin
    foreach (requests_by_port[p]) requests_by_port[p] = 0;
    foreach (writebacks_by_port[w]) writebacks_by_port[w] = 0;
  end

  string required [$] = '{"bank conflict", "duplicate same edge", "duplicate one edge apart",
                          "forward same edge", "forward edge before", "read again next edge",
                          "write again next edge", "write after read next edge", "wrong owner writeback",
                          "core reset alone", "ring reset alone", "both resets", "CTRL 0",
                          "CTRL 1", "CTRL 2", "CTRL 3"};

  // Every limit that the designs store, 1 to DEPTH_LIMIT_MAX
  initial begin
    for (int limit = 1; limit <= DEPTH_LIMIT_MAX; limit++) required.push_back($sformatf("DEPTH %0d", limit));
    required.push_back("STATUS write");
    required.push_back("counter read");
    required.push_back("counter read nonzero");
  end

  // CORE SIDE COMPARE
  int          core_cycles = 0;
  int          operands = 0;
  int          holds = 0;
  logic [11:0] hold_last = '1;            // either design's hold at the last edge, unknown as 1
  bit          core_reset_since_edge = 1'b0;
  int          core_up_edges = 0;
  logic [8:0]  accepted_tags [$];
  int          accepted_ports [$];
  logic [8:0]  last_accepted_tags [$];
  int          last_accepted_ports [$];
  logic [8:0]  written_tags [$];
  logic [8:0]  last_written_tags [$];

  always @(negedge rst_n) core_reset_since_edge = 1'b1;

  always @(posedge clk) begin
    core_cycles++;
    for (int p = 0; p < PORTS; p++) begin
      if (current_hold[p] !== release_hold[p]) begin
        mismatch($sformatf("core cycle %0d port %0d hold current %b release %b", core_cycles, p,
                           current_hold[p], release_hold[p]));
      end
      if (current_opnd_valid[p] !== release_opnd_valid[p]) begin
        mismatch($sformatf("core cycle %0d port %0d opnd_valid current %b release %b", core_cycles, p,
                           current_opnd_valid[p], release_opnd_valid[p]));
      end
      if (current_opnd_valid[p] === 1'b1 || release_opnd_valid[p] === 1'b1) begin
        if (current_opnd_tag[9*p +: 9] !== release_opnd_tag[9*p +: 9]) begin
          mismatch($sformatf("core cycle %0d port %0d opnd_tag current %h release %h", core_cycles, p,
                             current_opnd_tag[9*p +: 9], release_opnd_tag[9*p +: 9]));
        end
        if (current_opnd_data[64*p +: 64] !== release_opnd_data[64*p +: 64]) begin
          mismatch($sformatf("core cycle %0d port %0d opnd_data current %h release %h", core_cycles, p,
                             current_opnd_data[64*p +: 64], release_opnd_data[64*p +: 64]));
        end
      end
    end
    if (current_scan_out !== release_scan_out) begin
      mismatch($sformatf("core cycle %0d scan_out current %b release %b", core_cycles,
                         current_scan_out, release_scan_out));
    end
    operands += $countones(release_opnd_valid);
    holds += $countones(release_hold);
    count_core_traffic();
    for (int p = 0; p < PORTS; p++) hold_last[p] = current_hold[p] !== 1'b0 || release_hold[p] !== 1'b0;
  end

  // The counts follow the acceptance rules of the interface, from the inputs sampled at
  // this edge and the holds of the edge before.
  function automatic void count_core_traffic();
    bit core_up;
    int bank_tags [BANKS][$];
    bit same_edge = 1'b0;

    core_up_edges = (rst_n === 1'b1 && !core_reset_since_edge) ? core_up_edges + 1 : 0;
    core_up = core_up_edges > 0;
    core_reset_since_edge = 1'b0;

    last_written_tags = written_tags;
    written_tags.delete();
    for (int w = 0; w < WRITE_PORTS; w++) begin
      logic [8:0] tag = wb_tag[9*w +: 9];
      if (wb_valid[w] && core_up_edges >= 3) begin
        if (tag[8:7] == 2'(w)) begin
          // accepted_tags still holds the requests of the edge before
          if (tag inside {last_written_tags}) seen["write again next edge"]++;
          if (tag inside {accepted_tags}) seen["write after read next edge"]++;
          written_tags.push_back(tag);
          writebacks_by_port[w]++;
        end else begin
          seen["wrong owner writeback"]++;
        end
      end
    end

    last_accepted_tags = accepted_tags;
    last_accepted_ports = accepted_ports;
    accepted_tags.delete();
    accepted_ports.delete();
    for (int p = 0; p < PORTS; p++) begin
      logic [8:0] tag = req_tag[9*p +: 9];
      if (!(core_up && req_valid[p] && !hold_last[p])) continue;
      requests_by_port[p]++;
      foreach (accepted_tags[i]) if (accepted_tags[i] == tag) same_edge = 1'b1;
      foreach (last_accepted_tags[i]) begin
        if (last_accepted_tags[i] == tag && last_accepted_ports[i] != p) begin
          seen["duplicate one edge apart"]++;
          break;
        end
      end
      foreach (last_accepted_tags[i]) begin
        if (last_accepted_tags[i] == tag && last_accepted_ports[i] == p) seen["read again next edge"]++;
      end
      foreach (written_tags[i]) if (written_tags[i] == tag) seen["forward same edge"]++;
      foreach (last_written_tags[i]) if (last_written_tags[i] == tag) seen["forward edge before"]++;
      if (!(tag inside {bank_tags[tag[8:6]]})) bank_tags[tag[8:6]].push_back(tag);
      accepted_tags.push_back(tag);
      accepted_ports.push_back(p);
    end
    if (same_edge) seen["duplicate same edge"]++;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_tags[b].size() > 2) seen["bank conflict"]++;
    end
  endfunction

  // MACRO CLOCKS OF THE CURRENT RTL
  // The gates open on exactly the macros' reads and writes, so every edge at rclk or wclk must
  // come with ren_in or wen_in high, and every cycle with the enable high must have its edge.
  // Nothing else inside either design is looked at. An edge and its enable are taken at the
  // edge and judged at the falling core clock, so that the cycle count is exact.
  int     gating_errors = 0;
  bit     gating_armed = 1'b0;         // set when hold first falls after the first reset
  longint read_edges [BANKS][2];
  longint write_edges [BANKS][2];

  initial begin
    foreach (read_edges[b, c]) read_edges[b][c] = 0;
    foreach (write_edges[b, c]) write_edges[b][c] = 0;
  end

  function automatic void gating_error(string what);
    gating_errors++;
    if (gating_errors <= SHOWN) $display("GATING %s (at %.3f ns)", what, $realtime);
    if (gating_errors == SHOWN + 1) $display("GATING further errors are counted, not shown");
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : g_macro_bank
    for (genvar c = 0; c < 2; c++) begin : g_macro_copy
      bit read_edge = 1'b0;
      bit read_edge_enabled = 1'b0;
      bit read_due = 1'b0;
      bit write_edge = 1'b0;
      bit write_edge_enabled = 1'b0;
      bit write_due = 1'b0;

      always @(posedge u_current.g_bank[b].u_bank.g_copy[c].u_sram.u_macro.rclk) begin
        read_edge = 1'b1;
        read_edge_enabled = u_current.g_bank[b].u_bank.g_copy[c].u_sram.u_macro.ren_in === 1'b1;
      end

      always @(posedge u_current.g_bank[b].u_bank.g_copy[c].u_sram.u_macro.wclk) begin
        write_edge = 1'b1;
        write_edge_enabled = u_current.g_bank[b].u_bank.g_copy[c].u_sram.u_macro.wen_in === 1'b1;
      end

      always @(posedge clk) begin
        read_due = u_current.g_bank[b].u_bank.g_copy[c].u_sram.u_macro.ren_in === 1'b1;
        write_due = u_current.g_bank[b].u_bank.g_copy[c].u_sram.u_macro.wen_in === 1'b1;
      end

      always @(negedge clk) begin
        if (gating_armed) begin
          if (read_edge) read_edges[b][c]++;
          if (write_edge) write_edges[b][c]++;
          if (read_edge && !read_edge_enabled) begin
            gating_error($sformatf("core cycle %0d rclk bank %0d copy %0d edge with ren_in low", core_cycles, b, c));
          end
          if (read_due && !read_edge) begin
            gating_error($sformatf("core cycle %0d rclk bank %0d copy %0d no edge with ren_in high", core_cycles, b, c));
          end
          if (write_edge && !write_edge_enabled) begin
            gating_error($sformatf("core cycle %0d wclk bank %0d copy %0d edge with wen_in low", core_cycles, b, c));
          end
          if (write_due && !write_edge) begin
            gating_error($sformatf("core cycle %0d wclk bank %0d copy %0d no edge with wen_in high", core_cycles, b, c));
          end
        end
        read_edge = 1'b0;
        write_edge = 1'b0;
        read_due = 1'b0;
        write_due = 1'b0;
      end
    end
  end

  // RING SIDE COMPARE
  int ring_cycles = 0;
  int ring_replies = 0;

  always @(posedge ring_clk) begin
    ring_cycles++;
    if (current_ring_out_valid !== release_ring_out_valid) begin
      mismatch($sformatf("ring cycle %0d ring_out_valid current %b release %b", ring_cycles,
                         current_ring_out_valid, release_ring_out_valid));
    end
    if (current_ring_out_valid === 1'b1 || release_ring_out_valid === 1'b1) begin
      if (current_ring_out_data !== release_ring_out_data) begin
        mismatch($sformatf("ring cycle %0d ring_out_data current %h release %h", ring_cycles,
                           current_ring_out_data, release_ring_out_data));
      end
    end
    if (release_ring_out_valid === 1'b1) begin
      ring_replies++;
      count_ring_word(release_ring_out_data);
    end
  end

  // Only the node's own replies and acknowledges leave with hop count 7.
  function automatic void count_ring_word(logic [39:0] word);
    if (word[39:37] != 3'd7) return;
    if (word[36:35] == COMMAND_REPLY && word[34:32] >= 3'd4) begin
      seen["counter read"]++;
      if (word[31:0] != '0) seen["counter read nonzero"]++;
    end
    if (word[36:35] == COMMAND_ACK) begin
      case (word[34:32])
        3'd0: seen[$sformatf("CTRL %0d", word[1:0])]++;
        3'd1: seen[$sformatf("DEPTH %0d", word[2:0])]++;
        3'd2: seen["STATUS write"]++;
        default: ;
      endcase
    end
  endfunction

  // RING MASTER
  // Quiet stretches with reads alone alternate with bursts of writes. The written values
  // are dealt from shuffled decks, so that every setting is written in every run.
  logic [31:0] ctrl_deck [$];
  logic [31:0] depth_deck [$];

  function automatic logic [31:0] deal_ctrl();
    if (ctrl_deck.size() == 0) begin
      ctrl_deck = '{0, 1, 2, 3, $urandom | 32'h4};
      ctrl_deck.shuffle();
    end
    return ctrl_deck.pop_front();
  endfunction

  function automatic logic [31:0] deal_depth();
    if (depth_deck.size() == 0) begin
      depth_deck = '{1, 2, 3, 4, 5, 6, 0, 7, $urandom | 32'h100};
      depth_deck.shuffle();
    end
    return depth_deck.pop_front();
  endfunction

  function automatic logic [39:0] ring_word(bit writes);
    logic [2:0]  hop = 3'd0;
    logic [1:0]  command = COMMAND_READ;
    logic [2:0]  address;
    logic [31:0] data = $urandom;
    int          pick = $urandom_range(99);

    if (writes && pick < 40) begin
      command = COMMAND_WRITE;
      address = 3'd0;
      data = deal_ctrl();
    end else if (writes && pick < 80) begin
      command = COMMAND_WRITE;
      address = 3'd1;
      data = deal_depth();
    end else if (writes && pick < 90) begin
      command = COMMAND_WRITE;
      address = 3'd2;
      data = $urandom_range(3);
    end else if (writes) begin
      command = COMMAND_WRITE;
      address = 3'($urandom_range(3, 7));
    end else if (pick < 70) begin
      address = $urandom_range(1) ? 3'($urandom_range(4, 7)) : 3'($urandom_range(7));
    end else begin
      hop = $urandom;
      command = $urandom;
      address = $urandom;
    end
    return {hop, command, address, data};
  endfunction

  task automatic ring_master();
    forever begin
      int quiet = $urandom_range(10, 40);
      int burst = $urandom_range(2, 6);
      repeat (quiet) begin
        @(negedge ring_clk);
        ring_in_valid = $urandom_range(99) < 45;
        ring_in_data = ring_in_valid ? ring_word(1'b0) : {$urandom, $urandom};
      end
      repeat (burst) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = ring_word(1'b1);
      end
    end
  endtask

  // CORE TRAFFIC
  mode_t      mode = SPREAD;
  int         request_load = 80;
  int         writeback_load = 60;
  logic [2:0] hot_banks [2];
  logic [8:0] driven_writes [$];
  logic [8:0] last_driven_writes [$];
  logic [8:0] driven_requests [$];
  logic [8:0] last_driven_requests [$];
  logic [8:0] duplicate_pool [$];
  logic [8:0] address_pool [$];           // tags read and written back to back

  function automatic void pick_mode();
    mode = mode_t'($urandom_range(5));
    request_load = $urandom_range(40, 100);
    writeback_load = $urandom_range(30, 100);
    hot_banks[0] = $urandom;
    hot_banks[1] = $urandom;
    address_pool.delete();
    repeat ($urandom_range(1, 2)) address_pool.push_back(9'($urandom));
  endfunction

  function automatic logic [8:0] any_of(logic [8:0] tags [$]);
    return tags.size() == 0 ? 9'($urandom) : tags[$urandom_range(tags.size() - 1)];
  endfunction

  function automatic logic [8:0] request_tag(mode_t port_mode);
    int pick = $urandom_range(99);
    case (port_mode)
      HOT: if (pick < 85) return {hot_banks[pick % 2], 6'($urandom)};
      DUPLICATE: begin
        if (pick < 55) return any_of(duplicate_pool);
        if (pick < 85) return any_of(last_driven_requests);
      end
      FORWARD: begin
        if (pick < 35) return any_of(driven_writes);
        if (pick < 70) return any_of(last_driven_writes);
      end
      ONE_ADDRESS: if (pick < 75) return any_of(address_pool);
      default: ;
    endcase
    return 9'($urandom);
  endfunction

  function automatic void drive_writebacks(bit preload, int index);
    last_driven_writes = driven_writes;
    driven_writes.delete();
    for (int w = 0; w < WRITE_PORTS; w++) begin
      logic [2:0] bank = 3'(2 * w + $urandom_range(1));
      logic [5:0] entry = (mode == FORWARD) ? 6'($urandom_range(7)) : 6'($urandom);
      logic [8:0] tag;
      if (mode == HOT && hot_banks[0][2:1] == 2'(w) && $urandom_range(1)) bank = hot_banks[0];
      tag = preload ? 9'(128 * w + index) : {bank, entry};
      if (!preload && mode == ONE_ADDRESS && $urandom_range(99) < 75) begin
        foreach (address_pool[i]) if (address_pool[i][8:7] == 2'(w)) tag = address_pool[i];
      end
      if (!preload && $urandom_range(999) == 0) tag[8:7] = 2'(w + 1);
      wb_valid[w] = preload || $urandom_range(99) < writeback_load;
      wb_tag[9*w +: 9] = tag;
      wb_data[64*w +: 64] = {$urandom, $urandom};
      if (wb_valid[w]) driven_writes.push_back(tag);
    end
  endfunction

  function automatic void drive_requests(bit reads);
    last_driven_requests = driven_requests;
    driven_requests.delete();
    duplicate_pool.delete();
    repeat ($urandom_range(1, 3)) duplicate_pool.push_back(9'($urandom));
    for (int p = 0; p < PORTS; p++) begin
      mode_t port_mode = (mode == MIXED) ? mode_t'($urandom_range(4)) : mode;
      logic [8:0] tag = request_tag(port_mode);
      req_valid[p] = reads && !hold_last[p] && $urandom_range(99) < request_load;
      req_tag[9*p +: 9] = tag;
      if (req_valid[p]) driven_requests.push_back(tag);
    end
  endfunction

  task automatic idle_core_inputs();
    req_valid = '0;
    wb_valid = '0;
  endtask

  // RESETS
  bit resets_done = 1'b0;
  bit traffic_on = 1'b0;

  task automatic pulse_ps(longint length_ps);
    #(length_ps * 1ps);
    wait_quiet();
  endtask

  function automatic longint core_reset_length_ps();
    case ($urandom_range(2))
      0: return $urandom_range(100, 400);
      1: return $urandom_range(1, 3) * 2 * core_half_ps + $urandom_range(300);
      default: return $urandom_range(20, 200) * 2 * core_half_ps;
    endcase
  endfunction

  function automatic longint ring_reset_length_ps();
    case ($urandom_range(2))
      0: return $urandom_range(100, 900);
      1: return $urandom_range(1, 3) * 2 * RING_HALF_PS + $urandom_range(3000);
      default: return $urandom_range(5, 20) * 2 * RING_HALF_PS;
    endcase
  endfunction

  task automatic reset_pulse(reset_kind_t kind);
    longint core_length = core_reset_length_ps();
    longint ring_length = ring_reset_length_ps();
    bit     in_traffic;
    wait_quiet();
    in_traffic = traffic_on;
    $display("reset %s from core cycle %0d, core %0d ps, ring %0d ps", kind.name(), core_cycles,
             kind == RING_ALONE ? 0 : core_length, kind == CORE_ALONE ? 0 : ring_length);
    case (kind)
      CORE_ALONE: begin
        rst_n = 1'b0;
        pulse_ps(core_length);
        rst_n = 1'b1;
        if (in_traffic) seen["core reset alone"]++;
      end
      RING_ALONE: begin
        ring_rst_n = 1'b0;
        pulse_ps(ring_length);
        ring_rst_n = 1'b1;
        if (in_traffic) seen["ring reset alone"]++;
      end
      BOTH: begin
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        fork
          begin
            pulse_ps(core_length);
            rst_n = 1'b1;
          end
          begin
            pulse_ps(ring_length);
            ring_rst_n = 1'b1;
          end
        join
        if (in_traffic) seen["both resets"]++;
      end
    endcase
  endtask

  task automatic reset_schedule();
    reset_kind_t kinds [$];
    int gap;
    repeat (traffic_cycles / 3000 > 0 ? traffic_cycles / 3000 : 1) begin
      kinds.push_back(CORE_ALONE);
      kinds.push_back(RING_ALONE);
      kinds.push_back(BOTH);
    end
    kinds.shuffle();
    gap = traffic_cycles / (kinds.size() + 1);
    foreach (kinds[i]) begin
      repeat (gap / 2 + $urandom_range(gap / 3)) @(posedge clk);
      reset_pulse(kinds[i]);
    end
    resets_done = 1'b1;
  endtask

  // VERDICT
  task automatic verdict();
    string  missing [$];
    string  counts = "";
    longint read_total = 0;
    longint write_total = 0;

    foreach (required[i]) begin
      if (!seen.exists(required[i])) seen[required[i]] = 0;
      counts = {counts, $sformatf(", %s %0d", required[i], seen[required[i]])};
      if (seen[required[i]] == 0) missing.push_back(required[i]);
    end
    foreach (requests_by_port[p]) begin
      if (requests_by_port[p] == 0) missing.push_back($sformatf("request on port %0d", p));
    end
    foreach (writebacks_by_port[w]) begin
      if (writebacks_by_port[w] == 0) missing.push_back($sformatf("writeback on port %0d", w));
    end
    foreach (read_edges[b, c]) begin
      if (read_edges[b][c] == 0) missing.push_back($sformatf("rclk edge at bank %0d copy %0d", b, c));
      if (write_edges[b][c] == 0) missing.push_back($sformatf("wclk edge at bank %0d copy %0d", b, c));
      read_total += read_edges[b][c];
      write_total += write_edges[b][c];
    end
    $display("TRAFFIC requests %0d, writebacks %0d%s", requests_by_port.sum(), writebacks_by_port.sum(),
             counts);

    $display("CLOCKS %0d rclk and %0d wclk edges at the 16 macros of the current RTL in %0d core cycles",
             read_total, write_total, core_cycles);

    foreach (missing[i]) $display("LOCKSTEP MISSING %s", missing[i]);
    if (mismatches != 0 || gating_errors != 0) begin
      $display("LOCKSTEP FAIL seed %0d: %0d mismatches and %0d gating errors in %0d core and %0d ring cycles", seed,
               mismatches, gating_errors, core_cycles, ring_cycles);
      $error("the designs differ or a macro clock is wrong");
    end else if (missing.size() != 0) begin
      $display("LOCKSTEP FAIL seed %0d: %0d traffic classes never seen", seed, missing.size());
      $error("traffic classes missing");
    end else begin
      $display("LOCKSTEP PASS seed %0d: %0d core cycles and %0d ring cycles compared, %0d operands, %0d holds, %0d ring replies",
               seed, core_cycles, ring_cycles, operands, holds, ring_replies);
    end
    $finish;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", traffic_cycles));
    void'($value$plusargs("core_half_ps=%d", core_half_ps));
    process::self().srandom(seed);
    ring_offset_ps = $urandom_range(EDGE_MARGIN_PS, 2 * RING_HALF_PS - EDGE_MARGIN_PS);
    $display("seed %0d, %0d traffic cycles, core period %0d ps, ring period %0d ps, ring offset %0d ps",
             seed, traffic_cycles, 2 * core_half_ps, 2 * RING_HALF_PS, ring_offset_ps);
    $display("reference %s, queue depth %0d against %0d, depth limits 1 to %0d", `LOCKSTEP_STRING(`LOCKSTEP_REFERENCE),
             u_current.QUEUE_DEPTH, u_release.QUEUE_DEPTH, DEPTH_LIMIT_MAX);
    fork
      run_core_clock();
      run_ring_clock();
      ring_master();
    join_none

    // First reset of both domains
    #(25ns);
    wait_quiet();
    ring_rst_n = 1'b1;
    #(10ns);
    wait_quiet();
    rst_n = 1'b1;
    fork : first_hold_fall
      wait (hold_last == '0);
      begin
        repeat (HOLD_FALL_LIMIT) @(posedge clk);
        $display("LOCKSTEP FAIL seed %0d: hold still %b %0d core cycles after the first reset", seed,
                 hold_last, HOLD_FALL_LIMIT);
        $error("hold never fell");
        $finish;
      end
    join_any
    disable first_hold_fall;
    gating_armed = 1'b1;

    // Every register is written once, so that no read returns unknown data
    for (int index = 0; index < 128; index++) begin
      @(negedge clk);
      drive_writebacks(1'b1, index);
      drive_requests(1'b0);
    end

    fork
      reset_schedule();
    join_none
    traffic_on = 1'b1;
    for (int cycle = 0; cycle < traffic_cycles; cycle++) begin
      @(negedge clk);
      if (cycle % 256 == 0 || $urandom_range(99) == 0) pick_mode();
      drive_writebacks(1'b0, 0);
      drive_requests(1'b1);
      scan_in = $urandom;
    end
    @(negedge clk);
    idle_core_inputs();
    traffic_on = 1'b0;
    wait (resets_done);
    repeat (200) @(posedge clk);
    verdict();
  end

endmodule
