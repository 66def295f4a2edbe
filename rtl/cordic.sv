module cordic #(
  parameter int CORDIC_ITER = 12
) (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        pulse_start,
  input  logic [9:0]  window,

  input  logic        vector_valid,
  input  logic [3:0]  vector_slot,
  input  logic        vector_first,
  input  logic [25:0] vector_x,
  input  logic [25:0] vector_y,

  output logic        phase_valid,
  output logic [3:0]  phase_slot,
  output logic        phase_first,
  output logic [15:0] phase,

  output logic        amplitude_valid,
  output logic [3:0]  amplitude_slot,
  output logic        amplitude_first,
  output logic [15:0] amplitude,
  output logic [15:0] amplitude_phase
);

  // Eight rotation stages at every accepted count: the first CORDIC_ITER - 8
  // take two micro-rotations and the rest one, so that the latency is 48
  // cycles from 12 to 16 rotations. Two dependent rotations missed the clock
  // at the slow corner after routing.
  localparam int STAGES = 8;
  localparam int DOUBLES = CORDIC_ITER - STAGES;

  // round(2^26 / K) for the rotation count
  localparam logic [25:0] GAIN_NUMERATOR = CORDIC_ITER == 12 ? 26'd40752056 : 26'd40752055;

  // micro-rotation angles round(2^20 atan(2^-i) / 2 pi)
  function automatic logic [19:0] angle(input int step);
    case (step)
      0: angle = 20'd131072;
      1: angle = 20'd77376;
      2: angle = 20'd40884;
      3: angle = 20'd20753;
      4: angle = 20'd10417;
      5: angle = 20'd5213;
      6: angle = 20'd2607;
      7: angle = 20'd1304;
      8: angle = 20'd652;
      9: angle = 20'd326;
      10: angle = 20'd163;
      11: angle = 20'd81;
      12: angle = 20'd41;
      13: angle = 20'd20;
      14: angle = 20'd10;
      default: angle = 20'd5;
    endcase
  endfunction

  logic [4:0]         divide_steps;
  logic [9:0]         divisor;
  logic [9:0]         remainder;
  logic [10:0]        trial;
  logic [25:0]        dividend;
  logic [19:0]        quotient;
  logic [20:0]        factor_next;
  logic [20:0]        factor;

  logic signed [27:0] x [STAGES + 1];
  logic signed [27:0] y [STAGES + 1];
  logic [19:0]        z [STAGES + 1];
  logic               tag_valid [STAGES + 1];
  logic [3:0]         tag_slot [STAGES + 1];
  logic               tag_first [STAGES + 1];

  logic signed [27:0] input_x;
  logic signed [27:0] input_y;
  logic [19:0]        rounded_angle;
  logic [26:0]        magnitude;
  logic [37:0]        partial_low;
  logic [36:0]        partial_high;
  logic [47:0]        product;
  logic [21:0]        whole;
  logic               product_valid;
  logic [3:0]         product_slot;
  logic               product_first;
  logic [15:0]        product_phase;
  logic               partial_valid;
  logic [3:0]         partial_slot;
  logic               partial_first;

  // amplitude factor floor(C / W), one quotient bit a cycle from the pulse start
  assign trial = {remainder, dividend[25]};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divide_steps <= '0;
      divisor <= '0;
      remainder <= '0;
      dividend <= '0;
      quotient <= '0;
      factor_next <= '0;
    end else if (pulse_start) begin
      divide_steps <= 5'd26;
      divisor <= window;
      remainder <= '0;
      dividend <= GAIN_NUMERATOR;
      quotient <= '0;
    end else if (divide_steps != 5'd0) begin
      divide_steps <= divide_steps - 5'd1;
      dividend <= dividend << 1;
      if (trial >= {1'b0, divisor}) begin
        remainder <= 10'(trial - {1'b0, divisor});
        quotient <= {quotient[18:0], 1'b1};
      end else begin
        remainder <= trial[9:0];
        quotient <= {quotient[18:0], 1'b0};
      end
      if (divide_steps == 5'd1)
        factor_next <= {quotient[19:0], trial >= {1'b0, divisor}};
    end
  end

  // the interval takes the factor of its own pulse as it enters
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      factor <= '0;
    else if (vector_valid & vector_first & (vector_slot == 4'd0))
      factor <= factor_next;
  end

  // fold into the right half plane
  assign input_x = 28'(signed'(vector_x));
  assign input_y = 28'(signed'(vector_y));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      x[0] <= '0;
      y[0] <= '0;
      z[0] <= '0;
      tag_valid[0] <= 1'b0;
      tag_slot[0] <= '0;
      tag_first[0] <= 1'b0;
    end else begin
      x[0] <= input_x < 0 ? -input_x : input_x;
      y[0] <= input_x < 0 ? -input_y : input_y;
      z[0] <= input_x < 0 ? 20'h80000 : 20'h00000;
      tag_valid[0] <= vector_valid;
      tag_slot[0] <= vector_slot;
      tag_first[0] <= vector_first;
    end
  end

  // two micro-rotations in each of the first DOUBLES stages, one in the others
  for (genvar stage = 0; stage < STAGES; stage++) begin : rotation
    localparam int FIRST = stage < DOUBLES ? 2 * stage : stage + DOUBLES;
    localparam int SECOND = FIRST + 1;
    localparam bit TWO = stage < DOUBLES;

    logic signed [27:0] middle_x;
    logic signed [27:0] middle_y;
    logic [19:0]        middle_z;
    logic signed [27:0] down_x;
    logic signed [27:0] down_y;
    logic [19:0]        down_z;
    logic signed [27:0] up_x;
    logic signed [27:0] up_y;
    logic [19:0]        up_z;
    logic               turn_down;
    logic signed [27:0] final_x;
    logic signed [27:0] final_y;
    logic [19:0]        final_z;

    always_comb begin
      if (y[stage] >= 0) begin
        middle_x = x[stage] + (y[stage] >>> FIRST);
        middle_y = y[stage] - (x[stage] >>> FIRST);
        middle_z = z[stage] + angle(FIRST);
      end else begin
        middle_x = x[stage] - (y[stage] >>> FIRST);
        middle_y = y[stage] + (x[stage] >>> FIRST);
        middle_z = z[stage] - angle(FIRST);
      end
    end

    // the second step is formed for both directions and picked by the sign of middle_y
    // last, so that the sign does not wait on its fanout before the second adders; the pick
    // is an and-or, because synthesis folds a plain mux back in front of a single adder
    assign down_x = middle_x + (middle_y >>> SECOND);
    assign down_y = middle_y - (middle_x >>> SECOND);
    assign down_z = middle_z + angle(SECOND);
    assign up_x = middle_x - (middle_y >>> SECOND);
    assign up_y = middle_y + (middle_x >>> SECOND);
    assign up_z = middle_z - angle(SECOND);
    assign turn_down = ~middle_y[27];

    always_comb begin
      if (!TWO) begin
        final_x = middle_x;
        final_y = middle_y;
        final_z = middle_z;
      end else begin
        final_x = ({28{turn_down}} & down_x) | ({28{~turn_down}} & up_x);
        final_y = ({28{turn_down}} & down_y) | ({28{~turn_down}} & up_y);
        final_z = ({20{turn_down}} & down_z) | ({20{~turn_down}} & up_z);
      end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        x[stage + 1] <= '0;
        y[stage + 1] <= '0;
        z[stage + 1] <= '0;
        tag_valid[stage + 1] <= 1'b0;
        tag_slot[stage + 1] <= '0;
        tag_first[stage + 1] <= 1'b0;
      end else begin
        x[stage + 1] <= final_x;
        y[stage + 1] <= final_y;
        z[stage + 1] <= final_z;
        tag_valid[stage + 1] <= tag_valid[stage];
        tag_slot[stage + 1] <= tag_slot[stage];
        tag_first[stage + 1] <= tag_first[stage];
      end
    end
  end

  // phase z / 16, half to even
  assign rounded_angle = z[STAGES] + 20'd8;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase_valid <= 1'b0;
      phase_slot <= '0;
      phase_first <= 1'b0;
      phase <= '0;
    end else begin
      phase_valid <= tag_valid[STAGES];
      phase_slot <= tag_slot[STAGES];
      phase_first <= tag_first[STAGES];
      phase <= {rounded_angle[19:5], rounded_angle[4] & (rounded_angle[3:0] != 4'd0)};
    end
  end

  // amplitude m F / 2^26 beside the phase rounding, the factor split in two
  assign magnitude = x[STAGES][26:0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partial_valid <= 1'b0;
      partial_slot <= '0;
      partial_first <= 1'b0;
      partial_low <= '0;
      partial_high <= '0;
    end else begin
      partial_valid <= tag_valid[STAGES];
      partial_slot <= tag_slot[STAGES];
      partial_first <= tag_first[STAGES];
      partial_low <= magnitude * factor[10:0];
      partial_high <= magnitude * factor[20:11];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      product_valid <= 1'b0;
      product_slot <= '0;
      product_first <= 1'b0;
      product_phase <= '0;
      product <= '0;
    end else begin
      product_valid <= partial_valid;
      product_slot <= partial_slot;
      product_first <= partial_first;
      product_phase <= phase;
      product <= {partial_high, 11'd0} + 48'(partial_low) + 48'h200_0000;
    end
  end

  assign whole = {product[47:27], product[26] & (product[25:0] != 26'd0)};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      amplitude_valid <= 1'b0;
      amplitude_slot <= '0;
      amplitude_first <= 1'b0;
      amplitude <= '0;
      amplitude_phase <= '0;
    end else begin
      amplitude_valid <= product_valid;
      amplitude_slot <= product_slot;
      amplitude_first <= product_first;
      amplitude <= whole > 22'd65535 ? 16'hffff : whole[15:0];
      amplitude_phase <= product_phase;
    end
  end

endmodule
