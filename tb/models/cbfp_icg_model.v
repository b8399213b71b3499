// Behavioural model of the ASAP7 clock gate cell for quick simulation

/* verilator lint_off DECLFILENAME */
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  /* verilator lint_off LATCH */
  always @(*)
    if (!CLK)
      enable_latch = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;
endmodule
/* verilator lint_on DECLFILENAME */
