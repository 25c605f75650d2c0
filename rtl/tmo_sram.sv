// Single-port 256x128 SRAM macro wrapper with its own clock gate.
module tmo_sram (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Shift passes through the registers behind both enables, so they are
  // held off while scan_en is high and no shift cycle reads or writes.
  logic ram_chip_enable;
  logic ram_write_enable;
  logic ram_clock;

  assign ram_chip_enable  = chip_enable & ~scan_en;
  assign ram_write_enable = write_enable & ~scan_en;

  // CLOCK GATE
  // The macro draws its clock pin energy on every edge, ce_in high or not,
  // so its clock runs only on the edges that access it.
  tmo_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ram_chip_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clock)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clock),
    .ce_in   (ram_chip_enable),
    .we_in   (ram_write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  assert property (@(posedge ram_clock) disable iff (rst !== 1'b0) ram_chip_enable | scan_en);

endmodule
