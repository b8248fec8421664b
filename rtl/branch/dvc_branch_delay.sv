// ===========================================================================
// dvc_branch_delay.sv: carrier delay ahead of the store decision
// ===========================================================================

module dvc_branch_delay #(
  parameter int WIDTH = 38,
  parameter int DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_before_last,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_q [0:DEPTH-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < DEPTH; n++) begin
        stage_q[n] <= '0;
      end
    end else begin
      stage_q[0] <= data_in;
      for (int n = 1; n < DEPTH; n++) begin
        stage_q[n] <= stage_q[n-1];
      end
    end
  end

  if (DEPTH > 1) begin : g_before_last
    assign data_before_last = stage_q[DEPTH-2];
  end else begin : g_before_last
    assign data_before_last = data_in;
  end

  assign data_out = stage_q[DEPTH-1];

endmodule
