// Trilinear offset arithmetic of the local unit, S5 to S9.
module tmo_local_interp (
  input  logic               clk,
  input  logic               en,
  input  logic               scan_en,
  input  logic [35:0]        pixel,    // tone output entering S5
  input  logic               load,     // active pixel entering S5
  input  logic [3:0]         active,   // active pixel in S5 to S8
  input  logic [3:0][95:0]   window,   // nodes N00, N10, N01, N11
  input  logic [5:0]         cell_x,   // x & 63 of the pixel in S7
  input  logic [5:0]         cell_y,   // y & 63 of the pixel in S8
  output logic [12:0]        sum       // offset in halves before rounding, in S9
);

  // STAGE CLOCK GATES
  logic [4:0] stage_enable;
  logic [4:0] stage_clock;

  always_comb begin
    stage_enable[0] = en & load;
    for (int i = 1; i < 5; i++) begin
      stage_enable[i] = en & active[i-1];
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_stage_gate
    tmo_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[i])
    );
  end

  // S5 LUMINANCE, BIN AND FRACTION
  logic [19:0] luma_sum;
  logic [2:0]  bin_q;
  logic [7:0]  fraction_z_q;

  always_comb begin
    luma_sum = 20'd67 * pixel[35:24] + 20'd174 * pixel[23:12] + 20'd15 * pixel[11:0] + 20'd128;
  end

  always_ff @(posedge stage_clock[0]) begin
    bin_q        <= luma_sum[19:17];
    fraction_z_q <= luma_sum[16:9];
  end

  // S6 GATHER
  logic [2:0]         upper_bin;
  logic signed [11:0] lower_value [4];
  logic signed [11:0] upper_value [4];
  logic signed [11:0] base_q      [4];
  logic signed [12:0] delta_q     [4];
  logic [7:0]         fraction_z6_q;

  always_comb begin
    upper_bin = (bin_q == 3'd7) ? 3'd7 : bin_q + 3'd1;
    for (int n = 0; n < 4; n++) begin
      lower_value[n] = window[n][12*bin_q +: 12];
      upper_value[n] = window[n][12*upper_bin +: 12];
    end
  end

  always_ff @(posedge stage_clock[1]) begin
    for (int n = 0; n < 4; n++) begin
      base_q[n]  <= lower_value[n];
      delta_q[n] <= 13'(upper_value[n]) - 13'(lower_value[n]);
    end
    fraction_z6_q <= fraction_z_q;
  end

  // S7 ALONG LUMINANCE
  // v[l] (256 - fz) + v[h] fz is formed as v[l] 256 + (v[h] - v[l]) fz,
  // which needs one product a node.
  logic signed [8:0]  weight_z;
  logic signed [19:0] blend_q [4];

  always_comb begin
    weight_z = $signed({1'b0, fraction_z6_q});
  end

  always_ff @(posedge stage_clock[2]) begin
    for (int n = 0; n < 4; n++) begin
      blend_q[n] <= (20'(base_q[n]) <<< 8) + 20'(delta_q[n] * weight_z);
    end
  end

  // S8 ALONG X
  // fx and fy are four times the position in the cell, so the x and y
  // weights are taken at a quarter and the factor 16 moves into the rounding.
  logic signed [7:0]  weight_left;
  logic signed [7:0]  weight_right;
  logic signed [25:0] across_q [2];

  always_comb begin
    weight_left  = $signed(8'd64 - {2'b00, cell_x});
    weight_right = $signed({2'b00, cell_x});
  end

  always_ff @(posedge stage_clock[3]) begin
    across_q[0] <= 26'(blend_q[0] * weight_left) + 26'(blend_q[1] * weight_right);
    across_q[1] <= 26'(blend_q[2] * weight_left) + 26'(blend_q[3] * weight_right);
  end

  // S9 ALONG Y
  // The sum is the offset times 2^20, and only its top 13 bits are kept.
  logic signed [7:0]  weight_up;
  logic signed [7:0]  weight_down;
  logic signed [31:0] down_sum;

  always_comb begin
    weight_up   = $signed(8'd64 - {2'b00, cell_y});
    weight_down = $signed({2'b00, cell_y});
    down_sum    = 32'(across_q[0] * weight_up) + 32'(across_q[1] * weight_down);
  end

  always_ff @(posedge stage_clock[4]) begin
    sum <= down_sum[31:19];
  end

endmodule
