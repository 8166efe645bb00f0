// Reorder SRAM wrapper
module fhc_sram_64x256 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // keep the array quiet during scan shift
  logic chip_enable;
  assign chip_enable = enable & ~scan_en;

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
