module prf_depth4_tb;
  import prf_ref_model::*;

  localparam int QUEUE_DEPTH = 4;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int HOLD_RELEASE_LIMIT = 1500;     // core cycles from reset release to hold low
  localparam int RING_REPLY_LIMIT = 20;         // ring cycles
  localparam int LOG = 256;

  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_REPLY = 2'd2;
  localparam int CTRL = 0;
  localparam int DEPTH = 1;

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

  string       test_name = "twin";
  int unsigned seed = 1;
  int          watchdog_cycles = 20000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #2.1;
    forever begin
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  // CORE SIDE
  // Each window opens at the falling edge of clk. Outputs read there are the values sampled
  // at the next rising edge, which is edge core_edge, and inputs driven there are sampled by it.

  prf_scoreboard board = new();

  int          core_edge = 1;
  int          judge_from = 4;
  bit          core_released = 1'b0;
  logic [11:0] hold_log[LOG];              // hold as sampled at each edge, by edge % LOG

  bit          plan_read[READ_PORTS];
  logic [8:0]  plan_tag[READ_PORTS];
  int          sent_edge[READ_PORTS];
  int          sent_id[READ_PORTS];
  bit          plan_write[WRITE_PORTS];
  logic [8:0]  plan_write_tag[WRITE_PORTS];
  logic [63:0] plan_write_data[WRITE_PORTS];

  function automatic int pick(int range);
    return int'($urandom % range);
  endfunction

  function automatic void fail(string text);
    board.fail(text);
    $error("%s", text);
  endfunction

  task automatic core_monitor();
    logic [11:0] hold_now = hold;
    hold_log[core_edge % LOG] = hold_now;
    if (core_edge < judge_from)
      return;
    if ($isunknown({hold_now, opnd_valid}))
      fail($sformatf("cycle %0d: hold %03h or opnd_valid %03h unknown", core_edge, hold_now, opnd_valid));
    for (int port = 0; port < READ_PORTS; port++)
      if (opnd_valid[port] === 1'b1)
        board.operand(port, int'(opnd_tag[9 * port +: 9]), opnd_data[64 * port +: 64], core_edge);
    board.check_lost(core_edge);
  endtask

  task automatic core_drive();
    for (int w = 0; w < WRITE_PORTS; w++) begin
      wb_valid[w] = plan_write[w];
      wb_tag[9 * w +: 9] = plan_write[w] ? plan_write_tag[w] : 9'($urandom);
      wb_data[64 * w +: 64] = plan_write[w] ? plan_write_data[w] : {$urandom, $urandom};
      if (plan_write[w])
        board.model.write(int'(plan_write_tag[w]), plan_write_data[w], core_edge);
      plan_write[w] = 1'b0;
    end

    // A planned read goes out at the first edge that the hold of the edge before allows.
    for (int port = 0; port < READ_PORTS; port++) begin
      bit allowed = core_released && hold_log[(core_edge - 1) % LOG][port] === 1'b0;
      req_valid[port] = 1'b0;
      req_tag[9 * port +: 9] = 9'($urandom);
      if (plan_read[port] && allowed) begin
        req_valid[port] = 1'b1;
        req_tag[9 * port +: 9] = plan_tag[port];
        sent_id[port] = board.request(port, int'(plan_tag[port]), core_edge, hold_log[core_edge % LOG][port] === 1'b0);
        sent_edge[port] = core_edge;
        plan_read[port] = 1'b0;
      end
    end
  endtask

  always @(negedge clk) begin
    core_edge++;
    core_monitor();
    core_drive();
    board.prune(core_edge);
    if (core_edge > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finish_run();
    end
    if (board.errors >= 10)
      finish_run();
  end

  // RING MASTER
  // The bench closes the ring, so a word it sends comes back one ring cycle later.

  int          ring_edge = 1;
  int          ring_judge_from = NEVER;
  bit          ring_send = 1'b0;
  logic [39:0] ring_send_word;
  bit          ring_expect = 1'b0;
  bit          ring_back = 1'b0;
  logic [39:0] ring_answer;

  always @(negedge ring_clk) begin
    ring_edge++;
    if (ring_expect) begin
      ring_answer = ring_out_valid === 1'b1 ? ring_out_data : 'x;
      ring_back = 1'b1;
      ring_expect = 1'b0;
    end else if (ring_edge >= ring_judge_from && ring_out_valid !== 1'b0) begin
      fail($sformatf("ring cycle %0d: ring_out_valid %b with no word sent", ring_edge, ring_out_valid));
    end
    ring_in_valid = 1'b0;
    ring_in_data = {$urandom, $urandom};
    if (ring_send) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_send_word;
      ring_send = 1'b0;
      ring_expect = 1'b1;
    end
  end

  // HELPERS FOR TRIALS
  // Trials run at rising edges of clk and only touch bench state.

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic read_tag(int port, int tag);
    plan_read[port] = 1'b1;
    plan_tag[port] = 9'(tag);
  endtask

  // Id of the directed read of a port, which must have been sampled at the given edge
  function automatic int sent(int port, int sample_edge);
    if (plan_read[port] || sent_edge[port] != sample_edge) begin
      fail($sformatf("cycle %0d port %0d: directed read not sent at its edge", sample_edge, port));
      return -1;
    end
    return sent_id[port];
  endfunction

  function automatic int back(int id, int first);
    int edge_back = id >= 0 ? board.returned_at(id) : -1;
    return edge_back < 0 ? -1 : edge_back - first;
  endfunction

  // Return edges of a group of reads from the trial's first edge, in any order
  function automatic void check_group(string label, int first, int ids[$], int wanted[$]);
    int    got[$];
    string seen = "";
    string expected = "";
    bit    wrong = ids.size() != wanted.size();
    foreach (ids[i])
      got.push_back(back(ids[i], first));
    got.sort();
    wanted.sort();
    foreach (got[i]) begin
      seen = {seen, $sformatf(" %0d", got[i])};
      if (i < wanted.size() && got[i] != wanted[i])
        wrong = 1'b1;
    end
    foreach (wanted[i])
      expected = {expected, $sformatf(" %0d", wanted[i])};
    if (wrong)
      fail($sformatf("cycle %0d: %s back at%s, expected%s", first, label, seen, expected));
  endfunction

  function automatic void check_hold_low(int port, int first, int last, string label);
    for (int offset = 0; offset <= last; offset++)
      if (hold_log[(first + offset) % LOG][port] !== 1'b0) begin
        fail($sformatf("cycle %0d port %0d: %s, hold %b at edge %0d, expected 0", first, port, label,
                       hold_log[(first + offset) % LOG][port], offset));
        return;
      end
  endfunction

  task automatic drain();
    int waited = 0;
    while ((board.outstanding() != 0 || hold_log[core_edge % LOG] !== '0) && waited < RETURN_LIMIT + 100) begin
      step();
      waited++;
    end
    if (waited >= RETURN_LIMIT + 100)
      fail($sformatf("cycle %0d: reads still outstanding or hold high after %0d cycles of drain", core_edge, waited));
    step(2);
  endtask

  task automatic ring_read(int address, output logic [31:0] data);
    int waited = 0;
    ring_back = 1'b0;
    ring_send_word = {3'd0, RING_READ, 3'(address), $urandom};
    ring_send = 1'b1;
    while (!ring_back && waited < 8 * RING_REPLY_LIMIT) begin
      step();
      waited++;
    end
    if (!ring_back || ring_answer[39:32] !== {3'd7, RING_REPLY, 3'(address)}) begin
      fail($sformatf("cycle %0d: ring read of register %0d came back as %010h", core_edge, address, ring_answer));
      data = 'x;
    end else begin
      data = ring_answer[31:0];
    end
  endtask

  // START
  // Both domains leave reset together. Every register is written once, so that each
  // operand is checked against a known value, and the last writes are old enough that no
  // read of a trial is forwarded.

  task automatic start_run();
    logic [31:0] value;
    int waited = 0;

    step(12);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_released = 1'b1;
    ring_judge_from = ring_edge + 1;
    while (hold_log[core_edge % LOG] !== '0 && waited < HOLD_RELEASE_LIMIT) begin
      step();
      waited++;
    end
    if (waited >= HOLD_RELEASE_LIMIT)
      fail($sformatf("hold still high %0d cycles after reset", HOLD_RELEASE_LIMIT));

    // These expectations hold only for bank queues of depth 4.
    ring_read(DEPTH, value);
    if (value !== 32'(QUEUE_DEPTH))
      fail($sformatf("DEPTH reads %0h after reset, expected %0d", value, QUEUE_DEPTH));
    ring_read(CTRL, value);
    if (value !== 32'h3)
      fail($sformatf("CTRL reads %0h after reset, expected 3 (merge and forward on)", value));

    for (int entry = 0; entry < 128; entry++) begin
      for (int w = 0; w < WRITE_PORTS; w++) begin
        plan_write[w] = 1'b1;
        plan_write_tag[w] = 9'((w << 7) | entry);
        plan_write_data[w] = {$urandom, $urandom};
      end
      step();
    end
    step(8);
  endtask

  // TWO ENTRIES OF ONE TAG
  // Bank c holds four reads of edge 0 and two of edge 1. At edge 2 a free port r and a port
  // s whose read of bank x waits behind four older ones both read tag T, so each gets an
  // entry of its own. At edge 3 a third free port reads T. The entry of r is then eligible
  // and waiting, the third read joins it, and both entries of T are granted together.
  //
  //   edge  reads                        grant cycle  back at
  //   0     c0..c3 (4 ports)             2, 2, 3, 3   5, 5, 6, 6
  //   0     x0..x3 (4 ports)             2, 2, 3, 3   5, 5, 6, 6
  //   1     c4, c5 (ports of c0, c1)     4, 4         7, 7
  //   1     x4 on s                      4            7
  //   2     T on r, T on s               5, 5         8, 8
  //   3     T on a port of c2            joins r      8
  //
  // At depth 6 the entry of r could wait behind four older reads until the entry of s was
  // eligible as well. With four slots the two reads of edge 1 are all that can stand ahead
  // of it, so the third read arrives while the entry of s still waits for x4.

  task automatic twin_trial(int target);
    int bank_x = (target + 1 + pick(7)) % BANKS;
    int tag = (target << 6) | (40 + pick(24));
    int ports[$];
    int fill_ids[$];
    int blocker_ids[$];
    int second_ids[$];
    int late_ids[$];
    int twin_ids[$];
    int first;

    drain();
    for (int port = 0; port < READ_PORTS; port++)
      ports.push_back(port);
    ports.shuffle();
    first = core_edge + 1;

    for (int i = 0; i < 4; i++) begin
      read_tag(ports[i], (target << 6) | i);
      read_tag(ports[4 + i], (bank_x << 6) | i);
    end
    step();
    for (int i = 0; i < 4; i++) begin
      fill_ids.push_back(sent(ports[i], first));
      blocker_ids.push_back(sent(ports[4 + i], first));
    end

    read_tag(ports[0], (target << 6) | 4);
    read_tag(ports[1], (target << 6) | 5);
    read_tag(ports[8], (bank_x << 6) | 4);
    step();
    second_ids.push_back(sent(ports[0], first + 1));
    second_ids.push_back(sent(ports[1], first + 1));
    late_ids.push_back(sent(ports[8], first + 1));

    read_tag(ports[9], tag);
    read_tag(ports[8], tag);
    step();
    twin_ids.push_back(sent(ports[9], first + 2));
    twin_ids.push_back(sent(ports[8], first + 2));

    read_tag(ports[2], tag);
    step();
    twin_ids.push_back(sent(ports[2], first + 3));

    step(12);
    check_group($sformatf("bank %0d reads of edge 0", target), first, fill_ids, '{5, 5, 6, 6});
    check_group($sformatf("bank %0d reads of edge 0", bank_x), first, blocker_ids, '{5, 5, 6, 6});
    check_group($sformatf("bank %0d reads of edge 1", target), first, second_ids, '{7, 7});
    check_group($sformatf("bank %0d read of edge 1 ahead of tag %03h", bank_x, tag), first, late_ids, '{7});
    check_group($sformatf("three reads of tag %03h waiting twice in bank %0d", tag, target), first, twin_ids,
                '{8, 8, 8});
  endtask

  // ONE READ PENDING
  // A burst of four reads of edge 0 fills bank c, and one or two reads of edge 1 wait one
  // arbitration behind it. The first of them, on port f, is granted in cycle 4. Port f then
  // reads banks y0, y1 and y2 at edges 2, 3 and 4, and up to three other ports read y0 at
  // edges 1 and 2.
  //
  // * The read of y0 finds f with one read pending and is queued at once. It is eligible
  //   from cycle 5, when y0 holds at most one older or equal read, so it is granted there.
  // * The read of y1 is scheduled in cycle 4, when the grant of f's read of c leaves one
  //   read pending, so it is queued at once too and granted in cycle 6.
  // * The read of y2 is scheduled in cycle 5, after the grant of y0, and is granted in
  //   cycle 7.
  //
  // The FIFO of f therefore never holds two requests and its hold stays 0. At depth 4 a
  // read that is eligible waits at most one arbitration, so a single pending read can no
  // longer hold the FIFO's head as it does at depth 6.
  //
  //   edge  reads                  back at
  //   0     c0..c3                 5, 5, 6, 6
  //   1     c4 (on f), c5          7 (7)
  //   2     y0 on f                8
  //   3     y1 on f                9
  //   4     y2 on f                10

  task automatic follow_trial(int bank);
    int late = 1 + pick(2);
    int spares = pick(4);
    int ports[$];
    int follow_bank[3];
    int spare_port[3];
    int spare_edge[3];
    int fill_ids[$];
    int late_ids[$];
    int spare_ids[$];
    int spare_back[$];
    int follow_ids[3];
    int follow;
    int first;

    drain();
    for (int port = 0; port < READ_PORTS; port++)
      ports.push_back(port);
    ports.shuffle();
    follow = ports[4];
    follow_bank[0] = (bank + 1 + pick(7)) % BANKS;
    for (int i = 1; i < 3; i++)
      do
        follow_bank[i] = pick(BANKS);
      while (follow_bank[i] == bank || follow_bank[i] == follow_bank[0] || (i == 2 && follow_bank[2] == follow_bank[1]));
    for (int i = 0; i < spares; i++) begin
      spare_port[i] = ports[4 + late + i];
      spare_edge[i] = 1 + pick(2);
    end
    first = core_edge + 1;

    for (int offset = 0; offset < 5; offset++) begin
      if (offset == 0)
        for (int i = 0; i < 4; i++)
          read_tag(ports[i], (bank << 6) | i);
      if (offset == 1)
        for (int i = 0; i < late; i++)
          read_tag(ports[4 + i], (bank << 6) | (4 + i));
      if (offset >= 2)
        read_tag(follow, (follow_bank[offset - 2] << 6) | (16 + offset));
      for (int i = 0; i < spares; i++)
        if (spare_edge[i] == offset)
          read_tag(spare_port[i], (follow_bank[0] << 6) | (32 + i));
      step();

      if (offset == 0)
        for (int i = 0; i < 4; i++)
          fill_ids.push_back(sent(ports[i], first));
      if (offset == 1)
        for (int i = 0; i < late; i++)
          late_ids.push_back(sent(ports[4 + i], first + 1));
      if (offset >= 2)
        follow_ids[offset - 2] = sent(follow, first + offset);
      for (int i = 0; i < spares; i++)
        if (spare_edge[i] == offset)
          spare_ids.push_back(sent(spare_port[i], first + offset));
    end

    // y0 grants the spares two a cycle, oldest first, those of edge 1 from cycle 3 and those
    // of edge 2 from cycle 4. With three at most, one is left for cycle 5 beside f's read.
    begin
      int early = 0;
      int later = 0;
      for (int i = 0; i < spares; i++)
        if (spare_edge[i] == 1)
          early++;
        else
          later++;
      for (int cycle = 3; cycle <= 5; cycle++) begin
        int grants = 0;
        while (early > 0 && grants < 2) begin
          spare_back.push_back(cycle + 3);
          early--;
          grants++;
        end
        while (cycle >= 4 && later > 0 && grants < 2) begin
          spare_back.push_back(cycle + 3);
          later--;
          grants++;
        end
      end
    end

    step(14);
    check_group($sformatf("bank %0d burst of edge 0", bank), first, fill_ids, '{5, 5, 6, 6});
    if (late == 1)
      check_group($sformatf("bank %0d read of edge 1", bank), first, late_ids, '{7});
    else
      check_group($sformatf("bank %0d reads of edge 1", bank), first, late_ids, '{7, 7});
    check_group($sformatf("bank %0d reads of other ports", follow_bank[0]), first, spare_ids, spare_back);
    for (int i = 0; i < 3; i++)
      check_group($sformatf("port %0d read of bank %0d from edge %0d", follow, follow_bank[i], 2 + i), first,
                  '{follow_ids[i]}, '{8 + i});
    check_hold_low(follow, first, 12, "one read pending");
  endtask

  // HOLD WITH AN OLDER READ WAITING
  // Four reads fill bank x at edge 0. Port p reads x at edge 1, and that read loses one
  // arbitration and is granted in cycle 4. From edge 2 on, p reads bank p % 8 at every edge
  // that hold allows until it has sent five reads. Each read of the stream is queued at once,
  // because in every cycle the port's older read is granted or only one read is pending, so
  // hold stays 0 and the reads go out at edges 1 to 5. Each is granted in the cycle after
  // the one before it.
  //
  //   edge  reads                  grant cycle  back at
  //   0     x0..x3                 2, 2, 3, 3   5, 5, 6, 6
  //   1     x4 on p                4            7
  //   2..5  four reads on p        5, 6, 7, 8   8, 9, 10, 11

  task automatic hold_trial(int port);
    int bank = port % BANKS;
    int bank_x = (bank + 1 + pick(7)) % BANKS;
    int others[$];
    int fill_ids[$];
    int stream_ids[$];
    int stream_edges[$];
    int first;
    string edges = "";

    drain();
    for (int other = 0; other < READ_PORTS; other++)
      if (other != port)
        others.push_back(other);
    others.shuffle();
    first = core_edge + 1;

    for (int i = 0; i < 4; i++)
      read_tag(others[i], (bank_x << 6) | i);
    step();
    for (int i = 0; i < 4; i++)
      fill_ids.push_back(sent(others[i], first));

    read_tag(port, (bank_x << 6) | 4);
    for (int offset = 1; offset < 12; offset++) begin
      step();
      if (!plan_read[port] && sent_edge[port] == first + offset) begin
        stream_ids.push_back(sent_id[port]);
        stream_edges.push_back(offset);
        edges = {edges, $sformatf(" %0d", offset)};
        if (stream_ids.size() < 5)
          read_tag(port, (bank << 6) | (8 + offset));
      end
    end

    step(12);
    if (stream_edges.size() != 5 || stream_edges[0] != 1 || stream_edges[4] != 5)
      fail($sformatf("cycle %0d port %0d: reads sent at edges%s, expected 1 2 3 4 5", first, port, edges));
    check_group($sformatf("bank %0d reads of edge 0", bank_x), first, fill_ids, '{5, 5, 6, 6});
    for (int i = 0; i < stream_ids.size(); i++)
      check_group($sformatf("port %0d read %0d of its stream", port, i), first, '{stream_ids[i]}, '{7 + i});
    check_hold_low(port, first, 14, "stream behind an older read that waits");
  endtask

  // RUN

  task automatic finish_run();
    if (board.outstanding() != 0 && board.errors == 0)
      fail($sformatf("%0d reads still outstanding at the end", board.outstanding()));
    $display("SUMMARY %s seed %0d: %0d core cycles, %0d reads, %0d operands (%0d data checked, %0d unknown), %0d errors",
             test_name, seed, core_edge, board.reads, board.operands, board.checked, board.unknown, board.errors);
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", board.errors);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    start_run();
    case (test_name)
      "twin":
        for (int trial = 0; trial < 3 * BANKS; trial++)
          twin_trial(trial % BANKS);
      "follow":
        for (int trial = 0; trial < 3 * BANKS; trial++)
          follow_trial(trial % BANKS);
      "hold":
        for (int trial = 0; trial < 2 * READ_PORTS; trial++)
          hold_trial(trial % READ_PORTS);
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

endmodule
