// Entry pick
// Of two entries keep the lower, and of equal ones the lower candidate index; an entry that
// is not allowed never wins. The sum and index compare as one word in a prefix tree.

module entry_pick
  import stabilizer_pkg::*;
(
  input  logic [$bits(candidate_t)+12:0] earlier,
  input  logic [$bits(candidate_t)+12:0] later,
  output logic [$bits(candidate_t)+12:0] chosen
);

  localparam int KEY = $bits(candidate_t) + 12;

  logic lower;
  logic unused_equal;

  prefix_compare #(.WIDTH(KEY)) u_compare (
    .a     (later[KEY-1:0]),
    .b     (earlier[KEY-1:0]),
    .less  (lower),
    .equal (unused_equal)
  );

  assign chosen = later[KEY] && (!earlier[KEY] || lower) ? later : earlier;

endmodule
