// Read queue and two-grant arbiter of one bank.
module prf_bank_queue #(
  parameter int BANK = 0,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [2:0]        cfg_depth_limit,
  input  logic [11:0][8:0]  head_tag,
  input  logic [11:0][5:0]  head_entry,
  input  logic [11:0]       in_bank,          // head of the port is in this bank
  input  logic [11:0]       second_released,
  input  logic [11:0]       entry_request,    // the head needs an entry
  input  logic [11:0][3:0]  entry_rank,       // its rank among the requests of its bank
  input  logic [11:0][11:0] insert_ports,
  input  logic [11:0]       insert_waiting,
  input  logic [11:0]       join_allowed,
  output logic [2:0]        accept_limit,
  output logic [11:0]       granted_ports,
  output logic [11:0]       queue_match,
  output logic [1:0]        read_enable,
  output logic [1:0]        read_gate_enable, // early superset of read_enable for the macro clock gates
  output logic [1:0][5:0]   read_address,
  output logic [1:0][11:0]  read_ports,
  output logic [2:0]        conflict_count
);

  localparam int PORTS = 12;
  localparam int DEPTH = QUEUE_DEPTH;
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // Position of the slot pair (j, k), j < k, in the age bits
  function automatic int pair(input int j, input int k);
    return j * DEPTH - j * (j + 1) / 2 + k - j - 1;
  endfunction

  // ENTRIES
  // Entries stay in their slots. older[pair(j, k)] is set when slot j was filled before slot k.
  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0]             eligible;   // oldest pending read of every port in its mask
  logic [DEPTH-1:0]             contender;  // copy of eligible for the arbiter
  logic [DEPTH-1:0]             seen;       // has been eligible in an earlier cycle
  logic [DEPTH-1:0][5:0]        tag;
  logic [DEPTH-1:0][PORTS-1:0]  ports;
  logic [DEPTH-1:0][PORTS-1:0]  waiting;    // ports with an older read still pending
  logic [PAIRS-1:0]             older;

  // ARBITER
  // The two oldest eligible entries are granted, the oldest to copy 0. An entry is granted
  // when at most one eligible entry is older. We test that pair by pair rather than with a
  // count, because the grants start the longest path of the cycle.
  logic [DEPTH-1:0][DEPTH-1:0] blocks;   // blocks[e][f]: f is eligible and older than e
  logic [DEPTH-1:0] none_older;
  logic [DEPTH-1:0] two_older;
  logic [DEPTH-1:0] first;
  logic [DEPTH-1:0] second;
  logic [DEPTH-1:0] grant;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int f = 0; f < DEPTH; f++) begin
        if (f < e) begin
          blocks[e][f] = contender[f] & older[pair(f, e)];
        end else if (f > e) begin
          blocks[e][f] = contender[f] & !older[pair(e, f)];
        end else begin
          blocks[e][f] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      two_older[e] = 1'b0;
      for (int f = 0; f < DEPTH; f++) begin
        for (int g = f + 1; g < DEPTH; g++) begin
          two_older[e] = two_older[e] | (blocks[e][f] & blocks[e][g]);
        end
      end
      none_older[e] = !(|blocks[e]);
      first[e] = contender[e] & none_older[e];
      second[e] = contender[e] & !none_older[e] & !two_older[e];
      grant[e] = contender[e] & !two_older[e];
    end
  end

  always_comb begin
    read_address = '0;
    read_ports = '0;
    granted_ports = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_address[0] = read_address[0] | ({6{first[e]}} & tag[e]);
      read_address[1] = read_address[1] | ({6{second[e]}} & tag[e]);
      read_ports[0] = read_ports[0] | ({PORTS{first[e]}} & ports[e]);
      read_ports[1] = read_ports[1] | ({PORTS{second[e]}} & ports[e]);
      granted_ports = granted_ports | ({PORTS{grant[e]}} & ports[e]);
    end
  end

  assign read_enable[0] = |first;
  assign read_enable[1] = |second;

  // MACRO READ CLOCK ENABLES
  // The clock gates need their enables before the clock edge reaches them, so they are taken
  // from the contender registers alone, ahead of the age compare that ends the arbitration.
  // Copy 0 reads when any entry contends and copy 1 when two or more do. Since the oldest
  // contender is always first and a second contender always second, these equal read_enable;
  // read_enable stays the macros' own enable in any case.
  logic two_contenders;

  always_comb begin
    two_contenders = 1'b0;
    for (int f = 0; f < DEPTH; f++) begin
      for (int g = f + 1; g < DEPTH; g++) begin
        two_contenders = two_contenders | (contender[f] & contender[g]);
      end
    end
  end

  assign read_gate_enable[0] = |contender;
  assign read_gate_enable[1] = two_contenders;

  // ACCEPT LIMIT
  // New entries this cycle: max(0, limit - (occupancy - grants)). The grants are counted
  // from the eligible entries, which gives the same number without waiting for the arbiter.
  logic [3:0] occupancy;
  logic [3:0] candidates;
  logic [1:0] grants;
  logic [3:0] headroom;

  always_comb begin
    occupancy = '0;
    candidates = '0;
    for (int e = 0; e < DEPTH; e++) begin
      occupancy = occupancy + 4'(valid[e]);
      candidates = candidates + 4'(eligible[e]);
    end
  end

  assign grants = (candidates > 4'd2) ? 2'd2 : candidates[1:0];
  assign headroom = 4'(cfg_depth_limit) + 4'(grants) - occupancy;
  assign accept_limit = headroom[3] ? 3'd0 : headroom[2:0];

  // MATCH AGAINST QUEUED READS
  // A head may join an eligible entry that is not granted in this cycle. A granted entry has
  // already sent its address, so a read joining it would be lost.
  logic [DEPTH-1:0][PORTS-1:0] candidate;
  logic [DEPTH-1:0][PORTS-1:0] join_ports;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int p = 0; p < PORTS; p++) begin
        candidate[e][p] = in_bank[p] & eligible[e] & !grant[e] & (tag[e] == head_tag[p][5:0]);
      end
    end
  end

  logic [DEPTH-1:0][PORTS-1:0] target;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic taken;
      taken = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        target[e][p] = candidate[e][p] & !taken;
        taken = taken | candidate[e][p];
      end
      queue_match[p] = taken;
    end
  end

  assign join_ports = target & {DEPTH{join_allowed}};

  // SLOT ALLOCATION
  // The scheduler ranks the heads that need an entry in this bank. Rank r takes the r-th free
  // slot, counting slots granted in this cycle as free, if r is below the accept limit. Each
  // slot's position among the free slots is formed from the grants while the ranks are still
  // being counted, and a slot takes the head whose binary rank equals it: the ranks arrive
  // last and meet one equality compare.
  logic [DEPTH-1:0] free_slot;
  logic [DEPTH:0][7:0] free_before;       // free_before[e][k]: k of the slots below e are free
  logic [DEPTH-1:0][2:0] slot_rank;       // slot_rank[e]: free slots below e
  logic [DEPTH-1:0] slot_open;            // slot e is free and its rank is below the accept limit
  logic [PORTS-1:0] bank_request;         // heads in this bank that need an entry
  logic [DEPTH-1:0][PORTS-1:0] write_select;
  logic [DEPTH-1:0] written;
  logic [DEPTH-1:0][5:0] new_tag;
  logic [DEPTH-1:0][PORTS-1:0] new_ports;
  logic [DEPTH-1:0][PORTS-1:0] new_waiting;

  always_comb begin
    free_before = '0;
    free_before[0][0] = 1'b1;
    for (int e = 0; e < DEPTH; e++) begin
      free_slot[e] = !valid[e] | grant[e];
      free_before[e + 1] = free_slot[e] ? {free_before[e][6:0], 1'b0} : free_before[e];
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      slot_rank[e] = '0;
      for (int r = 0; r < 8; r++) begin
        slot_rank[e] = slot_rank[e] | ({3{free_before[e][r]}} & 3'(r));
      end
      slot_open[e] = free_slot[e] & (slot_rank[e] < accept_limit);
    end
  end

  assign bank_request = entry_request & in_bank;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      new_tag[e] = '0;
      new_ports[e] = '0;
      for (int p = 0; p < PORTS; p++) begin
        write_select[e][p] = bank_request[p] & slot_open[e] & (entry_rank[p] == {1'b0, slot_rank[e]});
        new_tag[e] = new_tag[e] | ({6{write_select[e][p]}} & head_entry[p]);
        new_ports[e] = new_ports[e] | ({PORTS{write_select[e][p]}} & insert_ports[p]);
        new_waiting[e][p] = write_select[e][p] & insert_waiting[p];
      end
      written[e] = |write_select[e];
    end
  end

  // ENTRY UPDATE
  // Every free slot loads the new values, written or not, so the register selects wait only
  // for the grants and the late entry requests arrive as data. A free slot that is not written
  // turns invalid, and the contents of an invalid slot are never looked at.
  logic [DEPTH-1:0] next_valid;
  logic [DEPTH-1:0] next_eligible;
  logic [DEPTH-1:0][PORTS-1:0] next_waiting;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      next_valid[e] = written[e] | (valid[e] & !grant[e]);
      next_waiting[e] = free_slot[e] ? new_waiting[e] : (waiting[e] & ~second_released);
      next_eligible[e] = free_slot[e] ? |(write_select[e] & ~insert_waiting) : !(|next_waiting[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      eligible <= '0;
      contender <= '0;
      seen <= '0;
    end else begin
      valid <= next_valid;
      eligible <= next_eligible;
      contender <= next_eligible;
      seen <= ~free_slot & (seen | eligible);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      waiting[e] <= next_waiting[e];
      if (free_slot[e]) begin
        tag[e] <= new_tag[e];
        ports[e] <= new_ports[e];
      end else begin
        ports[e] <= ports[e] | join_ports[e];
      end
    end
  end

  // New entries are younger than every entry kept, and among themselves follow slot order
  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      for (int k = j + 1; k < DEPTH; k++) begin
        older[pair(j, k)] <= free_slot[k] | (!free_slot[j] & older[pair(j, k)]);
      end
    end
  end

  // The decoded bank of a head that asks for an entry must agree with its tag
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int p = 0; p < PORTS; p++) begin
        assert (!(entry_request[p] && !entry_rank[p][3]) || in_bank[p] == (head_tag[p][8:6] == 3'(BANK)));
      end
    end
  end

  // CONFLICT EVENTS
  // An entry that is not granted at its first eligible arbitration counts once.
  always_comb begin
    conflict_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      conflict_count = conflict_count + 3'(eligible[e] && !seen[e] && !grant[e]);
    end
  end

endmodule
