module prf_tb;
  import prf_ref_model::*;

  localparam int QUEUE_DEPTH = 6;
  // Trials whose return edges are worked out for a limit that reaches the queue depth
  localparam bit FULL_LIMIT = DEPTH_LIMIT_MAX == QUEUE_DEPTH;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int HOLD_RELEASE_LIMIT = 1500;     // core cycles from reset release to hold low
  localparam int RING_REPLY_LIMIT = 60;         // ring cycles
  localparam int TICKETS = 4096;

  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_REPLY = 2'd2;
  localparam logic [1:0] RING_ACK = 2'd3;

  localparam int CTRL = 0;
  localparam int DEPTH = 1;
  localparam int STATUS = 2;
  localparam int RESERVED = 3;
  localparam int CONFLICT01 = 4;

  typedef enum int {RESET_NONE, RESET_ASSERT, RESET_RELEASE, RESET_PULSE} reset_action_t;
  typedef enum int {TRAFFIC_IDLE, TRAFFIC_SPREAD, TRAFFIC_HOT, TRAFFIC_FORWARD, TRAFFIC_RANDOM} traffic_t;

  // CLOCKS AND RESETS

  real  period_ns = 1.25;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // DUT PORTS

  logic [11:0]  req_valid = '0;
  logic [107:0] req_tag = '0;
  logic [11:0]  hold;
  logic [3:0]   wb_valid = '0;
  logic [35:0]  wb_tag = '0;
  logic [255:0] wb_data = '0;
  logic [11:0]  opnd_valid;
  logic [107:0] opnd_tag;
  logic [767:0] opnd_data;
  logic         ring_in_valid = 1'b0;
  logic [39:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [39:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  prf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_tag        (req_tag),
    .hold           (hold),
    .wb_valid       (wb_valid),
    .wb_tag         (wb_tag),
    .wb_data        (wb_data),
    .opnd_valid     (opnd_valid),
    .opnd_tag       (opnd_tag),
    .opnd_data      (opnd_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN OPTIONS

  string       test_name = "workload";
  int unsigned seed = 1;
  int          watchdog_cycles = 12000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Ring clock is 10 ns and starts off phase to the core clock.
  initial begin
    #2.1;
    forever begin
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  // CORE SIDE
  // Every core window starts at the falling edge of clk: outputs seen there are the
  // values sampled at the next rising edge, and inputs driven there are sampled by it.

  prf_scoreboard board = new();

  int            core_edge = 1;                    // the rising edge this window leads to
  int            core_judge_from = 4;
  int            core_release = NEVER;             // first edge with rst_n sampled 1
  bit            core_low = 1'b1;
  reset_action_t core_action = RESET_NONE;
  real           core_delay_ns = 0.0;
  real           core_width_ns = 0.0;
  int            core_resets = 0;
  bit [11:0]     hold_expect = '1;
  logic [11:0]   hold_seen = '1;
  logic [11:0]   hold_before = '1;
  int            hold_release_edge[READ_PORTS];
  int            hold_high_windows = 0;
  int            operand_total[READ_PORTS];
  int            bank_reads[BANKS];
  int            bad_owner_writes = 0;
  bit            status_clean = 1'b1;      // no bad-owner writeback, so STATUS[0] must read 0
  logic [1:0]    ring_ctrl = 2'b11;        // ring registers as the bench expects them
  logic [2:0]    ring_depth = 3'(DEPTH_LIMIT_MAX);
  int            writes_accepted = 0;
  logic [11:0]   hold_log[256];            // hold as sampled at each edge, by edge % 256
  logic [63:0]   last_operand[READ_PORTS];

  // directed requests and writebacks for the next window
  bit            plan_read[READ_PORTS];
  logic [8:0]    plan_read_tag[READ_PORTS];
  int            plan_read_id[READ_PORTS];
  int            plan_read_edge[READ_PORTS];
  bit            plan_write[WRITE_PORTS];
  logic [8:0]    plan_write_tag[WRITE_PORTS];
  logic [63:0]   plan_write_data[WRITE_PORTS];
  bit            stray_read[READ_PORTS];   // driven whatever the reset, and not expected back
  logic [8:0]    stray_tag[READ_PORTS];

  // background traffic
  traffic_t      traffic = TRAFFIC_IDLE;
  int            write_percent = 0;
  bit            write_hot = 1'b0;
  int            hot_bank = 0;
  int            hot_entry[BANKS];
  int            forward_bank = 2;
  int            forward_count = 64;
  int            forward_first = 0;
  int            forward_other = 0;
  int            random_load = 50;
  bit [7:0]      random_banks = 8'h07;
  int            bad_owner_percent = 0;
  int            written_now[$];
  int            written_before[$];

  function automatic int pick(int range);
    return int'($urandom % range);
  endfunction

  function automatic logic [63:0] random_data();
    return {$urandom, $urandom};
  endfunction

  function automatic int operands_sum();
    int sum = 0;
    foreach (operand_total[port])
      sum += operand_total[port];
    return sum;
  endfunction

  // A bank grants at most two reads a cycle, one on each macro copy. Two reads granted on one
  // copy share its read address, so the operands of that bank at one edge carry a tag that
  // no port asked for, or more than two tags.
  function automatic void check_bank_grants();
    int tags[BANKS][$];
    bit stray[BANKS];
    foreach (stray[bank])
      stray[bank] = 1'b0;
    for (int port = 0; port < READ_PORTS; port++)
      if (opnd_valid[port] === 1'b1 && board.next_read(port) >= 0 && !board.maybe_forwarded(port)) begin
        int tag = int'(opnd_tag[9 * port +: 9]);
        int bank = board.next_tag(port) >> 6;
        if (tag != board.next_tag(port))
          stray[bank] = 1'b1;
        if (!(tag inside {tags[bank]}))
          tags[bank].push_back(tag);
      end
    foreach (tags[bank])
      a_two_grants: assert (!stray[bank] && tags[bank].size() <= 2)
        else $error("cycle %0d: bank %0d returned tags %p at one edge, not the two or fewer that its ports asked for",
                    core_edge, bank, tags[bank]);
  endfunction

  task automatic core_monitor();
    logic [11:0] hold_now = hold;
    bit judge = core_edge >= core_judge_from;

    if (judge && $isunknown({hold, opnd_valid}))
      board.fail($sformatf("cycle %0d: hold %03h or opnd_valid %03h unknown", core_edge, hold, opnd_valid));
    if (judge && !$isunknown(opnd_valid))
      check_bank_grants();

    for (int port = 0; port < READ_PORTS; port++)
      if (judge && opnd_valid[port] === 1'b1) begin
        operand_total[port]++;
        last_operand[port] = opnd_data[64 * port +: 64];
        board.operand(port, int'(opnd_tag[9 * port +: 9]), opnd_data[64 * port +: 64], core_edge);
      end

    for (int port = 0; port < READ_PORTS; port++)
      if (judge && hold_expect[port] && hold_now[port] !== 1'b1) begin
        if (core_release == NEVER || core_edge <= core_release + 2)
          board.fail($sformatf("cycle %0d port %0d: hold low during core reset", core_edge, port));
        hold_expect[port] = 1'b0;
        hold_release_edge[port] = core_edge;
      end
    if (judge && hold_expect != 0 && core_release != NEVER && core_edge > core_release + HOLD_RELEASE_LIMIT) begin
      board.fail($sformatf("cycle %0d: hold still high %0d cycles after core reset", core_edge, HOLD_RELEASE_LIMIT));
      hold_expect = '0;
    end
    if (hold_now != 0)
      hold_high_windows++;
    hold_log[core_edge % 256] = hold_now;

    if (judge)
      board.check_lost(core_edge);
    hold_before = hold_seen;
    hold_seen = hold_now;
  endtask

  task automatic core_fall_actions();
    board.model.make_uncertain(core_edge - 2);
    board.flush();
    hold_expect = '1;
    core_resets++;
  endtask

  task automatic core_reset_actions(output bit fell);
    fell = 1'b0;
    case (core_action)
      RESET_ASSERT: begin
        fork
          begin
            #(core_delay_ns) rst_n = 1'b0;
          end
        join_none
        core_low = 1'b1;
        core_release = NEVER;
        core_fall_actions();
        fell = 1'b1;
      end
      RESET_RELEASE: begin
        rst_n = 1'b1;
        core_low = 1'b0;
        core_release = core_edge;
      end
      RESET_PULSE: begin
        fork
          begin
            #(core_delay_ns) rst_n = 1'b0;
            #(core_width_ns) rst_n = 1'b1;
          end
        join_none
        core_low = 1'b0;
        core_release = core_edge;
        core_fall_actions();
        fell = 1'b1;
      end
      default: ;
    endcase
    core_action = RESET_NONE;
  endtask

  task automatic core_writebacks();
    bit          valid[WRITE_PORTS];
    logic [8:0]  tag[WRITE_PORTS];
    logic [63:0] data[WRITE_PORTS];
    int          release_delay = test_mode === 1'b1 ? 0 : 2;
    bit          accepting = !core_low && core_release != NEVER && core_edge >= core_release + release_delay;

    written_before = written_now;
    written_now.delete();
    for (int w = 0; w < WRITE_PORTS; w++) begin
      valid[w] = 1'b0;
      tag[w] = 9'(pick(512));
      data[w] = random_data();
      if (plan_write[w]) begin
        valid[w] = 1'b1;
        tag[w] = plan_write_tag[w];
        data[w] = plan_write_data[w];
        plan_write[w] = 1'b0;
      end else if (traffic == TRAFFIC_FORWARD) begin
        if (w == forward_bank / 2) begin
          valid[w] = 1'b1;
          tag[w] = 9'((forward_bank << 6) | (forward_count % 32));
        end
      end else if (pick(100) < write_percent) begin
        int bank = 2 * w + pick(2);
        valid[w] = 1'b1;
        if (traffic == TRAFFIC_HOT && !write_hot && bank == hot_bank)
          bank = bank ^ 1;
        tag[w] = 9'((bank << 6) | pick(64));
        if (traffic == TRAFFIC_RANDOM) begin
          if (!random_banks[bank])
            bank = bank ^ 1;
          tag[w] = 9'((bank << 6) | pick(8));
          if (pick(100) < bad_owner_percent)
            tag[w] = 9'((((w + 1 + pick(3)) % 4) << 7) | (tag[w] & 9'h7f));
        end
      end
    end

    for (int w = 0; w < WRITE_PORTS; w++) begin
      wb_valid[w] = valid[w];
      wb_tag[9 * w +: 9] = tag[w];
      wb_data[64 * w +: 64] = data[w];
      if (valid[w] && tag[w][8:7] != 2'(w)) begin
        bad_owner_writes++;
        status_clean = 1'b0;
      end
      else if (valid[w] && accepting) begin
        board.model.write(int'(tag[w]), data[w], core_edge);
        written_now.push_back(int'(tag[w]));
        writes_accepted++;
      end
    end
    if (traffic == TRAFFIC_FORWARD)
      forward_count++;
  endtask

  task automatic core_requests(bit fell);
    int budget[BANKS];
    int chosen[$];
    foreach (budget[bank])
      budget[bank] = 2;

    for (int port = 0; port < READ_PORTS; port++) begin
      bit   allowed = !fell && !core_low && !hold_expect[port] && hold_before[port] === 1'b0;
      bit   valid = 1'b0;
      int   tag = pick(512);
      int   choice;
      bit   directed = plan_read[port];

      if (allowed && directed) begin
        valid = 1'b1;
        tag = int'(plan_read_tag[port]);
      end else if (allowed && !directed) begin
        case (traffic)
          TRAFFIC_SPREAD: begin
            valid = 1'b1;
            choice = pick(100);
            if (choice < 15 && chosen.size()) begin
              tag = chosen[pick(chosen.size())];
            end else begin
              int candidates[$];
              if (choice < 35) begin
                foreach (written_now[i])
                  candidates.push_back(written_now[i]);
                foreach (written_before[i])
                  candidates.push_back(written_before[i]);
              end
              tag = -1;
              if (candidates.size()) begin
                int guess = candidates[pick(candidates.size())];
                if (budget[guess >> 6] > 0)
                  tag = guess;
              end
              if (tag < 0) begin
                int bank = pick(BANKS);
                while (budget[bank] == 0)
                  bank = (bank + 1) % BANKS;
                tag = (bank << 6) | pick(64);
              end
              if (!(tag inside {chosen}))
                budget[tag >> 6]--;
            end
            chosen.push_back(tag);
          end
          TRAFFIC_HOT: begin
            valid = 1'b1;
            tag = (hot_bank << 6) | (hot_entry[hot_bank] % 64);
            hot_entry[hot_bank]++;
          end
          // Ports 0 and 1 start once both forwarding stages hold a pattern write, and
          // ports 2 and 3 a few cycles later, so that no read of port 1 ever queues.
          // A queued read there would block forwarding on that port for good.
          TRAFFIC_FORWARD: begin
            if (forward_count - forward_first < 3) begin
              valid = 1'b0;
            end else if (port == 0) begin
              valid = 1'b1;
              tag = (forward_bank << 6) | ((forward_count - 1) % 32);
            end else if (port == 1) begin
              valid = 1'b1;
              tag = (forward_bank << 6) | ((forward_count - 2) % 32);
            end else if ((port == 2 || port == 3) && forward_count - forward_first >= 8) begin
              valid = 1'b1;
              tag = (forward_bank << 6) | (32 + forward_other % 32);
              forward_other++;
            end
          end
          TRAFFIC_RANDOM: begin
            if (pick(100) < random_load) begin
              int bank = pick(BANKS);
              while (!random_banks[bank])
                bank = (bank + 1) % BANKS;
              valid = 1'b1;
              tag = (bank << 6) | pick(8);
            end
          end
          default: ;
        endcase
      end

      if (stray_read[port]) begin
        req_valid[port] = 1'b1;
        req_tag[9 * port +: 9] = stray_tag[port];
        stray_read[port] = 1'b0;
        continue;
      end
      req_valid[port] = valid;
      req_tag[9 * port +: 9] = 9'(tag);
      if (valid) begin
        int id = board.request(port, tag, core_edge, hold_seen[port] === 1'b0);
        bank_reads[tag >> 6]++;
        if (directed) begin
          plan_read[port] = 1'b0;
          plan_read_id[port] = id;
          plan_read_edge[port] = core_edge;
        end
      end
    end
  endtask

  // A depth limit of 1 may still be in use in the core for a while after the ring moves on.
  int depth_one_edge = -1000;

  always @(negedge clk) begin
    bit fell;
    core_edge++;
    if (ring_depth < 2)
      depth_one_edge = core_edge;
    board.free_others = core_edge - depth_one_edge > 400 ? 1 : 0;
    core_monitor();
    core_reset_actions(fell);
    core_writebacks();
    core_requests(fell);
    board.prune(core_edge);
    if (core_edge > watchdog_cycles) begin
      board.fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finish_run();
    end
    if (board.errors >= 10)
      finish_run();
  end

  // RING MASTER
  // The bench closes the ring: every word it sends returns one ring cycle later.

  int            ring_edge = 1;
  int            ring_judge_from = 4;
  int            ring_release = NEVER;
  bit            ring_low = 1'b1;
  reset_action_t ring_action = RESET_NONE;
  real           ring_delay_ns = 0.0;
  real           ring_width_ns = 0.0;
  bit            ring_expect_valid = 1'b0;
  logic [39:0]   ring_expect_word = '0;
  logic [39:0]   ring_expect_mask = '0;
  int            ring_expect_ticket = -1;
  logic [39:0]   ring_queue_word[$];
  int            ring_queue_ticket[$];
  logic [39:0]   ring_answer[TICKETS];
  bit            ring_done[TICKETS];
  int            ring_tickets = 0;
  bit            ring_early = 1'b0;
  logic [39:0]   ring_early_word = '0;
  int            ring_words = 0;
  int            ring_resets = 0;
  int            ring_feedback[TICKETS];   // passes left before a word goes back to the master

  // CONFLICT snapshots that the bench can explain
  bit               snapshot_watch = 1'b0;
  int               snapshot_poll = -1;           // register read in free ring cycles, -1 for all in turn
  int               snapshot_next = 0;
  int               snapshot_entry = 0;
  logic [7:0][15:0] snapshot_counts = '0;         // conflicts counted since the last core reset
  logic [7:0][15:0] snapshot_states[$];           // counts that a snapshot may carry, oldest first
  int               snapshot_floor[4];            // oldest state each register may still show
  bit               snapshot_current[4];          // last read showed the newest state
  logic [31:0]      snapshot_last_value[4];
  int               snapshot_last_edge[4];
  real              snapshot_last_time[4];
  int               snapshot_order[6] = '{0, 1, 0, 2, 0, 3};   // CONFLICT01 every other read
  int               snapshot_captures[$];         // ring edges at which a polled register changed
  int               snapshot_reset_state = 0;
  real              snapshot_zero_from = 0.0;     // time of E51 after the last core reset
  real              snapshot_due = 1.0e12;        // CONFLICT01 must show the counts since the reset by then
  real              snapshot_stale = 0.0;         // latest read of an older snapshot after E51, from E51
  int               snapshot_reads = 0;
  real              snapshot_fall_time = 0.0;
  bit               snapshot_in_flight = 1'b0;    // pre-reset snapshot captured after rst_n fell
  int               snapshot_in_flight_trials = 0;
  int               snapshot_irregular = 0;       // captures off the measured period

  always @(negedge rst_n)
    snapshot_fall_time = $realtime;

  function automatic logic [2:0] clamp_depth(logic [2:0] value);
    if (value < 1)
      return 3'd1;
    if (value > DEPTH_LIMIT_MAX)
      return 3'(DEPTH_LIMIT_MAX);
    return value;
  endfunction

  function automatic void ring_expect_for(logic [39:0] word, int ticket);
    logic [2:0]  hop = word[39:37];
    logic [1:0]  command = word[36:35];
    logic [2:0]  address = word[34:32];
    logic [31:0] data = word[31:0];

    ring_expect_valid = 1'b1;
    ring_expect_ticket = ticket;
    ring_expect_mask = '1;
    if (hop != 0) begin
      ring_expect_word = {hop - 3'd1, command, address, data};
    end else if (command == RING_REPLY || command == RING_ACK) begin
      ring_expect_word = word;
    end else if (command == RING_READ) begin
      ring_expect_word = {3'd7, RING_REPLY, address, 32'd0};
      case (int'(address))
        CTRL: ring_expect_word[1:0] = ring_ctrl;
        DEPTH: ring_expect_word[2:0] = ring_depth;
        STATUS: ring_expect_mask[1:0] = {1'b0, status_clean};
        RESERVED: ;
        default: ring_expect_mask[31:0] = '0;
      endcase
    end else begin
      ring_expect_word = {3'd7, RING_ACK, address, 32'd0};
      case (int'(address))
        CTRL: begin
          ring_ctrl = data[1:0];
          ring_expect_word[1:0] = ring_ctrl;
        end
        DEPTH: begin
          ring_depth = clamp_depth(data[2:0]);
          ring_expect_word[2:0] = ring_depth;
        end
        default: ring_expect_mask[31:0] = '0;
      endcase
    end
  endfunction

  function automatic logic [31:0] snapshot_pair(int state, int register);
    return {snapshot_states[state][2 * register + 1], snapshot_states[state][2 * register]};
  endfunction

  function automatic void snapshot_push();
    snapshot_states.push_back(snapshot_counts);
    foreach (snapshot_current[register])
      snapshot_current[register] = 1'b0;
  endfunction

  function automatic void snapshot_prune();
    while (snapshot_states.size() > 1)
      void'(snapshot_states.pop_front());
    foreach (snapshot_floor[register])
      snapshot_floor[register] = 0;
    snapshot_reset_state = 0;
  endfunction

  // A read must return one state whole, never an older one than before, and the counts
  // since a core reset only from E51 on. The read was sampled at the previous ring edge.
  function automatic void snapshot_seen(int register, logic [31:0] value);
    int  oldest = -1;
    int  newest = -1;
    int  sample_edge = ring_edge - 1;
    real sample_time = $realtime - 5.0;

    snapshot_reads++;
    foreach (snapshot_states[state])
      if (snapshot_pair(state, register) == value) begin
        if (oldest < 0)
          oldest = state;
        newest = state;
      end
    if (newest < 0)
      board.fail($sformatf("ring cycle %0d: CONFLICT register %0d reads %08h, which is none of the counts the bench expects",
                           sample_edge, CONFLICT01 + register, value));
    else if (newest < snapshot_floor[register])
      board.fail($sformatf("ring cycle %0d: CONFLICT register %0d reads %08h, older than a snapshot it showed before",
                           sample_edge, CONFLICT01 + register, value));
    else if (oldest >= snapshot_reset_state && sample_time < snapshot_zero_from)
      board.fail($sformatf("ring cycle %0d: CONFLICT register %0d reads %08h, the counts since the core reset, before E51",
                           sample_edge, CONFLICT01 + register, value));
    else if (register == 0 && newest < snapshot_reset_state && sample_time >= snapshot_due)
      board.fail($sformatf("ring cycle %0d: CONFLICT01 still reads %08h from before the core reset %.1f ns after E51, so the first snapshot after the reset was lost or late",
                           sample_edge, value, sample_time - snapshot_zero_from));
    if (register == 0 && newest >= 0 && newest < snapshot_reset_state && sample_time >= snapshot_zero_from &&
        sample_time - snapshot_zero_from > snapshot_stale)
      snapshot_stale = sample_time - snapshot_zero_from;
    if (oldest > snapshot_floor[register])
      snapshot_floor[register] = oldest;
    snapshot_current[register] = newest >= 0 && newest == snapshot_states.size() - 1;

    if (CONFLICT01 + register == snapshot_poll && snapshot_last_edge[register] == sample_edge - 1 &&
        value != snapshot_last_value[register])
      snapshot_captures.push_back(sample_edge);
    if (register == 0 && value != snapshot_last_value[0] && oldest == newest && newest < snapshot_reset_state &&
        snapshot_last_time[0] > snapshot_fall_time && snapshot_fall_time > 0.0)
      snapshot_in_flight = 1'b1;
    snapshot_last_value[register] = value;
    snapshot_last_edge[register] = sample_edge;
    snapshot_last_time[register] = sample_time;
  endfunction

  task automatic ring_monitor();
    bit judge = ring_edge >= ring_judge_from;
    if (judge && $isunknown(ring_out_valid))
      board.fail($sformatf("ring cycle %0d: ring_out_valid unknown", ring_edge));
    if (judge && ring_expect_valid) begin
      if (ring_out_valid !== 1'b1)
        board.fail($sformatf("ring cycle %0d: no word out, expected %010h", ring_edge, ring_expect_word));
      else if (((ring_out_data ^ ring_expect_word) & ring_expect_mask) != 0)
        board.fail($sformatf("ring cycle %0d: word out %010h, expected %010h (mask %010h)",
                             ring_edge, ring_out_data, ring_expect_word, ring_expect_mask));
      else if (ring_out_data[36:35] == RING_REPLY && ring_out_data[39:37] == 3'd7 && ring_out_data[34:32] >= 3'(CONFLICT01)) begin
        int bank = 2 * (int'(ring_out_data[34:32]) - CONFLICT01);
        if (int'(ring_out_data[15:0]) > bank_reads[bank] || int'(ring_out_data[31:16]) > bank_reads[bank + 1])
          board.fail($sformatf("ring cycle %0d: conflict counts %0d, %0d exceed the reads of banks %0d, %0d (%0d, %0d)",
                               ring_edge, ring_out_data[15:0], ring_out_data[31:16], bank, bank + 1,
                               bank_reads[bank], bank_reads[bank + 1]));
      end
    end else if (judge && ring_out_valid === 1'b1) begin
      board.fail($sformatf("ring cycle %0d: unexpected word out %010h", ring_edge, ring_out_data));
    end
    if (judge && snapshot_watch && ring_expect_valid && ring_out_valid === 1'b1 &&
        ring_out_data[39:35] == {3'd7, RING_REPLY} && ring_out_data[34:32] >= 3'(CONFLICT01))
      snapshot_seen(int'(ring_out_data[34:32]) - CONFLICT01, ring_out_data[31:0]);
    if (ring_expect_valid && ring_expect_ticket >= 0 && ring_feedback[ring_expect_ticket % TICKETS] > 0 &&
        ring_out_valid === 1'b1) begin
      ring_feedback[ring_expect_ticket % TICKETS]--;
      ring_queue_word.push_front(ring_out_data);
      ring_queue_ticket.push_front(ring_expect_ticket);
    end else if (ring_expect_valid && ring_expect_ticket >= 0) begin
      ring_answer[ring_expect_ticket % TICKETS] = ring_out_data;
      ring_done[ring_expect_ticket % TICKETS] = 1'b1;
    end
    ring_expect_valid = 1'b0;
    ring_expect_ticket = -1;
  endtask

  task automatic ring_reset_defaults();
    ring_ctrl = 2'b11;
    ring_depth = 3'(DEPTH_LIMIT_MAX);
    ring_resets++;
  endtask

  // A word driven in the window of a reset assertion is dropped.
  task automatic ring_drop_sent();
    if (ring_expect_valid) begin
      if (ring_expect_ticket >= 0) begin
        ring_answer[ring_expect_ticket % TICKETS] = 'x;
        ring_done[ring_expect_ticket % TICKETS] = 1'b1;
      end
      ring_expect_valid = 1'b0;
      ring_expect_ticket = -1;
    end
  endtask

  task automatic ring_drive();
    bit accepting = !ring_low && ring_release != NEVER && ring_edge >= ring_release + 2;
    ring_in_valid = 1'b0;
    ring_in_data = {$urandom, $urandom};
    if (accepting && ring_queue_word.size()) begin
      logic [39:0] word = ring_queue_word.pop_front();
      int ticket = ring_queue_ticket.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = word;
      ring_words++;
      ring_expect_for(word, ticket);
    end else if (ring_early && ring_release != NEVER && ring_edge == ring_release + 1) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_early_word;
      ring_early = 1'b0;
    end else if (accepting && snapshot_watch) begin
      int          address = snapshot_poll >= 0 ? snapshot_poll : CONFLICT01 + snapshot_order[snapshot_next];
      logic [39:0] word = {3'd0, RING_READ, 3'(address), $urandom};
      snapshot_next = (snapshot_next + 1) % 6;
      ring_in_valid = 1'b1;
      ring_in_data = word;
      ring_words++;
      ring_expect_for(word, -1);
    end
  endtask

  task automatic ring_reset_actions();
    case (ring_action)
      RESET_ASSERT: begin
        fork
          begin
            #(ring_delay_ns) ring_rst_n = 1'b0;
          end
        join_none
        ring_low = 1'b1;
        ring_release = NEVER;
        ring_drop_sent();
        ring_reset_defaults();
      end
      RESET_RELEASE: begin
        ring_rst_n = 1'b1;
        ring_low = 1'b0;
        ring_release = ring_edge;
      end
      RESET_PULSE: begin
        fork
          begin
            #(ring_delay_ns) ring_rst_n = 1'b0;
            #(ring_width_ns) ring_rst_n = 1'b1;
          end
        join_none
        ring_low = 1'b0;
        ring_release = ring_edge;
        ring_drop_sent();
        ring_reset_defaults();
      end
      default: ;
    endcase
    ring_action = RESET_NONE;
  endtask

  always @(negedge ring_clk) begin
    ring_edge++;
    ring_monitor();
    ring_drive();
    ring_reset_actions();
  end

  // HELPERS FOR TESTS
  // Tests run between core windows, at rising edges of clk, and only touch bench state.

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic ring_step(int cycles = 1);
    repeat (cycles) @(posedge ring_clk);
    @(posedge clk);
  endtask

  task automatic read_tag(int port, int tag);
    plan_read[port] = 1'b1;
    plan_read_tag[port] = 9'(tag);
    plan_read_id[port] = -1;
  endtask

  task automatic write_tag(int port, int tag, logic [63:0] data);
    plan_write[port] = 1'b1;
    plan_write_tag[port] = 9'(tag);
    plan_write_data[port] = data;
  endtask

  function automatic int owner(int tag);
    return tag >> 7;
  endfunction

  task automatic wait_hold_release();
    int waited = 0;
    while (hold_expect != 0 && waited < HOLD_RELEASE_LIMIT + 100) begin
      step();
      waited++;
    end
  endtask

  // With the ring idle, hold is first sampled 0 at E53 on every port.
  task automatic check_hold_release(string label);
    foreach (hold_release_edge[port])
      if (hold_release_edge[port] != core_release + 52)
        board.fail($sformatf("%s: port %0d first sampled hold 0 at E%0d after the core reset, expected E53",
                             label, port, hold_release_edge[port] - core_release + 1));
  endtask

  task automatic drain();
    int waited = 0;
    traffic = TRAFFIC_IDLE;
    write_percent = 0;
    while ((board.outstanding() != 0 || plan_read.or() || hold_seen != 0 || hold_expect != 0)
           && waited < RETURN_LIMIT + 100) begin
      step();
      waited++;
    end
    if (waited >= RETURN_LIMIT + 100)
      board.fail($sformatf("cycle %0d: reads still outstanding or hold high after %0d cycles of drain",
                           core_edge, waited));
    step(2);
  endtask

  function automatic int ring_issue(int hop, logic [1:0] command, int address, logic [31:0] data);
    int ticket = ring_tickets++;
    ring_done[ticket % TICKETS] = 1'b0;
    ring_feedback[ticket % TICKETS] = 0;
    ring_queue_word.push_back({3'(hop), command, 3'(address), data});
    ring_queue_ticket.push_back(ticket);
    return ticket;
  endfunction

  task automatic ring_wait(int ticket, output logic [39:0] word);
    int waited = 0;
    while (!ring_done[ticket % TICKETS] && waited < 8 * RING_REPLY_LIMIT + 8 * ring_queue_word.size()) begin
      step();
      waited++;
    end
    if (!ring_done[ticket % TICKETS]) begin
      board.fail($sformatf("cycle %0d: ring word %0d never went round", core_edge, ticket));
      word = 'x;
    end else begin
      word = ring_answer[ticket % TICKETS];
    end
  endtask

  task automatic ring_read(int address, output logic [31:0] data);
    logic [39:0] word;
    ring_wait(ring_issue(0, RING_READ, address, $urandom), word);
    data = word[31:0];
  endtask

  task automatic ring_write(int address, logic [31:0] data);
    logic [39:0] word;
    ring_wait(ring_issue(0, RING_WRITE, address, data), word);
  endtask

  // The later nodes of the chain are modelled by feeding the node's own output back into
  // its input seven times. A read for node h is passed h times and answered, and the reply
  // passes the 7-h nodes behind it, so it reaches the master with hop count h.
  task automatic ring_chain_read(int hop, int address);
    logic [39:0] word;
    int          ticket = ring_issue(hop, RING_READ, address, $urandom);
    ring_feedback[ticket % TICKETS] = 7;
    ring_wait(ticket, word);
    if (word[39:32] !== {3'(hop), RING_REPLY, 3'(address)})
      board.fail($sformatf("cycle %0d: read of register %0d for node %0d reached the master as %010h",
                           core_edge, address, hop, word));
  endtask

  task automatic set_settings(bit merge, bit forward, int depth);
    ring_write(CTRL, {30'd0, forward, merge});
    ring_write(DEPTH, 32'(depth));
    wait_settings();
  endtask

  task automatic wait_settings();
    logic [31:0] status;
    for (int tries = 0; tries < 80; tries++) begin
      ring_read(STATUS, status);
      if (status[1] === 1'b1)
        return;
      ring_step(2);
    end
    board.fail($sformatf("cycle %0d: STATUS never showed the core's settings matching the ring", core_edge));
  endtask

  function automatic logic [15:0] conflict_count(logic [31:0] pair, int bank);
    return bank % 2 ? pair[31:16] : pair[15:0];
  endfunction

  task automatic read_conflicts(output int counts[BANKS]);
    logic [31:0] pair;
    for (int address = CONFLICT01; address < CONFLICT01 + 4; address++) begin
      ring_read(address, pair);
      counts[2 * (address - CONFLICT01)] = int'(pair[15:0]);
      counts[2 * (address - CONFLICT01) + 1] = int'(pair[31:16]);
    end
  endtask

  task automatic prewrite();
    for (int entry = 0; entry < 128; entry++) begin
      for (int w = 0; w < WRITE_PORTS; w++)
        write_tag(w, (w << 7) | entry, random_data());
      step();
    end
    step(4);
  endtask

  // DIRECTED BURSTS
  // A burst sends groups of reads of one bank on consecutive edges, each read on a port of
  // its own and nothing else in flight. The bank grants its two oldest entries every cycle,
  // so the edges at which a group comes back follow from the group sizes alone, whatever
  // order the design picks among entries of one age.

  localparam int GROUPS = 4;

  int burst_sizes[GROUPS];
  int burst_back[GROUPS][READ_PORTS];      // return edges of each group, rising, from the first
  int burst_first_grant[GROUPS];
  int burst_misses;                        // reads not granted at their first arbitration
  int conflicts_expected[BANKS];

  // Returns 0 when some group would find the bank queue full.
  function automatic bit burst_plan();
    int left[GROUPS];
    int filled[GROUPS];
    int occupancy = 0;
    burst_misses = 0;
    foreach (left[g]) begin
      left[g] = 0;
      filled[g] = 0;
      burst_first_grant[g] = NEVER;
    end
    for (int cycle = 1; cycle <= GROUPS + READ_PORTS; cycle++) begin
      int grants = 0;
      for (int g = 0; g < GROUPS && g + 2 <= cycle; g++) begin
        while (left[g] > 0 && grants < 2) begin
          burst_back[g][filled[g]] = cycle + 3;
          filled[g]++;
          if (burst_first_grant[g] == NEVER)
            burst_first_grant[g] = cycle;
          left[g]--;
          grants++;
        end
        if (g + 2 == cycle)
          burst_misses += left[g];
      end
      occupancy -= grants;
      if (cycle <= GROUPS) begin
        occupancy += burst_sizes[cycle - 1];
        left[cycle - 1] = burst_sizes[cycle - 1];
        if (occupancy > int'(ring_depth))
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int burst_total();
    int total = 0;
    foreach (burst_sizes[g])
      total += burst_sizes[g];
    return total;
  endfunction

  function automatic void burst_random(int room);
    do begin
      foreach (burst_sizes[g])
        burst_sizes[g] = g == 0 ? 1 + pick(6) : pick(5);
    end while (burst_total() > room || !burst_plan());
  endfunction

  // A join request reads the first tag of group join_group again on a fresh port,
  // join_delay edges later, and must come back with it. With follow set, the first port
  // of group 1 sends three more reads to other banks on the next edges, and its hold must
  // rise exactly when the third is in the request FIFO behind a head that waits.
  task automatic burst_trial(int bank, int join_group, int join_delay, bit follow);
    int ports[$];
    int entries[$];
    int port_of[GROUPS][READ_PORTS];
    int id_of[GROUPS][READ_PORTS];
    int spare_port[READ_PORTS];
    int spare_edge[READ_PORTS];
    int spare_id[READ_PORTS];
    int spare_tag[READ_PORTS];
    int spares = 0;
    int join_port = -1;
    int join_id = -1;
    int follow_port = -1;
    int follow_bank[3];
    int next_port = 0;
    int first;
    int waited = 0;
    bit back;

    drain();
    if (!burst_plan())
      board.fail($sformatf("burst %0d %0d %0d %0d overfills a queue", burst_sizes[0], burst_sizes[1],
                           burst_sizes[2], burst_sizes[3]));
    for (int port = 0; port < READ_PORTS; port++)
      ports.push_back(port);
    ports.shuffle();
    for (int entry = 0; entry < 64; entry++)
      entries.push_back(entry);
    entries.shuffle();
    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < burst_sizes[g]; i++)
        port_of[g][i] = ports[next_port++];
    if (join_group >= 0)
      join_port = ports[next_port++];
    if (follow) begin
      follow_port = port_of[1][0];
      follow_bank[0] = (bank + 1 + pick(7)) % BANKS;
      for (int i = 1; i < 3; i++)
        do
          follow_bank[i] = pick(BANKS);
        while (follow_bank[i] == bank || follow_bank[i] == follow_bank[0]);
      while (next_port < READ_PORTS) begin
        spare_port[spares] = ports[next_port++];
        spare_edge[spares] = 1 + pick(2);
        spare_tag[spares] = (follow_bank[0] << 6) | entries[spares];
        spares++;
      end
    end

    first = core_edge + 1;
    for (int offset = 0; offset < GROUPS + 3; offset++) begin
      if (offset < GROUPS)
        for (int i = 0; i < burst_sizes[offset]; i++)
          read_tag(port_of[offset][i], (bank << 6) | entries[32 + 8 * offset + i]);
      if (join_group >= 0 && offset == join_group + join_delay)
        read_tag(join_port, (bank << 6) | entries[32 + 8 * join_group]);
      if (follow && offset >= 2 && offset <= 4)
        read_tag(follow_port, (follow_bank[offset - 2] << 6) | entries[16 + offset]);
      for (int i = 0; i < spares; i++)
        if (spare_edge[i] == offset)
          read_tag(spare_port[i], spare_tag[i]);
      step();

      if (offset < GROUPS)
        for (int i = 0; i < burst_sizes[offset]; i++)
          id_of[offset][i] = sent_id(port_of[offset][i], first + offset);
      if (join_group >= 0 && offset == join_group + join_delay)
        join_id = sent_id(join_port, first + offset);
      if (follow && offset >= 2 && offset <= 4)
        void'(sent_id(follow_port, first + offset));
      for (int i = 0; i < spares; i++)
        if (spare_edge[i] == offset)
          spare_id[i] = sent_id(spare_port[i], first + offset);
    end

    do begin
      back = 1'b1;
      for (int g = 0; g < GROUPS; g++)
        for (int i = 0; i < burst_sizes[g]; i++)
          if (id_of[g][i] >= 0 && board.returned_at(id_of[g][i]) == -1)
            back = 1'b0;
      if (join_id >= 0 && board.returned_at(join_id) == -1)
        back = 1'b0;
      if (!back)
        step();
      waited++;
    end while (!back && waited < RETURN_LIMIT);

    for (int g = 0; g < GROUPS; g++) begin
      int got[$];
      string seen = "";
      string wanted = "";
      bit wrong = 1'b0;
      for (int i = 0; i < burst_sizes[g]; i++)
        got.push_back(id_of[g][i] >= 0 ? board.returned_at(id_of[g][i]) - first : -1);
      got.sort();
      for (int i = 0; i < burst_sizes[g]; i++) begin
        if (got[i] != burst_back[g][i])
          wrong = 1'b1;
        seen = {seen, $sformatf(" %0d", got[i])};
        wanted = {wanted, $sformatf(" %0d", burst_back[g][i])};
      end
      if (wrong)
        board.fail($sformatf("cycle %0d: bank %0d burst %0d %0d %0d %0d, group %0d back at%s, expected%s",
                             first, bank, burst_sizes[0], burst_sizes[1], burst_sizes[2], burst_sizes[3],
                             g, seen, wanted));
    end
    if (join_id >= 0 && board.returned_at(join_id) != board.returned_at(id_of[join_group][0]))
      board.fail($sformatf("cycle %0d: bank %0d read joining a queued entry came back at %0d, the entry at %0d",
                           first, bank, board.returned_at(join_id) - first,
                           board.returned_at(id_of[join_group][0]) - first));
    if (follow && (hold_log[(first + 4) % 256][follow_port] !== 1'b0 || hold_log[(first + 5) % 256][follow_port] !== 1'b1))
      board.fail($sformatf("cycle %0d port %0d: hold %b, %b at edges 4, 5 with one read pending, expected 0, 1",
                           first, follow_port, hold_log[(first + 4) % 256][follow_port],
                           hold_log[(first + 5) % 256][follow_port]));
    if (join_group < 0 && !follow)
      conflicts_expected[bank] += burst_misses;
  endtask

  function automatic int sent_id(int port, int sample_edge);
    if (plan_read[port] || plan_read_edge[port] != sample_edge) begin
      board.fail($sformatf("cycle %0d port %0d: directed read not sent at its edge", sample_edge, port));
      return -1;
    end
    return plan_read_id[port];
  endfunction

  task automatic check_conflicts(int start[BANKS], string label);
    int finish[BANKS];
    ring_step(15);
    read_conflicts(finish);
    foreach (finish[bank])
      if (finish[bank] - start[bank] != conflicts_expected[bank])
        board.fail($sformatf("%s: conflict counter of bank %0d moved by %0d, expected %0d", label, bank,
                             finish[bank] - start[bank], conflicts_expected[bank]));
    $display("CONFLICTS %s: expected changes %0d %0d %0d %0d %0d %0d %0d %0d, read %0d %0d %0d %0d %0d %0d %0d %0d",
             label, conflicts_expected[0], conflicts_expected[1], conflicts_expected[2], conflicts_expected[3],
             conflicts_expected[4], conflicts_expected[5], conflicts_expected[6], conflicts_expected[7],
             finish[0] - start[0], finish[1] - start[1], finish[2] - start[2], finish[3] - start[3],
             finish[4] - start[4], finish[5] - start[5], finish[6] - start[6], finish[7] - start[7]);
  endtask

  // BLOCKED READS
  // Reads of one bank queued behind older reads of their ports in another bank, beside
  // fresh reads of the same bank. The plan follows every queue cycle by cycle: an entry is
  // eligible once every older read of its port is granted, and each bank grants its two
  // oldest eligible entries. Scenes whose outcome hangs on the design's order among
  // entries of one age are not used, except where all of those entries are free reads.

  localparam int SCENE_READS = 24;
  localparam int SCENE_CYCLES = 40;

  int scene_count;
  int scene_port[SCENE_READS];
  int scene_bank[SCENE_READS];
  int scene_tag[SCENE_READS];
  int scene_edge[SCENE_READS];
  bit scene_free[SCENE_READS];             // nothing else on its port
  int scene_back[SCENE_READS];
  int scene_misses[BANKS];

  function automatic bit scene_plan();
    int enqueued[SCENE_READS];
    int granted[SCENE_READS];
    int first_eligible[SCENE_READS];
    int occupancy[BANKS];
    foreach (scene_misses[bank]) begin
      scene_misses[bank] = 0;
      occupancy[bank] = 0;
    end
    for (int r = 0; r < scene_count; r++) begin
      enqueued[r] = -1;
      granted[r] = -1;
      first_eligible[r] = -1;
    end
    for (int cycle = 1; cycle < SCENE_CYCLES; cycle++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        int eligible[$];
        for (int r = 0; r < scene_count; r++) begin
          bit ready = scene_bank[r] == bank && enqueued[r] >= 0 && enqueued[r] < cycle && granted[r] < 0;
          for (int q = 0; q < scene_count; q++)
            if (scene_port[q] == scene_port[r] && scene_edge[q] < scene_edge[r] && (granted[q] < 0 || granted[q] >= cycle))
              ready = 1'b0;
          if (ready) begin
            if (first_eligible[r] < 0)
              first_eligible[r] = cycle;
            eligible.push_back(r);
          end
        end
        eligible.sort() with (enqueued[item]);
        if (eligible.size() > 2 && enqueued[eligible[1]] == enqueued[eligible[2]])
          foreach (eligible[i])
            if (enqueued[eligible[i]] == enqueued[eligible[1]] && !scene_free[eligible[i]])
              return 1'b0;
        foreach (eligible[i]) begin
          if (i < 2) begin
            granted[eligible[i]] = cycle;
            occupancy[bank]--;
          end else if (first_eligible[eligible[i]] == cycle) begin
            scene_misses[bank]++;
          end
        end
      end
      for (int r = 0; r < scene_count; r++)
        if (scene_edge[r] == cycle - 1) begin
          enqueued[r] = cycle;
          occupancy[scene_bank[r]]++;
          if (occupancy[scene_bank[r]] > int'(ring_depth))
            return 1'b0;
        end
    end
    for (int r = 0; r < scene_count; r++) begin
      if (granted[r] < 0)
        return 1'b0;
      scene_back[r] = granted[r] + 3;
    end
    return 1'b1;
  endfunction

  function automatic void scene_add(int port, int bank, int edge_offset);
    scene_port[scene_count] = port;
    scene_bank[scene_count] = bank;
    scene_edge[scene_count] = edge_offset;
    scene_tag[scene_count] = (bank << 6) | scene_count;
    scene_free[scene_count] = 1'b1;
    scene_count++;
  endfunction

  // Fillers and blockers read bank b, and every blocker's port then reads bank c.
  function automatic void scene_random(int target);
    int blocker_bank = (target + 1 + pick(7)) % BANKS;
    int ports[READ_PORTS];
    foreach (ports[i])
      ports[i] = i;
    do begin
      ports.shuffle();
      scene_count = 0;
      for (int i = 0; i < READ_PORTS; i++) begin
        int kind = i < 2 ? 0 : pick(3);
        if (kind == 0) begin
          scene_add(ports[i], blocker_bank, pick(2));
        end else if (kind == 1) begin
          int edge_offset = pick(3);
          scene_add(ports[i], blocker_bank, edge_offset);
          scene_add(ports[i], target, edge_offset + 1 + pick(2));
          scene_free[scene_count - 1] = 1'b0;
          scene_free[scene_count - 2] = 1'b0;
        end else begin
          scene_add(ports[i], target, pick(5));
        end
      end
    end while (!scene_plan());
  endfunction

  task automatic scene_trial(int target);
    int ids[SCENE_READS];
    int last_edge = 0;
    int first;
    int waited = 0;
    bit back;

    drain();
    scene_random(target);
    for (int r = 0; r < scene_count; r++)
      if (scene_edge[r] > last_edge)
        last_edge = scene_edge[r];
    first = core_edge + 1;
    for (int offset = 0; offset <= last_edge; offset++) begin
      for (int r = 0; r < scene_count; r++)
        if (scene_edge[r] == offset)
          read_tag(scene_port[r], scene_tag[r]);
      step();
      for (int r = 0; r < scene_count; r++)
        if (scene_edge[r] == offset)
          ids[r] = sent_id(scene_port[r], first + offset);
    end

    do begin
      back = 1'b1;
      for (int r = 0; r < scene_count; r++)
        if (ids[r] >= 0 && board.returned_at(ids[r]) == -1)
          back = 1'b0;
      if (!back)
        step();
      waited++;
    end while (!back && waited < RETURN_LIMIT);

    // compare each group of one bank and edge as a set
    for (int r = 0; r < scene_count; r++) begin
      int got[$];
      int wanted[$];
      bit leader = 1'b1;
      for (int q = 0; q < r; q++)
        if (scene_bank[q] == scene_bank[r] && scene_edge[q] == scene_edge[r])
          leader = 1'b0;
      if (!leader)
        continue;
      for (int q = r; q < scene_count; q++)
        if (scene_bank[q] == scene_bank[r] && scene_edge[q] == scene_edge[r]) begin
          got.push_back(ids[q] >= 0 ? board.returned_at(ids[q]) - first : -1);
          wanted.push_back(scene_back[q]);
        end
      got.sort();
      wanted.sort();
      if (got != wanted)
        board.fail($sformatf("cycle %0d: %0d reads of bank %0d at edge %0d came back at %p, expected %p",
                             first, got.size(), scene_bank[r], scene_edge[r], got, wanted));
    end
    foreach (scene_misses[bank])
      conflicts_expected[bank] += scene_misses[bank];
  endtask

  // K ports read bank b together and then bank c. Bank b grants two of them a cycle, so
  // their reads of c turn eligible two a cycle and go at once, one edge after the port's
  // read of b. Up to two free reads of c go ahead of them.
  task automatic paired_trial(int target, int requested, int free_reads);
    int blocker_bank = (target + 1 + pick(7)) % BANKS;
    int blockers = requested > DEPTH_LIMIT_MAX ? DEPTH_LIMIT_MAX : requested;
    int ports[$];
    int first_id[READ_PORTS];
    int second_id[READ_PORTS];
    int free_id[READ_PORTS];
    int got[$];
    int wanted[$];
    int first;

    drain();
    for (int port = 0; port < READ_PORTS; port++)
      ports.push_back(port);
    ports.shuffle();
    first = core_edge + 1;
    for (int i = 0; i < blockers; i++)
      read_tag(ports[i], (blocker_bank << 6) | i);
    for (int i = 0; i < free_reads; i++)
      read_tag(ports[blockers + i], (target << 6) | (32 + i));
    step();
    for (int i = 0; i < blockers; i++) begin
      first_id[i] = sent_id(ports[i], first);
      read_tag(ports[i], (target << 6) | (8 + i));
    end
    for (int i = 0; i < free_reads; i++)
      free_id[i] = sent_id(ports[blockers + i], first);
    step();
    for (int i = 0; i < blockers; i++)
      second_id[i] = sent_id(ports[i], first + 1);
    step(12);

    for (int i = 0; i < blockers; i++) begin
      int edge_b = board.returned_at(first_id[i]) - first;
      int edge_c = board.returned_at(second_id[i]) - first;
      got.push_back(edge_b);
      wanted.push_back(5 + i / 2);
      if (edge_c != edge_b + 1)
        board.fail($sformatf("cycle %0d port %0d: read of bank %0d back at %0d, after its read of bank %0d at %0d",
                             first, ports[i], target, edge_c, blocker_bank, edge_b));
    end
    for (int i = 0; i < free_reads; i++)
      if (board.returned_at(free_id[i]) - first != 5)
        board.fail($sformatf("cycle %0d port %0d: free read of bank %0d back at %0d, expected 5",
                             first, ports[blockers + i], target, board.returned_at(free_id[i]) - first));
    got.sort();
    if (got != wanted)
      board.fail($sformatf("cycle %0d: %0d reads of bank %0d came back at %p, expected %p",
                           first, blockers, blocker_bank, got, wanted));
    conflicts_expected[blocker_bank] += blockers > 2 ? blockers - 2 : 0;
  endtask

  // Two entries of one tag wait in bank c, one for a free port and one for a port whose
  // older read of bank b went first. A third port reads the tag while both are eligible and
  // waiting, joins one of them, and all three come back at edge 9.
  task automatic twin_trial(int target);
    int blocker_bank = (target + 1 + pick(7)) % BANKS;
    int tag = (target << 6) | (40 + pick(24));
    int ports[$];
    int ids[3];
    int first;

    drain();
    for (int port = 0; port < READ_PORTS; port++)
      ports.push_back(port);
    ports.shuffle();
    first = core_edge + 1;
    for (int i = 0; i < 6; i++)
      read_tag(ports[i], (target << 6) | i);
    for (int i = 0; i < 4; i++)
      read_tag(ports[6 + i], (blocker_bank << 6) | i);
    step();
    read_tag(ports[0], (target << 6) | 6);
    read_tag(ports[1], (target << 6) | 7);
    read_tag(ports[10], (blocker_bank << 6) | 4);
    step();
    read_tag(ports[11], tag);
    read_tag(ports[10], tag);
    step();
    ids[0] = sent_id(ports[11], first + 2);
    ids[1] = sent_id(ports[10], first + 2);
    step();
    read_tag(ports[2], tag);
    step();
    ids[2] = sent_id(ports[2], first + 4);
    step(12);
    foreach (ids[i])
      if (board.returned_at(ids[i]) - first != 9)
        board.fail($sformatf("cycle %0d: read %0d of tag %03h waiting twice in bank %0d back at %0d, expected 9",
                             first, i, tag, target, board.returned_at(ids[i]) - first));
  endtask

  // Reads up to the depth limit fill bank b, two more reads of b take the places of the first
  // two granted, and two pairs of other ports read their tags one edge later. The two later
  // reads then wait behind older entries, so each pair joins one of them and comes back with
  // it (at edge 8 with a limit of 6). A port that got an entry of its own as well would get a
  // second operand a cycle later. Rotation r and swap give every port each role in turn.
  task automatic crowd_join_trial(int bank, int rotation, bit swap);
    int ports[READ_PORTS];
    int base = pick(56);
    int fill = DEPTH_LIMIT_MAX;
    int late_tag[2];
    int fill_id[6];
    int late_id[2];
    int join_id[4];
    int got[$];
    int wanted[$];
    int late_got[$];
    int late_wanted[$];
    int first;

    drain();
    foreach (ports[i])
      ports[i] = (i + 4 * rotation) % READ_PORTS;
    foreach (late_tag[i])
      late_tag[i] = (bank << 6) | (base + 6 + i);
    for (int i = 0; i < fill; i++)
      wanted.push_back(5 + i / 2);
    for (int i = 0; i < 2; i++)
      late_wanted.push_back(5 + (fill + i) / 2);
    first = core_edge + 1;
    for (int i = 0; i < fill; i++)
      read_tag(ports[6 + i], (bank << 6) | (base + i));
    step();
    for (int i = 0; i < fill; i++)
      fill_id[i] = sent_id(ports[6 + i], first);
    for (int i = 0; i < 2; i++)
      read_tag(ports[4 + i], late_tag[i]);
    step();
    for (int i = 0; i < 2; i++)
      late_id[i] = sent_id(ports[4 + i], first + 1);
    for (int i = 0; i < 4; i++)
      read_tag(ports[i], late_tag[(i / 2) ^ swap]);
    step();
    for (int i = 0; i < 4; i++)
      join_id[i] = sent_id(ports[i], first + 2);
    step(10);

    for (int i = 0; i < fill; i++)
      got.push_back(board.returned_at(fill_id[i]) - first);
    got.sort();
    if (got != wanted)
      board.fail($sformatf("cycle %0d: %0d reads of bank %0d came back at %p, expected %p", first, fill, bank, got, wanted));
    foreach (late_id[i])
      late_got.push_back(board.returned_at(late_id[i]) - first);
    late_got.sort();
    if (late_got != late_wanted)
      board.fail($sformatf("cycle %0d: reads of bank %0d behind a full queue came back at %p, expected %p",
                           first, bank, late_got, late_wanted));
    foreach (join_id[i])
      if (board.returned_at(join_id[i]) != board.returned_at(late_id[(i / 2) ^ swap]))
        board.fail($sformatf("cycle %0d port %0d: read joining a waiting entry of bank %0d came back at %0d, the entry at %0d",
                             first, ports[i], bank, board.returned_at(join_id[i]) - first,
                             board.returned_at(late_id[(i / 2) ^ swap]) - first));
  endtask

  // QUEUE AGE PATTERNS
  // Fixed patterns of reads of one bank, one string a port and one character a read, each
  // giving the first edge at which the read may be sent. A port's later reads wait in the queue
  // behind its earlier ones, which orders the entries by age in many ways. Each pattern runs
  // from twelve successive cycle counts, so that it meets every port order the design may use
  // in a cycle. The first nine were picked from 4,800 random patterns so that together they
  // leave an eligible entry with exactly two older eligible entries at every pair of queue
  // positions that any of those reached. An arbiter that grants a third entry shows there.
  // The tenth adds slot 4 behind slots 0 and 5, which no random pattern reached: ports 4 and 6
  // merge, each queues one read behind the merged entry, and after its grant three waiting
  // entries fill slots 1 to 3 below a fresh read in slot 4.
  localparam int AGE_PATTERNS = 10;

  string age_pattern[AGE_PATTERNS][READ_PORTS] = '{
    '{"023", "01", "1", "2", "", "134", "", "234", "", "", "235", "0"},
    '{"235", "23", "0", "01", "135", "", "", "1", "", "134", "124", "23"},
    '{"3", "", "3", "34", "13", "34", "12", "12", "234", "135", "", "0"},
    '{"134", "", "123", "123", "13", "134", "346", "", "", "", "", ""},
    '{"", "0", "35", "012", "357", "346", "34", "024", "35", "13", "3", "01"},
    '{"0", "", "", "134", "12", "", "1", "01", "02", "12", "0", ""},
    '{"3", "3", "0", "123", "124", "234", "", "013", "", "0", "34", ""},
    '{"", "", "", "2", "1", "12", "24", "", "234", "134", "0", ""},
    '{"", "1", "123", "2", "124", "02", "", "1", "0", "0", "", "2"},
    '{"1", "1", "1", "1", "B24", "2", "B24", "", "d", "d", "d4", "4"}
  };

  // A digit reads bank b and a small letter (a for 0) the next bank, which holds a port's later
  // reads of bank b back until that read is granted. A capital letter reads one tag of bank b
  // that every capital of the same letter shares, so reads sent together merge.
  function automatic int pattern_edge(string reads, int index);
    byte code = reads[index];
    return code >= "a" ? int'(code - "a") : code >= "A" ? int'(code - "A") : int'(code - "0");
  endfunction

  task automatic age_pattern_trial(string pattern[READ_PORTS], int bank);
    bit done[12];
    foreach (done[i])
      done[i] = 1'b0;
    for (int round = 0; round < 12; round++) begin
      int sent[READ_PORTS];
      int next_entry = 0;
      bit left;
      drain();
      while (done[(core_edge + 1) % 12])
        step();
      done[(core_edge + 1) % 12] = 1'b1;
      foreach (sent[port])
        sent[port] = 0;
      for (int offset = 0; offset < 20; offset++) begin
        left = 1'b0;
        for (int port = 0; port < READ_PORTS; port++) begin
          string reads = pattern[port];
          if (sent[port] < reads.len() && !plan_read[port] && pattern_edge(reads, sent[port]) <= offset) begin
            byte code = reads[sent[port]];
            int  target = code >= "a" ? (bank + 1) % BANKS : bank;
            if (code >= "A" && code < "a")
              read_tag(port, (bank << 6) | (48 + int'(code - "A")));
            else
              read_tag(port, (target << 6) | next_entry);
            next_entry++;
            sent[port]++;
          end
          if (sent[port] < reads.len())
            left = 1'b1;
        end
        step();
        if (!left)
          break;
      end
    end
  endtask

  // MEASUREMENTS

  task automatic measure_hot(int bank, output real rate);
    int first;
    drain();
    hot_bank = bank;
    traffic = TRAFFIC_HOT;
    step(40);
    first = operands_sum();
    step(200);
    rate = real'(operands_sum() - first) / 200.0;
    drain();
  endtask

  task automatic measure_merge(int bank, output int spread);
    int tag = (bank << 6) | pick(64);
    int edges[$];
    int waited = 0;
    bit all_back;
    drain();
    step(8);
    for (int port = 0; port < READ_PORTS; port++)
      read_tag(port, tag);
    step(2);
    do begin
      all_back = 1'b1;
      foreach (plan_read_id[port])
        if (plan_read_id[port] < 0 || board.returned_at(plan_read_id[port]) < 0)
          all_back = 1'b0;
      step();
      waited++;
    end while (!all_back && waited < RETURN_LIMIT);
    foreach (plan_read_id[port])
      if (plan_read_id[port] >= 0 && !(board.returned_at(plan_read_id[port]) inside {edges}))
        edges.push_back(board.returned_at(plan_read_id[port]));
    spread = edges.size();
    drain();
  endtask

  task automatic measure_forward(output real rate);
    int first;
    drain();
    forward_first = forward_count;
    traffic = TRAFFIC_FORWARD;
    step(40);
    first = operand_total[0] + operand_total[1] + operand_total[2] + operand_total[3];
    step(160);
    rate = real'(operand_total[0] + operand_total[1] + operand_total[2] + operand_total[3] - first) / 160.0;
    drain();
  endtask

  // The core's settings are seen only through their effect: a depth limit of 1 allows one
  // read of a bank a cycle, merging serves twelve copies of a tag with one grant, and
  // forwarding takes reads of the last two writebacks off the bank.
  task automatic check_settings(bit merge, bit forward, int depth, string label);
    real hot = 0.0;
    real fast = 0.0;
    int  spread;
    int  grants = depth < 2 ? depth : 2;
    measure_hot(5, hot);
    if (depth == 1 && hot > 1.05 || depth > 1 && hot < 1.5)
      board.fail($sformatf("%s: hot bank gave %.2f operands a cycle at depth limit %0d", label, hot, depth));
    measure_merge(6, spread);
    if (merge && spread >= 6 || !merge && spread < 12 / grants)
      board.fail($sformatf("%s: twelve reads of one tag came back in %0d cycles with merging %s",
                           label, spread, merge ? "on" : "off"));
    if (forward || !merge) begin
      measure_forward(fast);
      if (forward && fast < grants + 1.5 || !forward && fast > grants + 0.1)
        board.fail($sformatf("%s: forwarding pattern gave %.2f operands a cycle with forwarding %s",
                             label, fast, forward ? "on" : "off"));
    end
    $display("SETTINGS %s: merge %0d forward %0d depth %0d, hot bank %.2f, merge spread %0d, forwarding %.2f",
             label, merge, forward, depth, hot, spread, fast);
  endtask

  // SNAPSHOTS ACROSS A CORE RESET

  // Three reads of bank 0 at one edge: two are granted, and the third counts one conflict.
  task automatic snapshot_burst();
    for (int port = 0; port < 3; port++)
      if (plan_read[port])
        board.fail($sformatf("cycle %0d port %0d: read of the last snapshot burst not sent", core_edge, port));
    snapshot_counts[0] += 16'd1;
    snapshot_push();
    for (int port = 0; port < 3; port++) begin
      read_tag(port, snapshot_entry % 64);
      snapshot_entry++;
    end
  endtask

  // With a burst every ring cycle each snapshot carries new counts, so a polled register
  // changes exactly at the capture edges. The aim is two periods after the last capture seen,
  // and bursts go on until two ring cycles before the reset. Captures off the measured period
  // are only counted, because the ring may vary its period by a cycle or so.
  task automatic snapshot_aim(int offset, output int capture, output int period);
    int seen = 0;
    int last;
    capture = NEVER;
    period = 0;
    snapshot_poll = CONFLICT01;
    snapshot_captures.delete();
    for (int cycle = 0; cycle < 80; cycle++) begin
      snapshot_burst();
      ring_step();
      seen = snapshot_captures.size();
      if (seen >= 3 && snapshot_captures[seen - 1] - snapshot_captures[seen - 2] ==
                       snapshot_captures[seen - 2] - snapshot_captures[seen - 3])
        break;
    end
    if (seen < 2) begin
      board.fail($sformatf("cycle %0d: fewer than two snapshot captures in 80 ring cycles of bursts", core_edge));
      snapshot_poll = -1;
      return;
    end
    last = snapshot_captures[seen - 1];
    period = last - snapshot_captures[seen - 2];
    capture = last + 2 * period;
    while (ring_edge < capture + offset - 2) begin
      snapshot_burst();
      ring_step();
    end
    foreach (snapshot_captures[i])
      if (i >= seen && (snapshot_captures[i] - last) % period != 0)
        snapshot_irregular++;
    if (seen < 3 || snapshot_captures[seen - 1] - snapshot_captures[seen - 2] !=
                    snapshot_captures[seen - 2] - snapshot_captures[seen - 3])
      snapshot_irregular++;
    snapshot_poll = -1;
  endtask

  // The first snapshot after a core reset starts at E51 and the ring captures it within four
  // ring edges, so no read sampled 40 ns after E51 may return an older snapshot.
  localparam real SNAPSHOT_DUE_NS = 40.0;

  // rst_n is first sampled low at the (phase + 1)th core edge after ring edge capture + offset.
  task automatic snapshot_reset(int capture, int offset, int phase);
    do
      @(posedge ring_clk);
    while (ring_edge < capture + offset);
    if (ring_edge != capture + offset)
      board.fail($sformatf("ring cycle %0d: core reset aimed at ring cycle %0d came late", ring_edge, capture + offset));
    step(phase);
    snapshot_counts = '0;
    snapshot_push();
    snapshot_reset_state = snapshot_states.size() - 1;
    snapshot_zero_from = 1.0e12;
    snapshot_due = 1.0e12;
    snapshot_in_flight = 1'b0;
    core_delay_ns = 0.1;
    core_action = RESET_ASSERT;
    step(2);
    core_action = RESET_RELEASE;
    step();
    snapshot_zero_from = $realtime + 50.0 * period_ns;
    snapshot_due = snapshot_zero_from + SNAPSHOT_DUE_NS;
  endtask

  task automatic snapshot_wait_current(string label);
    for (int cycle = 0; cycle < 60; cycle++) begin
      if (snapshot_current.and())
        return;
      ring_step();
    end
    board.fail($sformatf("cycle %0d: CONFLICT registers never showed the counts since the core reset %s",
                         core_edge, label));
  endtask

  task automatic snapshot_trial(int offset, int phase, output int period);
    int capture;
    snapshot_aim(offset, capture, period);
    if (capture == NEVER)
      return;
    snapshot_reset(capture, offset, phase);
    wait_hold_release();
    wait_settings();
    snapshot_wait_current("before traffic");
    snapshot_prune();
    if (snapshot_in_flight)
      snapshot_in_flight_trials++;

    // one conflict group in every bank, so that both halves of each register differ from 0
    for (int bank = 0; bank < BANKS; bank++) begin
      burst_sizes = '{3 + pick(4), 0, 0, 0};
      if (burst_sizes[0] > DEPTH_LIMIT_MAX)
        burst_sizes[0] = DEPTH_LIMIT_MAX;
      void'(burst_plan());
      snapshot_counts[bank] += 16'(burst_misses);
      snapshot_push();
      burst_trial(bank, -1, 0, 1'b0);
    end
    snapshot_wait_current("after bursts");
    snapshot_prune();
  endtask

  // TESTS

  task automatic start_run();
    step(12);
    core_action = RESET_RELEASE;
    ring_action = RESET_RELEASE;
    step();
    wait_hold_release();
    prewrite();
    traffic = TRAFFIC_SPREAD;
    write_percent = 50;
    step(40);
    drain();
  endtask

  task automatic test_workload();
    int   first_reads;
    int   first_operands;
    int   cycles = 1200;
    real  start_ns;
    real  rate;
    traffic = TRAFFIC_SPREAD;
    write_percent = 75;
    step(50);
    first_reads = board.reads;
    first_operands = operands_sum();
    start_ns = $realtime;
    step(cycles);
    rate = real'(operands_sum() - first_operands) / real'(cycles);
    $display("FIGURE workload_start_ns %.3f", start_ns);
    $display("FIGURE workload_end_ns %.3f", $realtime);
    $display("FIGURE operands_per_cycle %.2f", $floor(rate * 100.0) / 100.0);
    $display("WORKLOAD %0d requests and %0d operands in %0d cycles", board.reads - first_reads,
             operands_sum() - first_operands, cycles);
    drain();
  endtask

  task automatic busy_ports(bit [11:0] ports, int bank);
    for (int cycle = 0; cycle < 2; cycle++) begin
      for (int port = 0; port < READ_PORTS; port++)
        if (ports[port])
          read_tag(port, (bank << 6) | pick(64));
      step();
    end
  endtask

  task automatic duplicate_trial(bit apart);
    int         tag = pick(512);
    int         bank = tag >> 6;
    bit [11:0]  ports = 12'($urandom) | 12'(1 << pick(12)) | 12'(1 << pick(12));
    int         order[$];
    int         variant = pick(5);
    int         write_cycle = pick(4);
    drain();
    if (pick(2))
      busy_ports(12'($urandom) & ~ports | 12'($urandom) & ports, (bank + 1 + pick(7)) % BANKS);
    for (int port = 0; port < READ_PORTS; port++)
      if (ports[port])
        order.push_back(port);
    order.shuffle();
    if (apart && order.size() > 4)
      order = order[0:3];

    if (variant == 1) begin
      write_tag(owner(tag), tag, random_data());
      step();
    end
    for (int index = 0; index < order.size(); index++) begin
      read_tag(order[index], tag);
      if (variant == 2 && (apart ? index == write_cycle : index == 0))
        write_tag(owner(tag), tag, random_data());
      if (variant == 3 && (apart ? index == write_cycle : index == 0))
        write_tag((owner(tag) + 1 + pick(3)) % 4, tag, random_data());
      if (variant == 4)
        write_tag(owner(tag), tag, random_data());
      if (apart)
        step();
    end
    step();
  endtask

  // A read of a tag that waits in a bank joins the queued entry and comes back with it.
  task automatic join_trials();
    for (int trial = 0; trial < 10 * BANKS; trial++) begin
      int join_group;
      int join_delay;
      do begin
        burst_random(READ_PORTS - 1);
        join_group = 1 + pick(GROUPS - 1);
        join_delay = 1 + pick(2);
      end while (burst_sizes[join_group] == 0 || burst_first_grant[join_group] <= join_group + join_delay + 1);
      burst_trial(trial % BANKS, join_group, join_delay, 1'b0);
    end
    for (int trial = 0; trial < (FULL_LIMIT ? 3 * BANKS : 0); trial++)
      twin_trial(trial % BANKS);
    for (int trial = 0; trial < 6 * BANKS; trial++)
      crowd_join_trial(trial % BANKS, trial / BANKS / 2, trial / BANKS % 2);
  endtask

  task automatic test_duplicates(bit apart);
    for (int pass = 0; pass < 2; pass++) begin
      set_settings(1'b1, pass == 0, DEPTH_LIMIT_MAX);
      repeat (30)
        duplicate_trial(apart);
    end
    if (apart)
      join_trials();
  endtask

  task automatic test_hot_bank();
    int  counts[BANKS];
    real rate;
    int  high_before;

    // sustained hot bank raises hold
    for (int bank = 0; bank < BANKS; bank += 3) begin
      drain();
      high_before = hold_high_windows;
      hot_bank = bank;
      write_hot = 1'b1;
      write_percent = 40;
      traffic = TRAFFIC_HOT;
      step(150);
      if (hold_high_windows == high_before)
        board.fail($sformatf("bank %0d under twelve reads a cycle never raised hold", bank));
    end
    write_hot = 1'b0;
    drain();

    // twelve distinct tags of one bank at once
    for (int bank = 0; bank < BANKS; bank++) begin
      int base = pick(64);
      drain();
      for (int port = 0; port < READ_PORTS; port++)
        read_tag(port, (bank << 6) | ((base + port) % 64));
      step();
    end

    // a merge partner with a read stuck behind a full bank must not slow the other port
    repeat (20) begin
      int full = pick(BANKS);
      int other = (full + 1 + pick(7)) % BANKS;
      int ports[$];
      int partner;
      int tag = (other << 6) | pick(64);
      drain();
      for (int port = 0; port < READ_PORTS; port++)
        ports.push_back(port);
      ports.shuffle();
      for (int index = 0; index < 6; index++)
        read_tag(ports[index], (full << 6) | ((index * 7) % 64));
      step();
      partner = ports[6 + pick(6)];
      read_tag(ports[pick(6)], tag);
      read_tag(partner, tag);
      step();
    end
    drain();

    read_conflicts(counts);
    if (counts[0] == 0 || counts[3] == 0 || counts[6] == 0)
      board.fail($sformatf("conflict counters of hot banks 0, 3, 6 read %0d, %0d, %0d", counts[0], counts[3], counts[6]));
    measure_hot(1, rate);
    if (rate < 1.5)
      board.fail($sformatf("hot bank gave %.2f operands a cycle at the default depth limit", rate));
    $display("HOT conflict counts %0d %0d %0d %0d %0d %0d %0d %0d, hot bank %.2f operands a cycle",
             counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7], rate);

    // exact grant edges and conflict counts
    drain();
    ring_step(15);
    read_conflicts(counts);
    foreach (conflicts_expected[bank])
      conflicts_expected[bank] = 0;
    for (int trial = 0; trial < 8 * BANKS; trial++) begin
      burst_sizes = '{0, 0, 0, 0};
      case (trial / BANKS)
        0: burst_sizes[0] = 1;
        1: burst_sizes[0] = 3 + trial % 4 > DEPTH_LIMIT_MAX ? DEPTH_LIMIT_MAX : 3 + trial % 4;
        2: burst_sizes = '{4, 2, 0, 0};
        default: burst_random(READ_PORTS);
      endcase
      burst_trial(trial % BANKS, -1, 0, 1'b0);
    end
    for (int trial = 0; trial < 8 * BANKS; trial++)
      scene_trial(trial % BANKS);
    for (int trial = 0; trial < 30 * BANKS; trial++)
      paired_trial(trial % BANKS, 4 + pick(3), pick(3));
    drain();
    check_conflicts(counts, "bursts");

    // a port with one read pending queues its next read at once
    repeat (FULL_LIMIT ? 3 * BANKS : 0) begin
      burst_sizes = '{6, 1 + pick(2), 0, 0};
      burst_trial(pick(BANKS), -1, 0, 1'b1);
    end

    // ages and positions of queue entries
    watchdog_cycles = core_edge + 40000;
    for (int pattern = 0; pattern < AGE_PATTERNS; pattern++)
      for (int bank = 0; bank < BANKS; bank++)
        age_pattern_trial(age_pattern[pattern], bank);
  endtask

  task automatic forward_trial();
    int tag = pick(512);
    int ports[$];
    drain();
    for (int port = 0; port < READ_PORTS; port++)
      ports.push_back(port);
    ports.shuffle();
    write_tag(owner(tag), tag, random_data());
    read_tag(ports[0], tag);
    step();
    read_tag(ports[1], tag);
    if (pick(2))
      write_tag(owner(tag), tag, random_data());
    else if (pick(2))
      write_tag((owner(tag) + 1 + pick(3)) % 4, tag, random_data());
    step();
    read_tag(ports[2], tag);
    if (pick(3) == 0)
      write_tag((owner(tag) + 1 + pick(3)) % 4, tag, random_data());
    step();
    read_tag(ports[3], tag);
    step();
  endtask

  task automatic test_forward();
    bit merge_list[3] = '{1'b0, 1'b0, 1'b1};
    bit forward_list[3] = '{1'b1, 1'b0, 1'b1};
    for (int pass = 0; pass < 3; pass++) begin
      set_settings(merge_list[pass], forward_list[pass], DEPTH_LIMIT_MAX);
      repeat (25)
        forward_trial();
      check_settings(merge_list[pass], forward_list[pass], DEPTH_LIMIT_MAX, $sformatf("forward pass %0d", pass));
    end
  endtask

  task automatic test_depth_limit();
    logic [31:0] value;
    int          first;
    real         rate;

    // lower the limit under a full queue
    hot_bank = 3;
    traffic = TRAFFIC_HOT;
    step(60);
    ring_write(DEPTH, 32'd1);
    step(100);
    wait_settings();
    step(20);
    first = operands_sum();
    step(200);
    rate = real'(operands_sum() - first) / 200.0;
    if (rate > 1.05)
      board.fail($sformatf("hot bank gave %.2f operands a cycle after the limit went to 1", rate));
    drain();

    // clamping
    ring_write(DEPTH, 32'd0);
    ring_read(DEPTH, value);
    ring_write(DEPTH, 32'd7);
    ring_read(DEPTH, value);
    wait_settings();
    measure_hot(3, rate);
    if (rate < 1.5)
      board.fail($sformatf("hot bank gave %.2f operands a cycle after the limit went to 7", rate));
    ring_write(DEPTH, 32'd2);
    wait_settings();
    measure_hot(4, rate);
    if (rate < 1.5)
      board.fail($sformatf("hot bank gave %.2f operands a cycle at limit 2", rate));

    // limit moves under random traffic
    random_banks = 8'h13;
    random_load = 70;
    write_percent = 40;
    traffic = TRAFFIC_RANDOM;
    for (int change = 0; change < 8; change++) begin
      ring_write(DEPTH, 32'(pick(8)));
      step(40);
    end
    drain();
  endtask

  task automatic test_ring_cfg();
    logic [31:0] value;
    int          counts[BANKS];
    int          tickets[$];
    logic [39:0] word;

    // reset values
    for (int address = 0; address < 8; address++)
      ring_read(address, value);
    wait_settings();
    read_conflicts(counts);
    foreach (counts[bank])
      if (counts[bank] != 0)
        board.fail($sformatf("conflict counter of bank %0d reads %0d before any read", bank, counts[bank]));
    traffic = TRAFFIC_SPREAD;
    write_percent = 50;
    step(100);
    drain();

    // unused bits and back-to-back writes
    ring_write(CTRL, 32'hffff_fffc);
    ring_read(CTRL, value);
    ring_write(RESERVED, 32'hffff_ffff);
    ring_read(RESERVED, value);
    tickets.push_back(ring_issue(0, RING_WRITE, CTRL, 32'd0));
    tickets.push_back(ring_issue(0, RING_WRITE, DEPTH, 32'd2));
    tickets.push_back(ring_issue(0, RING_WRITE, DEPTH, 32'd1));
    tickets.push_back(ring_issue(0, RING_WRITE, CTRL, 32'd2));
    tickets.push_back(ring_issue(0, RING_READ, CTRL, 32'd0));
    tickets.push_back(ring_issue(0, RING_READ, DEPTH, 32'd0));
    foreach (tickets[i])
      ring_wait(tickets[i], word);
    tickets.delete();
    wait_settings();
    check_settings(1'b0, 1'b1, 1, "back-to-back writes");

    // words for other nodes
    for (int hop = 0; hop < 8; hop++)
      for (int command = 0; command < 4; command++)
        if (hop != 0 || command >= 2)
          tickets.push_back(ring_issue(hop, 2'(command), pick(8), $urandom));
        else
          tickets.push_back(ring_issue(0, RING_READ, pick(3), 32'd0));
    foreach (tickets[i])
      ring_wait(tickets[i], word);
    tickets.delete();

    // reads through a chain of eight nodes
    for (int hop = 0; hop < 8; hop++)
      ring_chain_read(hop, pick(8));

    // conflict counters under a hot bank
    ring_write(DEPTH, 32'(DEPTH_LIMIT_MAX));
    wait_settings();
    drain();
    hot_bank = 4;
    traffic = TRAFFIC_HOT;
    step(150);
    drain();
    ring_step(20);
    read_conflicts(counts);
    if (counts[4] == 0)
      board.fail("conflict counter of hot bank 4 did not move");
    foreach (counts[bank])
      if (bank_reads[bank] == 0 && counts[bank] != 0)
        board.fail($sformatf("conflict counter of unread bank %0d reads %0d", bank, counts[bank]));

    // sticky writeback error
    write_tag(1, 9'h010, random_data());
    step();
    value = '0;
    for (int tries = 0; tries < 40 && value[0] !== 1'b1; tries++)
      ring_read(STATUS, value);
    if (value[0] !== 1'b1)
      board.fail("STATUS[0] not set by a writeback with wrong owner bits");
    ring_step(20);
    ring_write(STATUS, 32'd1);
    status_clean = 1'b1;
    ring_read(STATUS, value);
    ring_step(20);
    ring_read(STATUS, value);

    // writes in the first ring cycle after a ring reset
    ring_action = RESET_ASSERT;
    ring_delay_ns = 0.0;
    ring_step(4);
    ring_early = 1'b1;
    ring_early_word = {3'd0, RING_WRITE, 3'(CTRL), 32'd0};
    tickets.push_back(ring_issue(0, RING_WRITE, DEPTH, 32'd1));
    tickets.push_back(ring_issue(0, RING_READ, CTRL, 32'd0));
    tickets.push_back(ring_issue(0, RING_WRITE, CTRL, 32'd2));
    ring_action = RESET_RELEASE;
    foreach (tickets[i])
      ring_wait(tickets[i], word);
    tickets.delete();
    ring_read(CTRL, value);
    ring_read(DEPTH, value);
    wait_settings();
    check_settings(1'b0, 1'b1, 1, "after ring reset");

    saturate_conflicts(pick(BANKS));
  endtask

  // CONFLICT SATURATION
  // A hot bank counts about one conflict a cycle, so its counter reaches 16'hffff after some
  // 55,000 cycles. It must stay there while conflicts go on, and the other half of the
  // register must not move.
  task automatic saturate_conflicts(int bank);
    logic [31:0] pair;
    logic [15:0] neighbour;
    int          last = 0;
    int          count = 0;
    int          start;

    ring_write(DEPTH, 32'(DEPTH_LIMIT_MAX));
    wait_settings();
    drain();
    ring_step(20);
    ring_read(CONFLICT01 + bank / 2, pair);
    neighbour = conflict_count(pair, bank ^ 1);
    watchdog_cycles = core_edge + 120000;
    start = core_edge;
    hot_bank = bank;
    traffic = TRAFFIC_HOT;
    for (int poll = 0; poll < 100 && count != 16'hffff; poll++) begin
      step(1000);
      ring_read(CONFLICT01 + bank / 2, pair);
      count = int'(conflict_count(pair, bank));
      if (count < last)
        board.fail($sformatf("cycle %0d: conflict counter of bank %0d fell from %0d to %0d", core_edge, bank, last, count));
      last = count;
    end
    if (count != 16'hffff)
      board.fail($sformatf("conflict counter of bank %0d reached only %0d in %0d cycles of hot traffic", bank, count,
                           core_edge - start));
    step(500);
    drain();
    ring_step(20);
    ring_read(CONFLICT01 + bank / 2, pair);
    if (conflict_count(pair, bank) !== 16'hffff || conflict_count(pair, bank ^ 1) !== neighbour)
      board.fail($sformatf("CONFLICT register %0d reads %08h after saturating bank %0d, expected ffff beside %04h",
                           CONFLICT01 + bank / 2, pair, bank, neighbour));
    $display("SATURATION bank %0d counted 65535 conflicts within %0d cycles of hot traffic", bank, core_edge - start);
  endtask

  task automatic test_core_reset();
    int          counts[BANKS];
    logic [31:0] value;
    int          dropped_first;
    int          dropped_second;
    int          kept;
    int          pair;
    int          extra[$];

    set_settings(1'b0, 1'b0, 1);
    traffic = TRAFFIC_SPREAD;
    write_percent = 60;
    step(150);

    // reset in mid-traffic
    core_delay_ns = 0.3;
    core_action = RESET_ASSERT;
    step(10);
    traffic = TRAFFIC_IDLE;
    write_percent = 0;
    step(2);

    // writebacks at the release edge and the two after it; only the last is kept
    dropped_first = (0 << 6) | pick(64);
    dropped_second = (2 << 6) | pick(64);
    kept = (4 << 6) | pick(64);
    core_action = RESET_RELEASE;
    write_tag(owner(dropped_first), dropped_first, random_data());
    step();
    write_tag(owner(dropped_second), dropped_second, random_data());
    step();
    write_tag(owner(kept), kept, random_data());
    read_tag(0, dropped_first);
    read_tag(1, dropped_second);
    read_tag(2, kept);
    extra = '{1, 3, 5, 6, 7};
    foreach (extra[i])
      read_tag(3 + i, (extra[i] << 6) | pick(64));
    pair = (5 << 6) | pick(64);
    read_tag(8, pair);
    read_tag(9, pair);
    wait_hold_release();
    check_hold_release("core reset in mid-traffic");
    step(2);
    for (int port = 0; port < 10; port++)
      if (plan_read[port] || plan_read_edge[port] != hold_release_edge[port] + 1)
        board.fail($sformatf("port %0d: first request after core reset not sent in the first permitted cycle", port));

    drain();
    if (board.returned_at(plan_read_id[8]) == board.returned_at(plan_read_id[9]))
      board.fail("a tag read on two ports in the first permitted cycle was merged although merging is off");
    ring_step(25);
    read_conflicts(counts);
    foreach (counts[bank])
      if (counts[bank] != 0)
        board.fail($sformatf("conflict counter of bank %0d reads %0d after core reset without conflicts", bank, counts[bank]));
    ring_read(CTRL, value);
    ring_read(DEPTH, value);
    wait_settings();
    check_settings(1'b0, 1'b0, 1, "after core reset");

    // with the synchronizers bypassed the writeback at the release edge is kept
    drain();
    core_delay_ns = 0.3;
    core_action = RESET_ASSERT;
    step(3);
    test_mode = 1'b1;
    step(6);
    core_action = RESET_RELEASE;
    for (int index = 0; index < 3; index++) begin
      int tag = ((2 * index + 1) << 6) | pick(64);
      write_tag(owner(tag), tag, random_data());
      read_tag(index, tag);
      step();
    end
    test_mode = 1'b0;
    wait_hold_release();
    drain();
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    int          earlier[READ_PORTS];
    int          tickets[$];
    logic [39:0] word;

    set_settings(1'b0, 1'b0, 1);
    traffic = TRAFFIC_SPREAD;
    write_percent = 50;
    step(100);

    // a ring read in flight when the ring reset comes
    ring_delay_ns = 2.0;
    @(posedge ring_clk);
    void'(ring_issue(0, RING_READ, DEPTH, 32'd0));
    ring_action = RESET_ASSERT;
    foreach (earlier[port])
      earlier[port] = operand_total[port];
    ring_step(6);
    foreach (earlier[port])
      if (operand_total[port] - earlier[port] < 10)
        board.fail($sformatf("port %0d: core traffic stopped during ring reset", port));
    ring_early = 1'b1;
    ring_early_word = {3'd0, RING_WRITE, 3'(CTRL), 32'd0};
    tickets.push_back(ring_issue(0, RING_READ, CTRL, 32'd0));
    tickets.push_back(ring_issue(0, RING_READ, DEPTH, 32'd0));
    ring_action = RESET_RELEASE;
    foreach (tickets[i])
      ring_wait(tickets[i], word);
    step(100);
    drain();
    wait_settings();
    check_settings(1'b1, 1'b1, DEPTH_LIMIT_MAX, "after ring reset");

    // with the synchronizers bypassed the ring reset acts straight from the pin
    ring_write(CTRL, 32'd0);
    ring_write(DEPTH, 32'd2);
    wait_settings();
    test_mode = 1'b1;
    ring_delay_ns = 2.0;
    @(posedge ring_clk);
    ring_action = RESET_ASSERT;
    ring_step(3);
    ring_action = RESET_RELEASE;
    ring_step(3);
    test_mode = 1'b0;
    ring_read(CTRL, value);
    ring_read(DEPTH, value);
    wait_settings();
  endtask

  task automatic test_short_reset();
    logic [31:0] value;
    int          counts[BANKS];
    int          later[BANKS];

    set_settings(1'b0, 1'b0, 1);

    // short core resets during a settings transfer
    for (int trial = 0; trial < 4; trial++) begin
      traffic = TRAFFIC_SPREAD;
      write_percent = 50;
      step(30);
      void'(ring_issue(0, RING_WRITE, DEPTH, 32'd2));
      void'(ring_issue(0, RING_WRITE, DEPTH, 32'd1));
      step(pick(12));
      if (trial % 2) begin
        core_delay_ns = 0.2;
        core_width_ns = 0.3;
        core_action = RESET_PULSE;
        step();
      end else begin
        core_delay_ns = 0.1;
        core_action = RESET_ASSERT;
        step(2);
        core_action = RESET_RELEASE;
        step();
      end
      wait_hold_release();
      step(40);
    end
    drain();
    wait_settings();
    check_settings(1'b0, 1'b0, 1, "after short core resets");

    // counters still come across
    ring_write(DEPTH, 32'(DEPTH_LIMIT_MAX));
    wait_settings();
    read_conflicts(counts);
    hot_bank = 7;
    traffic = TRAFFIC_HOT;
    step(100);
    drain();
    ring_step(20);
    read_conflicts(later);
    if (later[7] <= counts[7])
      board.fail("conflict counter of bank 7 did not move after short core resets");

    // short ring resets during a transfer
    for (int trial = 0; trial < 3; trial++) begin
      ring_write(CTRL, 32'd0);
      ring_write(DEPTH, 32'd1);
      @(posedge ring_clk);
      if (trial == 1) begin
        ring_delay_ns = 1.0;
        ring_width_ns = 2.0;
        ring_action = RESET_PULSE;
        ring_step(1);
      end else begin
        ring_delay_ns = 1.5 * trial;
        ring_action = RESET_ASSERT;
        ring_step(1);
        ring_action = RESET_RELEASE;
      end
      ring_step(3);
      ring_read(CTRL, value);
      ring_read(DEPTH, value);
    end
    wait_settings();
    check_settings(1'b1, 1'b1, DEPTH_LIMIT_MAX, "after short ring resets");
    read_conflicts(counts);
    hot_bank = 7;
    traffic = TRAFFIC_HOT;
    step(100);
    drain();
    ring_step(20);
    read_conflicts(later);
    if (later[7] <= counts[7])
      board.fail("conflict counter of bank 7 did not move after short ring resets");

    // two-cycle core resets at every core phase around a snapshot capture
    watchdog_cycles = core_edge + 60000;
    drain();
    ring_step(20);
    read_conflicts(counts);
    snapshot_states.delete();
    foreach (counts[bank])
      snapshot_counts[bank] = 16'(counts[bank]);
    snapshot_push();
    snapshot_reset_state = 0;
    snapshot_zero_from = 0.0;
    foreach (snapshot_floor[register]) begin
      snapshot_floor[register] = 0;
      snapshot_last_edge[register] = -10;
    end
    snapshot_watch = 1'b1;
    for (int trial = 0; trial < 40; trial++) begin
      int period;
      snapshot_trial(trial / 8 - 3, trial % 8, period);
      if (trial == 0)
        $display("SNAPSHOT captures every %0d ring cycles", period);
    end

    // Resets two ring cycles after a capture, while the ring's acknowledge of it is still
    // high. A sender that took that acknowledge for its next snapshot would lose the snapshot.
    for (int trial = 0; trial < 8; trial++) begin
      int period;
      snapshot_trial(2, trial, period);
    end
    snapshot_watch = 1'b0;
    $display("SNAPSHOT 8 core resets with the acknowledge of a capture still high; CONFLICT01 read the snapshot from before a reset at most %.1f ns after E51",
             snapshot_stale);
    $display("SNAPSHOT 40 core resets around a capture, %0d of them with the snapshot in flight captured after rst_n fell",
             snapshot_in_flight_trials);
    $display("SNAPSHOT %0d CONFLICT reads checked, %0d captures off the measured period", snapshot_reads,
             snapshot_irregular);
  endtask

  task automatic test_random();
    logic [31:0] value;
    traffic = TRAFFIC_RANDOM;
    write_percent = 50;
    bad_owner_percent = 4;
    status_clean = 1'b0;
    for (int phase = 0; phase < 8; phase++) begin
      random_banks = 8'($urandom) | 8'(1 << pick(8));
      random_load = 30 + pick(70);
      ring_write(CTRL, 32'(pick(4)));
      ring_write(DEPTH, 32'(pick(8)));
      step(250);
    end
    drain();
    if (bad_owner_writes == 0)
      board.fail("random run sent no writeback with wrong owner bits");
    value = '0;
    for (int tries = 0; tries < 40 && value[0] !== 1'b1; tries++)
      ring_read(STATUS, value);
    if (value[0] !== 1'b1)
      board.fail("STATUS[0] not set after writebacks with wrong owner bits");
  endtask

  // MODEL COUNTEREXAMPLES
  // One case for each broken rule of the protocol models, named after its model run.

  string case_name = "";

  function automatic void case_fail(string text);
    board.fail($sformatf("%s: %s", case_name, text));
  endfunction

  function automatic void case_start(string name);
    case_name = name;
    $display("CASE %s from cycle %0d", name, core_edge);
  endfunction

  // Requests sampled at F1 and F1+1, while the hold of the edge before was 0, are dropped.
  task automatic case_reset_request();
    int   earlier[4];
    int   tags[4];
    int   fall;
    int   ids[4];
    int   sample;

    case_start("interface-reset-request");
    drain();
    foreach (tags[i])
      tags[i] = ((2 * i) << 6) | pick(64);
    core_delay_ns = 0.2;
    core_action = RESET_ASSERT;
    stray_read[0] = 1'b1;
    stray_read[1] = 1'b1;
    stray_tag[0] = 9'(tags[0]);
    stray_tag[1] = 9'(tags[1]);
    step();
    fall = core_edge;
    foreach (earlier[port])
      earlier[port] = operand_total[port];
    stray_read[2] = 1'b1;
    stray_read[3] = 1'b1;
    stray_tag[2] = 9'(tags[2]);
    stray_tag[3] = 9'(tags[3]);
    step(6);
    core_action = RESET_RELEASE;
    wait_hold_release();
    check_hold_release(case_name);
    step(20);
    foreach (earlier[port])
      if (operand_total[port] != earlier[port])
        case_fail($sformatf("port %0d gave %0d operands after a core reset that dropped its request at F1%s",
                            port, operand_total[port] - earlier[port], port < 2 ? "" : "+1"));
    if (hold_log[(fall + 1) % 256][3:0] !== 4'hf)
      case_fail($sformatf("hold %b on ports 3 to 0 at F1+1, expected 1111", hold_log[(fall + 1) % 256][3:0]));

    // the ports then work as usual
    foreach (tags[i])
      read_tag(i, tags[i]);
    step();
    sample = core_edge;
    foreach (ids[i])
      ids[i] = sent_id(i, sample);
    step(8);
    foreach (ids[i])
      if (board.returned_at(ids[i]) - sample != 5)
        case_fail($sformatf("port %0d: first read after the reset came back after %0d cycles, expected 5",
                            i, board.returned_at(ids[i]) - sample));
  endtask

  // A port whose older read waits sends on every edge that hold allows: hold must rise in
  // time for the three-entry FIFO, and no request may be lost.
  task automatic case_hold(int bank, int port);
    int others[$];
    int ids[$];
    int first;
    int blocked = (bank + 1 + pick(7)) % BANKS;

    drain();
    for (int other = 0; other < READ_PORTS; other++)
      if (other != port)
        others.push_back(other);
    others.shuffle();
    first = core_edge + 1;
    for (int i = 0; i < 6; i++)
      read_tag(others[i], (blocked << 6) | i);
    step();
    read_tag(port, (blocked << 6) | 6);
    step();
    ids.push_back(sent_id(port, first + 1));
    for (int offset = 2; offset < 12; offset++) begin
      if (!plan_read[port] && ids.size() < 5)
        read_tag(port, (bank << 6) | (8 + offset));
      step();
      if (plan_read_edge[port] == first + offset)
        ids.push_back(plan_read_id[port]);
    end
    step(12);
    if (hold_log[(first + 4) % 256][port] !== 1'b0 || hold_log[(first + 5) % 256][port] !== 1'b1)
      case_fail($sformatf("port %0d: hold %b, %b at edges 4, 5 with one read waiting, expected 0, 1", port,
                          hold_log[(first + 4) % 256][port], hold_log[(first + 5) % 256][port]));
    if (ids.size() != 5)
      case_fail($sformatf("port %0d: %0d reads sent in ten edges, expected 5", port, ids.size()));
    foreach (ids[i])
      if (board.returned_at(ids[i]) < 0)
        case_fail($sformatf("port %0d: read %0d behind a full request FIFO never came back", port, i));
  endtask

  // Four reads fill bank x, and port p then reads x and three other banks on successive edges.
  // Its read of x loses one arbitration, and its next read must still be queued at once, so
  // the FIFO of p never holds two requests and hold stays low.
  task automatic case_first_wait(int bank, int port, int delay);
    int ports[$];
    int first;

    drain();
    step(delay);
    for (int other = 0; other < READ_PORTS; other++)
      if (other != port)
        ports.push_back(other);
    ports.shuffle();
    first = core_edge + 1;
    for (int i = 0; i < 4; i++)
      read_tag(ports[i], (bank << 6) | i);
    step();
    for (int i = 0; i < 4; i++) begin
      read_tag(port, (((bank + i) % BANKS) << 6) | (4 + i));
      step();
      void'(sent_id(port, first + 1 + i));
    end
    step(12);
    for (int offset = 1; offset < 12; offset++)
      if (hold_log[(first + offset) % 256][port] !== 1'b0)
        case_fail($sformatf("port %0d: hold high at edge %0d with at most two reads pending", port, offset));
  endtask

  // Port q reads T, and port p reads T one edge later, when q's entry is granted.
  // With join set p also has a read of another bank granted in that cycle, and T is
  // written at p's edge, so that p must get an entry of its own and the new value.
  task automatic case_join_granted(int bank, bit with_write);
    int          tag = (bank << 6) | pick(64);
    int          other = (bank + 1 + pick(7)) % BANKS;
    int          ports[$];
    int          q_id;
    int          p_id;
    int          older_id;
    int          first;
    logic [63:0] value = random_data();

    drain();
    for (int port = 0; port < READ_PORTS; port++)
      ports.push_back(port);
    ports.shuffle();
    first = core_edge + 1;
    read_tag(ports[0], tag);
    if (with_write)
      read_tag(ports[1], (other << 6) | pick(64));
    step();
    q_id = sent_id(ports[0], first);
    if (with_write)
      older_id = sent_id(ports[1], first);
    read_tag(ports[1], tag);
    if (with_write)
      write_tag(owner(tag), tag, value);
    step();
    p_id = sent_id(ports[1], first + 1);
    step(8);
    if (board.returned_at(q_id) - first != 5 || board.returned_at(p_id) - first != 6)
      case_fail($sformatf("tag %03h on ports %0d and %0d one edge apart came back at %0d and %0d, expected 5 and 6",
                          tag, ports[0], ports[1], board.returned_at(q_id) - first, board.returned_at(p_id) - first));
    if (with_write && board.returned_at(older_id) - first != 5)
      case_fail($sformatf("port %0d: read of bank %0d came back at %0d, expected 5", ports[1], other,
                          board.returned_at(older_id) - first));
    if (with_write && last_operand[ports[1]] !== value)
      case_fail($sformatf("port %0d: tag %03h read at the edge of its writeback returned %016h, expected %016h",
                          ports[1], tag, last_operand[ports[1]], value));
  endtask

  // Six reads fill bank f and port a adds one more. Ports a and b then read one tag of
  // bank g at the same edge: b has nothing pending and must come back after 5 cycles,
  // a only after its read of f. With fresh set the tag is also written at that edge, so
  // that b is forwarded and a must not be.
  task automatic case_pending_pair(int bank, bit fresh);
    int          full = (bank + 1 + pick(7)) % BANKS;
    int          tag = (bank << 6) | pick(64);
    int          ports[$];
    int          a_older;
    int          a_id;
    int          b_id;
    int          first;
    logic [63:0] value = random_data();

    drain();
    for (int port = 0; port < READ_PORTS; port++)
      ports.push_back(port);
    ports.shuffle();
    first = core_edge + 1;
    for (int i = 0; i < 6; i++)
      read_tag(ports[2 + i], (full << 6) | i);
    step();
    read_tag(ports[0], (full << 6) | 6);
    step();
    a_older = sent_id(ports[0], first + 1);
    read_tag(ports[0], tag);
    read_tag(ports[1], tag);
    if (fresh)
      write_tag(owner(tag), tag, value);
    step();
    a_id = sent_id(ports[0], first + 2);
    b_id = sent_id(ports[1], first + 2);
    step(12);
    if (board.returned_at(b_id) - first != 7)
      case_fail($sformatf("port %0d with nothing pending read tag %03h beside port %0d and came back at %0d, expected 7",
                          ports[1], tag, ports[0], board.returned_at(b_id) - first));
    if (board.returned_at(a_id) <= board.returned_at(a_older))
      case_fail($sformatf("port %0d: read of tag %03h came back at %0d, not after its older read at %0d",
                          ports[0], tag, board.returned_at(a_id) - first, board.returned_at(a_older) - first));
    if (fresh && last_operand[ports[0]] !== value)
      case_fail($sformatf("port %0d: tag %03h read at the edge of its writeback returned %016h, expected %016h",
                          ports[0], tag, last_operand[ports[0]], value));
  endtask

  // Every port reads on every edge, two reads a bank an edge, so every read is conflict-free.
  task automatic case_head_stall();
    int ids[READ_PORTS][24];
    int first;

    case_start("sched-head-stall");
    drain();
    first = core_edge + 1;
    for (int offset = 0; offset < 24; offset++) begin
      for (int port = 0; port < READ_PORTS; port++)
        read_tag(port, (((port + offset) % BANKS) << 6) | pick(64));
      step();
      for (int port = 0; port < READ_PORTS; port++)
        ids[port][offset] = sent_id(port, first + offset);
    end
    step(8);
    for (int port = 0; port < READ_PORTS; port++)
      for (int offset = 0; offset < 24; offset++)
        if (board.returned_at(ids[port][offset]) - first - offset != 5)
          case_fail($sformatf("port %0d: read sampled at edge %0d came back after %0d cycles, expected 5",
                              port, first + offset, board.returned_at(ids[port][offset]) - first - offset));
  endtask

  // The snapshot on its way to the ring when a two-cycle core reset comes is taken whole or not at all.
  task automatic case_stale_ack();
    int counts[BANKS];
    int errors = board.errors;

    case_start("ring-stale-ack");
    drain();
    ring_step(20);
    read_conflicts(counts);
    snapshot_states.delete();
    foreach (counts[bank])
      snapshot_counts[bank] = 16'(counts[bank]);
    snapshot_push();
    snapshot_reset_state = 0;
    snapshot_zero_from = 0.0;
    foreach (snapshot_floor[register]) begin
      snapshot_floor[register] = 0;
      snapshot_last_edge[register] = -10;
    end
    snapshot_watch = 1'b1;
    for (int trial = 0; trial < 4; trial++) begin
      int period;
      snapshot_trial(trial / 2 - 1, 3 * (trial % 2), period);
    end
    snapshot_watch = 1'b0;
    if (board.errors != errors)
      case_fail("a CONFLICT read around a two-cycle core reset did not show one whole snapshot");
  endtask

  // DEPTH written twice, the second time while the first value is on its way to the core.
  task automatic case_lost_write();
    int  tickets[2];
    logic [39:0] word;
    real rate;

    case_start("ring-lost-write");
    ring_write(DEPTH, 32'(DEPTH_LIMIT_MAX));
    wait_settings();
    tickets[0] = ring_issue(0, RING_WRITE, DEPTH, 32'd2);
    tickets[1] = ring_issue(0, RING_WRITE, DEPTH, 32'd1);
    foreach (tickets[i])
      ring_wait(tickets[i], word);
    wait_settings();
    measure_hot(pick(BANKS), rate);
    if (rate > 1.05)
      case_fail($sformatf("hot bank gave %.2f operands a cycle, so the core kept DEPTH 2 of two writes 2 and 1", rate));
  endtask

  // A core reset alone with settings other than the defaults.
  task automatic case_no_request();
    real rate;
    int  spread;

    case_start("ring-no-request");
    set_settings(1'b0, 1'b1, 1);
    drain();
    core_delay_ns = 0.3;
    core_action = RESET_ASSERT;
    step(5);
    core_action = RESET_RELEASE;
    step();
    wait_hold_release();
    check_hold_release(case_name);
    measure_hot(pick(BANKS), rate);
    if (rate > 1.05)
      case_fail($sformatf("hot bank gave %.2f operands a cycle after the core reset, with DEPTH 1 in the ring", rate));
    measure_merge(pick(BANKS), spread);
    if (spread < 12)
      case_fail($sformatf("twelve reads of one tag came back in %0d cycles after the core reset, with merging off in the ring",
                          spread));
    set_settings(1'b1, 1'b1, DEPTH_LIMIT_MAX);
  endtask

  task automatic test_model_cases();
    watchdog_cycles = core_edge + 40000;
    case_reset_request();

    case_start("interface-hold");
    for (int port = 0; port < (FULL_LIMIT ? READ_PORTS : 0); port++)
      case_hold(port % BANKS, port);
    case_start("sched-first-wait");
    for (int trial = 0; trial < 2 * READ_PORTS; trial++)
      case_first_wait(trial % BANKS, trial % READ_PORTS, trial / READ_PORTS);

    set_settings(1'b1, 1'b0, DEPTH_LIMIT_MAX);
    case_start("sched-join-granted-drop");
    for (int bank = 0; bank < BANKS; bank++)
      case_join_granted(bank, 1'b0);
    case_start("sched-join-granted-or");
    for (int bank = 0; bank < BANKS; bank++)
      case_join_granted(bank, 1'b1);
    case_start("sched-merge-pending");
    for (int bank = 0; bank < BANKS; bank++)
      case_pending_pair(bank, 1'b0);

    set_settings(1'b1, 1'b1, DEPTH_LIMIT_MAX);
    case_start("sched-forward-pending");
    for (int bank = 0; bank < BANKS; bank++)
      case_pending_pair(bank, 1'b1);
    case_head_stall();

    case_stale_ack();
    case_lost_write();
    case_no_request();
  endtask

  // RUN

  task automatic finish_run();
    if (board.outstanding() != 0 && board.errors == 0)
      board.fail($sformatf("%0d reads still outstanding at the end", board.outstanding()));
    if (board.reads > 0 && board.free_reads == 0)
      board.fail("no read met the conflict-free test");
    $display("SUMMARY %s seed %0d: %0d core cycles, %0d reads, %0d operands (%0d data checked, %0d unknown), %0d dropped by reset",
             test_name, seed, core_edge, board.reads, board.operands, board.checked, board.unknown, board.dropped);
    $display("SUMMARY %s seed %0d: %0d writebacks, %0d with wrong owner, %0d ring words, %0d core and %0d ring resets, %0d errors",
             test_name, seed, writes_accepted, bad_owner_writes, ring_words, core_resets, ring_resets, board.errors);
    $display("FIGURE cycles %0d", core_edge);
    if (board.free_reads > 0)
      $display("FIGURE conflict_free_latency %0d", board.worst_free);
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    start_run();
    case (test_name)
      "workload":    test_workload();
      "dup_same":    test_duplicates(1'b0);
      "dup_apart":   test_duplicates(1'b1);
      "hot_bank":    test_hot_bank();
      "forward":     test_forward();
      "depth_limit": test_depth_limit();
      "ring_cfg":    test_ring_cfg();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "short_reset": test_short_reset();
      "random":      test_random();
      "model_cases": test_model_cases();
      default:       board.fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

endmodule
