// sre_fp32_add against the host's FP32 sum
module tb_fp32_add;
  import merge_model_pkg::*;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        enable = 0;
  logic [31:0] a = 0;
  logic [31:0] b = 0;
  logic [31:0] sum;

  sre_fp32_add dut (.clk(clk), .enable(enable), .a(a), .b(b), .sum(sum));

  always #1 clk = !clk;

  int          errors = 0;
  int          checked = 0;

  function automatic int unsigned operand(int unsigned other);
    int unsigned pick = $urandom_range(9);
    if (pick == 0) return other ^ 32'h8000_0000;
    if (pick == 1) return {other[31:23] + 9'($urandom_range(30)), 23'($urandom)};
    if (pick == 2) return {~other[31], other[30:23] - 8'($urandom_range(2)), 23'($urandom)};
    return random_value();
  endfunction

  initial begin
    int unsigned seed;
    int unsigned stage_want[3];
    int unsigned stage_a[3];
    int unsigned stage_b[3];
    bit          stage_live[3];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1;
    stage_live = '{0, 0, 0};
    for (int n = 0; n < 60000; n++) begin
      int unsigned x;
      int unsigned y;
      bit go;
      // inputs change and outputs are compared between edges
      @(negedge clk);
      if (stage_live[2]) begin
        checked++;
        if (sum !== stage_want[2]) begin
          errors++;
          if (errors < 10) $display("MISMATCH %08h + %08h: want %08h got %08h", stage_a[2], stage_b[2], stage_want[2], sum);
        end
        stage_live[2] = 0;
      end
      go = $urandom_range(7) != 0;
      x = random_value();
      y = operand(x);
      if ($urandom_range(1)) begin
        int unsigned t;
        t = x;
        x = y;
        y = t;
      end
      enable = go;
      a = x;
      b = y;
      if (go) begin
        stage_a = '{x, stage_a[0], stage_a[1]};
        stage_b = '{y, stage_b[0], stage_b[1]};
        stage_want[2] = stage_want[1];
        stage_live[2] = stage_live[1];
        stage_want[1] = stage_want[0];
        stage_live[1] = stage_live[0];
        stage_want[0] = fp32_add_ref(x, y);
        stage_live[0] = 1;
      end
    end
    if (checked < 40000) $fatal(1, "FAIL tb_fp32_add: only %0d sums checked", checked);
    if (errors != 0) $fatal(1, "FAIL tb_fp32_add: %0d of %0d sums wrong", errors, checked);
    $display("PASS tb_fp32_add: %0d sums", checked);
    $finish;
  end
endmodule
