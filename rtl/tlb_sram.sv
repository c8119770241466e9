// One 64x256 SRAM macro, holding two ways of one bank.
module tlb_sram (
  input  logic         clk,
  input  logic         enable,       // access this cycle
  input  logic         write,        // write, else read
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data     // valid the cycle after a read
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
