// FFT engine
module fft_engine #(
  parameter int COMPLEX_MULTIPLIERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        clock_enable,
  input  logic        cfg_enable,
  input  logic        cfg_handoff,
  input  logic [9:0]  cfg_max_lag,
  input  logic [9:0]  cfg_span,
  input  logic [2:0]  cfg_guard,
  input  logic [31:0] cfg_peak_floor,
  input  logic [6:0]  cfg_keep_floor,
  input  logic [5:0]  cfg_seed_shift,
  input  logic [7:0]  cfg_seed_gain,
  output logic        load_start,
  input  logic        load_valid,
  input  logic [7:0]  load_index,
  input  logic [31:0] load_symbols,
  input  logic        load_done,
  input  logic        load_first,
  input  logic        load_last,
  input  logic [2:0]  load_lane,
  input  logic        abandon_valid,
  input  logic [2:0]  abandon_lane,
  output logic        xs_valid,
  output logic [9:0]  xs_bin,
  output logic [33:0] xs_si,
  output logic [33:0] xs_sq,
  output logic [3:0]  xs_exp,
  output logic        xs_first,
  output logic        xs_last,
  input  logic        acc_done,
  input  logic [5:0]  nrm_shift,
  output logic        nrm_rd,
  output logic [9:0]  nrm_rd_bin,
  input  logic        nrm_valid,
  input  logic [9:0]  nrm_bin,
  input  logic [15:0] nrm_re,
  input  logic [15:0] nrm_im,
  input  logic        prof_ready,
  output logic        prof_valid,
  output logic [9:0]  prof_lag,
  output logic [15:0] prof_value,
  output logic        prof_last,
  output logic [2:0]  est_lane,
  output logic [6:0]  est_exp,
  output logic [9:0]  est_max_lag,
  output logic [9:0]  est_span,
  output logic [2:0]  est_guard,
  output logic [31:0] est_peak_floor,
  output logic [6:0]  est_keep_floor,
  output logic [5:0]  est_seed_shift,
  output logic [7:0]  est_seed_gain,
  output logic        est_handoff,
  input  logic        tw_req,
  input  logic        tw_write,
  input  logic [1:0]  tw_bank,
  input  logic [7:0]  tw_addr,
  input  logic [31:0] tw_wdata,
  output logic        tw_ack,
  output logic [31:0] tw_rdata,
  output logic        status_busy,
  output logic [2:0]  status_lane,
  output logic [15:0] status_estimates
);

  localparam logic [1:0] MODE_STAGE = 2'd0;
  localparam logic [1:0] MODE_XSPEC = 2'd1;
  localparam logic [1:0] MODE_PROFILE = 2'd2;

  // Delay y0 from the adders to the write crossbar
  localparam int OUTPUT_DELAY = (COMPLEX_MULTIPLIERS == 3) ? 5 : 6;

  // Address register A to write register is 14 cycles with three multipliers and 15 with two.
  localparam int WRITE_DISTANCE = 9 + OUTPUT_DELAY;

  typedef struct packed {
    logic       valid;
    logic [1:0] mode;
    logic       set;
    logic [1:0] select_x;
    logic [1:0] select_y;
    logic [9:0] index;
    logic [7:0] base;
    logic [2:0] stage;
    logic       second;
    logic       final_item;
  } read_tag_t;

  typedef struct packed {
    logic       valid;
    logic       set;
    logic [1:0] rotation;
    logic [7:0] base;
    logic [2:0] stage;
    logic       second;
    logic [7:0] index;
  } write_tag_t;

  typedef struct packed {
    logic       butterfly;
    logic [1:0] phase;
    logic       xspec;
    logic [9:0] bin;
  } multiply_tag_t;

  typedef struct packed {
    logic       valid;
    logic       read;
    logic [1:0] bank;
  } twiddle_tag_t;

  function automatic logic [1:0] digit_sum(input logic [9:0] value);
    digit_sum = value[1:0] + value[3:2] + value[5:4] + value[7:6] + value[9:8];
  endfunction

  function automatic logic [7:0] digit_reverse(input logic [7:0] value);
    digit_reverse = {value[1:0], value[3:2], value[5:4], value[7:6]};
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    magnitude = value ^ {16{value[15]}};
  endfunction

  // Derive the block shift from the OR
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] block_shift(input logic [15:0] value);
    if (value[15]) begin
      block_shift = 3'd4;
    end else if (value[14]) begin
      block_shift = 3'd3;
    end else if (value[13]) begin
      block_shift = 3'd2;
    end else if (value[12]) begin
      block_shift = 3'd1;
    end else begin
      block_shift = 3'd0;
    end
  endfunction

  // Bits 32:31 are dropped because in-range products fit 16 bits after round15.
  function automatic logic [15:0] round15(input logic [32:0] value);
    round15 = value[30:15] + 16'(value[14]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Sequence the estimate
  logic       window_ready;
  logic       window_first;
  logic       window_last;
  logic       window_take;
  logic       window_is_first;
  logic       window_is_last;
  logic       issue_valid;
  logic [1:0] issue_mode;
  logic [9:0] issue_index;
  logic [2:0] issue_stage;
  logic       issue_set;
  logic       issue_second;
  logic       issue_final;
  logic       stage_start;
  logic       stage_from_load;
  logic       stage_first;
  logic       xspec_start;
  logic       normalize_start;
  logic       profile_start;
  logic       normalize_done;
  logic       profile_done;
  logic       running;

  fft_sequencer #(
    .COMPLEX_MULTIPLIERS (COMPLEX_MULTIPLIERS),
    .WRITE_DISTANCE      (WRITE_DISTANCE)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_enable        (cfg_enable),
    .load_start        (load_start),
    .window_ready      (window_ready),
    .window_first      (window_first),
    .window_last       (window_last),
    .window_take       (window_take),
    .window_is_first   (window_is_first),
    .window_is_last    (window_is_last),
    .issue_valid       (issue_valid),
    .issue_mode        (issue_mode),
    .issue_index       (issue_index),
    .issue_stage       (issue_stage),
    .issue_set         (issue_set),
    .issue_second      (issue_second),
    .issue_final       (issue_final),
    .stage_start       (stage_start),
    .stage_from_load   (stage_from_load),
    .stage_first       (stage_first),
    .xspec_start       (xspec_start),
    .normalize_start   (normalize_start),
    .profile_start     (profile_start),
    .acc_done          (acc_done),
    .nrm_rd            (nrm_rd),
    .nrm_rd_bin        (nrm_rd_bin),
    .normalize_done    (normalize_done),
    .prof_ready        (prof_ready),
    .profile_first_lag (est_span - 10'd1),
    .profile_last_lag  (est_max_lag + 10'd1),
    .profile_done      (profile_done),
    .running           (running)
  );

  // Latch the parameters at the first window
  // The profile keeps its own copy because the next estimate loads during the stream.
  logic        estimate_begin;
  logic        loading;
  logic [9:0]  current_max_lag;
  logic [9:0]  current_span;
  logic [2:0]  current_guard;
  logic [31:0] current_peak_floor;
  logic [6:0]  current_keep_floor;
  logic [5:0]  current_seed_shift;
  logic [7:0]  current_seed_gain;
  logic        current_handoff;
  logic [2:0]  current_lane;
  logic [5:0]  normalize_shift;
  logic [4:0]  exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_max_lag <= 10'd0;
      current_span <= 10'd0;
      current_guard <= 3'd0;
      current_peak_floor <= 32'd0;
      current_keep_floor <= 7'd0;
      current_seed_shift <= 6'd0;
      current_seed_gain <= 8'd0;
      current_handoff <= 1'b0;
      current_lane <= 3'd0;
    end else if (estimate_begin) begin
      current_max_lag <= cfg_max_lag;
      current_span <= cfg_span;
      current_guard <= cfg_guard;
      current_peak_floor <= cfg_peak_floor;
      current_keep_floor <= cfg_keep_floor;
      current_seed_shift <= cfg_seed_shift;
      current_seed_gain <= cfg_seed_gain;
      current_handoff <= cfg_handoff;
      current_lane <= load_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_max_lag <= 10'd0;
      est_span <= 10'd0;
      est_guard <= 3'd0;
      est_peak_floor <= 32'd0;
      est_keep_floor <= 7'd0;
      est_seed_shift <= 6'd0;
      est_seed_gain <= 8'd0;
      est_handoff <= 1'b0;
      est_lane <= 3'd0;
      normalize_shift <= 6'd0;
      est_exp <= 7'd0;
    end else begin
      if (normalize_start) begin
        est_max_lag <= current_max_lag;
        est_span <= current_span;
        est_guard <= current_guard;
        est_peak_floor <= current_peak_floor;
        est_keep_floor <= current_keep_floor;
        est_seed_shift <= current_seed_shift;
        est_seed_gain <= current_seed_gain;
        est_handoff <= current_handoff;
        est_lane <= current_lane;
        normalize_shift <= nrm_shift;
      end
      if (profile_start) begin
        est_exp <= 7'(normalize_shift) + 7'(exponent);
      end
    end
  end

  // Pack the loaded windows
  logic             load_lane_valid;
  logic [7:0]       load_lane_addr;
  logic [3:0][31:0] load_lane_data;

  fft_load_packer u_load_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .load_start     (load_start),
    .load_first     (load_first),
    .load_valid     (load_valid),
    .load_index     (load_index),
    .load_symbols   (load_symbols),
    .load_done      (load_done),
    .load_last      (load_last),
    .max_lag        (current_max_lag),
    .estimate_begin (estimate_begin),
    .loading        (loading),
    .lane_valid     (load_lane_valid),
    .lane_addr      (load_lane_addr),
    .lane_data      (load_lane_data),
    .window_ready   (window_ready),
    .window_first   (window_first),
    .window_last    (window_last),
    .window_take    (window_take)
  );

  // Write the normalized spectrum
  logic [3:0]       normalize_lane_valid;
  logic [3:0][7:0]  normalize_lane_addr;
  logic [3:0][31:0] normalize_lane_data;

  fft_normalize_writer u_normalize_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .normalize_start (normalize_start),
    .nrm_valid       (nrm_valid),
    .nrm_bin         (nrm_bin),
    .nrm_re          (nrm_re),
    .nrm_im          (nrm_im),
    .lane_valid      (normalize_lane_valid),
    .lane_addr       (normalize_lane_addr),
    .lane_data       (normalize_lane_data),
    .normalize_done  (normalize_done)
  );

  // Compute the read addresses
  logic [7:0]      stage_mask;
  logic [7:0]      stage_low;
  logic [9:0]      stage_position;
  logic [1:0]      stage_rotation;
  logic [7:0]      stage_base;
  logic [7:0]      twiddle_address;
  logic [3:0][7:0] stage_addr;
  logic [9:0]      mirror_bin;
  logic [1:0]      x_bank;
  logic [1:0]      y_bank;

  always_comb begin
    case (issue_stage)
      3'd0: stage_mask = 8'hff;
      3'd1: stage_mask = 8'h3f;
      3'd2: stage_mask = 8'h0f;
      3'd3: stage_mask = 8'h03;
      default: stage_mask = 8'h00;
    endcase
    stage_low = issue_index[7:0] & stage_mask;
    stage_position = {issue_index[7:0] & ~stage_mask, 2'b00} | {2'b00, stage_low};
    stage_rotation = digit_sum(stage_position);
    stage_base = stage_position[9:2];
    case (issue_stage)
      3'd0: twiddle_address = stage_low;
      3'd1: twiddle_address = {stage_low[5:0], 2'd0};
      3'd2: twiddle_address = {stage_low[3:0], 4'd0};
      3'd3: twiddle_address = {stage_low[1:0], 6'd0};
      default: twiddle_address = 8'd0;
    endcase
    for (int r = 0; r < 4; r++) begin
      logic [1:0] q;
      q = 2'(r) - stage_rotation;
      case (issue_stage)
        3'd0: stage_addr[r] = stage_base | {q, 6'd0};
        3'd1: stage_addr[r] = stage_base | {2'd0, q, 4'd0};
        3'd2: stage_addr[r] = stage_base | {4'd0, q, 2'd0};
        3'd3: stage_addr[r] = stage_base | {6'd0, q};
        default: stage_addr[r] = stage_base;
      endcase
    end
    mirror_bin = 10'd0 - issue_index;
    x_bank = issue_index[9:8];
    y_bank = mirror_bin[9:8];
  end

  // Load the address registers
  logic [3:0]      read_enable_a;
  logic [3:0]      read_enable_b;
  logic [2:0]      read_enable_t;
  logic [3:0][7:0] read_addr_a;
  logic [3:0][7:0] read_addr_b;
  logic [2:0][7:0] read_addr_t;
  logic [2:0]      twiddle_write_enable;
  logic [7:0]      twiddle_write_addr;
  logic [31:0]     twiddle_write_data;
  read_tag_t       read_tag [5];
  logic            twiddle_read_now;
  logic            twiddle_grant;
  logic            twiddle_busy;
  twiddle_tag_t    twiddle_tag [5];

  assign twiddle_read_now = issue_valid & (issue_mode == MODE_STAGE);
  assign twiddle_grant = tw_req & ~twiddle_busy & ~twiddle_read_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_a <= '0;
      read_enable_b <= '0;
      read_enable_t <= '0;
      twiddle_write_enable <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        read_enable_a[r] <= issue_valid & (issue_mode == MODE_STAGE) & ~issue_set;
        read_enable_b[r] <= issue_valid & (((issue_mode == MODE_STAGE) & issue_set)
                            | ((issue_mode == MODE_XSPEC) & ((x_bank == 2'(r)) | (y_bank == 2'(r))))
                            | ((issue_mode == MODE_PROFILE) & (x_bank == 2'(r))));
      end
      for (int q = 0; q < 3; q++) begin
        read_enable_t[q] <= twiddle_read_now | (twiddle_grant & ~tw_write & (tw_bank == 2'(q)));
        twiddle_write_enable[q] <= twiddle_grant & tw_write & (tw_bank == 2'(q));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      read_addr_a[r] <= stage_addr[r];
      if (issue_mode == MODE_STAGE) begin
        read_addr_b[r] <= stage_addr[r];
      end else if (x_bank == 2'(r)) begin
        read_addr_b[r] <= issue_index[7:0];
      end else begin
        read_addr_b[r] <= mirror_bin[7:0];
      end
    end
    for (int q = 0; q < 3; q++) begin
      read_addr_t[q] <= twiddle_read_now ? twiddle_address : tw_addr;
    end
    twiddle_write_addr <= tw_addr;
    twiddle_write_data <= tw_wdata;
  end

  // Carry the read tags to the return registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 5; k++) begin
        read_tag[k] <= '0;
      end
    end else begin
      read_tag[0].valid <= issue_valid;
      read_tag[0].mode <= issue_mode;
      read_tag[0].set <= issue_set;
      read_tag[0].select_x <= (issue_mode == MODE_STAGE) ? stage_rotation : x_bank;
      read_tag[0].select_y <= y_bank;
      read_tag[0].index <= issue_index;
      read_tag[0].base <= (issue_stage == 3'd4) ? digit_reverse(issue_index[7:0]) : stage_base;
      read_tag[0].stage <= issue_stage;
      read_tag[0].second <= issue_second;
      read_tag[0].final_item <= issue_final;
      for (int k = 1; k < 5; k++) begin
        read_tag[k] <= read_tag[k-1];
      end
    end
  end

  // Serve twiddle accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 5; k++) begin
        twiddle_tag[k] <= '0;
      end
      twiddle_busy <= 1'b0;
      tw_ack <= 1'b0;
    end else begin
      twiddle_tag[0].valid <= twiddle_grant;
      twiddle_tag[0].read <= ~tw_write;
      twiddle_tag[0].bank <= tw_bank;
      for (int k = 1; k < 5; k++) begin
        twiddle_tag[k] <= twiddle_tag[k-1];
      end
      tw_ack <= twiddle_tag[4].valid;
      if (twiddle_grant) begin
        twiddle_busy <= 1'b1;
      end else if (tw_ack) begin
        twiddle_busy <= 1'b0;
      end
    end
  end

  // Place the banks and their ports
  logic [3:0]       macro_ce_a;
  logic [3:0]       macro_we_a;
  logic [3:0][7:0]  macro_addr_a;
  logic [3:0][31:0] macro_wdata_a;
  logic [3:0][31:0] macro_rdata_a;
  logic [3:0]       read_valid_a;
  logic [3:0][31:0] read_data_a;
  logic [3:0]       macro_ce_b;
  logic [3:0]       macro_we_b;
  logic [3:0][7:0]  macro_addr_b;
  logic [3:0][31:0] macro_wdata_b;
  logic [3:0][31:0] macro_rdata_b;
  logic [3:0]       read_valid_b;
  logic [3:0][31:0] read_data_b;
  logic [2:0]       macro_ce_t;
  logic [2:0]       macro_we_t;
  logic [2:0][7:0]  macro_addr_t;
  logic [2:0][31:0] macro_wdata_t;
  logic [2:0][31:0] macro_rdata_t;
  logic [2:0]       read_valid_t;
  logic [2:0][31:0] read_data_t;
  logic [3:0]       write_enable;
  logic [3:0]       write_set;
  logic [3:0]       write_from_load;
  logic [3:0][7:0]  write_addr;
  logic [3:0][31:0] write_data;

  fft_bank_port u_port_a0 (
    .clk(clk), .rst_n(rst_n),
    .read_enable(read_enable_a[0]), .read_addr(read_addr_a[0]),
    .write_enable(write_enable[0] & ~write_set[0]), .write_addr(write_addr[0]), .write_data(write_data[0]),
    .macro_ce(macro_ce_a[0]), .macro_we(macro_we_a[0]), .macro_addr(macro_addr_a[0]), .macro_wdata(macro_wdata_a[0]),
    .macro_rdata(macro_rdata_a[0]), .read_valid(read_valid_a[0]), .read_data(read_data_a[0])
  );
  sram_256x32 u_bank_a0 (
    .clk(clk), .ce(macro_ce_a[0]), .we(macro_we_a[0]), .addr(macro_addr_a[0]), .wdata(macro_wdata_a[0]), .rdata(macro_rdata_a[0])
  );

  fft_bank_port u_port_a1 (
    .clk(clk), .rst_n(rst_n),
    .read_enable(read_enable_a[1]), .read_addr(read_addr_a[1]),
    .write_enable(write_enable[1] & ~write_set[1]), .write_addr(write_addr[1]), .write_data(write_data[1]),
    .macro_ce(macro_ce_a[1]), .macro_we(macro_we_a[1]), .macro_addr(macro_addr_a[1]), .macro_wdata(macro_wdata_a[1]),
    .macro_rdata(macro_rdata_a[1]), .read_valid(read_valid_a[1]), .read_data(read_data_a[1])
  );
  sram_256x32 u_bank_a1 (
    .clk(clk), .ce(macro_ce_a[1]), .we(macro_we_a[1]), .addr(macro_addr_a[1]), .wdata(macro_wdata_a[1]), .rdata(macro_rdata_a[1])
  );

  fft_bank_port u_port_a2 (
    .clk(clk), .rst_n(rst_n),
    .read_enable(read_enable_a[2]), .read_addr(read_addr_a[2]),
    .write_enable(write_enable[2] & ~write_set[2]), .write_addr(write_addr[2]), .write_data(write_data[2]),
    .macro_ce(macro_ce_a[2]), .macro_we(macro_we_a[2]), .macro_addr(macro_addr_a[2]), .macro_wdata(macro_wdata_a[2]),
    .macro_rdata(macro_rdata_a[2]), .read_valid(read_valid_a[2]), .read_data(read_data_a[2])
  );
  sram_256x32 u_bank_a2 (
    .clk(clk), .ce(macro_ce_a[2]), .we(macro_we_a[2]), .addr(macro_addr_a[2]), .wdata(macro_wdata_a[2]), .rdata(macro_rdata_a[2])
  );

  fft_bank_port u_port_a3 (
    .clk(clk), .rst_n(rst_n),
    .read_enable(read_enable_a[3]), .read_addr(read_addr_a[3]),
    .write_enable(write_enable[3] & ~write_set[3]), .write_addr(write_addr[3]), .write_data(write_data[3]),
    .macro_ce(macro_ce_a[3]), .macro_we(macro_we_a[3]), .macro_addr(macro_addr_a[3]), .macro_wdata(macro_wdata_a[3]),
    .macro_rdata(macro_rdata_a[3]), .read_valid(read_valid_a[3]), .read_data(read_data_a[3])
  );
  sram_256x32 u_bank_a3 (
    .clk(clk), .ce(macro_ce_a[3]), .we(macro_we_a[3]), .addr(macro_addr_a[3]), .wdata(macro_wdata_a[3]), .rdata(macro_rdata_a[3])
  );

  fft_bank_port u_port_b0 (
    .clk(clk), .rst_n(rst_n),
    .read_enable(read_enable_b[0]), .read_addr(read_addr_b[0]),
    .write_enable(write_enable[0] & write_set[0]), .write_addr(write_addr[0]), .write_data(write_data[0]),
    .macro_ce(macro_ce_b[0]), .macro_we(macro_we_b[0]), .macro_addr(macro_addr_b[0]), .macro_wdata(macro_wdata_b[0]),
    .macro_rdata(macro_rdata_b[0]), .read_valid(read_valid_b[0]), .read_data(read_data_b[0])
  );
  sram_256x32 u_bank_b0 (
    .clk(clk), .ce(macro_ce_b[0]), .we(macro_we_b[0]), .addr(macro_addr_b[0]), .wdata(macro_wdata_b[0]), .rdata(macro_rdata_b[0])
  );

  fft_bank_port u_port_b1 (
    .clk(clk), .rst_n(rst_n),
    .read_enable(read_enable_b[1]), .read_addr(read_addr_b[1]),
    .write_enable(write_enable[1] & write_set[1]), .write_addr(write_addr[1]), .write_data(write_data[1]),
    .macro_ce(macro_ce_b[1]), .macro_we(macro_we_b[1]), .macro_addr(macro_addr_b[1]), .macro_wdata(macro_wdata_b[1]),
    .macro_rdata(macro_rdata_b[1]), .read_valid(read_valid_b[1]), .read_data(read_data_b[1])
  );
  sram_256x32 u_bank_b1 (
    .clk(clk), .ce(macro_ce_b[1]), .we(macro_we_b[1]), .addr(macro_addr_b[1]), .wdata(macro_wdata_b[1]), .rdata(macro_rdata_b[1])
  );

  fft_bank_port u_port_b2 (
    .clk(clk), .rst_n(rst_n),
    .read_enable(read_enable_b[2]), .read_addr(read_addr_b[2]),
    .write_enable(write_enable[2] & write_set[2]), .write_addr(write_addr[2]), .write_data(write_data[2]),
    .macro_ce(macro_ce_b[2]), .macro_we(macro_we_b[2]), .macro_addr(macro_addr_b[2]), .macro_wdata(macro_wdata_b[2]),
    .macro_rdata(macro_rdata_b[2]), .read_valid(read_valid_b[2]), .read_data(read_data_b[2])
  );
  sram_256x32 u_bank_b2 (
    .clk(clk), .ce(macro_ce_b[2]), .we(macro_we_b[2]), .addr(macro_addr_b[2]), .wdata(macro_wdata_b[2]), .rdata(macro_rdata_b[2])
  );

  fft_bank_port u_port_b3 (
    .clk(clk), .rst_n(rst_n),
    .read_enable(read_enable_b[3]), .read_addr(read_addr_b[3]),
    .write_enable(write_enable[3] & write_set[3]), .write_addr(write_addr[3]), .write_data(write_data[3]),
    .macro_ce(macro_ce_b[3]), .macro_we(macro_we_b[3]), .macro_addr(macro_addr_b[3]), .macro_wdata(macro_wdata_b[3]),
    .macro_rdata(macro_rdata_b[3]), .read_valid(read_valid_b[3]), .read_data(read_data_b[3])
  );
  sram_256x32 u_bank_b3 (
    .clk(clk), .ce(macro_ce_b[3]), .we(macro_we_b[3]), .addr(macro_addr_b[3]), .wdata(macro_wdata_b[3]), .rdata(macro_rdata_b[3])
  );

  fft_bank_port u_port_t1 (
    .clk(clk), .rst_n(rst_n),
    .read_enable(read_enable_t[0]), .read_addr(read_addr_t[0]),
    .write_enable(twiddle_write_enable[0]), .write_addr(twiddle_write_addr), .write_data(twiddle_write_data),
    .macro_ce(macro_ce_t[0]), .macro_we(macro_we_t[0]), .macro_addr(macro_addr_t[0]), .macro_wdata(macro_wdata_t[0]),
    .macro_rdata(macro_rdata_t[0]), .read_valid(read_valid_t[0]), .read_data(read_data_t[0])
  );
  sram_256x32 u_bank_t1 (
    .clk(clk), .ce(macro_ce_t[0]), .we(macro_we_t[0]), .addr(macro_addr_t[0]), .wdata(macro_wdata_t[0]), .rdata(macro_rdata_t[0])
  );

  fft_bank_port u_port_t2 (
    .clk(clk), .rst_n(rst_n),
    .read_enable(read_enable_t[1]), .read_addr(read_addr_t[1]),
    .write_enable(twiddle_write_enable[1]), .write_addr(twiddle_write_addr), .write_data(twiddle_write_data),
    .macro_ce(macro_ce_t[1]), .macro_we(macro_we_t[1]), .macro_addr(macro_addr_t[1]), .macro_wdata(macro_wdata_t[1]),
    .macro_rdata(macro_rdata_t[1]), .read_valid(read_valid_t[1]), .read_data(read_data_t[1])
  );
  sram_256x32 u_bank_t2 (
    .clk(clk), .ce(macro_ce_t[1]), .we(macro_we_t[1]), .addr(macro_addr_t[1]), .wdata(macro_wdata_t[1]), .rdata(macro_rdata_t[1])
  );

  fft_bank_port u_port_t3 (
    .clk(clk), .rst_n(rst_n),
    .read_enable(read_enable_t[2]), .read_addr(read_addr_t[2]),
    .write_enable(twiddle_write_enable[2]), .write_addr(twiddle_write_addr), .write_data(twiddle_write_data),
    .macro_ce(macro_ce_t[2]), .macro_we(macro_we_t[2]), .macro_addr(macro_addr_t[2]), .macro_wdata(macro_wdata_t[2]),
    .macro_rdata(macro_rdata_t[2]), .read_valid(read_valid_t[2]), .read_data(read_data_t[2])
  );
  sram_256x32 u_bank_t3 (
    .clk(clk), .ce(macro_ce_t[2]), .we(macro_we_t[2]), .addr(macro_addr_t[2]), .wdata(macro_wdata_t[2]), .rdata(macro_rdata_t[2])
  );

  // Return and select the read data
  logic [2:0][31:0] return_t;
  logic [3:0][31:0] operand;
  logic [2:0][31:0] operand_twiddle;
  // Tags move whole from stage to stage, and some fields go unused at the end.
  /* verilator lint_off UNUSEDSIGNAL */
  read_tag_t        operand_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  fft_read_crossbar u_read_crossbar (
    .clk             (clk),
    .valid_a         (read_valid_a),
    .data_a          (read_data_a),
    .valid_b         (read_valid_b),
    .data_b          (read_data_b),
    .valid_t         (read_valid_t),
    .data_t          (read_data_t),
    .rotate          (read_tag[4].mode == MODE_STAGE),
    .set             (read_tag[4].set),
    .select_x        (read_tag[4].select_x),
    .select_y        (read_tag[4].select_y),
    .return_t        (return_t),
    .operand         (operand),
    .operand_twiddle (operand_twiddle)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_tag <= '0;
    end else begin
      operand_tag <= read_tag[4];
    end
  end

  // Answer the twiddle access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_rdata <= 32'd0;
    end else if (twiddle_tag[4].valid && twiddle_tag[4].read && twiddle_tag[4].bank != 2'd3) begin
      tw_rdata <= return_t[twiddle_tag[4].bank];
    end
  end

  // Stream the profile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prof_valid <= 1'b0;
      prof_last <= 1'b0;
      prof_lag <= 10'd0;
      prof_value <= 16'd0;
    end else begin
      prof_valid <= operand_tag.valid & (operand_tag.mode == MODE_PROFILE);
      prof_last <= operand_tag.valid & (operand_tag.mode == MODE_PROFILE) & operand_tag.final_item;
      if (operand_tag.valid && operand_tag.mode == MODE_PROFILE) begin
        prof_lag <= operand_tag.index;
        prof_value <= operand[0][31:16];
      end
    end
  end

  assign profile_done = prof_last;

  // Run the butterfly adders
  logic [2:0]       stage_shift;
  logic [31:0]      butterfly_a0;
  logic [31:0]      butterfly_a1;
  logic [31:0]      butterfly_a2;
  logic [31:0]      butterfly_a3;
  write_tag_t       butterfly_tag [3];
  logic [2:0][31:0] butterfly_twiddle [3];

  fft_butterfly u_butterfly (
    .clk   (clk),
    .shift (stage_shift),
    .x0    (operand[0]),
    .x1    (operand[1]),
    .x2    (operand[2]),
    .x3    (operand[3]),
    .a0    (butterfly_a0),
    .a1    (butterfly_a1),
    .a2    (butterfly_a2),
    .a3    (butterfly_a3)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        butterfly_tag[k] <= '0;
      end
    end else begin
      butterfly_tag[0].valid <= operand_tag.valid & (operand_tag.mode == MODE_STAGE);
      butterfly_tag[0].set <= ~operand_tag.set;
      butterfly_tag[0].rotation <= operand_tag.select_x;
      butterfly_tag[0].base <= operand_tag.base;
      butterfly_tag[0].stage <= operand_tag.stage;
      butterfly_tag[0].second <= operand_tag.second;
      butterfly_tag[0].index <= operand_tag.index[7:0];
      for (int k = 1; k < 3; k++) begin
        butterfly_tag[k] <= butterfly_tag[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    butterfly_twiddle[0] <= operand_twiddle;
    butterfly_twiddle[1] <= butterfly_twiddle[0];
    butterfly_twiddle[2] <= butterfly_twiddle[1];
  end

  // Halve the cross-spectrum operands
  // The second multiplier takes (yr - xr, xi - yi) so that its real part is SQ = -p2 without a negation.
  logic signed [15:0] half_xr;
  logic signed [15:0] half_xi;
  logic signed [15:0] half_yr;
  logic signed [15:0] half_yi;
  logic               xspec_operand;

  assign half_xr = $signed(operand[0][31:16]) >>> 1;
  assign half_xi = $signed(operand[0][15:0]) >>> 1;
  assign half_yr = $signed(operand[1][31:16]) >>> 1;
  assign half_yi = $signed(operand[1][15:0]) >>> 1;
  assign xspec_operand = operand_tag.valid & (operand_tag.mode == MODE_XSPEC);

  // Load the multiplier operands
  localparam int MULTIPLIERS = (COMPLEX_MULTIPLIERS == 3) ? 3 : 2;

  logic [MULTIPLIERS-1:0][15:0] multiply_a_re;
  logic [MULTIPLIERS-1:0][15:0] multiply_a_im;
  logic [MULTIPLIERS-1:0][15:0] multiply_b_re;
  logic [MULTIPLIERS-1:0][15:0] multiply_b_im;
  logic [MULTIPLIERS-1:0][32:0] product_re;
  logic [MULTIPLIERS-1:0][32:0] product_im;
  multiply_tag_t                multiply_tag [4];
  logic [MULTIPLIERS-1:0][31:0] next_a;
  logic [MULTIPLIERS-1:0][31:0] next_w;
  logic                         next_butterfly;
  logic [1:0]                   next_phase;

  generate
    if (COMPLEX_MULTIPLIERS == 3) begin : g_three
      // Put yq on multiplier q-1
      always_comb begin
        next_butterfly = butterfly_tag[2].valid;
        next_phase = 2'd0;
        next_a[0] = butterfly_a1;
        next_a[1] = butterfly_a2;
        next_a[2] = butterfly_a3;
        next_w = butterfly_twiddle[2];
      end
    end else begin : g_two
      logic [31:0]      held_a2;
      logic [31:0]      held_a3;
      logic [31:0]      held_twiddle2;
      logic [31:0]      held_twiddle3;
      logic             held_valid;
      logic             held_second;

      // Hold the previous butterfly
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          held_valid <= 1'b0;
          held_second <= 1'b0;
        end else begin
          held_valid <= butterfly_tag[2].valid;
          held_second <= butterfly_tag[2].second;
        end
      end

      always_ff @(posedge clk) begin
        held_a2 <= butterfly_a2;
        held_a3 <= butterfly_a3;
        held_twiddle2 <= butterfly_twiddle[2][1];
        held_twiddle3 <= butterfly_twiddle[2][2];
      end

      // Issue y1 y2, then y3 y1, then y2 y3
      always_comb begin
        next_butterfly = 1'b0;
        next_phase = 2'd0;
        next_a[0] = butterfly_a1;
        next_a[1] = butterfly_a2;
        next_w[0] = butterfly_twiddle[2][0];
        next_w[1] = butterfly_twiddle[2][1];
        if (butterfly_tag[2].valid && !butterfly_tag[2].second) begin
          next_butterfly = 1'b1;
        end else if (butterfly_tag[2].valid) begin
          next_butterfly = 1'b1;
          next_phase = 2'd1;
          next_a[0] = held_a3;
          next_w[0] = held_twiddle3;
          next_a[1] = butterfly_a1;
          next_w[1] = butterfly_twiddle[2][0];
        end else if (held_valid && held_second) begin
          next_butterfly = 1'b1;
          next_phase = 2'd2;
          next_a[0] = held_a2;
          next_w[0] = held_twiddle2;
          next_a[1] = held_a3;
          next_w[1] = held_twiddle3;
        end
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (xspec_operand) begin
      multiply_a_re[0] <= half_xr;
      multiply_a_im[0] <= half_xi;
      multiply_b_re[0] <= half_yr;
      multiply_b_im[0] <= half_yi;
      multiply_a_re[1] <= half_yr - half_xr;
      multiply_a_im[1] <= half_xi - half_yi;
      multiply_b_re[1] <= half_xr + half_yr;
      multiply_b_im[1] <= half_xi + half_yi;
    end else if (next_butterfly) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        multiply_a_re[m] <= next_a[m][31:16];
        multiply_a_im[m] <= next_a[m][15:0];
        multiply_b_re[m] <= next_w[m][31:16];
        multiply_b_im[m] <= next_w[m][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        multiply_tag[k] <= '0;
      end
    end else begin
      multiply_tag[0].butterfly <= next_butterfly;
      multiply_tag[0].phase <= next_phase;
      multiply_tag[0].xspec <= xspec_operand;
      multiply_tag[0].bin <= operand_tag.index;
      for (int k = 1; k < 4; k++) begin
        multiply_tag[k] <= multiply_tag[k-1];
      end
    end
  end

  // Multiply
  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    fft_complex_multiplier u_multiplier (
      .clk        (clk),
      .a_re       (multiply_a_re[m]),
      .a_im       (multiply_a_im[m]),
      .b_re       (multiply_b_re[m]),
      .b_im       (multiply_b_im[m]),
      .product_re (product_re[m]),
      .product_im (product_im[m])
    );
  end

  // Send the cross-spectrum products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xs_valid <= 1'b0;
      xs_bin <= 10'd0;
      xs_si <= 34'd0;
      xs_sq <= 34'd0;
    end else begin
      xs_valid <= multiply_tag[3].xspec;
      if (multiply_tag[3].xspec) begin
        xs_bin <= multiply_tag[3].bin;
        xs_si <= {product_im[0], 1'b0};
        xs_sq <= {product_re[1][32], product_re[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xs_exp <= 4'd0;
      xs_first <= 1'b0;
      xs_last <= 1'b0;
    end else if (xspec_start) begin
      xs_exp <= exponent[3:0];
      xs_first <= window_is_first;
      xs_last <= window_is_last;
    end
  end

  // Round the butterfly products
  logic [MULTIPLIERS-1:0][31:0] rounded;
  logic                         rounded_valid;
  logic [1:0]                   rounded_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
      rounded_phase <= 2'd0;
    end else begin
      rounded_valid <= multiply_tag[3].butterfly;
      rounded_phase <= multiply_tag[3].phase;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      if (multiply_tag[3].butterfly) begin
        rounded[m] <= {round15(product_re[m]), round15(product_im[m])};
      end
    end
  end

  // Delay y0 and the write tag
  write_tag_t  output_tag [OUTPUT_DELAY];
  logic [31:0] output_y0 [OUTPUT_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < OUTPUT_DELAY; k++) begin
        output_tag[k] <= '0;
      end
    end else begin
      output_tag[0] <= butterfly_tag[2];
      for (int k = 1; k < OUTPUT_DELAY; k++) begin
        output_tag[k] <= output_tag[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    output_y0[0] <= butterfly_a0;
    for (int k = 1; k < OUTPUT_DELAY; k++) begin
      output_y0[k] <= output_y0[k-1];
    end
  end

  // Collect the butterfly outputs
  logic [3:0][31:0] stage_data;

  generate
    if (COMPLEX_MULTIPLIERS == 3) begin : g_collect_three
      always_comb begin
        stage_data[0] = output_y0[OUTPUT_DELAY-1];
        stage_data[1] = rounded[0];
        stage_data[2] = rounded[1];
        stage_data[3] = rounded[2];
      end
    end else begin : g_collect_two
      logic [1:0][31:0] rounded_held;

      always_ff @(posedge clk) begin
        rounded_held <= rounded;
      end

      always_comb begin
        stage_data[0] = output_y0[OUTPUT_DELAY-1];
        if (rounded_phase == 2'd2) begin
          stage_data[1] = rounded_held[1];
          stage_data[2] = rounded[0];
          stage_data[3] = rounded[1];
        end else begin
          stage_data[1] = rounded_held[0];
          stage_data[2] = rounded_held[1];
          stage_data[3] = rounded[0];
        end
      end
    end
  endgenerate

  // Route the writes
  /* verilator lint_off UNUSEDSIGNAL */
  write_tag_t write_source;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_source = output_tag[OUTPUT_DELAY-1];

  fft_write_crossbar u_write_crossbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .stage_valid     (write_source.valid),
    .stage_set       (write_source.set),
    .stage_number    (write_source.stage),
    .stage_base      (write_source.base),
    .stage_rotation  (write_source.rotation),
    .stage_data      (stage_data),
    .load_valid      (load_lane_valid),
    .load_addr       (load_lane_addr),
    .load_data       (load_lane_data),
    .normalize_valid (normalize_lane_valid),
    .normalize_addr  (normalize_lane_addr),
    .normalize_data  (normalize_lane_data),
    .write_enable    (write_enable),
    .write_set       (write_set),
    .write_from_load (write_from_load),
    .write_addr      (write_addr),
    .write_data      (write_data)
  );

  // Accumulate the block scaling OR
  logic [15:0] load_or;
  logic [15:0] pass_or;
  logic [15:0] written_load_or;
  logic [15:0] written_pass_or;
  logic [2:0]  next_shift;

  always_comb begin
    written_load_or = 16'd0;
    written_pass_or = 16'd0;
    for (int r = 0; r < 4; r++) begin
      if (write_enable[r] && write_from_load[r]) begin
        written_load_or = written_load_or | magnitude(write_data[r][31:16]) | magnitude(write_data[r][15:0]);
      end
      if (write_enable[r] && !write_from_load[r]) begin
        written_pass_or = written_pass_or | magnitude(write_data[r][31:16]) | magnitude(write_data[r][15:0]);
      end
    end
  end

  assign next_shift = block_shift(stage_from_load ? load_or : pass_or);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_or <= 16'd0;
      pass_or <= 16'd0;
      stage_shift <= 3'd0;
      exponent <= 5'd0;
    end else begin
      if (load_start) begin
        load_or <= 16'd0;
      end else begin
        load_or <= load_or | written_load_or;
      end
      if (stage_start || normalize_start) begin
        pass_or <= 16'd0;
      end else begin
        pass_or <= pass_or | written_pass_or;
      end
      if (stage_start) begin
        stage_shift <= next_shift;
        exponent <= (stage_first ? 5'd0 : exponent) + 5'(next_shift);
      end
    end
  end

  // Count the estimates
  // A first window that comes while an estimate still loads replaces an estimate that the loader abandoned, so it opens none.
  logic       accumulating;
  logic       estimate_opens;
  logic [1:0] estimates_open;

  assign estimate_opens = estimate_begin & ~accumulating;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulating <= 1'b0;
      estimates_open <= 2'd0;
      status_estimates <= 16'd0;
    end else begin
      if (estimate_begin) begin
        accumulating <= 1'b1;
      end else if (load_last) begin
        accumulating <= 1'b0;
      end
      estimates_open <= estimates_open + 2'(estimate_opens) - 2'(prof_last);
      if (prof_last) begin
        status_estimates <= status_estimates + 16'd1;
      end
    end
  end

  // Show an abandoned estimate as running until the next first window
  // The pulse arrives five or more cycles before the first window of any estimate that starts after the abandonment, and
  // long after the first window of the estimate it ends, so the two never come in the same cycle.
  logic status_abandoned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_abandoned <= 1'b0;
      status_lane <= 3'd0;
    end else if (abandon_valid) begin
      status_abandoned <= 1'b1;
      status_lane <= abandon_lane;
    end else if (estimate_begin) begin
      status_abandoned <= 1'b0;
      status_lane <= load_lane;
    end
  end

  assign status_busy = status_abandoned | (estimates_open != 2'd0);

  // Open the gate for the abandonment pulse, which can come after ENABLE is cleared
  assign clock_enable = cfg_enable | running | loading | tw_req | twiddle_busy | tw_ack | abandon_valid;

  // Check the write distance of every stage write
  logic [WRITE_DISTANCE-1:0]      issued_valid;
  logic [WRITE_DISTANCE-1:0][7:0] issued_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= '0;
      issued_index <= '0;
    end else begin
      issued_valid[0] <= issue_valid & (issue_mode == MODE_STAGE);
      issued_index[0] <= issue_index[7:0];
      for (int k = 1; k < WRITE_DISTANCE; k++) begin
        issued_valid[k] <= issued_valid[k-1];
        issued_index[k] <= issued_index[k-1];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    write_source.valid == issued_valid[WRITE_DISTANCE-1]);
  assert property (@(posedge clk) disable iff (!rst_n)
    !write_source.valid || write_source.index == issued_index[WRITE_DISTANCE-1]);
  assert property (@(posedge clk) disable iff (!rst_n)
    !write_source.valid || (rounded_valid && (COMPLEX_MULTIPLIERS == 3 || rounded_phase != 2'd0)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(xspec_operand && next_butterfly));
  assert property (@(posedge clk) disable iff (!rst_n)
    !stage_start || (write_enable == 4'd0 && !write_source.valid));
  assert property (@(posedge clk) disable iff (!rst_n)
    nrm_valid == $past(nrm_rd, 4));

endmodule
