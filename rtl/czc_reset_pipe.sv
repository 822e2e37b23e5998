// Reset stages from the rst_n pin to the spine and the engines.
module czc_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic [3:0] engine_rst_n,  // stage 1, one copy an engine, registered once more inside
  output logic spine_reset,   // any of stages 0 to 3 low
  output logic ready_allow    // next value of in_ready may be high
);

  logic stage0;
  (* keep *) logic stage1;  // also copied beside each engine below
  logic stage2;
  logic stage3;

  // STAGES
  always_ff @(posedge clk) begin
    stage0 <= rst_n;
    stage1 <= stage0;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // ENGINE COPIES
  // One register drove all four engine pins about 100 um away and missed the engines' 180 ps
  // input budget by 87 ps (run t15), so each engine takes its own copy of stage 1.
  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    (* keep *) logic stage1_copy;  // stage1
    always_ff @(posedge clk) begin
      stage1_copy <= stage0;
    end
    assign engine_rst_n[engine] = stage1_copy;
  end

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
