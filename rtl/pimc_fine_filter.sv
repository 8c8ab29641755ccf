module pimc_fine_filter (
  input  logic        clk,
  input  logic        rst,

  input  logic        fine_read_valid,
  input  logic        fine_read_branch,
  input  logic [2:0]  fine_read_tap,
  input  logic        fine_read_term,
  input  logic [63:0] fine_read_word,
  input  logic [31:0] fine_coefficient,
  output logic [31:0] fine_tap_value,

  input  logic [31:0] coarse_residual,
  input  logic [31:0] coarse_receive,

  output logic        residual_valid,
  output logic        residual_branch,
  output logic [31:0] residual_final,
  output logic [31:0] residual_receive
);

  import pimc_product_pkg::*;

  // term select and partial product rows
  logic [31:0]      tap_value;
  logic [5:0][37:0] real_rows;
  logic [5:0][37:0] imaginary_rows;

  assign tap_value = fine_read_term ? fine_read_word[31:0] : fine_read_word[63:32];
  assign fine_tap_value = tap_value;
  assign real_rows = product_rows(tap_value[31:16], fine_coefficient[31:16], 1'b0,
                                  tap_value[15:0], fine_coefficient[15:0], 1'b1);
  assign imaginary_rows = product_rows(tap_value[31:16], fine_coefficient[15:0], 1'b0,
                                       tap_value[15:0], fine_coefficient[31:16], 1'b0);

  logic             product_valid;
  logic             product_first;
  logic             product_last;
  logic             product_branch;
  logic [5:0][37:0] product_re;
  logic [5:0][37:0] product_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= fine_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= fine_read_tap == 3'd0;
    product_last <= fine_read_tap == 3'd7;
    product_branch <= fine_read_branch;
    product_re <= real_rows;
    product_im <= imaginary_rows;
  end

  logic             accumulator_done;
  logic             accumulator_branch;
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
      accumulator_branch <= product_branch;
    end
  end

  logic        sum_valid;
  logic        sum_branch;
  logic [31:0] fine_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= accumulator_done;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulator_done) begin
      fine_sum <= {round_sum(accumulator_re), round_sum(accumulator_im)};
      sum_branch <= accumulator_branch;
    end
  end

  // final residual
  always_ff @(posedge clk) begin
    if (rst) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      residual_branch <= sum_branch;
      residual_final <= {difference(coarse_residual[31:16], fine_sum[31:16]),
                         difference(coarse_residual[15:0], fine_sum[15:0])};
      residual_receive <= coarse_receive;
    end
  end

endmodule
