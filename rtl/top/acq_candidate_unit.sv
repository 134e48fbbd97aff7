// Candidate unit. It takes the four tiles' readout values of one index per
// cycle, adds them into the PRN's 38-bit noise-floor sum and keeps the PRN's
// peak cell, preferring the earlier cell on a tie. When the readout of the
// PRN's last block has arrived, the peak-to-floor ratio is divided out and the
// PRN's entry goes into the ranked list, which sends the candidates on the
// link once the search's last PRN is in.
module acq_candidate_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // search control and settings
  input  logic         search_start,
  input  logic         search_abort,
  input  logic [5:0]   search_blocks,
  input  logic [25:0]  search_threshold,

  // readout values of tiles 0 to 3 (tile t at bits 20t+19:20t) with their tags
  input  logic         cell_valid,
  input  logic [79:0]  cell_power,
  input  logic [9:0]   cell_index,
  input  logic [4:0]   cell_prn,
  input  logic [4:0]   cell_block,
  input  logic         cell_close,
  input  logic         cell_final,

  // candidate link
  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [47:0]  cand_data,
  output logic         link_busy,
  output logic         finished,

  // list read for the registers
  output logic [4:0]   list_count,
  input  logic [3:0]   list_read_index,
  output logic [47:0]  list_read_entry,
  output logic         list_read_busy
);

  // Tag of a cell, carried along the pipeline
  typedef struct packed {
    logic [9:0] index;
    logic [4:0] prn;
    logic [4:0] block;
    logic       close;
    logic       final_prn;
  } tag_t;

  logic        active;
  logic [19:0] cell_tile_power [4];
  tag_t        cell_tag;

  // Pairs of tiles 0-1 and 2-3
  logic        pair_valid;
  logic [20:0] pair_sum [2];
  logic [19:0] pair_peak [2];
  logic [1:0]  pair_tile [2];
  tag_t        pair_tag;

  // All four tiles
  logic        tree_valid;
  logic [21:0] tree_sum;
  logic [19:0] tree_peak;
  logic [1:0]  tree_tile;
  tag_t        tree_tag;

  // PRN state
  logic        fresh;
  logic [21:0] sum_low;
  logic [15:0] sum_high;
  logic        sum_carry;
  logic [21:0] sum_low_next;
  logic        sum_carry_next;
  logic [19:0] peak;
  logic [4:0]  peak_block;
  logic [9:0]  peak_index;
  logic [1:0]  peak_tile;
  logic        closing;
  logic [4:0]  closing_prn;
  logic        closing_final;

  // Entry waiting for its ratio
  logic [4:0]  entry_prn;
  logic [10:0] entry_phase;
  logic [5:0]  entry_bin;
  logic        entry_final;
  logic        ratio_done;
  logic [25:0] ratio;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (search_start) begin
      active <= 1'b1;
    end else if (search_abort) begin
      active <= 1'b0;
    end
  end

  // Pair sums and pair peaks, the lower tile on a tie
  for (genvar t = 0; t < 4; t++) begin : g_tile_power
    assign cell_tile_power[t] = cell_power[20 * t +: 20];
  end

  assign cell_tag = {cell_index, cell_prn, cell_block, cell_close, cell_final};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= cell_valid && active;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_sum[p] <= {1'b0, cell_tile_power[2 * p]} + {1'b0, cell_tile_power[2 * p + 1]};
      if (cell_tile_power[2 * p + 1] > cell_tile_power[2 * p]) begin
        pair_peak[p] <= cell_tile_power[2 * p + 1];
        pair_tile[p] <= 2'(2 * p + 1);
      end else begin
        pair_peak[p] <= cell_tile_power[2 * p];
        pair_tile[p] <= 2'(2 * p);
      end
    end
    pair_tag <= cell_tag;
  end

  // Sum and peak over the four tiles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    tree_sum <= {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
    if (pair_peak[1] > pair_peak[0]) begin
      tree_peak <= pair_peak[1];
      tree_tile <= pair_tile[1];
    end else begin
      tree_peak <= pair_peak[0];
      tree_tile <= pair_tile[0];
    end
    tree_tag <= pair_tag;
  end

  // Noise-floor sum and peak of the PRN
  // The sum's carry out of bit 21 is added to the upper bits one cycle later,
  // to keep the carry chain short. The first cell after a close starts a new
  // PRN.
  assign {sum_carry_next, sum_low_next} = {1'b0, sum_low} + {1'b0, tree_sum};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      sum_low <= 22'd0;
      sum_high <= 16'd0;
      sum_carry <= 1'b0;
      peak <= 20'd0;
      peak_block <= 5'd0;
      peak_index <= 10'd0;
      peak_tile <= 2'd0;
      closing <= 1'b0;
      closing_prn <= 5'd0;
      closing_final <= 1'b0;
    end else begin
      closing <= tree_valid && tree_tag.close;
      if (search_start) begin
        fresh <= 1'b1;
      end else if (tree_valid) begin
        fresh <= tree_tag.close;
        closing_prn <= tree_tag.prn;
        closing_final <= tree_tag.final_prn;
        if (fresh) begin
          sum_low <= tree_sum;
          sum_high <= 16'd0;
          sum_carry <= 1'b0;
        end else begin
          sum_low <= sum_low_next;
          sum_high <= sum_high + {15'd0, sum_carry};
          sum_carry <= sum_carry_next;
        end
        if (fresh || tree_peak > peak) begin
          peak <= tree_peak;
          peak_block <= tree_tag.block;
          peak_index <= tree_tag.index;
          peak_tile <= tree_tile;
        end
      end
    end
  end

  // Entry of the closed PRN
  // Lane d = 16t + q / 64 of block b tests code phase 64b - d.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_prn <= 5'd0;
      entry_phase <= 11'd0;
      entry_bin <= 6'd0;
      entry_final <= 1'b0;
    end else if (closing) begin
      entry_prn <= closing_prn;
      entry_phase <= {peak_block, 6'd0} - {5'd0, peak_tile, peak_index[9:6]};
      entry_bin <= {peak_index[0], peak_index[1], peak_index[2], peak_index[3], peak_index[4], peak_index[5]};
      entry_final <= closing_final;
    end
  end

  acq_ratio_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (closing && active),
    .cancel   (search_abort),
    .peak     (peak),
    .sum      ({sum_high + {15'd0, sum_carry}, sum_low}),
    .sum_zero (sum_high == 16'd0 && !sum_carry && sum_low == 22'd0),
    .blocks   (search_blocks),
    .done     (ratio_done),
    .ratio    (ratio)
  );

  acq_candidate_list u_list (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (search_start),
    .stop         (search_abort),
    .insert       (ratio_done && active),
    .insert_last  (entry_final),
    .insert_entry ({entry_prn, entry_phase, entry_bin, ratio}),
    .threshold    (search_threshold),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .cand_data    (cand_data),
    .link_busy    (link_busy),
    .finished     (finished),
    .count        (list_count),
    .read_index   (list_read_index),
    .read_entry   (list_read_entry),
    .read_busy    (list_read_busy)
  );

endmodule
