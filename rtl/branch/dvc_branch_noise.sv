// ===========================================================================
// dvc_branch_noise.sv: per-subband noise estimate
// ===========================================================================

module dvc_branch_noise (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [2:0]         cfg_smooth,

  input  logic               carrier_close,
  input  logic               carrier_abandon,
  input  logic               carrier_data,
  input  logic               carrier_last,
  input  logic [3:0]         carrier_subband,
  input  logic signed [12:0] real_part,
  input  logic signed [12:0] imag_part,

  output logic               update_valid,
  output logic [3:0]         update_subband,
  input  logic [3:0]         read_subband,
  output logic [25:0]        read_error,
  output logic [20:0]        read_magnitude
);

  logic [2:0] smooth_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_q <= 3'd0;
    end else begin
      smooth_q <= cfg_smooth;
    end
  end

  // -------------------------------------------------------------------------
  // Axis distance and magnitude
  // -------------------------------------------------------------------------

  logic [11:0]        real_magnitude;
  logic [11:0]        imag_magnitude;
  logic signed [12:0] distance;

  assign real_magnitude = real_part[12] ? 12'(-real_part) : real_part[11:0];
  assign imag_magnitude = imag_part[12] ? 12'(-imag_part) : imag_part[11:0];
  assign distance       = {1'b0, real_magnitude} - {1'b0, imag_magnitude};

  logic        close1_q;
  logic        abandon1_q;
  logic        data1_q;
  logic        last1_q;
  logic [3:0]  subband1_q;
  logic [11:0] distance1_q;
  logic [12:0] magnitude1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close1_q   <= 1'b0;
      abandon1_q <= 1'b0;
      data1_q    <= 1'b0;
      last1_q    <= 1'b0;
    end else begin
      close1_q   <= carrier_close;
      abandon1_q <= carrier_abandon;
      data1_q    <= carrier_data;
      last1_q    <= carrier_last;
    end
  end

  always_ff @(posedge clk) begin
    subband1_q   <= carrier_subband;
    distance1_q  <= distance[12] ? 12'(-distance) : distance[11:0];
    magnitude1_q <= {1'b0, real_magnitude} + {1'b0, imag_magnitude};
  end

  // -------------------------------------------------------------------------
  // Square
  // -------------------------------------------------------------------------

  logic        close2_q;
  logic        abandon2_q;
  logic        data2_q;
  logic        last2_q;
  logic [3:0]  subband2_q;
  logic [23:0] square2_q;
  logic [12:0] magnitude2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close2_q   <= 1'b0;
      abandon2_q <= 1'b0;
      data2_q    <= 1'b0;
      last2_q    <= 1'b0;
    end else begin
      close2_q   <= close1_q;
      abandon2_q <= abandon1_q;
      data2_q    <= data1_q;
      last2_q    <= last1_q;
    end
  end

  always_ff @(posedge clk) begin
    subband2_q   <= subband1_q;
    square2_q    <= distance1_q * distance1_q;
    magnitude2_q <= magnitude1_q;
  end

  // -------------------------------------------------------------------------
  // Subband sums
  // -------------------------------------------------------------------------

  logic        open_q;
  logic        flush_q;
  logic [3:0]  subband_q;
  logic [24:0] error_sum_q;
  logic [19:0] magnitude_sum_q;
  logic        open;
  logic        new_subband;
  logic        request;

  assign open        = open_q & ~close2_q;
  assign new_subband = data2_q & (~open | (subband2_q != subband_q));

  // An abandoned symbol leaves its open subband without an update.
  assign request = flush_q | (open_q & close2_q & ~abandon2_q) | (open & new_subband);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q  <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      flush_q <= last2_q;
      if (data2_q) begin
        open_q <= ~last2_q;
      end else if (close2_q) begin
        open_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data2_q) begin
      subband_q <= subband2_q;
      if (new_subband) begin
        error_sum_q     <= 25'(square2_q[23:8]);
        magnitude_sum_q <= 20'(magnitude2_q);
      end else begin
        error_sum_q     <= error_sum_q + 25'(square2_q[23:8]);
        magnitude_sum_q <= magnitude_sum_q + 20'(magnitude2_q);
      end
    end
  end

  logic        request_q;
  logic [3:0]  request_subband_q;
  logic [24:0] request_error_q;
  logic [19:0] request_magnitude_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      request_subband_q   <= subband_q;
      request_error_q     <= error_sum_q;
      request_magnitude_q <= magnitude_sum_q;
    end
  end

  // -------------------------------------------------------------------------
  // Smoothed estimates
  // -------------------------------------------------------------------------

  logic signed [25:0] error_q     [0:15];
  logic signed [20:0] magnitude_q [0:15];
  logic signed [25:0] error_old;
  logic signed [20:0] magnitude_old;
  logic signed [26:0] error_difference;
  logic signed [21:0] magnitude_difference;
  logic signed [26:0] error_step;
  logic signed [21:0] magnitude_step;
  logic signed [25:0] error_new;
  logic signed [20:0] magnitude_new;
  logic [15:0]        empty;
  logic [2:0]         shift;

  // The update and the divider share one read mux, so the divider does not
  // start in a cycle with an update. An empty estimate takes the sums
  // unsmoothed, which spares the gains a start from zero. Its flag is
  // selected by the request alone, to keep it off the path from the
  // divider's read.
  logic [3:0] access_subband;

  assign access_subband       = request_q ? request_subband_q : read_subband;
  assign error_old            = error_q[access_subband];
  assign magnitude_old        = magnitude_q[access_subband];
  assign error_difference     = {2'b00, request_error_q} - {error_old[25], error_old};
  assign magnitude_difference = {2'b00, request_magnitude_q} - {magnitude_old[20], magnitude_old};
  assign shift                = empty[request_subband_q] ? 3'd0 : smooth_q;
  assign error_step           = error_difference >>> shift;
  assign magnitude_step       = magnitude_difference >>> shift;
  assign error_new            = error_old + error_step[25:0];
  assign magnitude_new        = magnitude_old + magnitude_step[20:0];

  // Each gate also opens during reset. A simulation that holds rst_n low
  // from time zero gives the asynchronous reset no edge, and these banks
  // would otherwise keep their start values until their first update.
  for (genvar s = 0; s < 16; s++) begin : g_subband
    logic               subband_clk;
    logic signed [25:0] error_value_q;
    logic signed [20:0] magnitude_value_q;

    dvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | (request_q & (request_subband_q == 4'(s)))),
      .test_enable (scan_en),
      .gated_clk   (subband_clk)
    );

    always_ff @(posedge subband_clk or negedge rst_n) begin
      if (!rst_n) begin
        error_value_q     <= 26'sd0;
        magnitude_value_q <= 21'sd0;
      end else begin
        error_value_q     <= error_new;
        magnitude_value_q <= magnitude_new;
      end
    end

    assign error_q[s]     = error_value_q;
    assign magnitude_q[s] = magnitude_value_q;
    assign empty[s]       = (magnitude_value_q == 21'sd0);
  end

  assign update_valid   = request_q;
  assign update_subband = request_subband_q;
  assign read_error     = error_old;
  assign read_magnitude = magnitude_old;

endmodule
