module hnb_tb_lists
  import hnb_tb_pkg::*;
;

  localparam logic [63:0] LINK_MASK = {26'h3ff_ffff, 38'd0};

  int visited [int unsigned];                    // entries that belong to a list or a tail table
  int block_owner [int unsigned];                // pool block to tile

  // SERVICE
  // The walk runs in its own process so that its code exists once, whatever calls it.
  int posted = 0;
  int served = 0;
  logic [31:0] blocks_granted = '0;
  longint kept_entries = 0;
  int closed_lists = 0;

  always begin
    wait (posted != served);
    check_frame(blocks_granted, kept_entries, closed_lists);
    served++;
  end

  // An entry of the current frame, or a failure if it was not written in it.
  function automatic logic [63:0] entry_at(logic [31:0] addr, int tile, string what);
    int unsigned key;
    key = addr >> 3;
    visited[key] = tile;
    if (!l2_frame.exists(key) || l2_frame[key] != frame_number) begin
      fail($sformatf("tile %0d: %s at %h was not written in this frame", tile, what, addr));
      return '0;
    end
    return l2_data[key];
  endfunction

  function automatic bit written_now(logic [31:0] addr);
    int unsigned key;
    key = addr >> 3;
    return l2_frame.exists(key) && l2_frame[key] == frame_number;
  endfunction

  // Compares one tile's entries with the case in canonical order: the order inside a run of one patch ID is free.
  // With closed set, the list may stop early, and its last run need only be part of the expected one.
  function automatic void compare_tile(int tile, logic [63:0] got [$], bit closed);
    int offset;
    int count;
    int first;
    int last;
    logic [63:0] want_run [$];
    logic [63:0] got_run [$];
    int matched;

    offset = int'(case_index[tile][31:12]);
    count = int'(case_index[tile][11:0]);
    checks++;
    if (!closed && got.size() != count) begin
      fail($sformatf("tile %0d has %0d entries, the model %0d", tile, got.size(), count));
      return;
    end
    if (closed && got.size() > count) begin
      fail($sformatf("closed tile %0d has %0d entries, more than the model's %0d", tile, got.size(), count));
      return;
    end

    first = 0;
    while (first < got.size()) begin
      last = first;
      while (last + 1 < count && case_entries[offset + last + 1][23:0] == case_entries[offset + first][23:0])
        last++;
      want_run.delete();
      got_run.delete();
      for (int k = first; k <= last; k++) begin
        want_run.push_back(case_entries[offset + k]);
        if (k < got.size())
          got_run.push_back(got[k] & ~LINK_MASK);
      end
      want_run.sort();
      got_run.sort();
      if (got_run.size() == want_run.size()) begin
        if (got_run != want_run) begin
          fail($sformatf("tile %0d: entries %0d to %0d (patch %h) differ from the model", tile, first, last,
                         case_entries[offset + first][23:0]));
          return;
        end
      end else begin
        // a closed list keeps part of its last run
        matched = 0;
        foreach (got_run[k]) begin
          while (matched < want_run.size() && want_run[matched] < got_run[k])
            matched++;
          if (matched >= want_run.size() || want_run[matched] != got_run[k]) begin
            fail($sformatf("closed tile %0d: entry %h is not among the model's for patch %h", tile, got_run[k],
                           case_entries[offset + first][23:0]));
            return;
          end
          matched++;
        end
      end
      first = last + 1;
    end
  endfunction

  // Walks every tile's list in L2 and checks it against the case. blocks is the BLOCKS counter.
  task automatic check_frame(input logic [31:0] blocks, output longint kept, output int closed_tiles);
    logic [31:0] grant_first;
    logic [31:0] grant_end;
    logic [31:0] tail_addr;
    logic [63:0] tail_entry;
    logic [31:0] tail;
    logic [31:0] block;
    logic [31:0] tail_block;
    int tail_count;
    logic [63:0] entry;
    logic [31:0] link;
    logic [63:0] got [$];
    int steps;
    int slice;
    int used;
    int stray;
    int blocks_written;
    int twice;
    int unsigned pool_key;

    visited.delete();
    block_owner.delete();
    kept = 0;
    closed_tiles = 0;
    used = 0;
    grant_first = pool_first(pool_base);
    grant_end = grant_first + 64 * blocks;
    checks++;
    if (longint'(blocks) > pool_size(pool_base, pool_limit))
      fail($sformatf("BLOCKS is %0d, more than the pool's %0d blocks", blocks, pool_size(pool_base, pool_limit)));

    for (int tile = 0; tile < TILES; tile++) begin
      slice = tile_slice(tile);

      // tail word
      tail_addr = tail_address(tile);
      tail_entry = entry_at(tail_addr, tile, "tail word");
      tail = tail_addr[2] ? tail_entry[63:32] : tail_entry[31:0];
      tail_block = {tail[31:6], 6'd0};
      tail_count = int'(tail[3:0]);
      checks += 2;
      if (case_tail[tile][63:32] != tail_addr - tail_base)
        fail($sformatf("tile %0d: the bench puts its tail word at offset %h, the model at %h", tile, tail_addr - tail_base,
                       case_tail[tile][63:32]));
      if (!case_exhaust && !case_margin && (tail[3:0] != case_tail[tile][3:0] || (case_tail[tile][31:6] != 0 && tail[31:6] != case_tail[tile][31:6])))
        fail($sformatf("tile %0d: tail word %h, the model %h", tile, tail, case_tail[tile][31:0]));
      if (tail[5:4] != 0 || tail_count > 8 || (tail_count == 8 && !case_exhaust && !case_margin)) begin
        fail($sformatf("tile %0d: tail word %h is malformed", tile, tail));
        continue;
      end

      // walk from the first block
      got.delete();
      block = list_base + 64 * tile;
      steps = 0;
      forever begin
        if (block == tail_block) begin
          for (int k = 0; k < tail_count; k++) begin
            entry = entry_at(block + 8 * k, tile, "entry");
            got.push_back(entry);
            if (k < 7 && (entry & LINK_MASK) != 0)
              fail($sformatf("tile %0d: entry %0d of block %h has link bits set", tile, k, block));
          end
          if (tail_count == 8) begin
            closed_tiles++;
            if ((got[got.size()-1] & LINK_MASK) != 0)
              fail($sformatf("tile %0d: closed block %h carries a link", tile, block));
          end
          for (int k = tail_count; k < 8; k++) begin
            if (written_now(block + 8 * k))
              fail($sformatf("tile %0d: entry %0d of block %h beyond its count %0d was written", tile, k, block, tail_count));
          end
          checks += 2;
          break;
        end
        for (int k = 0; k < 8; k++) begin
          entry = entry_at(block + 8 * k, tile, "entry");
          got.push_back(entry);
          if (k < 7 && (entry & LINK_MASK) != 0)
            fail($sformatf("tile %0d: entry %0d of block %h has link bits set", tile, k, block));
        end
        // A zero link ends the list here, whatever the tail word says, and the entries after it are lost.
        link = {entry[63:38], 6'd0};
        checks += 2;
        if (link == 0) begin
          fail($sformatf("tile %0d: full block %h links to nothing, so the list ends after %0d of the model's %0d entries, but the tail word points on to block %h",
                         tile, block, got.size(), case_index[tile][11:0], tail_block));
          break;
        end
        if (link < grant_first || link >= grant_end) begin
          fail($sformatf("tile %0d: link %h is outside the blocks granted in this frame [%h, %h)", tile, link, grant_first, grant_end));
          break;
        end
        pool_key = link >> 6;
        if (block_owner.exists(pool_key)) begin
          fail($sformatf("tiles %0d and %0d share block %h", block_owner[pool_key], tile, link));
          break;
        end
        block_owner[pool_key] = tile;
        used++;
        if (l2_block_frame.exists(pool_key) && l2_block_frame[pool_key] == frame_number && l2_block_ids[pool_key] != 4'(1 << slice))
          fail($sformatf("tile %0d of slice %0d: block %h was written with IDs %b", tile, slice, link, l2_block_ids[pool_key]));
        block = link;
        steps++;
        if (steps > 4096) begin
          fail($sformatf("tile %0d: list does not end", tile));
          break;
        end
      end

      kept += got.size();
      compare_tile(tile, got, tail_count == 8);
    end

    // every entry written in this frame belongs to a list or a tail table
    stray = 0;
    foreach (l2_frame[key]) begin
      if (l2_frame[key] == frame_number && !visited.exists(key)) begin
        stray++;
        if (stray <= 4)
          fail($sformatf("entry at %h was written in this frame but belongs to no list", key << 3));
      end
    end
    checks++;
    if (stray > 4)
      fail($sformatf("%0d entries were written outside every list", stray));

    // one burst a block
    if (case_one_burst) begin
      blocks_written = 0;
      twice = 0;
      foreach (l2_block_bursts[key]) begin
        if (l2_burst_frame[key] != frame_number)
          continue;
        blocks_written++;
        if (l2_block_bursts[key] > 1) begin
          twice++;
          if (twice <= 4)
            fail($sformatf("block %h was written by %0d bursts, though no slot needs evicting before the flush",
                           key << 6, l2_block_bursts[key]));
        end
      end
      checks += 2;
      if (twice > 4)
        fail($sformatf("%0d blocks were written by more than one burst", twice));
      if (blocks_written == 0)
        fail("no block was written in a frame that counts bursts");
      $display("bursts: %0d blocks written, %0d of them by more than one burst", blocks_written, twice);
    end

    checks++;
    if (!case_exhaust && !case_margin && used != case_summary[4])
      fail($sformatf("lists use %0d pool blocks, the model %0d", used, case_summary[4]));
    $display("lists: %0d entries in %0d pool blocks, %0d closed tiles, %0d blocks granted", kept, used, closed_tiles, blocks);
  endtask

endmodule
