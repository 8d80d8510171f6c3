// ============================================================
// mutant104.v  Invariants for lane 0 best_valid without reset
// ============================================================

// Ports name miter nets: gold__ or gate__, then the flat path with __ for dots
module lemma_mutant104 (
  input gold__u_core_reset__first_stage,
  input gold__u_core_reset__second_stage,
  input gold__u_lane0__pick_valid,
  input gold__u_lane0__u_output_skid__in_ready,
  input gold__u_lane0__best_valid,
  input gate__u_lane0__best_valid
);

  wire first  = gold__u_core_reset__first_stage;
  wire second = gold__u_core_reset__second_stage;

  // The reset synchronizer only empties from the first stage
  always @* assert (!first || second);

  // The last reset edge has already cleared the pick stage
  always @* assert (!(second && !first) || !gold__u_lane0__pick_valid);

  // The copies part only inside a reset, with the lane unable to advance
  always @* assert ((gate__u_lane0__best_valid == gold__u_lane0__best_valid) ||
                    (second && !gold__u_lane0__pick_valid && !gold__u_lane0__u_output_skid__in_ready));

endmodule
