// ----------------------------------------------------------------------------
// change_enable.v : load enable from a change of a register's next value
// ----------------------------------------------------------------------------

(* techmap_celltype = "$adff" *)
module change_enable_adff (CLK, ARST, D, Q);
  parameter WIDTH         = 1;
  parameter CLK_POLARITY  = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE    = 0;

  input              CLK;
  input              ARST;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire enable = |(D ^ Q);

  \$adffe #(
    .WIDTH         (WIDTH),
    .CLK_POLARITY  (CLK_POLARITY),
    .EN_POLARITY   (1'b1),
    .ARST_POLARITY (ARST_POLARITY),
    .ARST_VALUE    (ARST_VALUE)
  ) _TECHMAP_REPLACE_ (
    .CLK  (CLK),
    .ARST (ARST),
    .EN   (enable),
    .D    (D),
    .Q    (Q)
  );
endmodule

(* techmap_celltype = "$dff" *)
module change_enable_dff (CLK, D, Q);
  parameter WIDTH        = 1;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire enable = |(D ^ Q);

  \$dffe #(
    .WIDTH        (WIDTH),
    .CLK_POLARITY (CLK_POLARITY),
    .EN_POLARITY  (1'b1)
  ) _TECHMAP_REPLACE_ (
    .CLK (CLK),
    .EN  (enable),
    .D   (D),
    .Q   (Q)
  );
endmodule
