// ============================================================================
// acq_first_max.sv : first largest of up to four values
// ============================================================================

module acq_first_max #(
  parameter int COUNT = 4,
  parameter int WIDTH = 15
) (
  input  logic [COUNT-1:0][WIDTH-1:0] values,
  output logic [WIDTH-1:0]            best_value,
  output logic [1:0]                  best_index
);

  localparam int PAIRS = (COUNT + 1) / 2;

  logic [PAIRS-1:0][WIDTH-1:0] pair_value;
  logic [PAIRS-1:0][1:0]       pair_index;

  // Pairs: the upper entry wins only when strictly larger
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    if (2 * pair + 1 < COUNT) begin : g_compare
      logic upper_larger;

      assign upper_larger     = values[2*pair+1] > values[2*pair];
      assign pair_value[pair] = upper_larger ? values[2*pair+1] : values[2*pair];
      assign pair_index[pair] = upper_larger ? 2'(2 * pair + 1) : 2'(2 * pair);
    end else begin : g_single
      assign pair_value[pair] = values[2*pair];
      assign pair_index[pair] = 2'(2 * pair);
    end
  end

  // Final choice
  if (PAIRS == 2) begin : g_final
    logic upper_larger;

    assign upper_larger = pair_value[1] > pair_value[0];
    assign best_value   = upper_larger ? pair_value[1] : pair_value[0];
    assign best_index   = upper_larger ? pair_index[1] : pair_index[0];
  end else begin : g_pass
    assign best_value = pair_value[0];
    assign best_index = pair_index[0];
  end

endmodule
