// Both domains out of reset with no request, writeback or ring word, as the workload for idle power.
`timescale 1ns / 1ps

module prf_idle_tb;

  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 2.1;     // keeps the ring edges off the core edges
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  SETTINGS_LIMIT = 200;  // core cycles from release until hold must fall

  real          period_ns = 1.25;
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [11:0]  hold;
  logic [11:0]  opnd_valid;
  logic [107:0] opnd_tag;
  logic [767:0] opnd_data;
  logic         ring_out_valid;
  logic [39:0]  ring_out_data;
  logic [11:0]  scan_out;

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #(RING_OFFSET);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // WINDOW CHECKS
  // Every rising edge in the window must see hold, opnd_valid and ring_out_valid at 0.
  int  window_cycles;
  bit  in_window = 1'b0;
  int  errors = 0;

  task automatic report(string what);
    errors++;
    if (errors <= 20) $display("IDLE %s at %.3f ns", what, $realtime);
  endtask

  always @(posedge clk) begin
    if (in_window) begin
      if (opnd_valid !== '0) report($sformatf("opnd_valid rose: %b", opnd_valid));
      if (hold !== '0) report($sformatf("hold rose: %b", hold));
    end
  end

  always @(posedge ring_clk) begin
    if (in_window && ring_out_valid !== 1'b0) report($sformatf("ring_out_valid %b", ring_out_valid));
  end

  // SEQUENCE
  // The window opens at the falling edge after hold is first sampled 0 and closes after
  // window_cycles whole core cycles.
  real window_start_ns;
  real window_end_ns;
  int  wait_cycles = 0;

  initial begin
    if (!$value$plusargs("window_cycles=%d", window_cycles)) window_cycles = 4000;

    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    do begin
      @(posedge clk);
      wait_cycles++;
    end while (hold !== '0 && wait_cycles < SETTINGS_LIMIT);
    if (hold !== '0) begin
      $error("BENCH FAIL hold is still %b %0d core cycles after the core reset was released", hold, wait_cycles);
      $finish;
    end
    $display("IDLE hold fell %0d core cycles after the core reset was released", wait_cycles);

    @(negedge clk);
    window_start_ns = $realtime;
    in_window = 1'b1;
    $display("FIGURE idle_window_start_ns %0.3f", window_start_ns);
    repeat (window_cycles) @(negedge clk);
    in_window = 1'b0;
    window_end_ns = $realtime;
    $display("FIGURE idle_window_end_ns %0.3f", window_end_ns);
    $display("FIGURE idle_window_cycles %0d", window_cycles);

    if (errors != 0) begin
      $error("BENCH FAIL %0d errors in the idle window", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
