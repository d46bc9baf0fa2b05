// A reset pin stretched in one clock and synchronized into another, or sampled raw
module soc_stretch #(
  parameter bit STRETCH = 1'b1
) (
  input  logic clk_a,
  input  logic clk_b,
  input  logic pin_rst_n,
  output logic seen
);
  logic [2:0] stretch;

  always_ff @(posedge clk_a or negedge pin_rst_n)
    if (!pin_rst_n) stretch <= '1;
    else            stretch <= {stretch[1:0], 1'b0};

  logic held;

  assign held = STRETCH ? stretch[2] : !pin_rst_n;

  (* keep *) logic [1:0] chain;

  always_ff @(posedge clk_b)
    chain <= {chain[0], held};

  assign seen = chain[1];
endmodule
