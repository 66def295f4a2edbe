module calibrate (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        sram_stop,

  input  logic        window_strobe,
  input  logic [3:0]  mode,

  input  logic        issue_valid,
  input  logic [3:0]  issue_slot,
  input  logic        issue_first,
  input  logic [23:0] issue_i,
  input  logic [23:0] issue_q,

  input  logic        gain_req,
  input  logic        gain_write,
  input  logic [7:0]  gain_addr,
  input  logic [31:0] gain_wdata,
  output logic        gain_ack,
  output logic [31:0] gain_rdata,

  output logic        vector_valid,
  output logic [3:0]  vector_slot,
  output logic        vector_first,
  output logic [25:0] vector_x,
  output logic [25:0] vector_y
);

  logic               sequence_active;
  logic [3:0]         sequence_next;
  logic [3:0]         pulse_mode;
  logic               sequence_on;
  logic [3:0]         sequence_slot;
  logic               sequence_read;
  logic [3:0]         sequence_channel;
  logic               bus_take;
  logic               bus_busy;
  logic [2:0]         bus_stage;
  logic               table_enable;
  logic               table_write;
  logic [7:0]         table_address;
  logic [31:0]        gain;

  logic               align_valid;
  logic [3:0]         align_slot;
  logic               align_first;
  logic signed [23:0] align_i;
  logic signed [23:0] align_q;
  logic signed [15:0] gain_r;
  logic signed [15:0] gain_i;

  logic               product_valid;
  logic [3:0]         product_slot;
  logic               product_first;
  logic [37:0]        product_ir_sum;
  logic [37:0]        product_ir_carry;
  logic [37:0]        product_qi_sum;
  logic [37:0]        product_qi_carry;
  logic [37:0]        product_ii_sum;
  logic [37:0]        product_ii_carry;
  logic [37:0]        product_qr_sum;
  logic [37:0]        product_qr_carry;

  logic signed [37:0] rounded_r;
  logic signed [37:0] rounded_i;
  logic signed [23:0] narrow_r;
  logic signed [23:0] narrow_i;

  logic               scaled_valid;
  logic [3:0]         scaled_slot;
  logic               scaled_first;
  logic signed [23:0] scaled_r;
  logic signed [23:0] scaled_i;
  logic               sum_slot;
  logic               first_electrode;
  logic signed [25:0] total_r;
  logic signed [25:0] total_i;

  // gain sequencer three cycles ahead of the issue slot, slot 0 read in the strobe cycle
  assign sequence_on = window_strobe | sequence_active;
  assign sequence_slot = window_strobe ? 4'd0 : sequence_next;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sequence_active <= 1'b0;
      sequence_next <= '0;
      pulse_mode <= '0;
    end else begin
      sequence_active <= sequence_on & (sequence_slot != 4'd14);
      sequence_next <= sequence_slot + 4'd1;
      if (window_strobe)
        pulse_mode <= mode;
    end
  end

  always_comb begin
    sequence_read = sequence_on;
    sequence_channel = 4'd12;
    case (sequence_slot)
      4'd0: sequence_channel = 4'd12;
      4'd1, 4'd2, 4'd3, 4'd4: sequence_channel = sequence_slot - 4'd1;
      4'd6, 4'd7, 4'd8, 4'd9: sequence_channel = sequence_slot - 4'd2;
      4'd11, 4'd12, 4'd13, 4'd14: sequence_channel = sequence_slot - 4'd3;
      default: sequence_read = 1'b0;
    endcase
  end

  // bus access in the first cycle the sequencer leaves free
  assign bus_take = gain_req & ~bus_busy & ~sequence_read;
  assign table_enable = sequence_read | bus_take;
  assign table_write = ~sequence_read & gain_write;
  assign table_address = sequence_read ? {window_strobe ? mode : pulse_mode, sequence_channel} : gain_addr;

  sram_1p_256x32 gain_table (
    .clk        (clk),
    .sram_stop  (sram_stop),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (gain_wdata),
    .read_data  (gain)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_busy <= 1'b0;
      bus_stage <= '0;
    end else begin
      bus_busy <= bus_take | (bus_busy & ~gain_ack);
      bus_stage <= {bus_stage[1:0], bus_take};
    end
  end

  assign gain_ack = bus_stage[2];
  assign gain_rdata = gain;

  // issue register beside the gain read. The issue words arrive late from the averager
  // strips, so they are registered without an adder and the complex product takes four real
  // multipliers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      align_valid <= 1'b0;
      align_slot <= '0;
      align_first <= 1'b0;
      align_i <= '0;
      align_q <= '0;
      gain_r <= '0;
      gain_i <= '0;
    end else begin
      align_valid <= issue_valid;
      align_slot <= issue_slot;
      align_first <= issue_first;
      align_i <= issue_i;
      align_q <= issue_q;
      gain_r <= gain[31:16];
      gain_i <= gain[15:0];
    end
  end

  // products in carry-save form
  // The carry-propagate add of each product moves into the rounding stage,
  // which sums both products in one tree. The scaled result always fits 24
  // bits, so every sum is kept modulo 2**38.
  function automatic logic [75:0] carry_save(input logic [37:0] first, input logic [37:0] second, input logic [37:0] third);
    logic [37:0] sum;
    logic [37:0] carry;
    sum = first ^ second ^ third;
    carry = (first & second) | (first & third) | (second & third);
    carry_save = {sum, carry << 1};
  endfunction

  function automatic logic [75:0] booth_product(input logic signed [23:0] multiplicand, input logic signed [15:0] multiplier);
    logic [37:0] single;
    logic [37:0] double;
    logic [16:0] digits;
    logic [2:0]  triple;
    logic        negative;
    logic [37:0] selected;
    logic [37:0] rows [9];
    logic [75:0] level [7];
    single = 38'(multiplicand);
    double = single << 1;
    digits = {multiplier, 1'b0};
    rows[8] = '0;
    for (int digit = 0; digit < 8; digit++) begin
      triple = digits[2 * digit +: 3];
      negative = triple[2] & ~(triple[1] & triple[0]);
      selected = '0;
      if (triple[1] ^ triple[0])
        selected = single;
      else if (triple[2] ^ triple[1])
        selected = double;
      rows[digit] = (selected ^ {38{negative}}) << (2 * digit);
      rows[8][2 * digit] = negative;
    end
    level[0] = carry_save(rows[0], rows[1], rows[2]);
    level[1] = carry_save(rows[3], rows[4], rows[5]);
    level[2] = carry_save(rows[6], rows[7], rows[8]);
    level[3] = carry_save(level[0][75:38], level[0][37:0], level[1][75:38]);
    level[4] = carry_save(level[1][37:0], level[2][75:38], level[2][37:0]);
    level[5] = carry_save(level[3][75:38], level[3][37:0], level[4][75:38]);
    level[6] = carry_save(level[5][75:38], level[5][37:0], level[4][37:0]);
    booth_product = level[6];
  endfunction

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      product_valid <= 1'b0;
      product_slot <= '0;
      product_first <= 1'b0;
      product_ir_sum <= '0;
      product_ir_carry <= '0;
      product_qi_sum <= '0;
      product_qi_carry <= '0;
      product_ii_sum <= '0;
      product_ii_carry <= '0;
      product_qr_sum <= '0;
      product_qr_carry <= '0;
    end else begin
      product_valid <= align_valid;
      product_slot <= align_slot;
      product_first <= align_first;
      {product_ir_sum, product_ir_carry} <= booth_product(align_i, gain_r);
      {product_qi_sum, product_qi_carry} <= booth_product(align_q, gain_i);
      {product_ii_sum, product_ii_carry} <= booth_product(align_i, gain_i);
      {product_qr_sum, product_qr_carry} <= booth_product(align_q, gain_r);
    end
  end

  // drop 14 fraction bits, half to even; the result always fits 24 bits
  assign rounded_r = product_ir_sum + product_ir_carry - product_qi_sum - product_qi_carry + 38'sd8192;
  assign rounded_i = product_ii_sum + product_ii_carry + product_qr_sum + product_qr_carry + 38'sd8192;

  function automatic logic signed [23:0] narrow(input logic signed [37:0] value);
    logic signed [23:0] whole;
    whole = value[37:14];
    if (value[13:0] == 14'd0)
      whole[0] = 1'b0;
    narrow = whole[23:0];
  endfunction

  assign narrow_r = narrow(rounded_r);
  assign narrow_i = narrow(rounded_i);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scaled_valid <= 1'b0;
      scaled_slot <= '0;
      scaled_first <= 1'b0;
      scaled_r <= '0;
      scaled_i <= '0;
    end else begin
      scaled_valid <= product_valid;
      scaled_slot <= product_slot;
      scaled_first <= product_first;
      scaled_r <= narrow_r;
      scaled_i <= narrow_i;
    end
  end

  // bpm sums take the place of the three empty slots
  assign sum_slot = scaled_slot == 4'd5 || scaled_slot == 4'd10 || scaled_slot == 4'd15;
  assign first_electrode = scaled_slot == 4'd1 || scaled_slot == 4'd6 || scaled_slot == 4'd11;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      total_r <= '0;
      total_i <= '0;
      vector_valid <= 1'b0;
      vector_slot <= '0;
      vector_first <= 1'b0;
      vector_x <= '0;
      vector_y <= '0;
    end else begin
      if (scaled_valid) begin
        total_r <= (first_electrode ? 26'sd0 : total_r) + 26'(scaled_r);
        total_i <= (first_electrode ? 26'sd0 : total_i) + 26'(scaled_i);
      end
      vector_valid <= scaled_valid;
      vector_slot <= scaled_slot;
      vector_first <= scaled_first;
      vector_x <= sum_slot ? total_r : 26'(scaled_r);
      vector_y <= sum_slot ? total_i : 26'(scaled_i);
    end
  end

endmodule
