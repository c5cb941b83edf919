// Request FIFO of one read port, with the hold register back to the issue queue.
module prf_req_fifo (
  input  logic            clk,
  input  logic            reset,
  input  logic            cfg_ready,
  input  logic            push,
  input  logic [8:0]      push_tag,
  input  logic            pop,
  output logic            head_valid,
  output logic [8:0]      head_tag,
  output logic [1:0][8:0] head_tag_match,   // copies for the queue compares, banks 0-3 and 4-7
  output logic [5:0]      head_entry,       // copy for the queue entries
  output logic [7:0]      head_bank,        // one-hot bank of the head tag
  output logic            hold
);

  // Entry 0 is the head. Entries stay packed towards it, so the valid bits form a thermometer.
  logic [2:0]      valid;
  logic [2:0][8:0] tag;

  // NEXT STATE FOR BOTH POP OUTCOMES
  // pop comes late in the cycle, after the scheduler has decided. The next entries, head copies
  // and hold are formed for both outcomes from registers and the push, and pop selects last.
  // Index 0 is the outcome without a pop, index 1 the outcome with one.
  logic [1:0][2:0]      kept_valid;
  logic [1:0][2:0][8:0] kept_tag;
  logic [1:0][2:0]      push_slot;
  logic [1:0][2:0]      grown_valid;
  logic [1:0][2:0][8:0] grown_tag;
  logic [1:0]           grown_hold;

  // SHIFT OUT THE HEAD
  assign kept_valid[0] = valid;
  assign kept_tag[0] = tag;
  assign kept_valid[1] = {1'b0, valid[2:1]};
  assign kept_tag[1] = {tag[2], tag[2:1]};

  // APPEND AFTER THE LAST ENTRY
  // Hold rises once two entries will be waiting, which leaves room for the one request
  // that is already on its way when the issue queue sees it.
  always_comb begin
    for (int outcome = 0; outcome < 2; outcome++) begin
      push_slot[outcome][0] = push & !kept_valid[outcome][0];
      push_slot[outcome][1] = push & kept_valid[outcome][0] & !kept_valid[outcome][1];
      push_slot[outcome][2] = push & kept_valid[outcome][1] & !kept_valid[outcome][2];
      grown_valid[outcome] = kept_valid[outcome] | push_slot[outcome];
      for (int slot = 0; slot < 3; slot++) begin
        grown_tag[outcome][slot] = push_slot[outcome][slot] ? push_tag : kept_tag[outcome][slot];
      end
      grown_hold[outcome] = grown_valid[outcome][1] | !cfg_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= grown_valid[pop];
    end
  end

  always_ff @(posedge clk) begin
    tag <= grown_tag[pop];
  end

  // HEAD COPIES
  // The head tag feeds every tag compare of the scheduler and of all eight queues. We keep
  // copies and a decoded bank in registers of their own to split that load. The bank is
  // decoded ahead of the pop select too.
  logic [7:0] push_bank;
  logic [7:0] second_bank;
  logic [7:0] first_bank;
  logic [1:0][7:0] grown_bank;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      push_bank[b] = push_tag[8:6] == 3'(b);
      second_bank[b] = tag[1][8:6] == 3'(b);
      first_bank[b] = tag[0][8:6] == 3'(b);
    end
  end

  assign grown_bank[0] = push_slot[0][0] ? push_bank : first_bank;
  assign grown_bank[1] = push_slot[1][0] ? push_bank : second_bank;

  always_ff @(posedge clk) begin
    head_tag_match <= {2{grown_tag[pop][0]}};
    head_entry <= grown_tag[pop][0][5:0];
    head_bank <= grown_bank[pop];
  end

  // HOLD
  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b1;
    end else begin
      hold <= grown_hold[pop];
    end
  end

  assign head_valid = valid[0];
  assign head_tag = tag[0];

  // No push may arrive into a full FIFO
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && kept_valid[pop][2]));
    end
  end

endmodule
