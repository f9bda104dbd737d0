// Output clamp of a switched lane
module equ_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] pass,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // hold each bit at 0 while its pass bit is low
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (in[i]),
      .B (pass[i]),
      .Y (out[i])
    );
  end

endmodule
