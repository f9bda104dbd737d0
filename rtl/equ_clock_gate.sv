// Lane clock gate
module equ_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // The gate drives a lane clock pin (17 fF and its wire) as the last stage
  // of the tree, so it is an x5 cell (an ICGx1 gave 270 to 615 ps of slew there).
  ICGx5_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
