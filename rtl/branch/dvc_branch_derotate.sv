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
  // A product keeps its bits from 10 up, bit 9 and whether any bit below is
  // set, which is all that its rounding with either sign needs.
  logic [SIDE_WIDTH-1:0] side1_q;
  logic signed [21:0]    real_cross;
  logic signed [21:0]    imag_cross;
  logic [1:0]            quarter1_q;
  logic signed [12:0]    real1_q;
  logic signed [12:0]    imag1_q;
  logic signed [11:0]    real_high1_q;
  logic signed [11:0]    imag_high1_q;
  logic                  real_half1_q;
  logic                  imag_half1_q;
  logic                  real_rest1_q;
  logic                  imag_rest1_q;

  assign real_cross = offset * imag_part * 22'sd25;
  assign imag_cross = offset * real_part * 22'sd25;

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
    quarter1_q   <= offset[1:0];
    real1_q      <= real_part;
    imag1_q      <= imag_part;
    real_high1_q <= real_cross[21:10];
    imag_high1_q <= imag_cross[21:10];
    real_half1_q <= real_cross[9];
    imag_half1_q <= imag_cross[9];
    real_rest1_q <= |real_cross[8:0];
    imag_rest1_q <= |imag_cross[8:0];
  end

  // -------------------------------------------------------------------------
  // Quarter turns and rounding
  // -------------------------------------------------------------------------

  // (P + 512) >>> 10 is high + half, and (512 - P) >>> 10 is
  // -(high + (half & rest)).
  logic signed [12:0] real_plus;
  logic signed [12:0] real_minus;
  logic signed [12:0] imag_plus;
  logic signed [12:0] imag_minus;

  assign real_plus  = 13'(real_high1_q) + 13'(real_half1_q);
  assign real_minus = -(13'(real_high1_q) + 13'(real_half1_q & real_rest1_q));
  assign imag_plus  = 13'(imag_high1_q) + 13'(imag_half1_q);
  assign imag_minus = -(13'(imag_high1_q) + 13'(imag_half1_q & imag_rest1_q));

  always_ff @(posedge clk) begin
    case (quarter1_q)
      2'd0: begin
        real_out <= real1_q + real_minus;
        imag_out <= imag1_q + imag_plus;
      end
      2'd1: begin
        real_out <= imag1_q + imag_plus;
        imag_out <= real_plus - real1_q;
      end
      2'd2: begin
        real_out <= real_plus - real1_q;
        imag_out <= imag_minus - imag1_q;
      end
      default: begin
        real_out <= imag_minus - imag1_q;
        imag_out <= real1_q + real_minus;
      end
    endcase
  end

endmodule
