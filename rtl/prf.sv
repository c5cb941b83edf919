// Physical register file of 512 x 64 bits in eight banks, with 12 read ports and 4 write ports.
// The bank queues' depth: 6 in the product, 4 in the compact derivative (PRF_QUEUE_DEPTH=4).
`ifndef PRF_QUEUE_DEPTH
`define PRF_QUEUE_DEPTH 6
`endif
module prf #(
  parameter int QUEUE_DEPTH = `PRF_QUEUE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [11:0]  req_valid,
  input  logic [107:0] req_tag,
  output logic [11:0]  hold,
  input  logic [3:0]   wb_valid,
  input  logic [35:0]  wb_tag,
  input  logic [255:0] wb_data,
  output logic [11:0]  opnd_valid,
  output logic [107:0] opnd_tag,
  output logic [767:0] opnd_data,
  input  logic         ring_in_valid,
  input  logic [39:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [39:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int PORTS = 12;
  localparam int BANKS = 8;

  // Scan insertion connects the chains to these ports
  assign scan_out = '0;

  // RESETS
  logic core_reset;
  logic ring_reset;

  prf_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  prf_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // RING
  logic                  cfg_merge_en;
  logic                  cfg_forward_en;
  logic [2:0]            cfg_depth_limit;
  logic                  cfg_ready;
  logic [BANKS-1:0][2:0] conflict_count;
  logic                  wb_error;

  prf_ring #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ring (
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .cfg_merge_en    (cfg_merge_en),
    .cfg_forward_en  (cfg_forward_en),
    .cfg_depth_limit (cfg_depth_limit),
    .cfg_ready       (cfg_ready),
    .conflict_count  (conflict_count),
    .wb_error        (wb_error)
  );

  // REQUEST FIFOS
  logic [PORTS-1:0][8:0] request_tag;
  logic [PORTS-1:0]      head_valid;
  logic [PORTS-1:0][8:0] head_tag;
  logic [1:0][PORTS-1:0][8:0] head_tag_match;
  logic [PORTS-1:0][5:0] head_entry;
  logic [PORTS-1:0][7:0] head_bank;
  logic [PORTS-1:0]      pop;

  assign request_tag = req_tag;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    prf_req_fifo u_fifo (
      .clk            (clk),
      .reset          (core_reset),
      .cfg_ready      (cfg_ready),
      .push           (req_valid[p]),
      .push_tag       (request_tag[p]),
      .pop            (pop[p]),
      .head_valid     (head_valid[p]),
      .head_tag       (head_tag[p]),
      .head_tag_match ({head_tag_match[1][p], head_tag_match[0][p]}),
      .head_entry     (head_entry[p]),
      .head_bank      (head_bank[p]),
      .hold           (hold[p])
    );
  end

  // WRITEBACK
  logic [3:0]       w1_valid;
  logic [3:0][8:0]  w1_tag;
  logic [3:0][63:0] w1_data;
  logic [3:0]       w2_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][8:0]  w2_tag;   // the scheduler keeps its own copy
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][63:0] w4_data;
  logic [3:0][63:0] w5_data;

  prf_wb u_wb (
    .clk      (clk),
    .reset    (core_reset),
    .scan_en  (scan_en),
    .wb_valid (wb_valid),
    .wb_tag   (wb_tag),
    .wb_data  (wb_data),
    .w1_valid (w1_valid),
    .w1_tag   (w1_tag),
    .w1_data  (w1_data),
    .w2_valid (w2_valid),
    .w2_tag   (w2_tag),
    .w4_data  (w4_data),
    .w5_data  (w5_data),
    .wb_error (wb_error)
  );

  // SCHEDULER
  logic [BANKS-1:0][2:0]  bank_accept_limit;
  logic [BANKS-1:0][11:0] bank_granted_ports;
  logic [BANKS-1:0][11:0] bank_queue_match;
  logic [PORTS-1:0]       second_released;
  logic [PORTS-1:0]       entry_request;
  logic [PORTS-1:0][3:0]  entry_rank;
  logic [PORTS-1:0][11:0] insert_ports;
  logic [PORTS-1:0]       insert_waiting;
  logic [PORTS-1:0]       join_allowed;
  logic [PORTS-1:0]       forward_valid;
  logic [PORTS-1:0][7:0]  forward_source;
  logic [PORTS-1:0][8:0]  forward_tag;

  prf_sched u_sched (
    .clk                (clk),
    .reset              (core_reset),
    .cfg_merge_en       (cfg_merge_en),
    .cfg_forward_en     (cfg_forward_en),
    .head_valid         (head_valid),
    .head_tag           (head_tag),
    .head_bank          (head_bank),
    .wb_tag             (wb_tag),
    .w1_valid           (w1_valid),
    .w2_valid           (w2_valid),
    .bank_accept_limit  (bank_accept_limit),
    .bank_granted_ports (bank_granted_ports),
    .bank_queue_match   (bank_queue_match),
    .second_released    (second_released),
    .pop                (pop),
    .entry_request      (entry_request),
    .entry_rank         (entry_rank),
    .insert_ports       (insert_ports),
    .insert_waiting     (insert_waiting),
    .join_allowed       (join_allowed),
    .forward_valid      (forward_valid),
    .forward_source     (forward_source),
    .forward_tag        (forward_tag)
  );

  // BANK QUEUES AND BANKS
  logic [BANKS-1:0][PORTS-1:0] bank_heads;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        bank_heads[b][p] = head_bank[p][b];
      end
    end
  end

  logic [BANKS-1:0][1:0]       read_enable;
  logic [BANKS-1:0][1:0]       read_gate_enable;
  logic [BANKS-1:0][1:0][5:0]  read_address;
  logic [BANKS-1:0][1:0][11:0] read_ports;
  logic [BANKS-1:0][1:0][63:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    prf_bank_queue #(
      .BANK        (b),
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk             (clk),
      .reset           (core_reset),
      .cfg_depth_limit (cfg_depth_limit),
      .head_tag        (head_tag_match[b / 4]),
      .head_entry      (head_entry),
      .in_bank         (bank_heads[b]),
      .second_released (second_released),
      .entry_request   (entry_request),
      .entry_rank      (entry_rank),
      .insert_ports    (insert_ports),
      .insert_waiting  (insert_waiting),
      .join_allowed    (join_allowed),
      .accept_limit    (bank_accept_limit[b]),
      .granted_ports   (bank_granted_ports[b]),
      .queue_match     (bank_queue_match[b]),
      .read_enable     (read_enable[b]),
      .read_gate_enable(read_gate_enable[b]),
      .read_address    (read_address[b]),
      .read_ports      (read_ports[b]),
      .conflict_count  (conflict_count[b])
    );

    prf_bank #(
      .BANK (b)
    ) u_bank (
      .clk              (clk),
      .scan_en          (scan_en),
      .w1_valid         (w1_valid),
      .w1_tag           (w1_tag),
      .w1_data          (w1_data),
      .read_enable      (read_enable[b]),
      .read_gate_enable (read_gate_enable[b]),
      .read_address     (read_address[b]),
      .read_data        (bank_data[b])
    );
  end

  // CROSSBAR AND OPERAND REGISTERS
  logic [PORTS-1:0][8:0]  operand_tag;
  logic [PORTS-1:0][63:0] operand_data;

  prf_xbar u_xbar (
    .clk               (clk),
    .reset             (core_reset),
    .bank_read_ports   (read_ports),
    .bank_read_address (read_address),
    .forward_valid     (forward_valid),
    .forward_source    (forward_source),
    .forward_tag       (forward_tag),
    .bank_data         (bank_data),
    .w4_data           (w4_data),
    .w5_data           (w5_data),
    .opnd_valid        (opnd_valid),
    .opnd_tag          (operand_tag),
    .opnd_data         (operand_data)
  );

  assign opnd_tag = operand_tag;
  assign opnd_data = operand_data;

endmodule
