module pimc_nlms_update (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  sample_parity,
  input  logic                  sample_nlms_enable,
  input  logic [3:0]            sample_nlms_mu,
  input  logic                  sample_fine_epoch,
  input  logic [15:0]           sample_pick_threshold,

  input  logic                  fine_select_valid,
  input  logic                  fine_select_branch,
  input  logic [2:0]            fine_select_tap,
  input  logic                  fine_select_parity,
  input  logic                  fine_select_epoch,
  input  logic                  fine_fetch_valid,
  input  logic                  fine_fetch_branch,
  input  logic [2:0]            fine_fetch_tap,
  input  logic                  fine_fetch_restart,
  input  logic [1:0]            fine_loaded,
  input  logic [1:0][7:0]       fine_new,
  input  logic                  fine_read_valid,
  input  logic                  fine_read_branch,
  input  logic [2:0]            fine_read_tap,
  input  logic [31:0]           fine_tap_value,

  input  logic [31:0]           residual_final,

  input  logic [1:0]            corr_sweep_last,
  output logic [1:0][7:0]       fine_small_at_sweep_end,

  output logic [31:0]           fine_coefficient,
  output logic [1:0][7:0][47:0] snap_fine_coef
);

  import pimc_product_pkg::*;

  // booth rows of two 16-bit products through the first four tree levels
  function automatic logic [3:0][37:0] update_rows(input logic [15:0] first_data,
                                                    input logic [15:0] first_coefficient,
                                                    input logic first_negate,
                                                    input logic [15:0] second_data,
                                                    input logic [15:0] second_coefficient,
                                                    input logic second_negate);
    logic [17:0][37:0] rows;

    rows = {booth_rows(second_data, second_coefficient, second_negate),
            booth_rows(first_data, first_coefficient, first_negate)};
    for (int level = 0; level < 4; level++) begin
      rows = compress(rows, level);
    end
    return rows[3:0];
  endfunction

  // last two tree levels, down to a carry-save pair
  function automatic logic [1:0][37:0] update_pair(input logic [3:0][37:0] partial);
    logic [17:0][37:0] rows;

    rows = '0;
    rows[3:0] = partial;
    for (int level = 4; level < 6; level++) begin
      rows = compress(rows, level);
    end
    return rows[1:0];
  endfunction

  // regressor delay line, from the read register to the update products
  logic            line_clk;
  logic [10:0]     line_valid;
  logic [2:0]      line_tap;
  logic [10:0][31:0] regressor_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[9:0], fine_read_valid};
    end
  end

  pimc_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (fine_read_valid | (|line_valid) | rst),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    regressor_line <= {regressor_line[9:0], fine_tap_value};
    line_tap <= fine_read_tap;
  end

  // tap power, both squares in one carry-save pair
  logic [1:0][37:0] square_pair;
  logic             square_first;
  logic             square_last;
  logic             power_done;
  logic [37:0]      power;

  always_ff @(posedge clk) begin
    square_pair <= update_pair(update_rows(regressor_line[0][31:16], regressor_line[0][31:16], 1'b0,
                                             regressor_line[0][15:0], regressor_line[0][15:0], 1'b0));
    square_first <= line_tap == 3'd0;
    square_last <= line_tap == 3'd7;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      power_done <= 1'b0;
    end else begin
      power_done <= line_valid[1] & square_last;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid[1]) begin
      power <= (square_first ? 38'd0 : power) + square_pair[0] + square_pair[1];
    end
  end

  // sample context for the update
  logic       context_branch;
  logic       context_parity;
  logic       context_epoch;
  logic       context_enable;
  logic [3:0] context_mu;

  always_ff @(posedge clk) begin
    if (fine_read_valid & (fine_read_tap == 3'd4)) begin
      context_branch <= fine_read_branch;
      context_parity <= sample_parity;
      context_epoch <= sample_fine_epoch;
      context_enable <= sample_nlms_enable;
      context_mu <= sample_nlms_mu;
    end
  end

  // power-of-two step
  logic [5:0] exponent;
  logic [5:0] step;
  logic [4:0] step_shift;

  always_comb begin
    exponent = '0;
    for (int i = 0; i < 35; i++) begin
      if (power[i]) begin
        exponent = 6'(i);
      end
    end
  end

  // mu + z - 22 lies between -22 and 27
  assign step = 6'(context_mu) + exponent - 6'd22;
  assign step_shift = step[5] ? 5'd0 : step[4:0];

  logic       update_active;
  logic [2:0] update_tap;
  logic       update_branch;
  logic       update_parity;
  logic       update_epoch;
  logic       update_formed;
  logic [4:0] update_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_active <= 1'b0;
      update_tap <= '0;
    end else if (power_done) begin
      update_active <= 1'b1;
      update_tap <= '0;
    end else if (update_active) begin
      update_tap <= update_tap + 3'd1;
      if (update_tap == 3'd7) begin
        update_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (power_done) begin
      update_branch <= context_branch;
      update_parity <= context_parity;
      update_epoch <= context_epoch;
      update_formed <= context_enable & (power[34:0] != '0);
      update_shift <= step_shift;
    end
  end

  // e times conj(v), as four partial rows
  logic [31:0]      regressor;
  logic [3:0][37:0] error_re;
  logic [3:0][37:0] error_im;
  logic             error_valid;
  logic [2:0]       error_tap;
  logic             error_branch;
  logic             error_parity;
  logic             error_epoch;
  logic [4:0]       error_shift;

  assign regressor = regressor_line[10];

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= update_active & update_formed;
    end
  end

  always_ff @(posedge clk) begin
    error_re <= update_rows(regressor[31:16], residual_final[31:16], 1'b0,
                             regressor[15:0], residual_final[15:0], 1'b0);
    error_im <= update_rows(regressor[31:16], residual_final[15:0], 1'b0,
                             regressor[15:0], residual_final[31:16], 1'b1);
    error_tap <= update_tap;
    error_branch <= update_branch;
    error_parity <= update_parity;
    error_epoch <= update_epoch;
    error_shift <= update_shift;
  end

  // last tree levels and resolved product, shifted by the multiple of eight in the step
  logic [1:0][37:0] error_pair_re;
  logic [1:0][37:0] error_pair_im;

  assign error_pair_re = update_pair(error_re);
  assign error_pair_im = update_pair(error_im);

  logic        product_valid;
  logic [34:0] product_re;
  logic [34:0] product_im;
  logic [2:0]  product_tap;
  logic        product_branch;
  logic        product_parity;
  logic        product_epoch;
  logic [2:0]  product_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_re <= 35'(signed'({34'(error_pair_re[0] + error_pair_re[1]), 1'b0}) >>> {error_shift[4:3], 3'd0});
    product_im <= 35'(signed'({34'(error_pair_im[0] + error_pair_im[1]), 1'b0}) >>> {error_shift[4:3], 3'd0});
    product_tap <= error_tap;
    product_branch <= error_branch;
    product_parity <= error_parity;
    product_epoch <= error_epoch;
    product_shift <= error_shift[2:0];
  end

  // rest of the shift, round half up, saturate
  function automatic logic [23:0] scale(input logic [34:0] product, input logic [2:0] shift);
    logic [34:0] shifted;
    logic [34:0] rounded;

    shifted = 35'(signed'(product) >>> shift);
    rounded = 35'(signed'(shifted + 35'd1) >>> 1);
    if (rounded[34:23] == '0 || rounded[34:23] == '1) begin
      return rounded[23:0];
    end
    return rounded[34] ? 24'h800000 : 24'h7fffff;
  endfunction

  logic        delta_valid;
  logic [47:0] delta;
  logic [2:0]  delta_tap;
  logic        delta_branch;
  logic        delta_parity;
  logic        delta_epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    delta <= {scale(product_re, product_shift), scale(product_im, product_shift)};
    delta_tap <= product_tap;
    delta_branch <= product_branch;
    delta_parity <= product_parity;
    delta_epoch <= product_epoch;
  end

  // pending updates, one slot per branch and sample parity, used only within the generation they were computed on
  logic [1:0][1:0][7:0]       pending_valid;
  logic [1:0][1:0]            pending_epoch;
  logic [1:0][1:0][7:0][47:0] pending_delta;
  logic                       arriving;

  // a delta landing on the selected entry in the same cycle is taken directly
  assign arriving = delta_valid & (delta_branch == fine_select_branch) & (delta_parity == fine_select_parity) &
                    (delta_tap == fine_select_tap);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
    end else begin
      if (delta_valid) begin
        pending_valid[delta_branch][delta_parity][delta_tap] <= 1'b1;
      end
      if (fine_select_valid) begin
        pending_valid[fine_select_branch][fine_select_parity][fine_select_tap] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (delta_valid) begin
      pending_epoch[delta_branch][delta_parity] <= delta_epoch;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_pending_branch
    for (genvar p = 0; p < 2; p++) begin : g_pending_parity
      for (genvar k = 0; k < 8; k++) begin : g_pending_tap
        logic entry_clk;

        pimc_clock_gate u_entry_gate (
          .clk       (clk),
          .enable    ((delta_valid & (delta_branch == 1'(b)) & (delta_parity == 1'(p)) & (delta_tap == 3'(k))) |
                      rst),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        logic [47:0] entry;

        always_ff @(posedge entry_clk) begin
          entry <= delta;
        end

        assign pending_delta[b][p][k] = entry;
      end
    end
  end

  // coefficient bank, written one edge after the fetch
  logic [1:0][7:0][47:0] bank_coefficient;

  // coefficient and d(n - 2) selected one edge ahead of the fetch
  logic [47:0] selected_coefficient;
  logic [47:0] selected_delta;
  logic        selected_pending;

  always_ff @(posedge clk) begin
    if (fine_select_valid) begin
      selected_coefficient <= bank_coefficient[fine_select_branch][fine_select_tap];
      if (arriving) begin
        selected_delta <= delta;
        selected_pending <= delta_epoch == fine_select_epoch;
      end else begin
        selected_delta <= pending_delta[fine_select_branch][fine_select_parity][fine_select_tap];
        selected_pending <= pending_valid[fine_select_branch][fine_select_parity][fine_select_tap] &
                            (pending_epoch[fine_select_branch][fine_select_parity] == fine_select_epoch);
      end
    end
  end

  // fetch, committing d(n) as sample n + 2 reads the tap
  logic [47:0] committed;
  logic        fetch_write;

  assign fetch_write = fine_fetch_valid & (fine_fetch_restart | selected_pending);

  always_comb begin
    if (fine_fetch_restart) begin
      committed = 48'd0;
    end else if (selected_pending) begin
      committed = {add_saturate(selected_coefficient[47:24], selected_delta[47:24]),
                   add_saturate(selected_coefficient[23:0], selected_delta[23:0])};
    end else begin
      committed = selected_coefficient;
    end
  end

  always_ff @(posedge clk) begin
    if (fine_fetch_valid) begin
      fine_coefficient <= {committed[47:32], committed[23:8]};
    end
  end

  // The bank is written one edge after the fetch, so that the sum feeds only the operand
  // register. The branch's next sample selects the tap at least 6 edges later.
  logic        commit_valid;
  logic        commit_branch;
  logic [2:0]  commit_tap;
  logic [47:0] commit_value;
  logic        commit_restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= fetch_write;
    end
  end

  always_ff @(posedge clk) begin
    if (fine_fetch_valid) begin
      commit_branch <= fine_fetch_branch;
      commit_tap <= fine_fetch_tap;
      commit_value <= committed;
      commit_restart <= fine_fetch_restart;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank_branch
    for (genvar k = 0; k < 8; k++) begin : g_bank_tap
      logic tap_clk;

      pimc_clock_gate u_tap_gate (
        .clk       (clk),
        .enable    ((commit_valid & (commit_branch == 1'(b)) & (commit_tap == 3'(k))) | rst),
        .scan_en   (scan_en),
        .gated_clk (tap_clk)
      );

      logic [47:0] coefficient;

      always_ff @(posedge tap_clk) begin
        if (rst) begin
          coefficient <= 48'd0;
        end else begin
          coefficient <= commit_value;
        end
      end

      assign bank_coefficient[b][k] = coefficient;

      // The picker's held set takes a changed position's new pair at edge 1 of sample
      // s_end + 256, and that sample's fetch of the tap clears the entry some edges later. In
      // between, the snapshot source reads the entry as zero, the coefficient that the new
      // pair starts from, so a snapshot never pairs the new tap with the old coefficient.
      logic clear_waiting;

      always_ff @(posedge clk) begin
        if (rst) begin
          clear_waiting <= 1'b0;
        end else if (commit_valid & commit_restart & (commit_branch == 1'(b)) & (commit_tap == 3'(k))) begin
          clear_waiting <= 1'b0;
        end else if (fine_loaded[b] & fine_new[b][k]) begin
          clear_waiting <= 1'b1;
        end
      end

      assign snap_fine_coef[b][k] = clear_waiting ? 48'd0 : coefficient;
    end
  end

  // small coefficients of the sweep's last sample
  logic        sweep_last;
  logic [15:0] sweep_threshold;

  function automatic logic below(input logic [15:0] value, input logic [15:0] threshold);
    logic [16:0] magnitude;

    magnitude = value[15] ? 17'd0 - 17'(signed'(value)) : 17'(value);
    return magnitude < 17'(threshold);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_last <= 1'b0;
    end else if (fine_fetch_valid & (fine_fetch_tap == 3'd0)) begin
      sweep_last <= corr_sweep_last[fine_fetch_branch];
    end
  end

  always_ff @(posedge clk) begin
    if (fine_fetch_valid & (fine_fetch_tap == 3'd0)) begin
      sweep_threshold <= sample_pick_threshold;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fine_small_at_sweep_end <= '0;
    end else if (fine_read_valid & sweep_last) begin
      fine_small_at_sweep_end[fine_read_branch][fine_read_tap] <= below(fine_coefficient[31:16], sweep_threshold) &
                                                                  below(fine_coefficient[15:0], sweep_threshold);
    end
  end

endmodule
