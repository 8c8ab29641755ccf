module pimc_coarse_filter (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  sample_start,
  input  logic                  sample_branch,
  input  logic [7:0]            sample_index,
  input  logic                  sample_history_full,
  input  logic [31:0]           sample_receive,
  input  logic                  sample_rls_enable,
  input  logic [3:0]            sample_rls_m,
  input  logic                  sample_rls_restart,
  input  logic [3:0]            sample_coarse_changed,

  input  logic                  coarse_select_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  coarse_select_branch,
  input  logic [1:0]            coarse_select_tap,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  coarse_fetch_valid,
  input  logic                  coarse_fetch_branch,
  input  logic [1:0]            coarse_fetch_tap,
  input  logic                  coarse_read_valid,
  input  logic                  coarse_read_branch,
  input  logic [1:0]            coarse_read_tap,
  input  logic                  coarse_read_term,
  input  logic [63:0]           coarse_read_word,

  output logic                  rls_start,
  output logic                  rls_start_branch,
  output logic [3:0][31:0]      rls_start_regressor,
  output logic [31:0]           rls_start_residual,
  output logic [3:0]            rls_start_m,
  output logic [1:0]            rls_restart,
  input  logic                  rls_done,
  input  logic                  rls_done_branch,
  input  logic [3:0][47:0]      rls_done_delta,

  output logic [1:0][3:0][47:0] snap_coarse_coef,

  output logic [31:0]           coarse_residual,
  output logic [31:0]           coarse_receive
);

  import pimc_product_pkg::*;

  // sample decisions at edge 1
  logic restart_now;
  logic block_start;
  logic block_last;

  assign restart_now = sample_rls_restart | (|sample_coarse_changed);
  assign block_start = (sample_index[3:0] == 4'd0) & (sample_history_full | (sample_index[7:5] != 3'd0));
  assign block_last = (sample_index[3:0] == 4'd15) & sample_rls_enable;

  logic [1:0][1:0] pending_valid;
  logic [1:0]      outstanding;
  logic [1:0]      outstanding_slot;
  logic            apply_delta;
  logic            apply_slot;
  logic            rls_start_slot;
  logic            capture_regressor;
  logic            done_accepted;

  assign done_accepted = rls_done & outstanding[rls_done_branch];

  always_ff @(posedge clk) begin
    if (rst) begin
      rls_restart <= 2'b00;
      pending_valid <= '0;
      outstanding <= 2'b00;
      apply_delta <= 1'b0;
      capture_regressor <= 1'b0;
    end else begin
      rls_restart <= 2'b00;
      if (done_accepted) begin
        pending_valid[rls_done_branch][outstanding_slot[rls_done_branch]] <= 1'b1;
        outstanding[rls_done_branch] <= 1'b0;
      end
      if (rls_start) begin
        outstanding[rls_start_branch] <= 1'b1;
      end
      if (sample_start) begin
        apply_delta <= block_start & pending_valid[sample_branch][sample_index[4]] & ~restart_now;
        capture_regressor <= block_last;
        if (block_start) begin
          pending_valid[sample_branch][sample_index[4]] <= 1'b0;
        end
        if (restart_now) begin
          rls_restart[sample_branch] <= 1'b1;
          pending_valid[sample_branch] <= 2'b00;
          outstanding[sample_branch] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_start) begin
      apply_slot <= sample_index[4];
    end
    if (rls_start) begin
      outstanding_slot[rls_start_branch] <= rls_start_slot;
    end
  end

  // deltas waiting for the first sample of block j + 2
  logic [1:0][1:0][3:0][47:0] pending_delta;

  for (genvar b = 0; b < 2; b++) begin : g_pending_branch
    for (genvar s = 0; s < 2; s++) begin : g_pending_slot
      logic slot_clk;

      pimc_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    ((done_accepted & (rls_done_branch == 1'(b)) & (outstanding_slot[b] == 1'(s))) | rst),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      logic [3:0][47:0] slot_delta;

      always_ff @(posedge slot_clk) begin
        slot_delta <= rls_done_delta;
      end

      assign pending_delta[b][s] = slot_delta;
    end
  end

  // Coefficient and delta are selected two edges ahead of the fetch, from a phase count of
  // the coarse filter's own, so that the saturating add has an edge to itself. The bank entry
  // read here was last written by the branch's previous sample at least 6 edges earlier.
  logic [4:1]  select_phase;
  logic        early_select;
  logic [1:0]  early_tap;
  logic [47:0] selected_coefficient;
  logic [47:0] selected_delta;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_phase <= '0;
    end else begin
      select_phase <= {select_phase[3:1], sample_start};
    end
  end

  assign early_select = |select_phase;
  assign early_tap = {select_phase[3] | select_phase[4], select_phase[2] | select_phase[4]};

  always_ff @(posedge clk) begin
    if (early_select) begin
      selected_coefficient <= snap_coarse_coef[sample_branch][early_tap];
      selected_delta <= pending_delta[sample_branch][apply_slot][early_tap];
    end
  end

  // block's delta committed one edge ahead of the fetch
  logic [47:0] committed;
  logic [47:0] operand;

  assign committed = {add_saturate(selected_coefficient[47:24], selected_delta[47:24]),
                      add_saturate(selected_coefficient[23:0], selected_delta[23:0])};

  always_ff @(posedge clk) begin
    if (coarse_select_valid) begin
      operand <= apply_delta ? committed : selected_coefficient;
    end
  end

  // fetch
  logic [31:0] coarse_coefficient;

  always_ff @(posedge clk) begin
    if (coarse_fetch_valid) begin
      coarse_coefficient <= {operand[47:32], operand[23:8]};
    end
  end

  // coefficient bank, zeroed on restart or on a changed tap
  for (genvar b = 0; b < 2; b++) begin : g_bank_branch
    for (genvar k = 0; k < 4; k++) begin : g_bank_tap
      logic commit;
      logic clear;
      logic tap_clk;

      assign commit = coarse_fetch_valid & apply_delta & (coarse_fetch_branch == 1'(b)) &
                      (coarse_fetch_tap == 2'(k));
      assign clear = sample_start & (sample_branch == 1'(b)) & (sample_rls_restart | sample_coarse_changed[k]);

      pimc_clock_gate u_tap_gate (
        .clk       (clk),
        .enable    (commit | clear | rst),
        .scan_en   (scan_en),
        .gated_clk (tap_clk)
      );

      logic [47:0] coefficient;

      always_ff @(posedge tap_clk) begin
        if (rst | clear) begin
          coefficient <= 48'd0;
        end else begin
          coefficient <= operand;
        end
      end

      assign snap_coarse_coef[b][k] = coefficient;
    end
  end

  // term select and partial product rows
  logic [31:0]      tap_value;
  logic [5:0][37:0] real_rows;
  logic [5:0][37:0] imaginary_rows;

  assign tap_value = coarse_read_term ? coarse_read_word[31:0] : coarse_read_word[63:32];
  assign real_rows = product_rows(tap_value[31:16], coarse_coefficient[31:16], 1'b0,
                                  tap_value[15:0], coarse_coefficient[15:0], 1'b1);
  assign imaginary_rows = product_rows(tap_value[31:16], coarse_coefficient[15:0], 1'b0,
                                       tap_value[15:0], coarse_coefficient[31:16], 1'b0);

  logic             product_valid;
  logic             product_first;
  logic             product_last;
  logic [5:0][37:0] product_re;
  logic [5:0][37:0] product_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= coarse_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= coarse_read_tap == 2'd0;
    product_last <= coarse_read_tap == 2'd3;
    product_re <= real_rows;
    product_im <= imaginary_rows;
  end

  // regressor of the block's last sample
  logic regressor_clk;

  pimc_clock_gate u_regressor_gate (
    .clk       (clk),
    .enable    ((coarse_read_valid & capture_regressor) | rst),
    .scan_en   (scan_en),
    .gated_clk (regressor_clk)
  );

  always_ff @(posedge regressor_clk) begin
    rls_start_regressor[coarse_read_tap] <= tap_value;
    if (coarse_read_tap == 2'd0) begin
      rls_start_branch <= coarse_read_branch;
      rls_start_m <= sample_rls_m;
      rls_start_slot <= sample_index[4];
    end
  end

  logic             accumulator_done;
  logic [1:0][37:0] accumulator_re;
  logic [1:0][37:0] accumulator_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator_done <= 1'b0;
    end else begin
      accumulator_done <= product_valid & product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      accumulator_re <= accumulate(product_first ? '0 : accumulator_re, product_pair(product_re));
      accumulator_im <= accumulate(product_first ? '0 : accumulator_im, product_pair(product_im));
    end
  end

  logic        sum_valid;
  logic [31:0] coarse_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= accumulator_done;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulator_done) begin
      coarse_sum <= {round_sum(accumulator_re), round_sum(accumulator_im)};
    end
  end

  // receive word held past the next sampling edge
  always_ff @(posedge clk) begin
    if (coarse_read_valid & (coarse_read_tap == 2'd3)) begin
      coarse_receive <= sample_receive;
    end
  end

  // coarse residual
  logic residual_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      coarse_residual <= {difference(coarse_receive[31:16], coarse_sum[31:16]),
                          difference(coarse_receive[15:0], coarse_sum[15:0])};
    end
  end

  // rls start after the residual, unless a restart of the branch came first
  logic [1:0][10:0] start_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
      rls_start <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        start_delay[b] <= {start_delay[b][9:0], sample_start & (sample_branch == 1'(b)) & block_last};
        if (sample_start & (sample_branch == 1'(b)) & restart_now) begin
          start_delay[b][10:1] <= '0;
        end
      end
      rls_start <= start_delay[0][10] | start_delay[1][10];
    end
  end

  always_ff @(posedge clk) begin
    if (residual_valid & (start_delay[0][10] | start_delay[1][10])) begin
      rls_start_residual <= coarse_residual;
    end
  end

endmodule
