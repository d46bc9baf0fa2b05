// Two receive inputs as rgmii_rx builds them, one centered and one user-defined
module nic_top (
  input  logic       clk,
  input  logic [1:0] d,
  output logic [3:0] q
);
  logic [1:0] delayed;

  DELAYG #(.DEL_MODE("SCLK_CENTERED")) centered (.A(d[0]), .Z(delayed[0]));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(5)) user_defined (.A(d[1]), .Z(delayed[1]));

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : lane
    IDDRX1F capture (.D(delayed[bit_index]), .SCLK(clk), .RST(1'b0), .Q0(q[2 * bit_index]), .Q1(q[2 * bit_index + 1]));
  end
endmodule
