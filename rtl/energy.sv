module energy (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        sram_stop,

  input  logic [23:0] tau0,
  input  logic [23:0] scale,

  input  logic        amplitude_valid,
  input  logic [3:0]  amplitude_slot,
  input  logic        amplitude_first,
  input  logic [15:0] amplitude,

  input  logic [47:0] bpm_phase,
  input  logic        tau_valid,
  input  logic [23:0] tau,

  input  logic        table_req,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,
  output logic        table_ack,
  output logic [31:0] table_rdata,

  output logic        res_valid,
  output logic [23:0] res_energy,
  output logic [47:0] res_phase,
  output logic [47:0] res_amp
);

  logic signed [23:0] offset;
  logic signed [23:0] slope;
  logic signed [48:0] offset_product;
  logic               offset_step;

  logic [15:0]        amplitude1;
  logic [15:0]        amplitude2;
  logic [47:0]        amplitudes;

  logic               partial_valid;
  logic               partial_offset;
  logic signed [24:0] multiplicand;
  logic signed [12:0] multiplier_low;
  logic signed [12:0] multiplier_high;
  logic signed [37:0] product_low;
  logic signed [37:0] product_high;
  logic [31:0]        blend_low;
  logic [31:0]        blend_high;
  logic signed [48:0] word_sum;
  logic signed [34:0] word_whole;
  logic [23:0]        word;

  logic               index_valid;
  logic [7:0]         index;
  logic [15:0]        fraction;
  logic               sequence_read;
  logic [7:0]         sequence_address;
  logic               bus_take;
  logic               bus_busy;
  logic [2:0]         bus_stage;
  logic               table_enable;
  logic [31:0]        entry;

  logic [2:0]         read_stage;
  logic [23:0]        lower;
  logic [31:0]        lower_low;
  logic [31:0]        lower_high;
  logic               blend_valid;
  logic [39:0]        blend;
  logic               energy_valid;
  logic [23:0]        energy;

  // working copy, taken when the first interval of a pulse leaves the cordic
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offset <= '0;
      slope <= '0;
      offset_step <= 1'b0;
    end else begin
      offset_step <= amplitude_valid & amplitude_first & (amplitude_slot == 4'd0);
      if (amplitude_valid & amplitude_first & (amplitude_slot == 4'd0)) begin
        offset <= tau0;
        slope <= scale;
      end
    end
  end

  // bpm sum amplitudes, aligned when the bpm 3 sum arrives
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      amplitude1 <= '0;
      amplitude2 <= '0;
      amplitudes <= '0;
    end else if (amplitude_valid) begin
      if (amplitude_slot == 4'd5)
        amplitude1 <= amplitude;
      if (amplitude_slot == 4'd10)
        amplitude2 <= amplitude;
      if (amplitude_slot == 4'd15)
        amplitudes <= {amplitude, amplitude2, amplitude1};
    end
  end

  // two 25 x 13 multipliers form the index product and, once a pulse, the offset product;
  // a second pair forms f T0 and f T1 in the two cycles after the table reads, so neither
  // pair selects between a late operand and the table word
  assign multiplicand = offset_step ? 25'(offset) : 25'(signed'(tau));
  assign multiplier_low = {1'b0, slope[11:0]};
  assign multiplier_high = 13'($signed(slope[23:12]));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partial_valid <= 1'b0;
      partial_offset <= 1'b0;
      product_low <= '0;
      product_high <= '0;
      blend_low <= '0;
      blend_high <= '0;
    end else begin
      partial_valid <= tau_valid;
      partial_offset <= offset_step;
      product_low <= multiplicand * multiplier_low;
      product_high <= multiplicand * multiplier_high;
      blend_low <= entry[23:0] * fraction[7:0];
      blend_high <= entry[23:0] * fraction[15:8];
    end
  end

  // index word as tau scale less tau0 scale, the rounding bias 2^13 kept in the stored
  // offset product
  assign word_sum = 49'(product_low) + (49'(product_high) <<< 12)
                 - (partial_offset ? 49'sd8192 : offset_product);
  assign word_whole = {word_sum[48:15], word_sum[14] & (word_sum[13:0] != 14'd0)};

  always_comb begin
    if (word_whole < 0)
      word = 24'd0;
    else if (word_whole > 35'sd16711680)
      word = 24'hff0000;
    else
      word = word_whole[23:0];
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      offset_product <= '0;
    else if (partial_offset)
      offset_product <= word_sum;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      index_valid <= 1'b0;
      index <= '0;
      fraction <= '0;
    end else begin
      index_valid <= partial_valid;
      if (partial_valid) begin
        index <= word[23:16];
        fraction <= word[15:0];
      end
    end
  end

  // table reads T[k] then T[min(k + 1, 255)], the bus takes any other cycle
  always_comb begin
    sequence_read = 1'b0;
    sequence_address = word[23:16];
    if (partial_valid)
      sequence_read = 1'b1;
    else if (index_valid) begin
      sequence_read = 1'b1;
      sequence_address = index == 8'd255 ? 8'd255 : index + 8'd1;
    end
  end

  assign bus_take = table_req & ~bus_busy & ~sequence_read;
  assign table_enable = sequence_read | bus_take;

  sram_1p_256x32 energy_table (
    .clk        (clk),
    .sram_stop  (sram_stop),
    .enable     (table_enable),
    .write      (~sequence_read & table_write),
    .address    (sequence_read ? sequence_address : table_addr),
    .write_data (table_wdata),
    .read_data  (entry)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_busy <= 1'b0;
      bus_stage <= '0;
    end else begin
      bus_busy <= bus_take | (bus_busy & ~table_ack);
      bus_stage <= {bus_stage[1:0], bus_take};
    end
  end

  assign table_ack = bus_stage[2];
  assign table_rdata = entry;

  // interpolation T0 + f (T1 - T0) / 2^16, half to even
  assign blend = {lower, 16'd0} - 40'(lower_low) - (40'(lower_high) << 8)
               + 40'(blend_low) + (40'(blend_high) << 8) + 40'd32768;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_stage <= '0;
      lower <= '0;
      lower_low <= '0;
      lower_high <= '0;
      blend_valid <= 1'b0;
      energy_valid <= 1'b0;
      energy <= '0;
    end else begin
      read_stage <= {read_stage[1:0], index_valid};
      if (read_stage[1])
        lower <= entry[23:0];
      if (read_stage[2]) begin
        lower_low <= blend_low;
        lower_high <= blend_high;
      end
      blend_valid <= read_stage[2];
      energy_valid <= blend_valid;
      if (blend_valid)
        energy <= {blend[39:17], blend[16] & (blend[15:0] != 16'd0)};
    end
  end

  // east output register
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_valid <= 1'b0;
      res_energy <= '0;
      res_phase <= '0;
      res_amp <= '0;
    end else begin
      res_valid <= energy_valid;
      if (energy_valid) begin
        res_energy <= energy;
        res_phase <= bpm_phase;
        res_amp <= amplitudes;
      end
    end
  end

endmodule
