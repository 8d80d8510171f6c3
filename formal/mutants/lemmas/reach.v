// ============================================================
// reach.v  Covers: the miter leaves reset and runs frames
// ============================================================

// Ports name miter nets: gold__ or gate__, then the flat path with __ for dots
module lemma_reach (
  input miter__reset_released,
  input gold__u_pass_sequencer__running,
  input gold__u_lane0__input_valid,
  input gold__u_lane3__input_valid
);

  always @* begin
    cover (miter__reset_released);
    cover (miter__reset_released && gold__u_pass_sequencer__running);
    cover (miter__reset_released && gold__u_pass_sequencer__running && gold__u_lane0__input_valid);
    cover (miter__reset_released && gold__u_pass_sequencer__running && gold__u_lane3__input_valid);
  end

endmodule
