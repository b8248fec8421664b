// ===========================================================================
// dvc_branch_divider.sv: shared gain divider and gain registers
// ===========================================================================

module dvc_branch_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        update_valid,
  input  logic [3:0]  update_subband,
  output logic [3:0]  read_subband,
  input  logic [25:0] read_error,
  input  logic [20:0] read_magnitude,

  input  logic [3:0]  gain_subband,
  output logic [15:0] gain
);

  localparam logic [15:0] GAIN_LIMIT = 16'hFFFF;

  // -------------------------------------------------------------------------
  // Pending subbands
  // -------------------------------------------------------------------------

  logic [15:0] pending_q;
  logic [15:0] pending_next;
  logic [3:0]  last_q;
  logic [3:0]  last_next;
  logic [3:0]  selected_q;
  logic [3:0]  selected_next;
  logic        busy_q;
  logic        start;

  assign start        = ~busy_q & ~update_valid & (pending_q != 16'd0);
  assign read_subband = selected_q;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      if (update_valid && (update_subband == 4'(s))) begin
        pending_next[s] = 1'b1;
      end else if (start && (selected_q == 4'(s))) begin
        pending_next[s] = 1'b0;
      end else begin
        pending_next[s] = pending_q[s];
      end
    end
  end

  assign last_next = start ? selected_q : last_q;

  // Round robin from the subband after the one served last. The choice is
  // made a cycle ahead from the next pending set and held in a register, to
  // keep the search off the path through the estimate's read mux.
  always_comb begin
    selected_next = 4'd0;
    for (int n = 16; n >= 1; n--) begin
      if (pending_next[4'(last_next + 4'(n))]) begin
        selected_next = 4'(last_next + 4'(n));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q  <= 16'd0;
      last_q     <= 4'd15;
      selected_q <= 4'd0;
    end else begin
      pending_q  <= pending_next;
      last_q     <= last_next;
      selected_q <= selected_next;
    end
  end

  // -------------------------------------------------------------------------
  // Restoring division
  // -------------------------------------------------------------------------

  // Two quotients are found 16 bits at a time against a divisor shifted left
  // by 15: the ratio SM * 256 / SE, then the noise floor NOISE_FLOOR / SM.
  // Quotients of 65,536 and more are caught before the first step and
  // saturate, as does a zero or negative error estimate.
  localparam logic [28:0] NOISE_FLOOR = 29'(264) << 16;

  logic [28:0] dividend;
  logic        saturate;
  logic        floor_saturate;
  logic [4:0]  step_q;
  logic        second_q;
  logic [3:0]  subband_q;
  logic [20:0] magnitude_q;
  logic [15:0] ratio_q;
  logic [28:0] remainder_q;
  logic [40:0] divisor_q;
  logic [15:0] quotient_q;
  logic        turn;
  logic        finish;
  logic        fits;

  assign dividend       = {read_magnitude[20:0], 8'd0};
  assign saturate       = read_error[25] || (read_error == 26'd0) || ({16'd0, read_magnitude[20:8]} >= {3'b000, read_error[25:0]});
  assign floor_saturate = (magnitude_q <= 21'(NOISE_FLOOR >> 16));
  assign fits           = ({12'd0, remainder_q} >= divisor_q);
  assign turn           = busy_q & (step_q == 5'd0) & ~second_q;
  assign finish         = busy_q & (step_q == 5'd0) & second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q   <= 1'b0;
      step_q   <= 5'd0;
      second_q <= 1'b0;
    end else if (start) begin
      busy_q   <= 1'b1;
      step_q   <= saturate ? 5'd0 : 5'd16;
      second_q <= 1'b0;
    end else if (turn) begin
      step_q   <= floor_saturate ? 5'd0 : 5'd16;
      second_q <= 1'b1;
    end else if (busy_q) begin
      if (step_q == 5'd0) begin
        busy_q <= 1'b0;
      end else begin
        step_q <= step_q - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      subband_q   <= selected_q;
      magnitude_q <= read_magnitude;
      remainder_q <= dividend;
      divisor_q   <= {read_error[25:0], 15'd0};
      quotient_q  <= saturate ? GAIN_LIMIT : 16'd0;
    end else if (turn) begin
      ratio_q     <= quotient_q;
      remainder_q <= NOISE_FLOOR;
      divisor_q   <= {5'd0, magnitude_q, 15'd0};
      quotient_q  <= floor_saturate ? GAIN_LIMIT : 16'd0;
    end else if (busy_q && (step_q != 5'd0)) begin
      if (fits) begin
        remainder_q <= remainder_q - divisor_q[28:0];
      end
      divisor_q  <= divisor_q >> 1;
      quotient_q <= {quotient_q[14:0], fits};
    end
  end

  // -------------------------------------------------------------------------
  // Gain
  // -------------------------------------------------------------------------

  // The gain is the ratio, cut to four times its excess over the noise
  // floor and to zero below the floor. The smoothed magnitude is never
  // negative, so the floor saturates on its size alone.
  logic [16:0] excess;
  logic [17:0] excess_scaled;
  logic [15:0] result;

  assign excess        = {1'b0, ratio_q} - {1'b0, quotient_q};
  assign excess_scaled = {excess[15:0], 2'b00};

  always_comb begin
    if (excess[16]) begin
      result = 16'd0;
    end else if (excess_scaled >= {2'b00, ratio_q}) begin
      result = ratio_q;
    end else begin
      result = excess_scaled[15:0];
    end
  end

  // -------------------------------------------------------------------------
  // Gain registers
  // -------------------------------------------------------------------------

  logic [15:0] gain_q [0:15];

  // The gates open during reset for the same reason as those of the noise
  // estimate.
  for (genvar s = 0; s < 16; s++) begin : g_gain
    logic        gain_clk;
    logic [15:0] gain_value_q;

    dvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | (finish & (subband_q == 4'(s)))),
      .test_enable (scan_en),
      .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_value_q <= GAIN_LIMIT;
      end else begin
        gain_value_q <= result;
      end
    end

    assign gain_q[s] = gain_value_q;
  end

  assign gain = gain_q[gain_subband];

endmodule
