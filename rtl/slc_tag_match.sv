// Tag compare and victim choice

module slc_tag_match
  import slc_pkg::*;
(
  input  logic [25:0]     request_tag,
  input  logic [WAYS-1:0] way_mask,
  input  logic [127:0]    tag_lo,
  input  logic [127:0]    tag_hi,
  input  logic [6:0]      tree,
  output logic [WAYS-1:0] hit_ways,
  output logic [2:0]      hit_way,
  output logic [2:0]      victim_way
);

  logic [31:0]     way_word [WAYS];
  logic [WAYS-1:0] free_ways;
  logic [2:0]      free_way;
  logic [2:0]      tree_way;

  // Compare every way
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (w < 4) begin
        way_word[w] = tag_lo[32*w +: 32];
      end else begin
        way_word[w] = tag_hi[32*(w-4) +: 32];
      end
      hit_ways[w] = way_word[w][26] && (way_word[w][25:0] == request_tag);
      free_ways[w] = !way_word[w][26] && way_mask[w];
    end
  end

  always_comb begin
    hit_way = 3'd0;
    free_way = 3'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (hit_ways[w]) begin
        hit_way = 3'(w);
      end
      if (free_ways[w]) begin
        free_way = 3'(w);
      end
    end
  end

  // Walk the tree, turning away from subtrees without an allowed way
  always_comb begin
    logic [3:0] quad;
    logic [1:0] pair;
    tree_way[2] = (|way_mask[7:4]) && (tree[0] || !(|way_mask[3:0]));
    quad = tree_way[2] ? way_mask[7:4] : way_mask[3:0];
    tree_way[1] = (|quad[3:2]) && ((tree_way[2] ? tree[2] : tree[1]) || !(|quad[1:0]));
    pair = tree_way[1] ? quad[3:2] : quad[1:0];
    tree_way[0] = pair[1] && (tree[3 + {tree_way[2], tree_way[1]}] || !pair[0]);
  end

  assign victim_way = (|free_ways) ? free_way : tree_way;

endmodule
