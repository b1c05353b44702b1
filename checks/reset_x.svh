  // RESET SEQUENCE
  // The resets are low from before the first core edge (n = 1) through edge 16. Every
  // register holds its reset value after edge n + 4, and the outputs are checked from there
  // to 32 edges after the release.
  localparam int RESET_EDGES = 16;
  localparam int FIRST_CHECK = 5;
  localparam int LAST_EDGE = RESET_EDGES + 32;

  int unknown_edges [CONTROLS];
  int first_unknown [CONTROLS];
  logic [255:0] first_value [CONTROLS];

  initial begin
    int failed;
    int unknown_at_start;
    for (int k = 0; k < CONTROLS; k++)
      unknown_edges[k] = 0;

    // lite_clk is core_clk divided by two, rising with the odd core edges
    for (int edge_index = 1; edge_index <= LAST_EDGE; edge_index++) begin
      #5 core_clock = 1'b1;
      lite_clock = edge_index % 2;
      #5 core_clock = 1'b0;
      if (edge_index == RESET_EDGES)
        release_resets();

      // A run that does not start from X proves nothing
      if (edge_index == 1) begin
        unknown_at_start = 0;
        for (int k = 0; k < CONTROLS; k++)
          unknown_at_start += $isunknown(control_value(k));
        $display("after edge 1: %0d of %0d control outputs unknown", unknown_at_start, CONTROLS);
        if (unknown_at_start == 0)
          $display("FAIL start: no control output is unknown after the first edge");
      end

      if (edge_index >= FIRST_CHECK) begin
        for (int k = 0; k < CONTROLS; k++) begin
          if ($isunknown(control_value(k))) begin
            if (unknown_edges[k] == 0) begin
              first_unknown[k] = edge_index;
              first_value[k] = control_value(k);
            end
            unknown_edges[k]++;
          end
        end
      end
    end

    failed = 0;
    for (int k = 0; k < CONTROLS; k++) begin
      if (unknown_edges[k] == 0) begin
        $display("pass %s: known from edge %0d to %0d", NAME[k], FIRST_CHECK, LAST_EDGE);
      end else begin
        failed++;
        $display("FAIL %s: unknown after %0d edges, first after edge %0d (%0h)",
                 NAME[k], unknown_edges[k], first_unknown[k], first_value[k]);
      end
    end
    if (unknown_at_start == 0)
      failed++;
    $display("reset x: %0d control outputs, edges %0d to %0d, %0d failed", CONTROLS, FIRST_CHECK, LAST_EDGE, failed);
    if (failed != 0)
      $error("reset x: %0d control outputs unknown after reset", failed);
    $finish;
  end
