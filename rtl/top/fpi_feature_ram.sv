// Feature SRAM wrapper

module fpi_feature_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read,
  input  logic [7:0]   read_address,
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic       request;
  logic [7:0] address;

  // Merge load writes with feature reads, which never overlap
  assign request = (read | write) & ~scan_en;
  assign address = write ? write_address : read_address;

  fakeram7_256x256 u_sram (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (request)
  );

endmodule
