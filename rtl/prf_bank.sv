// One bank of two macro copies, written together and each read once per cycle, with output registers.
// Each macro clock runs only in the cycles in which its macro reads or writes.
module prf_bank #(
  parameter int BANK = 0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [3:0]       w1_valid,
  input  logic [3:0][8:0]  w1_tag,
  input  logic [3:0][63:0] w1_data,
  input  logic [1:0]       read_enable,
  input  logic [1:0]       read_gate_enable,
  input  logic [1:0][5:0]  read_address,
  output logic [1:0][63:0] read_data
);

  localparam int OWNER = BANK / 2;

  logic write_enable;
  logic [1:0][63:0] macro_data;

  assign write_enable = w1_valid[OWNER] & (w1_tag[OWNER][6] == 1'(BANK % 2));

  // MACRO CLOCK GATES
  // Each clock pin has a gate of its own beside it, since one gate cannot drive both copies'
  // write clocks within the clock slew limit. The macros take no part in scan: in shift every
  // gate is held off, so the macros keep their contents, and the test enables are tied low.
  logic bank_run;
  logic [1:0] write_clk;
  logic [1:0] read_clk;

  assign bank_run = !scan_en;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    prf_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_enable & bank_run),
      .test_enable (1'b0),
      .gated_clk   (write_clk[copy])
    );

    prf_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_gate_enable[copy] & bank_run),
      .test_enable (1'b0),
      .gated_clk   (read_clk[copy])
    );

    prf_sram_64x64 u_sram (
      .read_clk      (read_clk[copy]),
      .read_enable   (read_enable[copy]),
      .read_address  (read_address[copy]),
      .read_data     (macro_data[copy]),
      .write_clk     (write_clk[copy]),
      .write_enable  (write_enable),
      .write_address (w1_tag[OWNER][5:0]),
      .write_data    (w1_data[OWNER])
    );
  end

  // BANK OUTPUT REGISTERS
  // Left on the free-running clock: they hold their value when the macro does not read, and
  // as scan flops they keep the shift mode's timing (specification, "Memory clock gating").
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
