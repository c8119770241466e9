// The defeature logic as the routed top's nets present it.
module tlb_eco_patch (
  input  logic clk,
  input  logic reset,             // active-high net of the reset tree
  input  logic scan_en,           // a net of the scan enable's buffer tree
  input  logic reset_n_west,      // active-low nets of the reset tree, one beside each output's loads
  input  logic reset_n_east,
  input  logic config_load_n,     // QN of u_dispatch.spine_cfg_valid
  input  logic config_off_n,      // QN of u_inval_seq.word_low[16]
  output logic array_reset,       // the cut of the reset tree on its active-high side
  output logic array_reset_n      // and on its active-low side
);

  logic off;

  tlb_large_page_off u_off (
    .clk         (clk),
    .reset_n     (!reset),
    .scan_en     (scan_en),
    .config_load (!config_load_n),
    .config_off  (!config_off_n),
    .off         (off)
  );

  // The reset tree's copies are equal, so each output takes the copy nearest its loads.
  assign array_reset = !(reset_n_west & !off);
  assign array_reset_n = reset_n_east & !off;

endmodule
