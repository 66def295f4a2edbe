module flight (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        phase_valid,
  input  logic [3:0]  phase_slot,
  input  logic        phase_first,
  input  logic [15:0] phase,

  input  logic [15:0] spacing12,
  input  logic [15:0] spacing23,
  input  logic [20:0] weight_sum12,
  input  logic [20:0] weight_sum23,
  input  logic [23:0] tau_model,

  output logic [47:0] bpm_phase,
  output logic        tau_valid,
  output logic [23:0] tau
);

  logic [15:0]        length12;
  logic [15:0]        length23;
  logic [20:0]        weight12;
  logic [20:0]        weight23;
  logic               long23;
  logic               model_step;
  logic [15:0]        length_short;
  logic signed [26:0] near;
  logic signed [26:0] far;
  logic signed [26:0] turn;
  logic               length_zero;
  logic signed [42:0] lower_near;
  logic signed [42:0] lower_far;
  logic signed [42:0] higher_near;
  logic signed [42:0] higher_far;
  logic signed [42:0] spread_lower;
  logic signed [42:0] spread_higher;
  logic signed [42:0] spread_none;

  logic [15:0]        reference;
  logic [15:0]        phase1;
  logic [15:0]        phase2;
  logic               last_slot;

  logic               difference_valid;
  logic [15:0]        difference12;
  logic [15:0]        difference23;

  logic signed [23:0] prediction12;
  logic signed [23:0] prediction23;
  logic signed [23:0] unwrapped12;
  logic signed [23:0] unwrapped23;

  logic               unwrap_valid;
  logic               cross_valid;
  logic               choice_valid;
  logic               partial_valid;
  logic               total_valid;
  logic               source_valid;
  logic               scaled_valid;
  logic signed [23:0] multiplicand12;
  logic signed [23:0] multiplicand23;
  logic [17:0]        multiplier [4];
  logic signed [34:0] product [4];

  logic signed [23:0] longer;
  logic signed [23:0] longer_lower;
  logic signed [23:0] longer_higher;
  logic               wrap_lower;
  logic               wrap_higher;
  logic               wrap12_lower;
  logic               wrap12_higher;
  logic               wrap23_lower;
  logic               wrap23_higher;
  logic signed [42:0] step_lower;
  logic signed [42:0] step_higher;
  logic signed [42:0] step_both;
  logic [42:0]        term [4];
  logic [42:0]        first_sum;
  logic [42:0]        first_carry;
  logic [42:0]        mismatch_sum;
  logic [42:0]        mismatch_carry;
  logic               lower_negative;
  logic               higher_negative;
  logic               both_negative;
  logic               lower_up;
  logic               higher_up;
  logic               spread_up;
  logic               lower_wins;
  logic               higher_wins;
  logic               higher_over_lower;
  logic               take_lower;
  logic               take_higher;
  logic signed [23:0] chosen12;
  logic signed [23:0] chosen23;

  logic signed [47:0] total;
  logic signed [29:0] tau_whole;
  logic signed [23:0] tau_next;

  logic signed [39:0] scaled12;
  logic signed [39:0] scaled23;

  // working copy, taken when the first interval of a pulse arrives
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      length12 <= '0;
      length23 <= '0;
      weight12 <= '0;
      weight23 <= '0;
      long23 <= 1'b0;
      model_step <= 1'b0;
    end else begin
      model_step <= phase_valid & phase_first & (phase_slot == 4'd0);
      if (phase_valid & phase_first & (phase_slot == 4'd0)) begin
        length12 <= spacing12;
        length23 <= spacing23;
        weight12 <= weight_sum12;
        weight23 <= weight_sum23;
        long23 <= spacing23 >= spacing12;
      end
    end
  end

  // a turn on the longer pair moves L12 u23 - L23 u12 by the shorter spacing times 2^16,
  // or by that less 2^24 times the spacing where the 24-bit candidate wraps; the steps
  // below count in units of 2^16
  assign length_short = long23 ? length12 : length23;
  assign near = $signed({11'd0, length_short});
  assign turn = $signed({3'd0, length_short, 8'd0});
  assign far = turn - near;

  // every step carries 2 + 2^9 in its low bits, which completes the two inverted terms of
  // the mismatch, less one where its test asks for a positive sum, so that every test reads
  // a sign alone
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      length_zero <= 1'b1;
      lower_near <= '0;
      lower_far <= '0;
      higher_near <= '0;
      higher_far <= '0;
      spread_lower <= '0;
      spread_higher <= '0;
      spread_none <= '0;
    end else if (model_step) begin
      length_zero <= length_short == 16'd0;
      lower_near <= long23 ? {-near, 16'd513} : {near, 16'd514};
      lower_far <= long23 ? {far, 16'd514} : {-far, 16'd513};
      higher_near <= long23 ? {near, 16'd514} : {-near, 16'd513};
      higher_far <= long23 ? {-far, 16'd513} : {far, 16'd514};
      spread_lower <= long23 ? {turn, 16'd513} : {-turn, 16'd514};
      spread_higher <= long23 ? {-turn, 16'd513} : {turn, 16'd514};
      spread_none <= long23 ? 43'sd514 : 43'sd513;
    end
  end

  // reference, bpm 1 and bpm 2 sums wait for the bpm 3 sum
  assign last_slot = phase_valid & (phase_slot == 4'd15);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reference <= '0;
      phase1 <= '0;
      phase2 <= '0;
    end else if (phase_valid) begin
      if (phase_slot == 4'd0)
        reference <= phase;
      if (phase_slot == 4'd5)
        phase1 <= phase;
      if (phase_slot == 4'd10)
        phase2 <= phase;
    end
  end

  // reference subtraction and pair differences, upstream less downstream
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      difference_valid <= 1'b0;
      difference12 <= '0;
      difference23 <= '0;
      bpm_phase <= '0;
    end else begin
      difference_valid <= last_slot;
      if (last_slot) begin
        difference12 <= phase1 - phase2;
        difference23 <= phase2 - phase;
        bpm_phase <= {phase - reference, phase2 - reference, phase1 - reference};
      end
    end
  end

  // unwrap to the candidate nearest the prediction, kept in 24 bits
  assign unwrapped12 = prediction12 + 24'(signed'(difference12 - prediction12[15:0]));
  assign unwrapped23 = prediction23 + 24'(signed'(difference23 - prediction23[15:0]));

  // radix-4 Booth digits of an 11-bit multiplier, as select one, select double
  // and negate for each digit
  function automatic logic [17:0] booth_digits(input logic [10:0] value);
    logic [13:0] bits;
    logic [2:0]  triple;
    bits = {2'b00, value, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      triple = bits[2 * digit +: 3];
      booth_digits[3 * digit] = triple[1] ^ triple[0];
      booth_digits[3 * digit + 1] = (triple[2] ^ triple[1]) & ~(triple[1] ^ triple[0]);
      booth_digits[3 * digit + 2] = triple[2] & ~(triple[1] & triple[0]);
    end
  endfunction

  function automatic logic [69:0] carry_save(input logic [34:0] first, input logic [34:0] second, input logic [34:0] third);
    logic [34:0] sum;
    logic [34:0] carry;
    sum = first ^ second ^ third;
    carry = (first & second) | (first & third) | (second & third);
    carry_save = {sum, carry << 1};
  endfunction

  function automatic logic signed [34:0] booth_product(input logic signed [23:0] multiplicand, input logic [17:0] digits);
    logic [34:0] single;
    logic [34:0] double;
    logic [34:0] selected;
    logic [34:0] rows [7];
    logic [69:0] level [5];
    single = 35'(multiplicand);
    double = single << 1;
    rows[6] = '0;
    for (int digit = 0; digit < 6; digit++) begin
      selected = '0;
      if (digits[3 * digit])
        selected = single;
      else if (digits[3 * digit + 1])
        selected = double;
      rows[digit] = (selected ^ {35{digits[3 * digit + 2]}}) << (2 * digit);
      rows[6][2 * digit] = digits[3 * digit + 2];
    end
    level[0] = carry_save(rows[0], rows[1], rows[2]);
    level[1] = carry_save(rows[3], rows[4], rows[5]);
    level[2] = carry_save(level[0][69:35], level[0][34:0], level[1][69:35]);
    level[3] = carry_save(level[1][34:0], rows[6], level[2][69:35]);
    level[4] = carry_save(level[3][69:35], level[3][34:0], level[2][34:0]);
    booth_product = level[4][69:35] + level[4][34:0];
  endfunction

  // one bank of four 24 x 11 multipliers serves the consistency, combination and prediction
  // steps; both operands are registered in the cycle before each use, so the bank sees no
  // select: u12 L23 and u23 L12, then w12 u12 and w23 u23, then L12 and L23 times the source
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unwrap_valid <= 1'b0;
      cross_valid <= 1'b0;
      choice_valid <= 1'b0;
      partial_valid <= 1'b0;
      total_valid <= 1'b0;
      source_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      unwrap_valid <= difference_valid;
      cross_valid <= unwrap_valid;
      choice_valid <= cross_valid;
      partial_valid <= choice_valid;
      total_valid <= partial_valid;
      source_valid <= total_valid | model_step;
      scaled_valid <= source_valid;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      multiplicand12 <= '0;
      multiplicand23 <= '0;
    end else if (cross_valid) begin
      multiplicand12 <= chosen12;
      multiplicand23 <= chosen23;
    end else if (difference_valid) begin
      multiplicand12 <= unwrapped12;
      multiplicand23 <= unwrapped23;
    end else if (total_valid) begin
      multiplicand12 <= tau_next;
      multiplicand23 <= tau_next;
    end else if (model_step) begin
      multiplicand12 <= tau_model;
      multiplicand23 <= tau_model;
    end
  end

  // The choice two cycles later needs to know whether a turn up or down wraps
  // the unwrapped value. Both pairs' wraps are registered with the value, so
  // that the compare stays out of the choice.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wrap12_lower <= 1'b0;
      wrap12_higher <= 1'b0;
      wrap23_lower <= 1'b0;
      wrap23_higher <= 1'b0;
    end else if (difference_valid) begin
      wrap12_lower <= unwrapped12 < -24'sd8323072;
      wrap12_higher <= unwrapped12 > 24'sd8323071;
      wrap23_lower <= unwrapped23 < -24'sd8323072;
      wrap23_higher <= unwrapped23 > 24'sd8323071;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int unit = 0; unit < 4; unit++)
        multiplier[unit] <= '0;
    end else if (difference_valid) begin
      multiplier[0] <= booth_digits({3'd0, length23[7:0]});
      multiplier[1] <= booth_digits({3'd0, length23[15:8]});
      multiplier[2] <= booth_digits({3'd0, length12[7:0]});
      multiplier[3] <= booth_digits({3'd0, length12[15:8]});
    end else if (cross_valid) begin
      multiplier[0] <= booth_digits(weight12[10:0]);
      multiplier[1] <= booth_digits({1'b0, weight12[20:11]});
      multiplier[2] <= booth_digits(weight23[10:0]);
      multiplier[3] <= booth_digits({1'b0, weight23[20:11]});
    end else begin
      multiplier[0] <= booth_digits({3'd0, length12[7:0]});
      multiplier[1] <= booth_digits({3'd0, length12[15:8]});
      multiplier[2] <= booth_digits({3'd0, length23[7:0]});
      multiplier[3] <= booth_digits({3'd0, length23[15:8]});
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int unit = 0; unit < 4; unit++)
        product[unit] <= '0;
    end else begin
      product[0] <= booth_product(multiplicand12, multiplier[0]);
      product[1] <= booth_product(multiplicand12, multiplier[1]);
      product[2] <= booth_product(multiplicand23, multiplier[2]);
      product[3] <= booth_product(multiplicand23, multiplier[3]);
    end
  end

  // candidates one turn lower and higher on the longer pair
  assign longer = long23 ? multiplicand23 : multiplicand12;
  assign longer_lower = longer - 24'sd65536;
  assign longer_higher = longer + 24'sd65536;
  assign wrap_lower = long23 ? wrap23_lower : wrap12_lower;
  assign wrap_higher = long23 ? wrap23_higher : wrap12_higher;

  // the two wraps never come together
  assign step_lower = wrap_lower ? lower_far : lower_near;
  assign step_higher = wrap_higher ? higher_far : higher_near;
  assign step_both = wrap_lower ? spread_lower : wrap_higher ? spread_higher : spread_none;

  // 2 (L12 u23 - L23 u12) in carry-save form, the subtracted products inverted
  assign term[0] = 43'(product[2]) <<< 1;
  assign term[1] = 43'(product[3]) <<< 9;
  assign term[2] = ~43'(product[0]) <<< 1;
  assign term[3] = ~43'(product[1]) <<< 9;

  assign first_sum = term[0] ^ term[1] ^ term[2];
  assign first_carry = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
  assign mismatch_sum = first_sum ^ first_carry ^ term[3];
  assign mismatch_carry = ((first_sum & first_carry) | (first_sum & term[3])
                          | (first_carry & term[3])) << 1;

  // |e + s| < |e| exactly when s (2e + s) < 0, so only signs of sums are needed
  function automatic logic negative(input logic [42:0] first, input logic [42:0] second,
                                    input logic [42:0] step);
    logic [42:0] sum;
    logic [42:0] carry;
    logic [42:0] whole;
    sum = first ^ second ^ step;
    carry = ((first & second) | (first & step) | (second & step)) << 1;
    whole = sum + carry;
    negative = whole[42];
  endfunction

  assign lower_negative = negative(mismatch_sum, mismatch_carry, step_lower);
  assign higher_negative = negative(mismatch_sum, mismatch_carry, step_higher);
  assign both_negative = negative(mismatch_sum, mismatch_carry, step_both);

  assign lower_up = ~(long23 ^ wrap_lower);
  assign higher_up = long23 ^ wrap_higher;
  assign spread_up = long23 ^ (wrap_lower | wrap_higher);

  assign lower_wins = ~length_zero & ~(lower_up ^ lower_negative);
  assign higher_wins = ~length_zero & ~(higher_up ^ higher_negative);
  assign higher_over_lower = ~length_zero & ~(spread_up ^ both_negative);

  // ties keep the unwrapped value, then prefer one turn lower
  assign take_higher = lower_wins ? higher_over_lower : higher_wins;
  assign take_lower = lower_wins & ~higher_over_lower;

  always_comb begin
    chosen12 = multiplicand12;
    chosen23 = multiplicand23;
    if (take_lower | take_higher) begin
      if (long23)
        chosen23 = take_lower ? longer_lower : longer_higher;
      else
        chosen12 = take_lower ? longer_lower : longer_higher;
    end
  end

  // combination with w12 + w13 and w23 + w13
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      total <= '0;
    else if (partial_valid)
      total <= 48'(product[0]) + (48'(product[1]) <<< 11)
             + 48'(product[2]) + (48'(product[3]) <<< 11) + 48'sd131072;
  end

  // tau from 36 fraction bits down to 18, half to even, saturated
  assign tau_whole = {total[47:19], total[18] & (total[17:0] != 18'd0)};

  always_comb begin
    if (tau_whole > 30'sd8388607)
      tau_next = 24'sh7fffff;
    else if (tau_whole < -30'sd8388608)
      tau_next = 24'sh800000;
    else
      tau_next = tau_whole[23:0];
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tau_valid <= 1'b0;
      tau <= '0;
    end else begin
      tau_valid <= total_valid;
      if (total_valid)
        tau <= tau_next;
    end
  end

  // prediction L tau / 2^10, from tau_model on the first interval
  assign scaled12 = 40'(product[0]) + (40'(product[1]) <<< 8);
  assign scaled23 = 40'(product[2]) + (40'(product[3]) <<< 8);

  function automatic logic signed [23:0] predict(input logic signed [39:0] value);
    logic signed [39:0] biased;
    logic signed [29:0] whole;
    biased = value + 40'sd512;
    whole = {biased[39:11], biased[10] & (biased[9:0] != 10'd0)};
    if (whole > 30'sd8388607)
      predict = 24'sh7fffff;
    else if (whole < -30'sd8388608)
      predict = 24'sh800000;
    else
      predict = whole[23:0];
  endfunction

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prediction12 <= '0;
      prediction23 <= '0;
    end else if (scaled_valid) begin
      prediction12 <= predict(scaled12);
      prediction23 <= predict(scaled23);
    end
  end

endmodule
