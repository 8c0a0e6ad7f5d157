module invariants (
  input logic       gold_in_step,
  input logic       gold_in_pass,
  input logic [2:0] gold_cycle,
  input logic       gold_odd,
  input logic [3:0] gold_chain_valid,
  input logic [9:0] gold_group0,
  input logic [8:0] gold_group1,
  input logic [8:0] gold_group2,
  input logic [8:0] gold_group3,
  input logic [7:0] gold_candidate_key,
  input logic       gold_read_issued,
  input logic [7:0] gold_other_key,
  input logic [1:0] gold_other_group,
  input logic [3:0] gold_other_stream,
  input logic [7:0] gold_other_key_next,
  input logic [1:0] gold_other_group_next,
  input logic [3:0] gold_other_stream_next,
  input logic [7:0] gate_other_key,
  input logic [1:0] gate_other_group,
  input logic [3:0] gate_other_stream
);

  logic held_minimum;
  logic read;

  // the minimum is read in the last two cycles of a step and in a pass after the first group of a block
  assign read = (gold_in_step && (gold_cycle == 3'd4 || gold_cycle == 3'd5))
             || (gold_in_pass && gold_chain_valid[3] && gold_group3[1:0] != 2'd0);

  // the held minimum already includes the candidate of the group before, with a lower group on a tie
  assign held_minimum = gold_other_key < gold_candidate_key
                     || (gold_other_key == gold_candidate_key && gold_other_group < gold_group3[1:0]);

  // groups follow each other down the pass chain, group 0 first
  always_comb begin
    chain_0: assert (!(gold_chain_valid[0] && !gold_chain_valid[1]) || gold_group0 == 10'd0);
    chain_1: assert (!gold_chain_valid[1] || gold_group0[8:0] == gold_group1 + 9'd1);
    chain_1_first: assert (!(gold_chain_valid[1] && !gold_chain_valid[2]) || gold_group1 == 9'd0);
    chain_2: assert (!gold_chain_valid[2] || gold_group1 == gold_group2 + 9'd1);
    chain_2_first: assert (!(gold_chain_valid[2] && !gold_chain_valid[3]) || gold_group2 == 9'd0);
    chain_3: assert (!gold_chain_valid[3] || gold_group2 == gold_group3 + 9'd1);
  end

  // why the extra loads are never read
  always_comb begin
    no_read_in_cycle_2: assert (!(gold_in_step && gold_cycle == 3'd3) || !gold_read_issued);
    loaded_in_cycle_3: assert (!(gold_in_step && gold_cycle == 3'd4)
                               || {gold_other_key, gold_other_group, gold_other_stream}
                                  == {gold_other_key_next, gold_other_group_next, gold_other_stream_next});
    tie_keeps_held: assert (!(gold_in_pass && !gold_odd && gold_chain_valid[3] && gold_group3[1:0] != 2'd0)
                            || held_minimum);
    equal_when_read: assert (!read || {gold_other_key, gold_other_group, gold_other_stream}
                                      == {gate_other_key, gate_other_group, gate_other_stream});
  end

endmodule
