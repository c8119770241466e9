// Registers the reset pin once at the top centre.
module tlb_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

endmodule
