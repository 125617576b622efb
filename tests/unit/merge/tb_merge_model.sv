// Unit-level merge model, at widths 4 and 2, against the plain two-pointer merge
module tb_merge_model;
  import merge_model_pkg::*;

  initial begin
    int failures;
    int cases;
    int unsigned seed;
    failures = 0;
    cases = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int shape = 0; shape < SHAPE_COUNT; shape++) begin
      for (int n = 0; n < 400; n++) begin
        pair_list_t loc;
        pair_list_t nbr;
        pair_list_t want;
        make_streams(shape_t'(shape), (n % 4 == 0) ? 9 : 70, loc, nbr);
        want = reference_merge(loc, nbr);
        for (int width = 2; width <= 4; width += 2) begin
          pair_list_t got;
          got = algorithm_merge(loc, nbr, width);
          cases++;
          if (!same_pairs(want, got)) begin
            failures++;
            if (failures < 5) $display("MISMATCH width %0d shape %0d case %0d: %0d loc, %0d nbr, want %0d pairs, got %0d",
                                       width, shape, n, loc.size(), nbr.size(), want.size(), got.size());
          end
        end
      end
    end
    if (failures != 0) $fatal(1, "FAIL tb_merge_model: %0d of %0d cases differ", failures, cases);
    $display("PASS tb_merge_model: %0d cases", cases);
    $finish;
  end
endmodule
