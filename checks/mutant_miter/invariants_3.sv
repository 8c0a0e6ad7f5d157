module invariants (
  input logic [1:0]  gold_phase,
  input logic        gold_det_valid,
  input logic [37:0] gold_det_value,
  input logic [5:0]  gold_ldet_exp,
  input logic [5:0]  gold_ldet_man,
  input logic [11:0] gold_ldet,
  input logic [5:0]  gate_ldet_exp,
  input logic [5:0]  gate_ldet_man,
  input logic [11:0] gate_ldet
);

  // D of a sampled carrier is at least 224, so the clamp to 1 and the changed count of leading zeros never act
  always_comb begin
    determinant_bound: assert (!(gold_det_valid && gold_phase == 2'd2) || gold_det_value >= 38'd224);
    table_inputs_equal: assert (!(gold_det_valid && gold_phase == 2'd3)
                                || {gold_ldet_exp, gold_ldet_man} == {gate_ldet_exp, gate_ldet_man});
    logarithm_equal: assert (!(gold_det_valid && gold_phase == 2'd0) || gold_ldet == gate_ldet);
  end

endmodule
