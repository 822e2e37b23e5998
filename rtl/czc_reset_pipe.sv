// Reset stages from the rst_n pin to the spine and the engines.
module czc_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic engine_rst_n,  // stage 1, registered once more in each engine
  output logic spine_reset,   // any of stages 0 to 3 low
  output logic ready_allow    // next value of in_ready may be high
);

  logic stage0;
  logic stage1;
  logic stage2;
  logic stage3;

  // STAGES
  always_ff @(posedge clk) begin
    stage0 <= rst_n;
    stage1 <= stage0;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign engine_rst_n = stage1;

  // SPINE RESET
  // Stage 2 copies the engines' own port stage and stage 3 holds the spine
  // one cycle longer, so the spine leaves reset after the engines.
  assign spine_reset = ~(stage0 & stage1 & stage2 & stage3);

  // ready_allow is the next value of stages 0 to 3 together. The in_ready
  // registers take it from the pin beside stage 0, so in_ready is already
  // low in the first cycle of stage 0 and can rise in the first cycle after
  // the spine leaves reset.
  assign ready_allow = rst_n & stage0 & stage1 & stage2;

endmodule
