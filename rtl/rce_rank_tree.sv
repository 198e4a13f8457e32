// Ranking tree

module rce_rank_tree (
  input  logic         clk,
  input  logic         rst,
  input  logic [15:0]  valid,
  input  logic [255:0] throughput,
  input  logic [191:0] probability,
  output logic [3:0]   best,
  output logic [3:0]   second,
  output logic [3:0]   reliable
);

  // Compare candidates packed as {valid, slot, value}
  function automatic logic beats(logic [20:0] challenger, logic [20:0] holder);
    return challenger[20] && (!holder[20] || challenger[15:0] > holder[15:0]);
  endfunction

  // Merge two {first, second} pairs, letting the low pair (lower slots) win ties
  function automatic logic [41:0] merge_pairs(logic [41:0] low, logic [41:0] high);
    logic [20:0] low_first;
    logic [20:0] low_second;
    logic [20:0] high_first;
    logic [20:0] high_second;
    low_first = low[41:21];
    low_second = low[20:0];
    high_first = high[41:21];
    high_second = high[20:0];
    if (beats(high_first, low_first)) begin
      return {high_first, beats(high_second, low_first) ? high_second : low_first};
    end else begin
      return {low_first, beats(high_first, low_second) ? high_first : low_second};
    end
  endfunction

  // Keep the larger candidate
  function automatic logic [20:0] larger(logic [20:0] low, logic [20:0] high);
    return beats(high, low) ? high : low;
  endfunction

  // Rank groups of four
  logic [41:0] group_pair [4];
  logic [20:0] group_reliable [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < 4; g++) begin
        group_pair[g] <= '0;
        group_reliable[g] <= '0;
      end
    end else begin
      for (int g = 0; g < 4; g++) begin
        group_pair[g] <= merge_pairs(merge_pairs({valid[4*g], 4'(4*g), throughput[16*(4*g) +: 16], 21'd0},
                                                 {valid[4*g+1], 4'(4*g+1), throughput[16*(4*g+1) +: 16], 21'd0}),
                                     merge_pairs({valid[4*g+2], 4'(4*g+2), throughput[16*(4*g+2) +: 16], 21'd0},
                                                 {valid[4*g+3], 4'(4*g+3), throughput[16*(4*g+3) +: 16], 21'd0}));
        group_reliable[g] <= larger(larger({valid[4*g], 4'(4*g), 4'd0, probability[12*(4*g) +: 12]},
                                           {valid[4*g+1], 4'(4*g+1), 4'd0, probability[12*(4*g+1) +: 12]}),
                                    larger({valid[4*g+2], 4'(4*g+2), 4'd0, probability[12*(4*g+2) +: 12]},
                                           {valid[4*g+3], 4'(4*g+3), 4'd0, probability[12*(4*g+3) +: 12]}));
      end
    end
  end

  // Rank the groups
  logic [41:0] final_pair;
  logic [20:0] final_reliable;

  assign final_pair = merge_pairs(merge_pairs(group_pair[0], group_pair[1]), merge_pairs(group_pair[2], group_pair[3]));
  assign final_reliable = larger(larger(group_reliable[0], group_reliable[1]), larger(group_reliable[2], group_reliable[3]));

  always_ff @(posedge clk) begin
    if (rst) begin
      best <= '0;
      second <= '0;
      reliable <= '0;
    end else begin
      best <= final_pair[41] ? final_pair[40:37] : 4'd0;
      second <= final_pair[20] ? final_pair[19:16] : (final_pair[41] ? final_pair[40:37] : 4'd0);
      reliable <= final_reliable[20] ? final_reliable[19:16] : 4'd0;
    end
  end

endmodule
