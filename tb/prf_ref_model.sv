// The ECO drill ends the depth limit's range below the queue depth
`ifndef PRF_DEPTH_LIMIT_MAX
`define PRF_DEPTH_LIMIT_MAX 6
`endif

package prf_ref_model;

  localparam int READ_PORTS = 12;
  localparam int WRITE_PORTS = 4;
  localparam int BANKS = 8;
  localparam int TAGS = 512;
  localparam int DEPTH_LIMIT_MAX = `PRF_DEPTH_LIMIT_MAX;   // top of the DEPTH register's range
  localparam int RETURN_LIMIT = 200;       // core cycles from request to operand
  localparam int FREE_LATENCY_LIMIT = 6;
  localparam int RECORDS = 8192;           // read records kept for the conflict-free test
  localparam int PORT_SLOTS = 256;         // reads in flight on one port
  localparam int BANK_SLOTS = 4096;        // recent reads of one bank

  typedef struct {
    int          cycle;
    logic [63:0] value;
    bit          certain;
    int          previous;                 // older write of the same tag, or -1
  } write_t;

  typedef struct {
    int id;
    int tag;
    int cycle;
  } read_t;

  // REGISTER VALUES

  // Arrays of queues are avoided throughout: Verilator 5.046 loses elements when a
  // loop pushes to or pops from them.
  class prf_register_values;
    write_t log[$];
    int     newest[TAGS];

    function new();
      foreach (newest[tag])
        newest[tag] = -1;
    endfunction

    function void write(int tag, logic [63:0] value, int cycle);
      write_t entry;
      entry.cycle = cycle;
      entry.value = value;
      entry.certain = 1'b1;
      entry.previous = newest[tag];
      newest[tag] = log.size();
      log.push_back(entry);
    endfunction

    // A core reset may or may not keep the writebacks of the last two cycles before it.
    function void make_uncertain(int first_cycle);
      for (int i = log.size() - 1; i >= 0; i--) begin
        if (log[i].cycle < first_cycle)
          break;
        log[i].certain = 1'b0;
      end
    endfunction

    // 1: value allowed, 0: not allowed, 2: register unknown (never written)
    function int judge(int tag, int request_cycle, int operand_cycle, logic [63:0] value);
      for (int i = newest[tag]; i >= 0; i = log[i].previous) begin
        if (log[i].cycle >= operand_cycle)
          continue;
        if (log[i].value === value)
          return 1;
        if (log[i].cycle <= request_cycle && log[i].certain)
          return 0;
      end
      return 2;
    endfunction

    function logic [63:0] latest(int tag);
      return newest[tag] >= 0 ? log[newest[tag]].value : 64'hx;
    endfunction
  endclass

  // SCOREBOARD

  class prf_scoreboard;
    prf_register_values model;
    read_t        pending[READ_PORTS][PORT_SLOTS];
    int           pending_head[READ_PORTS];
    int           pending_size[READ_PORTS];
    int           request_cycle[RECORDS];
    int           return_cycle[RECORDS];
    int           previous_id[RECORDS];
    bit           hold_clear[RECORDS];
    int           others_allowed[RECORDS];
    int           bank_recent[BANKS][BANK_SLOTS];
    int           recent_head[BANKS];
    int           recent_size[BANKS];
    int           last_id[READ_PORTS];
    int           next_id;
    int           errors;
    int           reads;
    int           operands;
    int           checked;
    int           unknown;
    int           free_reads;
    int           worst_free;
    int           dropped;
    int           free_others;             // other reads of the bank a conflict-free read may meet

    function new();
      model = new();
      next_id = 0;
      errors = 0;
      reads = 0;
      operands = 0;
      checked = 0;
      unknown = 0;
      free_reads = 0;
      worst_free = -1;
      dropped = 0;
      free_others = 1;
      foreach (last_id[port]) begin
        last_id[port] = -1;
        pending_head[port] = 0;
        pending_size[port] = 0;
      end
      foreach (recent_head[bank]) begin
        recent_head[bank] = 0;
        recent_size[bank] = 0;
      end
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 25)
        $display("ERROR %s", text);
    endfunction

    function int outstanding();
      int count = 0;
      foreach (pending_size[port])
        count += pending_size[port];
      return count;
    endfunction

    function int request(int port, int tag, int cycle, bit hold_low);
      read_t read;
      int slot;
      read.id = next_id;
      read.tag = tag;
      read.cycle = cycle;
      slot = read.id % RECORDS;
      request_cycle[slot] = cycle;
      return_cycle[slot] = -1;
      previous_id[slot] = last_id[port];
      hold_clear[slot] = hold_low;
      others_allowed[slot] = free_others;
      last_id[port] = read.id;
      if (pending_size[port] == PORT_SLOTS || recent_size[tag >> 6] == BANK_SLOTS)
        fail($sformatf("cycle %0d port %0d: too many reads in flight for the bench", cycle, port));
      pending[port][(pending_head[port] + pending_size[port]) % PORT_SLOTS] = read;
      pending_size[port]++;
      bank_recent[tag >> 6][(recent_head[tag >> 6] + recent_size[tag >> 6]) % BANK_SLOTS] = read.id;
      recent_size[tag >> 6]++;
      next_id++;
      reads++;
      return read.id;
    endfunction

    // Oldest read of a port still waiting for its operand, or -1
    function int next_read(int port);
      return pending_size[port] ? pending[port][pending_head[port]].id : -1;
    endfunction

    function int next_tag(int port);
      return pending_size[port] ? pending[port][pending_head[port]].tag : -1;
    endfunction

    // A read whose tag was written at its own edge or later may have been forwarded, also
    // when its scheduling was delayed.
    function bit maybe_forwarded(int port);
      read_t read = pending[port][pending_head[port]];
      int    last = model.newest[read.tag];
      return last >= 0 && model.log[last].cycle >= read.cycle - 1;
    endfunction

    function int returned_at(int id);
      return return_cycle[id % RECORDS];
    endfunction

    // Conflict-free reads: the port is not backed up, and at most one other read of
    // the bank, sampled no later, is still out four cycles after the request.
    function bit conflict_free(read_t read, int bank);
      int slot = read.id % RECORDS;
      int previous = previous_id[slot];
      int others = 0;
      if (!hold_clear[slot])
        return 0;
      if (previous >= 0 && read.id - previous < RECORDS / 2) begin
        int back = return_cycle[previous % RECORDS];
        if (back < 0 || back > read.cycle + 4)
          return 0;
      end
      for (int i = 0; i < recent_size[bank]; i++) begin
        int other = bank_recent[bank][(recent_head[bank] + i) % BANK_SLOTS];
        int back;
        if (other == read.id)
          continue;
        if (request_cycle[other % RECORDS] > read.cycle)
          break;
        back = return_cycle[other % RECORDS];
        if (back == -1 || back > read.cycle + 4)
          others++;
        if (others > others_allowed[slot])
          return 0;
      end
      return 1;
    endfunction

    function void operand(int port, int tag, logic [63:0] data, int cycle);
      read_t read;
      int verdict;
      int latency;
      operands++;
      if (pending_size[port] == 0) begin
        fail($sformatf("cycle %0d port %0d: operand for tag %03h without a request", cycle, port, tag));
        return;
      end
      read = pop(port);
      return_cycle[read.id % RECORDS] = cycle;
      latency = cycle - read.cycle;
      if (tag != read.tag)
        fail($sformatf("cycle %0d port %0d: operand tag %03h, expected %03h (requested in cycle %0d)",
                       cycle, port, tag, read.tag, read.cycle));
      verdict = model.judge(read.tag, read.cycle, cycle, data);
      if (verdict == 0)
        fail($sformatf("cycle %0d port %0d: tag %03h requested in cycle %0d returned %016h, expected %016h",
                       cycle, port, read.tag, read.cycle, data, model.latest(read.tag)));
      else if (verdict == 1)
        checked++;
      else
        unknown++;
      if (conflict_free(read, read.tag >> 6)) begin
        free_reads++;
        if (latency > worst_free)
          worst_free = latency;
        if (latency > FREE_LATENCY_LIMIT)
          fail($sformatf("cycle %0d port %0d: conflict-free read of tag %03h took %0d cycles",
                         cycle, port, read.tag, latency));
      end
    endfunction

    function read_t pop(int port);
      read_t read = pending[port][pending_head[port]];
      pending_head[port] = (pending_head[port] + 1) % PORT_SLOTS;
      pending_size[port]--;
      return read;
    endfunction

    function void check_lost(int cycle);
      for (int port = 0; port < READ_PORTS; port++)
        if (pending_size[port] && cycle - pending[port][pending_head[port]].cycle > RETURN_LIMIT) begin
          read_t read = pop(port);
          return_cycle[read.id % RECORDS] = -2;
          fail($sformatf("cycle %0d port %0d: read of tag %03h from cycle %0d never returned",
                         cycle, port, read.tag, read.cycle));
        end
    endfunction

    function void prune(int cycle);
      for (int bank = 0; bank < BANKS; bank++)
        while (recent_size[bank] && request_cycle[bank_recent[bank][recent_head[bank]] % RECORDS] < cycle - RETURN_LIMIT - 16) begin
          recent_head[bank] = (recent_head[bank] + 1) % BANK_SLOTS;
          recent_size[bank]--;
        end
    endfunction

    // Core reset: every read in flight is lost.
    function void flush();
      for (int port = 0; port < READ_PORTS; port++) begin
        dropped += pending_size[port];
        while (pending_size[port]) begin
          read_t read = pop(port);
          return_cycle[read.id % RECORDS] = -2;
        end
        last_id[port] = -1;
      end
      foreach (recent_size[bank]) begin
        recent_head[bank] = 0;
        recent_size[bank] = 0;
      end
    endfunction
  endclass

endpackage
