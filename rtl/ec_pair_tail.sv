// Tree sum, fold and subtraction

module ec_pair_tail #(
  parameter int BANKS = 2
) (
  input  logic                    clk,
  input  logic                    datapath_clk,
  input  logic                    reset_n,
  input  logic [BANKS-1:0][23:0]  bank_sum,
  input  logic [BANKS-1:0]        sum_live,
  input  logic                    sum_first,
  input  logic                    sum_finish,
  input  logic [11:0]             afe_sample,
  input  logic                    bist_sel,
  output logic [13:0]             ec_sample,
  output logic                    ec_valid
);

  localparam int TREE_WIDTH = 26;
  localparam int FOLD_WIDTH = $clog2(5 * BANKS * 16 * 491520) + 1;

  logic [TREE_WIDTH-1:0] tree_sum;
  logic [TREE_WIDTH-1:0] tree_sum_next;
  logic                  tree_first;
  logic                  tree_finish;
  logic [FOLD_WIDTH-1:0] fold;
  logic                  fold_finish;
  logic [FOLD_WIDTH-9:0] estimate;
  logic [FOLD_WIDTH-8:0] difference;
  logic [13:0]           saturated;
  logic [13:0]           result;
  logic                  result_finish;

  // Add the live bank sums
  always_comb begin
    tree_sum_next = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (sum_live[bank]) begin
        tree_sum_next = tree_sum_next + {{(TREE_WIDTH - 24){bank_sum[bank][23]}}, bank_sum[bank]};
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    tree_sum <= tree_sum_next;
  end

  // Accumulate the five rows
  // The fold starts at 128 so that it holds E + 128 for the rounding.
  always_ff @(posedge datapath_clk) begin
    if (tree_first) begin
      fold <= FOLD_WIDTH'(128) + {{(FOLD_WIDTH - TREE_WIDTH){tree_sum[TREE_WIDTH-1]}}, tree_sum};
    end else begin
      fold <= fold + {{(FOLD_WIDTH - TREE_WIDTH){tree_sum[TREE_WIDTH-1]}}, tree_sum};
    end
  end

  // Subtract the rounded estimate and saturate
  assign estimate = fold[FOLD_WIDTH-1:8];
  assign difference = {{(FOLD_WIDTH - 21){afe_sample[11]}}, afe_sample, 2'b00} - {estimate[FOLD_WIDTH-9], estimate};

  always_comb begin
    if (difference[FOLD_WIDTH-8:13] == '0 || difference[FOLD_WIDTH-8:13] == '1) begin
      saturated = difference[13:0];
    end else begin
      saturated = difference[FOLD_WIDTH-8] ? 14'h2000 : 14'h1fff;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (fold_finish) begin
      result <= saturated;
    end
  end

  // Step the row tags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tree_first <= 1'b0;
      tree_finish <= 1'b0;
      fold_finish <= 1'b0;
      result_finish <= 1'b0;
    end else begin
      tree_first <= sum_first;
      tree_finish <= sum_finish;
      fold_finish <= tree_finish;
      result_finish <= fold_finish;
    end
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ec_sample <= '0;
      ec_valid <= 1'b0;
    end else begin
      ec_valid <= result_finish & ~bist_sel;
      if (result_finish && !bist_sel) begin
        ec_sample <= result;
      end
    end
  end

endmodule
