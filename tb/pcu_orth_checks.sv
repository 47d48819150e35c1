// Orthonormalizer step pipeline checks

// The sign-off bench may not look inside the block, so this checker is bound
// in a separate build of the bench (tests/cases/survivor_faults.py).
module pcu_orth_checks #(
  parameter int STAGES = 2
) (
  input logic              clk,
  input logic              rst,
  input logic [STAGES-1:0] projection_valid
);

  logic checking = 1'b0;
  logic [STAGES-1:0] previous;

  // Check that every projection stage follows the one before it
  always @(posedge clk) begin
    if (checking) begin
      for (int stage = 1; stage < STAGES; stage++) begin
        if (projection_valid[stage] && !previous[stage-1]) begin
          $error("orthonormalizer projection stage %0d valid without stage %0d in the cycle before", stage,
                 stage - 1);
        end
      end
    end
    previous <= projection_valid;
    checking <= checking || rst;
  end

endmodule

bind pcu_orth pcu_orth_checks #(
  .STAGES(PROJECTION_STAGES)
) u_orth_checks (
  .clk(clk),
  .rst(rst),
  .projection_valid(projection_valid)
);
