module est
  import datapath_pkg::*;
#(
  parameter int SPAN = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic restart,

  input  logic                       peak_valid,
  input  logic [20:0]                peak_index,
  input  logic [mag_width(SPAN)-1:0] peak_mag,
  input  logic [11:0]                peak_slot,
  input  logic [11:0]                peak_offset,
  output logic                       peak_take,

  output logic                       history_read,
  output logic [8:0]                 history_index,
  input  logic                       history_grant,
  input  logic [mag_width(SPAN)-1:0] history_mag,
  input  logic [11:0]                history_tag,

  output logic [1:0]       window_read,
  output logic [1:0][17:0] window_word,
  output logic             window_parity,
  input  logic [1:0]       window_grant,
  input  logic [1:0][63:0] window_data,

  output logic        record_valid,
  output logic [11:0] record_slot,
  output logic [32:0] record,
  output logic        ev_stale
);

  localparam int MW = mag_width(SPAN);
  localparam int SUM_WIDTH = width_of(256 * SPAN) + 1;
  localparam int POWER_WIDTH = width_of(32768 * SPAN);
  localparam int SIGNAL_WIDTH = width_of(2 * (256 * longint'(SPAN)) ** 2);
  localparam int NOISE_WIDTH = width_of(2 * SPAN * (longint'(32768) * SPAN));
  localparam int LG_WIDTH = (SIGNAL_WIDTH > NOISE_WIDTH) ? SIGNAL_WIDTH : NOISE_WIDTH;
  localparam int DIVIDE_WIDTH = MW + 6;
  localparam logic [255:0] CHIPS = preamble_chips(2 * SPAN);
  localparam logic signed [7:0] LAST = 8'(SPAN - 1);

  // request phase
  logic              take;
  logic              active_q;
  logic              requests_done;
  logic [3:0]        spacing_q;
  logic [20:0]       index_q;
  logic [MW-1:0]     mag_q;
  logic [11:0]       slot_q;
  logic [11:0]       offset_q;
  logic [19:0]       window_low;
  logic [17:0]       word_low;
  logic [16:0]       pair_q [2];
  logic signed [7:0] base_q [2];
  logic [1:0]        more;
  logic [1:0]        history_step_q;
  logic [20:0]       history_full;

  // returns, three cycles after the grant
  logic [1:0]        window_valid_q;
  logic [1:0]        window_valid_q2;
  logic signed [7:0] window_base_q [2];
  logic signed [7:0] window_base_q2 [2];
  logic [1:0][63:0]  window_data_q;
  logic [3:0]        lane_inside_q [2];
  logic [3:0]        lane_a_q [2];
  logic [3:0]        lane_b_q [2];
  logic [1:0]        history_valid_q;
  logic [1:0]        history_plus_q;
  logic [11:0]       history_expect_q [2];
  logic [MW-1:0]     minus_q;
  logic [MW-1:0]     plus_q;
  logic [MW:0]       sides_q;
  logic              stale_minus_q;
  logic              stale_plus_q;

  // window sums
  logic signed [11:0]          word_re_q [2];
  logic signed [11:0]          word_im_q [2];
  logic [POWER_WIDTH-1:0]      word_sum_q [2];
  logic [POWER_WIDTH-1:0]      word_carry_q [2];
  logic signed [SUM_WIDTH-1:0] acc_re_q;
  logic signed [SUM_WIDTH-1:0] acc_im_q;
  logic [POWER_WIDTH-1:0]      power_sum;
  logic [POWER_WIDTH-1:0]      power_carry;
  logic [POWER_WIDTH-1:0]      acc_sum_q;
  logic [POWER_WIDTH-1:0]      acc_carry_q;
  logic [3:0]                  drain_q;
  logic                        latch;

  // finish
  logic [MW-1:0]           pending_mag_q;
  logic [11:0]             pending_slot_q;
  logic [11:0]             pending_offset_q;
  logic [2:0]              step_q;
  logic [SIGNAL_WIDTH-1:0] square_sum;
  logic [SIGNAL_WIDTH-1:0] square_carry;
  logic [SIGNAL_WIDTH-1:0] square_sum_q;
  logic [SIGNAL_WIDTH-1:0] square_carry_q;
  logic [POWER_WIDTH-1:0]  power_q;
  logic signed [MW+1:0]    curve_q;
  logic signed [MW:0]      slope_q;
  logic [MW:0]             slope_size_q;
  logic                    stale_q;
  logic [11:0]             final_slot_q;
  logic [11:0]             final_offset_q;
  logic [SIGNAL_WIDTH-1:0] signal_q;
  logic [NOISE_WIDTH-1:0]  noise_q;
  logic [LG_WIDTH-1:0]     lg_input;
  logic [7:0]              lg_value;
  logic [7:0]              power_code_q;
  logic [7:0]              lg_signal_q;
  logic [7:0]              lg_noise_q;
  logic [7:0]              snr_q;
  logic signed [9:0]       snr_wide;
  logic [DIVIDE_WIDTH-1:0] remainder_q;
  logic [DIVIDE_WIDTH-1:0] divisor_q;
  logic [DIVIDE_WIDTH:0]   difference;
  logic                    fits;
  logic [3:0]              quotient_q;
  logic                    usable_q;
  logic                    negative_q;
  logic [4:0]              fraction;
  logic                    record_valid_q;
  logic [11:0]             record_slot_q;
  logic [32:0]             record_q;

  // 8 lg2(v) in eighths: exponent, then the three bits below the leading one
  function automatic logic [7:0] lg(input logic [LG_WIDTH-1:0] value);
    logic [LG_WIDTH+2:0] padded;
    logic [4:0]          exponent;
    logic [2:0]          mantissa;
    padded = {value, 3'b000};
    exponent = '0;
    mantissa = '0;
    for (int b = 0; b < LG_WIDTH; b++) begin
      if (value[b]) begin
        exponent = 5'(b);
        mantissa = padded[b +: 3];
      end
    end
    return {exponent, mantissa};
  endfunction

  // take a peak at most every 16 cycles
  assign take = peak_valid && !active_q && spacing_q == 4'hf;
  assign peak_take = take;

  assign window_low = peak_index[20:1] - 20'(SPAN - 1);
  assign word_low = window_low[19:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_q <= 4'hf;
      index_q <= '0;
      mag_q <= '0;
      slot_q <= '0;
      offset_q <= '0;
    end else if (restart) begin
      spacing_q <= 4'hf;
    end else begin
      if (take) begin
        spacing_q <= '0;
        index_q <= peak_index;
        mag_q <= peak_mag;
        slot_q <= peak_slot;
        offset_q <= peak_offset;
      end else if (spacing_q != 4'hf) begin
        spacing_q <= spacing_q + 4'd1;
      end
    end
  end

  // window reads: words alternate banks, so each bank walks its own words.
  // base is the symbol of lane 0 of the next word.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_walk
    assign more[bank] = base_q[bank] <= LAST;
    assign window_read[bank] = active_q && more[bank];
    assign window_word[bank] = {pair_q[bank], 1'(bank)};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_q[bank] <= '0;
        base_q[bank] <= 8'sd127;
      end else if (restart) begin
        base_q[bank] <= 8'sd127;
      end else if (take) begin
        pair_q[bank] <= word_low[17:1] + 17'((bank == 0) && word_low[0]);
        base_q[bank] <= ((word_low[0] == 1'(bank)) ? 8'sd0 : 8'sd4) - 8'(window_low[1:0]);
      end else if (window_read[bank] && window_grant[bank]) begin
        pair_q[bank] <= pair_q[bank] + 17'd1;
        base_q[bank] <= base_q[bank] + 8'sd8;
      end
    end
  end

  assign window_parity = index_q[0];

  // neighbours n-1 and n+1 of the correlation history
  assign history_read = active_q && history_step_q != 2'd2;
  assign history_full = history_step_q[0] ? index_q + 21'd1 : index_q - 21'd1;
  assign history_index = history_full[8:0];
  assign requests_done = active_q && !history_read && more == 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_step_q <= 2'd2;
      active_q <= 1'b0;
    end else if (restart) begin
      history_step_q <= 2'd2;
      active_q <= 1'b0;
    end else if (take) begin
      history_step_q <= 2'd0;
      active_q <= 1'b1;
    end else begin
      if (history_read && history_grant) begin
        history_step_q <= history_step_q + 2'd1;
      end
      if (requests_done) begin
        active_q <= 1'b0;
      end
    end
  end

  // lane symbols and window limits are worked out while the macro reads.
  // the read data takes a register of its own on the way from the
  // sample-history channel, so the lanes follow a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid_q <= '0;
      window_valid_q2 <= '0;
      history_valid_q <= '0;
      history_plus_q <= '0;
    end else if (restart) begin
      window_valid_q <= '0;
      window_valid_q2 <= '0;
      history_valid_q <= '0;
    end else begin
      window_valid_q <= window_read & window_grant;
      window_valid_q2 <= window_valid_q;
      history_valid_q <= {history_valid_q[0], history_read && history_grant};
      history_plus_q <= {history_plus_q[0], history_step_q[0]};
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : gen_lanes
    logic [3:0] in_window;
    logic [3:0] negate_a;
    logic [3:0] negate_b;

    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
      logic signed [7:0] symbol;

      assign symbol = window_base_q2[bank] + 8'(lane);
      assign in_window[lane] = window_valid_q2[bank] && symbol >= 8'sd0 && symbol <= LAST;
      assign negate_a[lane] = CHIPS[{symbol[6:0], 1'b0}];
      assign negate_b[lane] = CHIPS[{symbol[6:0], 1'b1}];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_base_q[bank] <= '0;
        window_base_q2[bank] <= '0;
        window_data_q[bank] <= '0;
        lane_inside_q[bank] <= '0;
        lane_a_q[bank] <= '0;
        lane_b_q[bank] <= '0;
      end else begin
        window_base_q[bank] <= base_q[bank];
        window_base_q2[bank] <= window_base_q[bank];
        window_data_q[bank] <= window_data[bank];
        lane_inside_q[bank] <= in_window;
        lane_a_q[bank] <= negate_a;
        lane_b_q[bank] <= negate_b;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_expect_q[0] <= '0;
      history_expect_q[1] <= '0;
    end else begin
      history_expect_q[0] <= history_full[20:9];
      history_expect_q[1] <= history_expect_q[0];
    end
  end

  // a tag other than the one asked for marks the entry overwritten
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      minus_q <= '0;
      plus_q <= '0;
      stale_minus_q <= 1'b0;
      stale_plus_q <= 1'b0;
    end else begin
      if (history_valid_q[1] && history_plus_q[1]) begin
        plus_q <= history_mag;
        stale_plus_q <= history_tag != history_expect_q[1];
      end
      if (history_valid_q[1] && !history_plus_q[1]) begin
        minus_q <= history_mag;
        stale_minus_q <= history_tag != history_expect_q[1];
      end
    end
  end

  // four lanes of each returned word: sample times conjugate symbol, and power
  for (genvar bank = 0; bank < 2; bank++) begin : gen_word
    logic [3:0][7:0]        lane_i;
    logic [3:0][7:0]        lane_q;
    logic signed [11:0]     re;
    logic signed [11:0]     im;
    logic [7:0][6:0]        fold;
    logic [7:0]             sign;
    logic [POWER_WIDTH-1:0] sum;
    logic [POWER_WIDTH-1:0] carry;

    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
      assign lane_i[lane] = lane_inside_q[bank][lane] ? window_data_q[bank][16*lane+8 +: 8] : 8'd0;
      assign lane_q[lane] = lane_inside_q[bank][lane] ? window_data_q[bank][16*lane +: 8] : 8'd0;
      assign fold[2*lane] = lane_i[lane][6:0] ^ {7{lane_i[lane][7]}};
      assign fold[2*lane+1] = lane_q[lane][6:0] ^ {7{lane_q[lane][7]}};
      assign sign[2*lane] = lane_i[lane][7];
      assign sign[2*lane+1] = lane_q[lane][7];
    end

    // a i + b q and a q - b i, negation as inversion plus one
    always_comb begin
      re = '0;
      im = '0;
      for (int lane = 0; lane < 4; lane++) begin
        re += 12'(signed'(lane_i[lane] ^ {8{lane_a_q[bank][lane]}})) + 12'(lane_a_q[bank][lane])
            + 12'(signed'(lane_q[lane] ^ {8{lane_b_q[bank][lane]}})) + 12'(lane_b_q[bank][lane]);
        im += 12'(signed'(lane_q[lane] ^ {8{lane_a_q[bank][lane]}})) + 12'(lane_a_q[bank][lane])
            + 12'(signed'(lane_i[lane] ^ {8{!lane_b_q[bank][lane]}})) + 12'(!lane_b_q[bank][lane]);
      end
    end

    square_sum #(
      .COUNT(8),
      .WIDTH(7),
      .OUT(POWER_WIDTH)
    ) u_power (
      .magnitude(fold),
      .negative(sign),
      .sum(sum),
      .carry(carry)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_re_q[bank] <= '0;
        word_im_q[bank] <= '0;
        word_sum_q[bank] <= '0;
        word_carry_q[bank] <= '0;
      end else begin
        word_re_q[bank] <= re;
        word_im_q[bank] <= im;
        word_sum_q[bank] <= sum;
        word_carry_q[bank] <= carry;
      end
    end
  end

  // accumulate, the power in carry-save form, and hand the sums over once
  // the last word is in
  carry_save #(
    .ROWS(6),
    .WIDTH(POWER_WIDTH)
  ) u_power_sum (
    .rows({acc_sum_q, acc_carry_q, word_sum_q[0], word_carry_q[0], word_sum_q[1], word_carry_q[1]}),
    .sum(power_sum),
    .carry(power_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re_q <= '0;
      acc_im_q <= '0;
      acc_sum_q <= '0;
      acc_carry_q <= '0;
      drain_q <= '0;
    end else if (restart) begin
      acc_re_q <= '0;
      acc_im_q <= '0;
      acc_sum_q <= '0;
      acc_carry_q <= '0;
      drain_q <= '0;
    end else begin
      drain_q <= {drain_q[2:0], requests_done};
      if (latch) begin
        acc_re_q <= '0;
        acc_im_q <= '0;
        acc_sum_q <= '0;
        acc_carry_q <= '0;
      end else begin
        acc_re_q <= acc_re_q + SUM_WIDTH'(word_re_q[0]) + SUM_WIDTH'(word_re_q[1]);
        acc_im_q <= acc_im_q + SUM_WIDTH'(word_im_q[0]) + SUM_WIDTH'(word_im_q[1]);
        acc_sum_q <= power_sum;
        acc_carry_q <= power_carry;
      end
    end
  end

  assign latch = drain_q[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_mag_q <= '0;
      pending_slot_q <= '0;
      pending_offset_q <= '0;
    end else if (requests_done) begin
      pending_mag_q <= mag_q;
      pending_slot_q <= slot_q;
      pending_offset_q <= offset_q;
    end
  end

  // S = re^2 + im^2, through carry-save form
  square_sum #(
    .COUNT(2),
    .WIDTH(SUM_WIDTH - 1),
    .OUT(SIGNAL_WIDTH)
  ) u_signal (
    .magnitude({acc_re_q[SUM_WIDTH-2:0] ^ {(SUM_WIDTH-1){acc_re_q[SUM_WIDTH-1]}}, acc_im_q[SUM_WIDTH-2:0] ^ {(SUM_WIDTH-1){acc_im_q[SUM_WIDTH-1]}}}),
    .negative({acc_re_q[SUM_WIDTH-1], acc_im_q[SUM_WIDTH-1]}),
    .sum(square_sum),
    .carry(square_carry)
  );

  // finish, one step a cycle after the latch:
  //   1  S, power code, division set-up
  //   2  N, lg S, quotient limit 8
  //   3  lg N, quotient bit 2
  //   4  snr, quotient bit 1
  //   5  quotient bit 0
  //   6  record
  always_comb begin
    case (step_q)
      3'd1: lg_input = LG_WIDTH'(power_q);
      3'd2: lg_input = LG_WIDTH'(signal_q);
      default: lg_input = LG_WIDTH'(noise_q);
    endcase
  end

  assign lg_value = lg(lg_input);
  assign snr_wide = 10'(lg_signal_q) - 10'(lg_noise_q) + 10'sd128;
  assign difference = {1'b0, remainder_q} - {1'b0, divisor_q};
  assign fits = !difference[DIVIDE_WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      sides_q <= '0;
      curve_q <= '0;
      slope_q <= '0;
      slope_size_q <= '0;
      square_sum_q <= '0;
      square_carry_q <= '0;
      power_q <= '0;
      stale_q <= 1'b0;
      final_slot_q <= '0;
      final_offset_q <= '0;
      signal_q <= '0;
      noise_q <= '0;
      power_code_q <= '0;
      lg_signal_q <= '0;
      lg_noise_q <= '0;
      snr_q <= '0;
      remainder_q <= '0;
      divisor_q <= '0;
      quotient_q <= '0;
      usable_q <= 1'b0;
      negative_q <= 1'b0;
    end else if (restart) begin
      step_q <= '0;
    end else begin
      // the neighbours are in a cycle ahead of the sums
      if (drain_q[2]) begin
        sides_q <= (MW+1)'(minus_q) + (MW+1)'(plus_q);
        slope_q <= (MW+1)'(plus_q) - (MW+1)'(minus_q);
      end

      if (latch) begin
        step_q <= 3'd1;
        square_sum_q <= square_sum;
        square_carry_q <= square_carry;
        power_q <= acc_sum_q + acc_carry_q;
        stale_q <= stale_minus_q || stale_plus_q;
        final_slot_q <= pending_slot_q;
        final_offset_q <= pending_offset_q;
        curve_q <= 2 * (MW+2)'(pending_mag_q) - (MW+2)'(sides_q);
        slope_size_q <= slope_q < 0 ? -slope_q : slope_q;
        negative_q <= slope_q < 0;
      end else if (step_q != 3'd0) begin
        step_q <= (step_q == 3'd6) ? 3'd0 : step_q + 3'd1;
      end

      case (step_q)
        3'd1: begin
          signal_q <= square_sum_q + square_carry_q;
          power_code_q <= lg_value;
          usable_q <= curve_q > 0 && !stale_q;
          remainder_q <= (DIVIDE_WIDTH'(slope_size_q) << 4) + DIVIDE_WIDTH'(curve_q);
          divisor_q <= DIVIDE_WIDTH'(curve_q) << 4;
          quotient_q <= '0;
        end
        3'd2: begin
          noise_q <= NOISE_WIDTH'(2 * SPAN) * NOISE_WIDTH'(power_q) - NOISE_WIDTH'(signal_q);
          lg_signal_q <= lg_value;
        end
        3'd3: lg_noise_q <= lg_value;
        3'd4: begin
          if (signal_q == '0) begin
            snr_q <= 8'd0;
          end else if (noise_q == '0) begin
            snr_q <= 8'd255;
          end else if (snr_wide < 0) begin
            snr_q <= 8'd0;
          end else if (snr_wide > 10'sd255) begin
            snr_q <= 8'd255;
          end else begin
            snr_q <= snr_wide[7:0];
          end
        end
        default: ;
      endcase

      // (16 |yp - ym| + d) / 2d by restoring division in steps 2 to 5,
      // stopping at 8. the remainder shifts instead of the divisor, so every
      // step compares against 16 d.
      if (step_q >= 3'd2 && step_q <= 3'd5 && quotient_q != 4'd8) begin
        remainder_q <= (fits ? difference[DIVIDE_WIDTH-1:0] : remainder_q) << 1;
        if (fits) begin
          quotient_q <= (step_q == 3'd2) ? 4'd8 : quotient_q | (4'd1 << (3'd5 - step_q));
        end
      end
    end
  end

  // arrival = 16 o + f + 8
  assign fraction = !usable_q ? 5'd8 : negative_q ? 5'd8 - 5'(quotient_q) : 5'd8 + 5'(quotient_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
      record_slot_q <= '0;
      record_q <= '0;
    end else if (restart) begin
      record_valid_q <= 1'b0;
    end else begin
      record_valid_q <= step_q == 3'd6;
      if (step_q == 3'd6) begin
        record_slot_q <= final_slot_q;
        record_q <= {{final_offset_q, 4'd0} + 16'(fraction), power_code_q, snr_q, stale_q};
      end
    end
  end

  assign record_valid = record_valid_q;
  assign record_slot = record_slot_q;
  assign record = record_q;
  assign ev_stale = record_valid_q && record_q[0];

endmodule
