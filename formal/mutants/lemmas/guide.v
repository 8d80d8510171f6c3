// ============================================================
// guide.v  Narrowed inputs for the free-mode searches
// ============================================================

// Both clocks tick in every step, every output is ready and every input
// offers a beat. A trace found under these assumptions is still a trace.
module lemma_guide (
  input core_tick,
  input hclk_tick,
  input gold__m_axis0_tready,
  input gold__m_axis1_tready,
  input gold__m_axis2_tready,
  input gold__m_axis3_tready,
  input gold__s_axis0_tvalid,
  input gold__s_axis1_tvalid,
  input gold__s_axis2_tvalid,
  input gold__s_axis3_tvalid,
  input gold__s_axis0_tuser,
  input gold__s_axis1_tuser,
  input gold__s_axis2_tuser,
  input gold__s_axis3_tuser
);

  always @* begin
    assume (core_tick && hclk_tick);
    assume (gold__m_axis0_tready && gold__m_axis1_tready && gold__m_axis2_tready && gold__m_axis3_tready);
    assume (gold__s_axis0_tvalid && gold__s_axis1_tvalid && gold__s_axis2_tvalid && gold__s_axis3_tvalid);
    assume (gold__s_axis0_tuser && gold__s_axis1_tuser && gold__s_axis2_tuser && gold__s_axis3_tuser);
  end

endmodule
