// ===========================================================================
// dvc_branch_derotate.sv: removal of the offset's phase step
// ===========================================================================

module dvc_branch_derotate #(
  parameter int SIDE_WIDTH = 28
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [SIDE_WIDTH-1:0] side_in,
  input  logic signed [3:0]     offset,
  input  logic signed [12:0]    real_part,
  input  logic signed [12:0]    imag_part,

  output logic [SIDE_WIDTH-1:0] side_out,
  output logic signed [12:0]    real_out,
  output logic signed [12:0]    imag_out
);

  // -------------------------------------------------------------------------
  // Residual products
  // -------------------------------------------------------------------------

  // The step of 504/2048 turns per bin of offset is taken as one quarter turn
  // less a residual of 25/1024 radians, so only the residual is multiplied.
  logic [SIDE_WIDTH-1:0] side1_q;
  logic signed [8:0]     coefficient;
  logic [1:0]            quarter1_q;
  logic signed [12:0]    real1_q;
  logic signed [12:0]    imag1_q;
  logic signed [21:0]    real_cross1_q;
  logic signed [21:0]    imag_cross1_q;

  assign coefficient = 9'sd25 * offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side1_q  <= '0;
      side_out <= '0;
    end else begin
      side1_q  <= side_in;
      side_out <= side1_q;
    end
  end

  always_ff @(posedge clk) begin
    quarter1_q    <= offset[1:0];
    real1_q       <= real_part;
    imag1_q       <= imag_part;
    real_cross1_q <= coefficient * imag_part;
    imag_cross1_q <= coefficient * real_part;
  end

  // -------------------------------------------------------------------------
  // Quarter turns, sums and rounding
  // -------------------------------------------------------------------------

  logic signed [23:0] real_scaled;
  logic signed [23:0] imag_scaled;
  logic signed [23:0] real_sum;
  logic signed [23:0] imag_sum;

  assign real_scaled = 24'(real1_q) <<< 10;
  assign imag_scaled = 24'(imag1_q) <<< 10;

  always_comb begin
    case (quarter1_q)
      2'd0: begin
        real_sum = real_scaled - real_cross1_q;
        imag_sum = imag_scaled + imag_cross1_q;
      end
      2'd1: begin
        real_sum = imag_scaled + imag_cross1_q;
        imag_sum = real_cross1_q - real_scaled;
      end
      2'd2: begin
        real_sum = real_cross1_q - real_scaled;
        imag_sum = -imag_scaled - imag_cross1_q;
      end
      default: begin
        real_sum = -imag_scaled - imag_cross1_q;
        imag_sum = real_scaled - real_cross1_q;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    real_out <= 13'((real_sum + 24'sd512) >>> 10);
    imag_out <= 13'((imag_sum + 24'sd512) >>> 10);
  end

endmodule
