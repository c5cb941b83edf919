// Scan shift of one stated pattern through all twelve chains, as the workload for shift-mode power.
`timescale 1ns / 1ps

module prf_shift_power_tb;

  localparam int  CHAINS = 12;
  localparam real PERIOD = 10.0;
  localparam int  MATCH = 64;        // outputs that must follow the pattern to fix a chain's length
  localparam int  MAX_SHIFTS = 8192;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic [11:0]  hold;
  logic [11:0]  opnd_valid;
  logic [107:0] opnd_tag;
  logic [767:0] opnd_data;
  logic         ring_out_valid;
  logic [39:0]  ring_out_data;

  prf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (12'd0),
    .req_tag        (108'd0),
    .hold           (hold),
    .wb_valid       (4'd0),
    .wb_tag         (36'd0),
    .wb_data        (256'd0),
    .opnd_valid     (opnd_valid),
    .opnd_tag       (opnd_tag),
    .opnd_data      (opnd_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (40'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The shift SDC times both clocks at 10 ns, so the +period_ns of the functional clock is ignored.
  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) ring_clk = !ring_clk;

  // SETTINGS
  string pattern_name;
  int    seed;
  int    window_shifts;
  bit    alternating;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_name)) pattern_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("window_shifts=%d", window_shifts)) window_shifts = 128;
    if (pattern_name == "alternating") begin
      alternating = 1'b1;
    end else if (pattern_name == "random") begin
      alternating = 1'b0;
    end else begin
      $error("BENCH FAIL unknown pattern %s (random or alternating)", pattern_name);
      $finish;
    end
  end

  // PATTERN SOURCE
  logic [MAX_SHIFTS-1:0] stream   [CHAINS];
  logic [MAX_SHIFTS:0]   observed [CHAINS];
  logic [31:0]           lfsr;

  function automatic logic next_random_bit();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  // CHAIN LENGTHS
  // A chain's length is the lag at which its last MATCH outputs repeat the random bits shifted
  // in, either way up. Only the newest candidate lag is tried on each shift, so a chain locks
  // on the first shift at which its true length can be seen.
  int  length   [CHAINS];
  bit  inverted [CHAINS];
  bit  locked   [CHAINS];

  function automatic bit follows(int chain, int edge_count, int lag, bit invert);
    for (int index = edge_count - MATCH + 1; index <= edge_count; index++) begin
      if (observed[chain][index] !== (stream[chain][index - lag] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  real window_start_ns;
  real window_end_ns;

  // SHIFT
  // Bits change on the falling edge and scan_out is read 1 ns before the rising edge, when a
  // lockup latch at the end of a chain is transparent. The alternating part starts once every
  // chain is locked, and the window opens when it has reached the end of the longest chain.
  int errors = 0;
  int longest = 0;
  int switch_shift = -1;
  int window_first = -1;
  int window_last = -1;

  initial begin
    #0;
    lfsr = 32'h5eed_0000 ^ seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      inverted[chain] = 1'b0;
      locked[chain] = 1'b0;
    end

    @(negedge clk);
    for (int edge_count = 0; edge_count < MAX_SHIFTS; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (switch_shift >= 0 && alternating) stream[chain][edge_count] = edge_count[0];
        else stream[chain][edge_count] = next_random_bit();
        scan_in[chain] = stream[chain][edge_count];
      end

      if (edge_count == window_first) begin
        window_start_ns = $realtime;
        $display("FIGURE shift_window_start_ns %0.3f", window_start_ns);
      end
      if (window_last >= 0 && edge_count == window_last + 1) begin
        window_end_ns = $realtime;
        $display("FIGURE shift_window_end_ns %0.3f", window_end_ns);
        break;
      end

      #(PERIOD / 2 - 1.0);
      if (edge_count > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) observed[chain][edge_count] = scan_out[chain];
      end

      // Lock each chain on its newest candidate length
      if (switch_shift < 0 && edge_count >= MATCH) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (!locked[chain]) begin
            for (int invert = 0; invert < 2; invert++) begin
              if (!locked[chain] && follows(chain, edge_count, edge_count - MATCH + 1, invert[0])) begin
                locked[chain] = 1'b1;
                length[chain] = edge_count - MATCH + 1;
                inverted[chain] = invert[0];
                $display("SHIFT chain %0d length %0d inverted %0d", chain, length[chain], inverted[chain]);
              end
            end
          end
        end
        if (locked.and()) begin
          foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
          switch_shift = edge_count + 1;
          window_first = alternating ? switch_shift + longest + 1 : switch_shift;
          window_last = window_first + window_shifts - 1;
          $display("SHIFT %s pattern from shift %0d, window shifts %0d to %0d", pattern_name, switch_shift,
                   window_first, window_last);
        end
      end

      // Every chain must keep following the pattern
      if (switch_shift >= 0 && edge_count > switch_shift) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (observed[chain][edge_count] !== (stream[chain][edge_count - length[chain]] ^ inverted[chain])) begin
            errors++;
            if (errors <= 12) $display("MISMATCH chain %0d shift %0d", chain, edge_count);
          end
        end
      end

      @(negedge clk);
    end

    // A dump wrapper ends the run 1 ps after the window, before this report
    #1.0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!locked[chain]) begin
        errors++;
        $display("CHAIN %0d never repeated the pattern within %0d shifts", chain, MAX_SHIFTS);
      end
    end
    if (window_end_ns == 0.0) errors++;
    if (errors != 0) begin
      $error("BENCH FAIL %0d errors in the %s shift", errors, pattern_name);
    end else begin
      $display("FIGURE shift_window_shifts %0d", window_shifts);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
