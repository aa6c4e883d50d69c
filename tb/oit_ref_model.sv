// Reference model of the pixel lists
package oit_ref_model;

  timeunit 1ns;
  timeprecision 1ps;

  import oit_pkg::*;
  import oit_tb_pkg::*;

  typedef logic [63:0] word_q_t [$];

  // Arrivals of each pixel in order, keyed by {y, x}
  word_q_t pixel_words [int unsigned];
  cycle_q_t pixel_cycles [int unsigned];

  // Kept in a class so that the simulator builds each check once
  class ref_model;

    static function void clear();
      pixel_words.delete();
      pixel_cycles.delete();
    endfunction

    // Take one accepted beat in arrival order
    static function void accept_beat(logic [BEAT_W-1:0] beat, longint unsigned at);
      logic [FRAG_W-1:0] frag;
      int unsigned key;
      for (int i = 0; i < FRAGS_PER_BEAT; i++) begin
        frag = beat[FRAG_W * i +: FRAG_W];
        if (frag_covered(frag)) begin
          key = {4'b0, frag_y(frag), frag_x(frag)};
          pixel_words[key].push_back({frag_color(frag), frag_depth(frag)});
          pixel_cycles[key].push_back(at);
          tile_touched[int'(frag_tile(frag))] = 1;
          frags_accepted++;
        end
      end
    endfunction

    // Stable sort by depth, nearest first
    static function void sort_group(ref logic [63:0] group [3], input int count);
      logic [63:0] word;
      int j;
      for (int i = 1; i < count; i++) begin
        word = group[i];
        j = i;
        while (j > 0 && group[j - 1][31:0] > word[31:0]) begin
          group[j] = group[j - 1];
          j--;
        end
        group[j] = word;
      end
    endfunction

    // Walk every pixel's list in L2 and compare it with the arrivals
    static function void check_lists(string label);
      bit reached [int unsigned];
      logic [255:0] chain [$];
      logic [255:0] node;
      logic [63:0] group [3];
      logic [31:0] index;
      int unsigned x;
      int unsigned y;
      int unsigned tile;
      int unsigned count;
      int position;
      int evict;
      int total;
      int nodes;
      int partial;
      int pixels;
      int errors_before;
      bit bad;

      errors_before = errors;
      nodes = 0;
      partial = 0;
      pixels = 0;
      foreach (pixel_words[key]) begin
        x = key & 32'h3FFF;
        y = (key >> 14) & 32'h3FFF;
        tile = tile_id(x >> 3, y >> 3);
        total = pixel_words[key].size();
        pixels++;

        // Collect the chain from the head, newest first
        chain.delete();
        bad = 0;
        index = l2_head(x, y);
        while (index != 0) begin
          if (index > pool_limit) begin
            fail($sformatf("%s: pixel (%0d,%0d) links index %0d beyond POOL_LIMIT", label, x, y, index));
            bad = 1;
            break;
          end
          if (reached.exists(index)) begin
            fail($sformatf("%s: pixel (%0d,%0d) reaches index %0d a second time", label, x, y, index));
            bad = 1;
            break;
          end
          reached[index] = 1;
          if (!node_cycle.exists(index)) begin
            fail($sformatf("%s: pixel (%0d,%0d) links index %0d, never written", label, x, y, index));
            bad = 1;
            break;
          end
          node = l2_read(node_addr(index));
          chain.push_front(node);
          index = node[223:192];
        end
        nodes += chain.size();

        // Compare oldest first
        if (!bad) begin
          position = 0;
          evict = 0;
          foreach (chain[k]) begin
            node = chain[k];
            count = node[253:252];
            if (node[237:224] != x || node[251:238] != y || node[255:254] != 0) begin
              fail($sformatf("%s: node of pixel (%0d,%0d) holds x %0d y %0d top %0d", label, x, y,
                             node[237:224], node[251:238], node[255:254]));
              bad = 1;
              break;
            end
            if (count == 0 || position + count > total) begin
              fail($sformatf("%s: pixel (%0d,%0d) node %0d has count %0d with %0d of %0d arrivals used", label,
                             x, y, k, count, position, total));
              bad = 1;
              break;
            end
            group = '{default: '0};
            for (int i = 0; i < count; i++)
              group[i] = pixel_words[key][position + i];
            sort_group(group, count);
            for (int i = 0; i < 3; i++) begin
              if (node[64 * i +: 64] != group[i]) begin
                fail($sformatf("%s: pixel (%0d,%0d) node %0d word %0d is %h, expected %h", label, x, y, k, i,
                               node[64 * i +: 64], group[i]));
                bad = 1;
              end
            end
            if (bad)
              break;

            // A short node needs a head-tile write after its last fragment arrived
            if (count < 3) begin
              partial++;
              if (evict_cycles.exists(tile)) begin
                while (evict < evict_cycles[tile].size() && evict_cycles[tile][evict] <= pixel_cycles[key][position + count - 1])
                  evict++;
                if (evict < evict_cycles[tile].size()) begin
                  evict++;
                end else begin
                  fail($sformatf("%s: pixel (%0d,%0d) node %0d holds %0d fragments with no eviction after them",
                                 label, x, y, k, count));
                  bad = 1;
                end
              end else begin
                fail($sformatf("%s: pixel (%0d,%0d) node %0d holds %0d fragments but its tile was never written back",
                               label, x, y, k, count));
                bad = 1;
              end
            end
            if (bad)
              break;
            position += count;
          end
        end
        if (!bad && position != total)
          fail($sformatf("%s: pixel (%0d,%0d) has %0d fragments in L2, %0d arrived", label, x, y, position, total));
      end

      // Every node written is on some list
      foreach (node_cycle[index_key]) begin
        if (!reached.exists(index_key))
          fail($sformatf("%s: node index %0d written at cycle %0d is on no list", label, index_key, node_cycle[index_key]));
      end

      // Pixels that never had a fragment keep an empty head
      foreach (evict_cycles[tile_key]) begin
        for (int py = 0; py < 8; py++) begin
          for (int px = 0; px < 8; px++) begin
            x = ((tile_key & 32'h7FF) << 3) + px;
            y = (((tile_key >> 11) & 32'h7FF) << 3) + py;
            if (!pixel_words.exists((y << 14) | x) && l2_head(x, y) != 0)
              fail($sformatf("%s: untouched pixel (%0d,%0d) has head %0d", label, x, y, l2_head(x, y)));
          end
        end
      end

      note($sformatf("%s: %0d pixels, %0d fragments, %0d nodes (%0d short) checked, %0d errors", label, pixels,
                     frags_accepted, nodes, partial, errors - errors_before));
    endfunction

  endclass

endpackage
