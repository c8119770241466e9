// Configuration bit 16 of the large-page array: while it is set, the array is held at reset.
module tlb_large_page_off (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic config_load,
  input  logic config_off,
  output logic off
);

  // The clear on scan_en is kept from release 2.1, where the register was a spare flop on no
  // chain. On a scan flop, shift loads the chain instead.
  always_ff @(posedge clk) begin
    if (!reset_n || scan_en) begin
      off <= 1'b0;
    end else if (config_load) begin
      off <= config_off;
    end
  end

endmodule
