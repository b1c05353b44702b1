  // SHIFT PATTERN
  // Each chain gets its own pseudo-random stream, so that two chains of equal length and
  // inversion that are swapped still fail.
  bit shifted [CHAINS][CYCLES];
  int unsigned state [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  string first_reason [CHAINS];

  function automatic bit next_bit(int k);
    state[k] ^= state[k] << 13;
    state[k] ^= state[k] >> 17;
    state[k] ^= state[k] << 5;
    return state[k][0];
  endfunction

  function automatic void miss(int k, int shift, string reason);
    if (errors[k] == 0) begin
      first_error[k] = shift;
      first_reason[k] = reason;
    end
    errors[k]++;
  endfunction

  // CHECK AFTER EACH SHIFT
  // The flops start unknown, so scan_out must stay unknown for exactly LENGTH - 1 shifts.
  function automatic void check(int shift);
    for (int k = 0; k < CHAINS; k++) begin
      logic expected;
      logic out;
      out = scan_out[k];
      if (shift < LENGTH[k]) begin
        if (out !== 1'bx)
          miss(k, shift, $sformatf("scan_out is %b before the chain has filled", out));
      end else begin
        expected = shifted[k][shift - LENGTH[k]] ^ INVERTS[k];
        if (out !== expected)
          miss(k, shift, $sformatf("scan_out is %b, expected %b", out, expected));
        if (last_flop(k) !== expected)
          miss(k, shift, $sformatf("last flop holds %b, expected %b", last_flop(k), expected));
      end
      if (first_flop(k) !== !shifted[k][shift - 1])
        miss(k, shift, $sformatf("first flop holds %b, expected %b", first_flop(k), !shifted[k][shift - 1]));
    end
  endfunction

  initial begin
    int failed;
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9e37_79b9 * (k + 1);
      errors[k] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        shifted[k][cycle] = next_bit(k);
        scan_in[k] = shifted[k][cycle];
      end
      #5 shift_clk = 1'b1;
      #5 shift_clk = 1'b0;
      check(cycle + 1);
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0) begin
        $display("pass chain %0d (%s): %0d flops, inverts %s", k, LABEL[k], LENGTH[k], INVERTS[k] ? "yes" : "no");
      end else begin
        failed++;
        $display("FAIL chain %0d (%s): %0d flops listed, %0d misses, first after shift %0d: %s",
                 k, LABEL[k], LENGTH[k], errors[k], first_error[k], first_reason[k]);
      end
    end
    $display("scan shift: %0d chains, %0d shifts, %0d failed", CHAINS, CYCLES, failed);
    if (failed != 0)
      $error("scan shift failed on %0d chains", failed);
    $finish;
  end
