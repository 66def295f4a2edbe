module registers (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        test_mode,

    input  logic        core_start,
    input  logic        core_write,
    input  logic [15:2] core_address,
    input  logic [31:0] core_wdata,
    output logic        core_done,
    output logic        core_error,
    output logic [31:0] core_rdata,

    output logic [9:0]  cfg_window,
    output logic [15:0] cfg_interval,
    output logic [3:0]  cfg_mode,
    output logic [23:0] cfg_tau_model,
    output logic [15:0] cfg_spacing12,
    output logic [15:0] cfg_spacing23,
    output logic [19:0] cfg_weight12,
    output logic [19:0] cfg_weight23,
    output logic [19:0] cfg_weight13,
    output logic [23:0] cfg_tau0,
    output logic [23:0] cfg_scale,

    input  logic [9:0]  status_capture_count,
    input  logic        status_in_pulse,
    input  logic        result_valid,
    input  logic [23:0] result_energy,
    input  logic [23:0] result_tau,
    input  logic        vector_valid,
    input  logic [3:0]  vector_index,
    input  logic [15:0] vector_amp,
    input  logic [15:0] vector_phase,

    output logic        gain_req,
    output logic        gain_write,
    output logic [7:0]  gain_addr,
    output logic [31:0] gain_wdata,
    input  logic        gain_ack,
    input  logic [31:0] gain_rdata,

    output logic        table_req,
    output logic        table_write,
    output logic [7:0]  table_addr,
    output logic [31:0] table_wdata,
    input  logic        table_ack,
    input  logic [31:0] table_rdata,

    output logic        capture_req,
    output logic [11:0] capture_addr,
    input  logic        capture_ack,
    input  logic [31:0] capture_rdata,
    input  logic        capture_error
);

    localparam int CONFIGS = 11;
    localparam logic [9:0] WINDOW_RESET = 10'd256;
    localparam logic [9:0] WINDOW_MIN = 10'd32;
    localparam logic [9:0] WINDOW_MAX = 10'd512;

    logic [3:0] word;
    logic config_group;
    logic status_group;
    logic result_group;
    logic vector_group;
    logic gain_area;
    logic table_area;
    logic capture_read;
    logic config_write;
    logic [CONFIGS-1:0] config_clock;
    logic [15:0] vector_clock;
    logic result_clock;
    logic commit_write;
    logic [6:0] drain;
    logic busy;
    logic commit_clock;
    logic [9:2] staged_window;
    logic [9:2] window;
    logic [15:0] staged_interval;
    logic [3:0] staged_mode;
    logic [23:0] staged_tau_model;
    logic [15:0] staged_spacing12;
    logic [15:0] staged_spacing23;
    logic [19:0] staged_weight12;
    logic [19:0] staged_weight23;
    logic [19:0] staged_weight13;
    logic [23:0] staged_tau0;
    logic [23:0] staged_scale;
    logic [9:2] window_write;
    logic [15:0] interval_write;
    logic [31:0] results;
    logic [23:0] energy;
    logic [23:0] tau;
    logic [31:0] vector [16];
    logic [31:0] register_rdata;

    genvar config_index;
    genvar vector_slot;

    // address map
    assign word = core_address[5:2];
    assign config_group = core_address[15:6] == 10'h004;
    assign status_group = core_address[15:6] == 10'h005;
    assign result_group = core_address[15:6] == 10'h006;
    assign vector_group = core_address[15:6] == 10'h007;
    assign gain_area = core_address[15:10] == 6'h04;
    assign table_area = core_address[15:10] == 6'h05;
    assign capture_read = core_address[15:14] == 2'b01 && !core_write;

    // staging set, one clock gate per register
    assign config_write = core_start && core_write && config_group;

    for (config_index = 0; config_index < CONFIGS; config_index++) begin : config_gate
        clock_gate icg (
            .clk         (clk),
            .enable      (config_write && word == config_index),
            .test_enable (test_mode),
            .gated_clk   (config_clock[config_index])
        );
    end

    always_comb begin
        if (core_wdata < 32'(WINDOW_MIN)) begin
            window_write = WINDOW_MIN[9:2];
        end else if (core_wdata > 32'(WINDOW_MAX)) begin
            window_write = WINDOW_MAX[9:2];
        end else begin
            window_write = core_wdata[9:2];
        end
    end

    assign interval_write = core_wdata[15:0] < 16'd16 ? 16'd16 : core_wdata[15:0];

    always_ff @(posedge config_clock[0] or negedge core_rst_n) begin
        if (!core_rst_n) begin
            staged_window <= WINDOW_RESET[9:2];
        end else begin
            staged_window <= window_write;
        end
    end

    always_ff @(posedge config_clock[1] or negedge core_rst_n) begin
        if (!core_rst_n) begin
            staged_interval <= 16'd256;
        end else begin
            staged_interval <= interval_write;
        end
    end

    always_ff @(posedge config_clock[2] or negedge core_rst_n) begin
        if (!core_rst_n) begin
            staged_mode <= '0;
        end else begin
            staged_mode <= core_wdata[3:0];
        end
    end

    always_ff @(posedge config_clock[3] or negedge core_rst_n) begin
        if (!core_rst_n) begin
            staged_tau_model <= '0;
        end else begin
            staged_tau_model <= core_wdata[23:0];
        end
    end

    always_ff @(posedge config_clock[4] or negedge core_rst_n) begin
        if (!core_rst_n) begin
            staged_spacing12 <= 16'h0500;
        end else begin
            staged_spacing12 <= core_wdata[15:0];
        end
    end

    always_ff @(posedge config_clock[5] or negedge core_rst_n) begin
        if (!core_rst_n) begin
            staged_spacing23 <= 16'h0500;
        end else begin
            staged_spacing23 <= core_wdata[15:0];
        end
    end

    always_ff @(posedge config_clock[6] or negedge core_rst_n) begin
        if (!core_rst_n) begin
            staged_weight12 <= '0;
        end else begin
            staged_weight12 <= core_wdata[19:0];
        end
    end

    always_ff @(posedge config_clock[7] or negedge core_rst_n) begin
        if (!core_rst_n) begin
            staged_weight23 <= '0;
        end else begin
            staged_weight23 <= core_wdata[19:0];
        end
    end

    always_ff @(posedge config_clock[8] or negedge core_rst_n) begin
        if (!core_rst_n) begin
            staged_weight13 <= '0;
        end else begin
            staged_weight13 <= core_wdata[19:0];
        end
    end

    always_ff @(posedge config_clock[9] or negedge core_rst_n) begin
        if (!core_rst_n) begin
            staged_tau0 <= '0;
        end else begin
            staged_tau0 <= core_wdata[23:0];
        end
    end

    always_ff @(posedge config_clock[10] or negedge core_rst_n) begin
        if (!core_rst_n) begin
            staged_scale <= '0;
        end else begin
            staged_scale <= core_wdata[23:0];
        end
    end

    // active set, loaded from the whole staging set by a write to COMMIT
    assign commit_write = config_write && word == 4'd15;

    clock_gate commit_gate (
        .clk         (clk),
        .enable      (commit_write),
        .test_enable (test_mode),
        .gated_clk   (commit_clock)
    );

    always_ff @(posedge commit_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            window <= WINDOW_RESET[9:2];
            cfg_interval <= 16'd256;
            cfg_mode <= '0;
            cfg_tau_model <= '0;
            cfg_spacing12 <= 16'h0500;
            cfg_spacing23 <= 16'h0500;
            cfg_weight12 <= '0;
            cfg_weight23 <= '0;
            cfg_weight13 <= '0;
            cfg_tau0 <= '0;
            cfg_scale <= '0;
        end else begin
            window <= staged_window;
            cfg_interval <= staged_interval;
            cfg_mode <= staged_mode;
            cfg_tau_model <= staged_tau_model;
            cfg_spacing12 <= staged_spacing12;
            cfg_spacing23 <= staged_spacing23;
            cfg_weight12 <= staged_weight12;
            cfg_weight23 <= staged_weight23;
            cfg_weight13 <= staged_weight13;
            cfg_tau0 <= staged_tau0;
            cfg_scale <= staged_scale;
        end
    end

    assign cfg_window = {window, 2'b00};

    // busy until the last pulse's last result set and table read are done
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            drain <= '0;
        end else if (status_in_pulse) begin
            drain <= 7'd64;
        end else if (drain != 7'd0) begin
            drain <= drain - 7'd1;
        end
    end

    assign busy = status_in_pulse || drain != 7'd0;

    // results
    clock_gate result_gate (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (test_mode),
        .gated_clk   (result_clock)
    );

    always_ff @(posedge result_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            results <= '0;
            energy <= '0;
            tau <= '0;
        end else begin
            results <= results + 32'd1;
            energy <= result_energy;
            tau <= result_tau;
        end
    end

    // vectors
    for (vector_slot = 0; vector_slot < 16; vector_slot++) begin : vector_bank
        logic [31:0] stored;

        clock_gate icg (
            .clk         (clk),
            .enable      (vector_valid && vector_index == vector_slot),
            .test_enable (test_mode),
            .gated_clk   (vector_clock[vector_slot])
        );

        always_ff @(posedge vector_clock[vector_slot] or negedge core_rst_n) begin
            if (!core_rst_n) begin
                stored <= '0;
            end else begin
                stored <= {vector_amp, vector_phase};
            end
        end

        assign vector[vector_slot] = stored;
    end

    // register reads
    always_comb begin
        register_rdata = '0;
        if (config_group) begin
            case (word)
                4'd0: register_rdata = {22'b0, staged_window, 2'b00};
                4'd1: register_rdata = {16'b0, staged_interval};
                4'd2: register_rdata = {28'b0, staged_mode};
                4'd3: register_rdata = {8'b0, staged_tau_model};
                4'd4: register_rdata = {16'b0, staged_spacing12};
                4'd5: register_rdata = {16'b0, staged_spacing23};
                4'd6: register_rdata = {12'b0, staged_weight12};
                4'd7: register_rdata = {12'b0, staged_weight23};
                4'd8: register_rdata = {12'b0, staged_weight13};
                4'd9: register_rdata = {8'b0, staged_tau0};
                4'd10: register_rdata = {8'b0, staged_scale};
                default: register_rdata = '0;
            endcase
        end
        if (status_group && word == 4'd0) begin
            register_rdata = {14'b0, busy, status_in_pulse, 6'b0, status_capture_count};
        end
        if (status_group && word == 4'd1) begin
            register_rdata = results;
        end
        if (result_group && word == 4'd0) begin
            register_rdata = {8'b0, energy};
        end
        if (result_group && word == 4'd1) begin
            register_rdata = {8'b0, tau};
        end
        if (vector_group) begin
            register_rdata = vector[word];
        end
    end

    // table and capture requests, held until their ack
    assign gain_write = core_write;
    assign gain_addr = core_address[9:2];
    assign gain_wdata = core_wdata;
    assign table_write = core_write;
    assign table_addr = core_address[9:2];
    assign table_wdata = core_wdata;
    assign capture_addr = core_address[13:2];

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            gain_req <= 1'b0;
            table_req <= 1'b0;
            capture_req <= 1'b0;
        end else begin
            gain_req <= gain_req ? !gain_ack : core_start && gain_area;
            table_req <= table_req ? !table_ack : core_start && table_area;
            capture_req <= capture_req ? !capture_ack : core_start && capture_read;
        end
    end

    // access end
    assign core_done = (core_start && !gain_area && !table_area && !capture_read)
                                      || (gain_req && gain_ack)
                                      || (table_req && table_ack)
                                      || (capture_req && capture_ack);

    assign core_error = capture_req && capture_error;

    always_comb begin
        if (gain_req) begin
            core_rdata = gain_rdata;
        end else if (table_req) begin
            core_rdata = table_rdata;
        end else if (capture_req) begin
            core_rdata = capture_rdata;
        end else begin
            core_rdata = register_rdata;
        end
    end

endmodule
