// Read scheduler that merges duplicate reads, forwards recent writebacks and enqueues the rest per bank.
module prf_sched (
  input  logic              clk,
  input  logic              reset,
  input  logic              cfg_merge_en,
  input  logic              cfg_forward_en,
  input  logic [11:0]       head_valid,
  input  logic [11:0][8:0]  head_tag,
  input  logic [11:0][7:0]  head_bank,
  input  logic [3:0][8:0]   wb_tag,
  input  logic [3:0]        w1_valid,
  input  logic [3:0]        w2_valid,
  input  logic [7:0][2:0]   bank_accept_limit,
  input  logic [7:0][11:0]  bank_granted_ports,
  input  logic [7:0][11:0]  bank_queue_match,
  output logic [11:0]       second_released,  // the older of two pending reads is granted
  output logic [11:0]       pop,
  output logic [11:0]       entry_request,    // the head needs an entry of its own
  output logic [11:0][3:0]  entry_rank,       // its place among the bank's requests this cycle
  output logic [11:0][11:0] insert_ports,
  output logic [11:0]       insert_waiting,
  output logic [11:0]       join_allowed,     // a matching head would join its queued read
  output logic [11:0]       forward_valid,
  output logic [11:0][7:0]  forward_source,   // W4 of write ports 0 to 3, then W5
  output logic [11:0][8:0]  forward_tag
);

  localparam int PORTS = 12;
  localparam int BANKS = 8;
  localparam int WRITE_PORTS = 4;

  // Reads queued and not yet granted, one-hot: none, one or two
  logic [PORTS-1:0] pending_none;
  logic [PORTS-1:0] pending_one;
  logic [PORTS-1:0] pending_two;

  // WRITEBACK TAG COPIES
  // The writeback stage keeps W1 and W2 tags for the banks. We keep copies here, loaded every
  // cycle, to take the compares below off those registers. A copy differs from the stage
  // register only while that stage holds no write, and then the valid bit masks it.
  logic [WRITE_PORTS-1:0][8:0] w1_tag;
  logic [WRITE_PORTS-1:0][8:0] w2_tag;

  always_ff @(posedge clk) begin
    w1_tag <= wb_tag;
    w2_tag <= w1_tag;
  end

  // TAG COMPARISONS
  // These depend on registers only and settle while the bank arbiters decide.
  logic [PORTS-1:0][PORTS-1:0] same_tag;
  logic [PORTS-1:0][PORTS-1:0] same_bank;
  logic [PORTS-1:0][WRITE_PORTS-1:0] w1_hit;
  logic [PORTS-1:0][WRITE_PORTS-1:0] w2_hit;
  logic [PORTS-1:0] write_hit;
  logic [PORTS-1:0] queue_match;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        same_tag[i][j] = head_tag[i] == head_tag[j];
        same_bank[i][j] = head_tag[i][8:6] == head_tag[j][8:6];
      end
      for (int w = 0; w < WRITE_PORTS; w++) begin
        w1_hit[i][w] = w1_valid[w] & (w1_tag[w] == head_tag[i]);
        w2_hit[i][w] = w2_valid[w] & (w2_tag[w] == head_tag[i]);
      end
      write_hit[i] = (|w1_hit[i]) | (|w2_hit[i]);
    end
  end

  always_comb begin
    queue_match = '0;
    for (int b = 0; b < BANKS; b++) begin
      queue_match = queue_match | bank_queue_match[b];
    end
  end

  // ROTATING PRIORITY
  // beats[j][i] is set when port j comes before port i in this cycle's order, which
  // starts at the port marked in first_port and wraps round.
  logic [PORTS-1:0] first_port;
  logic [PORTS-1:0][PORTS-1:0] beats;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_port <= PORTS'(1);
    end else begin
      first_port <= {first_port[PORTS-2:0], first_port[PORTS-1]};
    end
  end

  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      for (int i = 0; i < PORTS; i++) begin
        logic between;
        between = 1'b0;
        for (int k = 0; k < PORTS; k++) begin
          if (j < i && k > j && k <= i) begin
            between = between | first_port[k];
          end
          if (j > i && k > i && k <= j) begin
            between = between | first_port[k];
          end
        end
        beats[j][i] = (j < i) ? !between : between;
      end
    end
  end

  // PORT STATE AFTER THIS CYCLE'S GRANTS
  logic [PORTS-1:0] port_granted;
  logic [PORTS-1:0] nothing_pending;
  logic [PORTS-1:0] can_queue;

  always_comb begin
    port_granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      port_granted = port_granted | bank_granted_ports[b];
    end
  end

  // The queues clear waiting bits with second_released rather than port_granted. Both agree
  // wherever a waiting bit is set, and the split keeps the queue loads off the grant.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      nothing_pending[p] = pending_none[p] | (pending_one[p] & port_granted[p]);
      can_queue[p] = !pending_two[p] | port_granted[p];
      second_released[p] = pending_two[p] & port_granted[p];
    end
  end

  // FORWARD, JOIN A QUEUED READ, OR MERGE
  // Only heads whose ports have nothing pending are forwarded or merged. Heads with equal tags
  // see the same writebacks and queue entries, so a merged group always takes one path. The
  // queues get join_allowed without the match, which they know, to keep their load off the join.
  logic [PORTS-1:0] forward;
  logic [PORTS-1:0] join_queued;
  logic [PORTS-1:0][PORTS-1:0] merge_pair;
  logic [PORTS-1:0] leader;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      forward[i] = cfg_forward_en & head_valid[i] & nothing_pending[i] & write_hit[i];
      join_allowed[i] = cfg_merge_en & head_valid[i] & nothing_pending[i] & !forward[i];
      join_queued[i] = join_allowed[i] & queue_match[i];
    end
  end

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      leader[i] = 1'b1;
      for (int j = 0; j < PORTS; j++) begin
        merge_pair[i][j] = (i != j) & cfg_merge_en & head_valid[i] & head_valid[j]
                           & nothing_pending[i] & nothing_pending[j] & same_tag[i][j];
        if (j < i && merge_pair[i][j]) begin
          leader[i] = 1'b0;
        end
      end
    end
  end

  // NEW ENTRIES
  // A head that needs an entry of its own is the leader of a merged group, or a port with one
  // read still pending. Each bank takes as many as its accept limit, in rotating port order.
  logic [PORTS-1:0] need_entry;
  logic [PORTS-1:0][PORTS-1:0] ahead;   // same bank and earlier in this cycle's order
  logic [PORTS-1:0][3:0] rank;
  logic [PORTS-1:0][2:0] limit;
  logic [PORTS-1:0] insert;
  logic [PORTS-1:0] follow;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      need_entry[i] = head_valid[i] & !forward[i] & !join_queued[i] & (nothing_pending[i] ? leader[i] : can_queue[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      limit[i] = '0;
      for (int b = 0; b < BANKS; b++) begin
        limit[i] = limit[i] | ({3{head_bank[i][b]}} & bank_accept_limit[b]);
      end
      for (int j = 0; j < PORTS; j++) begin
        ahead[i][j] = (j != i) & same_bank[i][j] & beats[j][i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      rank[i] = '0;
      for (int j = 0; j < PORTS; j++) begin
        rank[i] = rank[i] + 4'(need_entry[j] & ahead[i][j]);
      end
      insert[i] = need_entry[i] & (rank[i] < {1'b0, limit[i]});
      insert_waiting[i] = !nothing_pending[i];
    end
  end

  // The queues compare the binary rank with each free slot's position, which they form from
  // their own grants while the rank is still being counted.
  assign entry_request = need_entry;
  assign entry_rank = rank;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      follow[i] = 1'b0;
      for (int j = 0; j < PORTS; j++) begin
        if (j < i) begin
          follow[i] = follow[i] | (merge_pair[i][j] & insert[j]);
        end
        if (j > i) begin
          insert_ports[i][j] = merge_pair[i][j];
        end else begin
          insert_ports[i][j] = (j == i);
        end
      end
    end
  end

  assign pop = forward | join_queued | insert | follow;

  // PENDING READS PER PORT
  // At most one read of a port is granted in a cycle, and at most one is queued.
  logic [PORTS-1:0] queued;

  assign queued = join_queued | insert | follow;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_none <= '1;
      pending_one <= '0;
      pending_two <= '0;
    end else begin
      // queued settles last, so it makes the final select between two next states
      for (int p = 0; p < PORTS; p++) begin
        if (queued[p]) begin
          pending_none[p] <= 1'b0;
          pending_one[p] <= pending_none[p] | pending_one[p] & port_granted[p];
          pending_two[p] <= pending_two[p] | pending_one[p] & !port_granted[p];
        end else begin
          pending_none[p] <= pending_none[p] | pending_one[p] & port_granted[p];
          pending_one[p] <= pending_one[p] & !port_granted[p] | pending_two[p] & port_granted[p];
          pending_two[p] <= pending_two[p] & !port_granted[p];
        end
      end
    end
  end

  // FORWARDED READS
  // A forwarded read is granted in the next cycle, so its source points at W4 or W5,
  // which then hold the W1 or W2 value seen here.
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_valid <= '0;
    end else begin
      forward_valid <= forward;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      forward_source[i] <= {w2_hit[i] & {WRITE_PORTS{!(|w1_hit[i])}}, w1_hit[i]};
      forward_tag[i] <= head_tag[i];
    end
  end

endmodule
