// Shallow arithmetic against the plain operators
// Every input of the 8-bit units and of the gain product, and random words for
// the wider ones. Any difference ends the run with a nonzero exit code.

module arithmetic_tb;

  logic [7:0]        a8;
  logic [7:0]        b8;
  logic [8:0]        difference8;
  logic [7:0]        magnitude8;
  logic              less8;
  logic              equal8;
  logic [20:0]       a21;
  logic [20:0]       b21;
  logic              less21;
  logic              equal21;
  logic [12:0]       a13;
  logic [12:0]       b13;
  logic [12:0]       sum13;
  logic              carry13;
  logic              carry_in;
  logic [3:0][7:0]   four8;
  logic [9:0]        sum_four8;
  logic [3:0][9:0]   four10;
  logic [11:0]       sum_four10;
  logic signed [8:0] d;
  logic [7:0]        l;
  logic [15:0]       product;
  logic [8:0]        want_difference;
  logic [15:0]       want_product;
  int                errors;
  int                checked;

  abs_difference #(.WIDTH(8)) u_abs (.a(a8), .b(b8), .difference(difference8), .magnitude(magnitude8));
  prefix_compare #(.WIDTH(8)) u_compare8 (.a(a8), .b(b8), .less(less8), .equal(equal8));
  prefix_compare #(.WIDTH(21)) u_compare21 (.a(a21), .b(b21), .less(less21), .equal(equal21));
  prefix_adder #(.WIDTH(13)) u_add13 (.a(a13), .b(b13), .carry_in(carry_in), .sum(sum13), .carry_out(carry13));
  sum_of_four #(.WIDTH(8)) u_four8 (.term(four8), .sum(sum_four8));
  sum_of_four #(.WIDTH(10), .SUM_WIDTH(12)) u_four10 (.term(four10), .sum(sum_four10));
  gain_product u_product (.d(d), .l(l), .product(product));

  task automatic expect_equal(string what, longint got, longint want);
    checked++;
    if (got != want) begin
      errors++;
      if (errors <= 10) begin
        $display("arithmetic: %s gave %0d, expected %0d", what, got, want);
      end
    end
  endtask

  initial begin
    errors = 0;
    checked = 0;

    // Every pair of bytes
    for (int i = 0; i < 256; i++) begin
      for (int j = 0; j < 256; j++) begin
        a8 = 8'(i);
        b8 = 8'(j);
        #1;
        expect_equal("abs_difference magnitude", magnitude8, a8 >= b8 ? a8 - b8 : b8 - a8);
        want_difference = 9'($signed({1'b0, a8}) - $signed({1'b0, b8}));
        expect_equal("abs_difference difference", difference8, want_difference);
        expect_equal("prefix_compare less (8)", less8, a8 < b8);
        expect_equal("prefix_compare equal (8)", equal8, a8 == b8);
      end
    end

    // Every gain product
    for (int i = 0; i < 512; i++) begin
      for (int j = 0; j < 256; j++) begin
        d = 9'(i);
        l = 8'(j);
        #1;
        want_product = 16'(d * $signed({1'b0, l}));
        expect_equal("gain_product", product, want_product);
      end
    end

    // Random wide words, with many equal upper parts
    for (int n = 0; n < 200000; n++) begin
      a21 = 21'($urandom);
      b21 = n % 3 == 0 ? a21 ^ 21'(1 << ($urandom % 21)) : n % 3 == 1 ? a21 : 21'($urandom);
      a13 = 13'($urandom);
      b13 = 13'($urandom);
      carry_in = 1'($urandom);
      four8 = {$urandom, $urandom};
      four10 = {$urandom, $urandom};
      if (n < 16) begin
        four8 = {4{8'(n % 2 == 0 ? 8'hff : 8'h00)}};
        four10 = {4{10'(n % 2 == 0 ? 10'h3ff : 10'h000)}};
      end
      #1;
      expect_equal("prefix_compare less (21)", less21, a21 < b21);
      expect_equal("prefix_compare equal (21)", equal21, a21 == b21);
      expect_equal("prefix_adder sum", {carry13, sum13}, 14'(a13) + 14'(b13) + 14'(carry_in));
      expect_equal("sum_of_four (8)", sum_four8, 10'(four8[0]) + 10'(four8[1]) + 10'(four8[2]) + 10'(four8[3]));
      expect_equal("sum_of_four (10)", sum_four10,
                   12'(four10[0]) + 12'(four10[1]) + 12'(four10[2]) + 12'(four10[3]));
    end

    if (errors != 0) begin
      $display("arithmetic: FAIL, %0d of %0d checks differ", errors, checked);
      $fatal(1);
    end
    $display("arithmetic: PASS, %0d checks", checked);
    $finish;
  end

endmodule
