// Bank SRAM wrapper

module fpi_bank_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read,
  input  logic [5:0]   read_address,
  input  logic         write,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic       request;
  logic [5:0] address;

  // Merge load writes with tile reads, which never overlap
  assign request = (read | write) & ~scan_en;
  assign address = write ? write_address : read_address;

  fakeram7_64x256 u_sram (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (request)
  );

endmodule
