// Yosys techmap: an unsigned comparison with one constant operand becomes a chain of
// AND/OR terms from the least significant bit, which ABC then packs into LUTs, instead of
// a carry chain. At the image's fill a carry chain costs more LUT sites than its LUTs,
// because a chain whose carry leaves the fabric takes an added carry cell.
//
// Written for this project because synth_ecp5 -cmp2softlogic of Yosys 0.69 inverts the
// strictness of a comparison whose constant is the left operand (a constant < x became
// constant <= x), which the netlist smoke test caught (runs/fill-release-1.4.md).
// flow/tests/test_const_compare.py checks every operator, operand order and width here
// against Python's own comparison on every input.

// x >= k (or_equal) or x > k, for a variable x and a constant k no wider than x
module const_compare_above #(
  parameter X_WIDTH = 1,
  parameter K_WIDTH = 1,
  parameter [K_WIDTH-1:0] K = 0,
  parameter OR_EQUAL = 1
) (
  input  [X_WIDTH-1:0] x,
  output               y
);
  // so_far[n] tells whether x[n-1:0] is above k[n-1:0] (or equal to it, with OR_EQUAL)
  wire [X_WIDTH:0] so_far;
  assign so_far[0] = OR_EQUAL ? 1'b1 : 1'b0;
  genvar n;
  for (n = 0; n < X_WIDTH; n = n + 1) begin : bit_step
    if (n < K_WIDTH && K[n])
      assign so_far[n + 1] = x[n] & so_far[n];
    else
      assign so_far[n + 1] = x[n] | so_far[n];
  end
  assign y = so_far[X_WIDTH];
endmodule

// x <= k (or_equal) or x < k, for a variable x and a constant k no wider than x
module const_compare_below #(
  parameter X_WIDTH = 1,
  parameter K_WIDTH = 1,
  parameter [K_WIDTH-1:0] K = 0,
  parameter OR_EQUAL = 1
) (
  input  [X_WIDTH-1:0] x,
  output               y
);
  wire [X_WIDTH:0] so_far;
  assign so_far[0] = OR_EQUAL ? 1'b1 : 1'b0;
  genvar n;
  for (n = 0; n < X_WIDTH; n = n + 1) begin : bit_step
    if (n < K_WIDTH && K[n])
      assign so_far[n + 1] = ~x[n] | so_far[n];
    else
      assign so_far[n + 1] = ~x[n] & so_far[n];
  end
  assign y = so_far[X_WIDTH];
endmodule

(* techmap_celltype = "$lt $le $gt $ge" *)
module _const_compare_map (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;
  parameter _TECHMAP_CELLTYPE_ = "";
  parameter _TECHMAP_CONSTMSK_A_ = 0;
  parameter _TECHMAP_CONSTVAL_A_ = 0;
  parameter _TECHMAP_CONSTMSK_B_ = 0;
  parameter _TECHMAP_CONSTVAL_B_ = 0;

  input  [A_WIDTH-1:0] A;
  input  [B_WIDTH-1:0] B;
  output [Y_WIDTH-1:0] Y;

  // Operators with the variable on the left: A op B, or B op' A when A is the constant
  localparam LESS     = _TECHMAP_CELLTYPE_ == "$lt" || _TECHMAP_CELLTYPE_ == "$le";
  localparam OR_EQUAL = _TECHMAP_CELLTYPE_ == "$le" || _TECHMAP_CELLTYPE_ == "$ge";
  localparam A_CONST  = &_TECHMAP_CONSTMSK_A_;
  localparam B_CONST  = &_TECHMAP_CONSTMSK_B_;

  // Left to the default mapping: signed or wide results, no constant or two, and a
  // constant wider than the variable
  localparam FAIL = Y_WIDTH != 1 || A_SIGNED || B_SIGNED || A_CONST == B_CONST
                 || (B_CONST && B_WIDTH > A_WIDTH) || (A_CONST && A_WIDTH > B_WIDTH);
  wire _TECHMAP_FAIL_ = FAIL;

  wire result;

  if (!FAIL && B_CONST && LESS) begin : right_below
    // A < k or A <= k
    const_compare_below #(.X_WIDTH(A_WIDTH), .K_WIDTH(B_WIDTH), .K(_TECHMAP_CONSTVAL_B_),
                          .OR_EQUAL(OR_EQUAL)) chain (.x(A), .y(result));
  end else if (!FAIL && B_CONST) begin : right_above
    // A > k or A >= k
    const_compare_above #(.X_WIDTH(A_WIDTH), .K_WIDTH(B_WIDTH), .K(_TECHMAP_CONSTVAL_B_),
                          .OR_EQUAL(OR_EQUAL)) chain (.x(A), .y(result));
  end else if (!FAIL && LESS) begin : left_above
    // k < B is B > k, and k <= B is B >= k
    const_compare_above #(.X_WIDTH(B_WIDTH), .K_WIDTH(A_WIDTH), .K(_TECHMAP_CONSTVAL_A_),
                          .OR_EQUAL(OR_EQUAL)) chain (.x(B), .y(result));
  end else if (!FAIL) begin : left_below
    // k > B is B < k, and k >= B is B <= k
    const_compare_below #(.X_WIDTH(B_WIDTH), .K_WIDTH(A_WIDTH), .K(_TECHMAP_CONSTVAL_A_),
                          .OR_EQUAL(OR_EQUAL)) chain (.x(B), .y(result));
  end else begin : unmapped
    assign result = 1'b0;
  end

  assign Y = result;
endmodule
