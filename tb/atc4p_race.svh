// ============================================================================
// atc4p_race.svh : Racing lookups of one key, testbench run race
// ============================================================================

    // ------------------------------------------------------------------------
    // Common steps
    // ------------------------------------------------------------------------

    static task race_core_reset(input bit [47:0] base);
      core_reset_assert();
      wait_cycles(RESET_HOLD);
      core_reset_release();
      wait_core_left();
      program_ctx_base(base);
    endtask

    // Waits until the key's descriptor has been read once more than before
    static task race_wait_read(input key_t key, input int reads_before, input int limit = 2000);
      int waited;
      waited = 0;
      while (desc_reads(key) <= reads_before) begin
        @(tick);
        waited++;
        if (waited > limit) begin
          fatal($sformatf("the descriptor of ctx 0x%03h seg 0x%07h was not read within %0d cycles", key.ctx, key.seg,
                          limit));
        end
      end
    endtask

    // Releases a held read of the word at the given edge and waits for its
    // response
    static task race_answer(input bit [43:0] word, input longint at);
      longint answered_before;
      answered_before = mem_answered_edge.exists(word) ? mem_answered_edge[word] : -1;
      mem_hold[word] = at;
      while (!mem_answered_edge.exists(word) || mem_answered_edge[word] == answered_before) @(tick);
    endtask

    static function string race_list(input int values [$]);
      string text;
      text = "";
      foreach (values[i]) begin
        text = {text, $sformatf(" %0d", values[i])};
      end
      return text;
    endfunction

    // The key sits alone in way 0 of its set. Three new keys fill ways 1 to 3
    // and all four must hit. A fifth key then replaces the pseudo-LRU victim
    // of that history, and only that key must miss. A second copy of the key
    // in the set would leave a way short, and a different victim.
    static task race_one_copy(input string what, input key_t key);
      key_t     way_key [4];
      key_t     fifth;
      int       reads [4];
      int       latency;
      int       latency_saved;
      bit [2:0] plru;
      bit [1:0] victim;

      latency_saved = mem_latency;
      mem_latency   = 8;
      way_key[0] = key;
      for (int w = 1; w < 4; w++) begin
        way_key[w] = new_key(key.ctx ^ 12'(w * 16), key_index(key.ctx, key.seg), random_desc());
      end
      plru = 3'b000;
      for (int w = 1; w < 4; w++) begin
        lookup(w, way_key[w], random_offset(way_key[w].desc, 1'b1), latency);
        wait_cycles(4);
      end
      for (int w = 0; w < 4; w++) begin
        plru = plru_touch(plru, 2'(w));
      end
      for (int w = 0; w < 4; w++) begin
        reads[w] = desc_reads(way_key[w]);
        lookup(w, way_key[w], random_offset(way_key[w].desc, 1'b1), latency);
        plru = plru_touch(plru, 2'(w));
        if (latency != HIT_LATENCY) begin
          fail($sformatf("%s: key of way %0d answered in %0d cycles after the set was filled, expected a hit", what, w,
                         latency));
        end
        wait_cycles(2);
      end
      victim = plru_victim(plru);
      fifth  = new_key(key.ctx ^ 12'h040, key_index(key.ctx, key.seg), random_desc());
      lookup(0, fifth, random_offset(fifth.desc, 1'b1), latency);
      wait_cycles(4);
      // the other three hit, then the key evicted misses
      for (int step = 0; step < 4; step++) begin
        int w;
        w = (int'(victim) + 1 + step) % 4;
        reads[w] = desc_reads(way_key[w]);
        lookup((w + 1) % NUM_PORTS, way_key[w], random_offset(way_key[w].desc, 1'b1), latency);
        wait_cycles(4);
        if ((desc_reads(way_key[w]) - reads[w] == 1) != (2'(w) == victim)) begin
          fail($sformatf("%s: after a fifth key filled the set, the key of way %0d %s, but the victim was way %0d",
                         what, w, desc_reads(way_key[w]) - reads[w] == 1 ? "missed" : "hit", victim));
        end
      end
      mem_latency = latency_saved;
    endtask

    // ------------------------------------------------------------------------
    // Case 1: idle walker, lookups of one new key around its fill
    // ------------------------------------------------------------------------

    // The descriptor read of a new key is held and released at edge R. Every
    // port sends lookups of the key from R - 8 to R + 16, all four in the
    // same cycle around the fill's write. A lookup that compares before the
    // write misses and reaches the idle walker within a few cycles, well
    // inside the 16 cycles of linger, so it parks: the descriptor is read
    // exactly once, and no lookup waits for a second walk, which would
    // answer it no sooner than two table reads after R.
    static task race_idle(input bit [11:0] ctx);
      key_t      key;
      bit [31:0] start_counts [6];
      bit [31:0] end_counts [6];
      int        reads_before;
      int        first;
      int        ids [$];
      int        misses;
      int        latency;
      longint    release_at;
      bit [43:0] word;

      for (int pass = 0; pass < NUM_BANKS; pass++) begin
        key  = new_key(ctx, {7'(pass * 9 + 3), 2'(pass)}, random_desc());
        word = key_desc_word(key);
        read_counters(start_counts);
        reads_before = desc_reads(key);
        mem_hold[word] = 0;
        first = issue_key(pass, key);
        race_wait_read(key, reads_before);
        release_at = cycle + longint'(mem_latency) + 10;
        mem_hold[word] = release_at;

        ids.delete();
        for (int offset = -8; offset <= 16; offset++) begin
          if (offset == pass - 1 || offset == pass + 1) begin
            for (int p = 0; p < NUM_PORTS; p++) begin
              ids.push_back(issue_key(p, key, 1'b1, release_at + offset));
            end
          end else begin
            ids.push_back(issue_key((offset + 8 + pass) % NUM_PORTS, key, 1'b1, release_at + offset));
          end
        end
        wait_idle();
        read_counters(end_counts);

        misses = int'(end_counts[1] - start_counts[1]);
        foreach (ids[i]) begin
          if (done_edge[ids[i]] >= release_at + 2 * mem_latency) begin
            fail($sformatf("idle walker, bank %0d: a lookup accepted at edge %0d was answered at edge %0d, %0d edges after the descriptor read of its key was answered, as from a second walk",
                           pass, done_edge[ids[i]] - done_latency[ids[i]], done_edge[ids[i]], done_edge[ids[i]] - release_at));
          end
        end
        if (desc_reads(key) - reads_before != 1) begin
          fail($sformatf("idle walker, bank %0d: %0d lookups of one new key, %0d of them misses, read its descriptor %0d times, expected once",
                         pass, ids.size() + 1, misses, desc_reads(key) - reads_before));
        end
        if (misses < 3) begin
          fail($sformatf("idle walker, bank %0d: only %0d lookups missed, so no lookup raced the fill", pass, misses));
        end
        if (int'(end_counts[2] - start_counts[2]) != 1) begin
          fail($sformatf("idle walker, bank %0d: CNT_WALKS grew by %0d, expected one walk", pass,
                         end_counts[2] - start_counts[2]));
        end

        // the fill is visible from every port
        for (int p = 0; p < NUM_PORTS; p++) begin
          lookup(p, key, random_offset(key.desc, 1'b1), latency);
          if (latency != HIT_LATENCY) begin
            fail($sformatf("idle walker, bank %0d: lookup from port %0d after the race answered in %0d cycles, expected a hit",
                           pass, p, latency));
          end
          wait_cycles(2);
        end
        $display("race: idle walker, bank %0d: %0d lookups, %0d misses in the bank, one descriptor read, first answered after %0d cycles",
                 pass, ids.size() + 1, misses, done_latency[first]);
      end
    endtask

    // Each key's descriptor read is held, one racing lookup of each key is
    // sent at one offset from the release, and several walks end together, so
    // that more walks linger at once than the walker has linger registers.
    static task race_idle_single(input bit [11:0] ctx);
      key_t      keys [6];
      int        reads_before [6];
      longint    release_at;

      // one racing lookup at each offset around the fill's write
      for (int offset = -3; offset <= 2; offset++) begin
        keys[0] = new_key(ctx, {7'(offset + 40), 2'(offset + 3)}, random_desc());
        reads_before[0] = desc_reads(keys[0]);
        mem_hold[key_desc_word(keys[0])] = 0;
        void'(issue_key(0, keys[0]));
        race_wait_read(keys[0], reads_before[0]);
        release_at = cycle + longint'(mem_latency) + 10;
        mem_hold[key_desc_word(keys[0])] = release_at;
        void'(issue_key((offset + 4) % NUM_PORTS, keys[0], 1'b1, release_at + offset));
        void'(issue_key((offset + 5) % NUM_PORTS, keys[0], 1'b1, release_at + offset + 1));
        wait_idle();
        if (desc_reads(keys[0]) - reads_before[0] != 1) begin
          fail($sformatf("idle walker, lookups at %0d and %0d cycles from the release: the descriptor was read %0d times, expected once",
                         offset, offset + 1, desc_reads(keys[0]) - reads_before[0]));
        end
      end

      // six walks end on consecutive edges
      for (int k = 0; k < 6; k++) begin
        keys[k] = new_key(ctx, {7'(k + 50), 2'(k)}, random_desc());
        reads_before[k] = desc_reads(keys[k]);
        mem_hold[key_desc_word(keys[k])] = 0;
        void'(issue_key(k % NUM_PORTS, keys[k]));
      end
      for (int k = 0; k < 6; k++) begin
        race_wait_read(keys[k], reads_before[k]);
      end
      release_at = cycle + longint'(mem_latency) + 10;
      for (int k = 0; k < 6; k++) begin
        mem_hold[key_desc_word(keys[k])] = release_at;
        void'(issue_key((k + 1) % NUM_PORTS, keys[k], 1'b1, release_at + 3 * k));
      end
      wait_idle();
      for (int k = 0; k < 6; k++) begin
        if (desc_reads(keys[k]) - reads_before[k] != 1) begin
          fail($sformatf("idle walker, six walks ending together: key %0d read its descriptor %0d times, expected once",
                         k, desc_reads(keys[k]) - reads_before[k]));
        end
      end
      $display("race: idle walker, single racing lookups at offsets -3 to 2 and six walks ending together, one descriptor read each");
    endtask

    // ------------------------------------------------------------------------
    // Case 2: saturated walker
    // ------------------------------------------------------------------------

    static key_t   race_read_key;
    static longint race_read_at;

    // edge of the first descriptor read of race_read_key from now on
    static task race_watch_read();
      int reads_before;
      reads_before = desc_reads(race_read_key);
      while (desc_reads(race_read_key) == reads_before) @(tick);
      race_read_at = cycle;
    endtask

    // Eight walks are held and the sixteen miss entries are full: five
    // lookups of H0, two each of H1 to H4, one each of H5 and H6 and one of
    // K. Bank 0, where K is, then holds X1 and M1
    // (a lookup of K) in its miss queue and X2 to X4 at its compare. When K's
    // walk ends and fills, X1 takes the freed entry, so M1 reaches the walker
    // only when H1 is released, long after the linger, and walks K again.
    // Lookups of K sent after the first fill hit and wait at the compare
    // register behind the full miss queue, so the second fill of K turns them
    // into misses. H0 is released just after that fill and frees five
    // entries, so the turned misses reach the walker within the linger and
    // park. K's descriptor is read exactly twice, and the set holds one copy.
    static task race_saturated(input bit [11:0] ctx);
      key_t      key;
      key_t      held [7];
      key_t      extra [4];
      int        extras [7];
      int        reads_before;
      int        kh_ids [$];
      int        lookups;
      int        known_misses;
      int        turned;
      bit [31:0] start_counts [6];
      bit [31:0] end_counts [6];
      longint    release_at;
      longint    second_at;
      longint    first_at;
      bit [43:0] word;

      extras = '{4, 1, 1, 1, 1, 0, 0};
      read_counters(start_counts);
      lookups      = 0;
      known_misses = 0;

      key  = new_key(ctx, {7'd77, 2'd0}, random_desc());
      word = key_desc_word(key);
      for (int h = 0; h < 7; h++) begin
        held[h] = new_key(ctx, {7'(h + 80), 2'(1 + h % 3)}, random_desc());
        mem_hold[key_desc_word(held[h])] = 0;
      end
      for (int x = 0; x < 4; x++) begin
        extra[x] = new_key(ctx, {7'(x + 90), 2'd0}, random_desc());
        mem_hold[key_desc_word(extra[x])] = 0;
      end

      // eight walks
      for (int h = 0; h < 7; h++) begin
        void'(issue_key(1 + h % 3, held[h]));
      end
      for (int h = 0; h < 7; h++) begin
        race_wait_read(held[h], 0);
      end
      reads_before = desc_reads(key);
      mem_hold[word] = 0;
      void'(issue_key(0, key));
      race_wait_read(key, reads_before);
      lookups      += 8;
      known_misses += 8;

      // sixteen miss entries
      for (int h = 0; h < 7; h++) begin
        for (int i = 0; i < extras[h]; i++) begin
          void'(issue_key(1 + (h + i) % 3, held[h]));
          lookups++;
          known_misses++;
        end
      end
      wait_cycles(30);

      // bank 0: X1 and M1 to the miss queue, X2 to X4 to the compare
      void'(issue_key(1, extra[0]));
      void'(issue_key(1, key));
      for (int x = 1; x < 4; x++) begin
        void'(issue_key(1, extra[x]));
      end
      lookups      += 5;
      known_misses += 5;
      wait_cycles(30);

      // first fill of K, then hits of K that wait at the compare register
      release_at = cycle + 4;
      race_answer(word, release_at);
      mem_hold[word] = 0;
      first_at      = mem_answered_edge[word];
      race_read_key = extra[0];
      race_read_at  = -1;
      fork
        race_watch_read();
      join_none
      wait_cycles(8);
      for (int i = 0; i < 4; i++) begin
        kh_ids.push_back(issue_key(2 + i % 2, key));
      end
      lookups += 4;

      // M1 enters after the linger and walks K again
      wait_cycles(40);
      mem_hold[key_desc_word(held[1])] = cycle + 2;
      race_wait_read(key, reads_before + 1);

      // second fill, then five entries
      second_at = cycle + longint'(mem_latency) + 10;
      mem_hold[word] = second_at;
      mem_hold[key_desc_word(held[0])] = second_at + 1;
      wait_cycles(int'(second_at - cycle) + 40);

      for (int h = 2; h < 7; h++) begin
        mem_hold[key_desc_word(held[h])] = cycle + 2;
      end
      for (int x = 0; x < 4; x++) begin
        mem_hold[key_desc_word(extra[x])] = cycle + 2;
      end
      wait_idle();
      read_counters(end_counts);

      // X1 waits for a free memory-read id. K's walk gives its id back when
      // it moves to a linger register, once its fill is taken and its one
      // lookup has drained, so X1 reads its descriptor one table read after
      // that and before K's 16 cycles of linger would have ended. The
      // released walker keeps the id through the linger and fails here.
      if (race_read_at < 0 || race_read_at > first_at + 2 + 16 + mem_latency + 3) begin
        fail($sformatf("saturated walker: X1 read its descriptor %0d cycles after K's first descriptor read was answered, so K's walk kept its id through the linger (at most %0d)",
                       race_read_at < 0 ? -1 : race_read_at - first_at, 2 + 16 + mem_latency + 3));
      end

      turned = int'(end_counts[1] - start_counts[1]) - known_misses;
      if (int'(end_counts[0] - start_counts[0]) + int'(end_counts[1] - start_counts[1]) != lookups) begin
        fail($sformatf("saturated walker: %0d hits and %0d misses counted for %0d lookups", end_counts[0] - start_counts[0],
                       end_counts[1] - start_counts[1], lookups));
      end
      if (turned < 1) begin
        fail("saturated walker: no waiting hit of K was turned into a miss by its second fill");
      end
      if (desc_reads(key) - reads_before != 2) begin
        fail($sformatf("saturated walker: K read its descriptor %0d times, expected twice (the lookup that reached the walker after the linger, and none for the %0d hits turned into misses)",
                       desc_reads(key) - reads_before, turned));
      end
      if (int'(end_counts[2] - start_counts[2]) != 13) begin
        fail($sformatf("saturated walker: CNT_WALKS grew by %0d, expected 13 (seven held keys, four others and K twice)",
                       end_counts[2] - start_counts[2]));
      end
      race_one_copy("saturated walker, K's set after its second fill", key);
      $display("race: saturated walker, %0d of %0d waiting hits of K turned into misses by its second fill, K read twice, one copy in its set, X1 read %0d cycles after K's first fill",
               turned, kh_ids.size(), race_read_at - first_at);
    endtask

    // ------------------------------------------------------------------------
    // Case 3: shootdown against a lingering walk
    // ------------------------------------------------------------------------

    // Marks lookups of the context in flight as free to return the old or
    // the new translation, as for a change of the tables before a command.
    static function void race_tables_changed(input bit [11:0] ctx);
      for (int p = 0; p < NUM_PORTS; p++) begin
        foreach (outstanding[p][i]) begin
          if (outstanding[p][i].ctx == ctx) begin
            outstanding[p][i].alt_ok = 1'b1;
            outstanding[p][i].alt    = ref_walk(ctx, outstanding[p][i].gaddr, 1'b0);
          end
        end
      end
    endfunction

    // Software changes the tables of C and shoots C down just after the walk
    // of key A has filled, while it lingers, with lookups of A from two ports
    // every cycle around the command. A lookup of C held in port 0's egress
    // register keeps the shootdown busy. Key B of C starts a walk during the
    // shootdown, which is held past the completion. A lookup accepted after
    // the command's write response must get the new translation, and after
    // the completion A, B and the cached key D each walk again.
    static task race_shootdown(input bit [11:0] ctx, input int write_delay);
      key_t      a;
      key_t      b;
      key_t      d;
      bit [43:0] a_word;
      bit [31:0] status;
      bit [31:0] start_status;
      int        held_id;
      int        b_id;
      int        latency;
      int        reads [3];
      int        a_ids [$];
      longint    release_at;
      longint    command_at;
      longint    done_at;

      void'(issue_key(2, random_key(ctx)));
      wait_idle();
      d = random_key(ctx);
      void'(issue_key(3, d));
      wait_idle();
      a = random_key(ctx);
      b = random_key(ctx);
      read_value(REG_SD_STATUS, start_status);

      // an older lookup of C held in port 0's egress register
      rsp_mode[0] = 0;
      held_id = issue_key(0, d);

      // A's walk with its descriptor read held
      a_word   = key_desc_word(a);
      reads[0] = desc_reads(a);
      mem_hold[a_word] = 0;
      void'(issue_key(1, a));
      race_wait_read(a, reads[0]);

      // new tables for C
      exempt_on     = 1'b1;
      exempt_ctx    = ctx;
      mem_old_words = mem_words;
      dual_used     = 1'b1;
      dual_ctx      = ctx;
      context_repoint(ctx);
      a.desc = random_desc();
      b.desc = random_desc();
      d.desc = random_desc();
      table_put_key(ctx, a.seg, a.desc);
      table_put_key(ctx, b.seg, b.desc);
      table_put_key(ctx, d.seg, d.desc);
      race_tables_changed(ctx);
      dual_open = 1'b1;

      // A's walk ends and fills, and the command follows
      release_at = cycle + longint'(mem_latency) + 4;
      mem_hold[a_word] = release_at;
      for (int i = 0; i < 12; i++) begin
        a_ids.push_back(issue_key(2 + i % 2, a, 1'b1, release_at + longint'(write_delay) - 2 + i));
      end
      while (cycle < release_at + longint'(write_delay)) @(tick);
      axi_handed = 1'b0;
      fork
        write_expect(REG_SD_CMD, {20'd0, ctx});
      join_none
      while (!axi_handed) @(tick);
      command_at = axi_w_handshake_edge;
      while (axi_busy) @(tick);
      dual_open = 1'b0;

      // B walks during the shootdown, held past its completion
      mem_hold_once[key_desc_word(b)] = 1'b1;
      reads[1] = desc_reads(b);
      b_id = issue_key(1, b);
      race_wait_read(b, reads[1]);
      foreach (a_ids[i]) begin
        wait_done(a_ids[i]);
      end

      // busy while the held lookup waits
      read_value(REG_SD_STATUS, status);
      if (!status[0]) begin
        fail($sformatf("shootdown of C completed by edge %0d while a lookup accepted before the command was unanswered",
                       cycle));
      end
      rsp_mode[0] = 1;
      wait_done(held_id);
      wait_shootdown_done(status);
      done_at = axi_r_handshake_edge;
      if (status[31:16] != start_status[31:16] + 16'd1) begin
        fail($sformatf("completion count %0d after one shootdown, was %0d", status[31:16], start_status[31:16]));
      end
      foreach (done_edge[id]) begin
        if (done_edge[id] > done_at && done_edge[id] - done_latency[id] <= command_at) begin
          fail($sformatf("shootdown of C reported complete at edge %0d before a lookup accepted at edge %0d, before the command, was answered at edge %0d",
                         done_at, done_edge[id] - done_latency[id], done_edge[id]));
        end
      end
      mem_release_once(key_desc_word(b), cycle + 2);
      wait_done(b_id);
      wait_idle();
      exempt_on = 1'b0;
      dual_used = 1'b0;

      // after completion every key of C walks once, then hits
      reads[0] = desc_reads(a);
      reads[1] = desc_reads(b);
      reads[2] = desc_reads(d);
      lookup(1, a, random_offset(a.desc, 1'b1), latency);
      lookup(2, b, random_offset(b.desc, 1'b1), latency);
      lookup(3, d, random_offset(d.desc, 1'b1), latency);
      if (desc_reads(a) - reads[0] != 1 || desc_reads(b) - reads[1] != 1 || desc_reads(d) - reads[2] != 1) begin
        fail($sformatf("after the shootdown of C, lookups of A, B and D read their descriptors %0d, %0d and %0d times, expected a walk each (A's fill came before the command and was swept, or A's walk was made no-fill, B's walk started during the shootdown, D was cached before it)",
                       desc_reads(a) - reads[0], desc_reads(b) - reads[1], desc_reads(d) - reads[2]));
      end
      wait_cycles(20);
      lookup(2, a, random_offset(a.desc, 1'b1), latency);
      if (latency != HIT_LATENCY) begin
        fail($sformatf("second lookup of A after the shootdown answered in %0d cycles, expected a hit", latency));
      end
      $display("race: shootdown of C, its write taken %0d edges after A's descriptor read was answered, B walking through the completion",
               command_at - release_at);
    endtask

    // ------------------------------------------------------------------------
    // Case 4: parity miss during a second fill of the key
    // ------------------------------------------------------------------------

    // Whether atc_tb_inject is bound: a bit of an unused descriptor word is
    // flipped and flipped back.
    static task race_inject_bound(output bit bound);
      inject_bank  = 3;
      inject_macro = 1;
      inject_word  = 255;
      inject_bit   = 5;
      inject_asked++;
      wait_cycles(2);
      bound = inject_done == inject_asked;
      if (bound) begin
        inject_asked++;
        wait_cycles(2);
      end else begin
        inject_asked--;
      end
    endtask

    // K fills once, and a lookup M1 of K that missed before that fill waits
    // in the bank's miss queue behind X1 until the linger is over, because
    // H's walk holds the other fifteen miss entries. M1 then walks K again.
    // Before that second walk, K's cached descriptor is corrupted (a flipped
    // bit, where the bench can reach the macro) or its descriptor in memory
    // is replaced by one with a parity error. One lookup of K is sent at the
    // given offset from the release of the second descriptor read, and more
    // follow the fill.
    static task race_parity(input bit [11:0] ctx, input bit [8:0] index, input int offset, input bit cached_error,
                            output bit way_kept, output bit recorded);
      key_t      key;
      key_t      held;
      key_t      x1;
      bit [1:0]  bank;
      bit [31:0] value;
      bit [43:0] word;
      bit [127:0] bad;
      int        reads_before;
      int        m1_id;
      int        kept_before;
      longint    error_before;
      longint    release_at;
      string     what;

      bank = index[1:0];
      what = $sformatf("parity %s, bank %0d set %0d, lookup %0d cycles from the second release",
                       cached_error ? "error in the cached descriptor" : "error in memory", bank, index[8:2], offset);
      key  = new_key(ctx, index, random_desc());
      held = new_key(ctx, {index[8:2] + 7'd1, bank + 2'd1}, random_desc());
      x1   = new_key(ctx, {index[8:2] + 7'd2, bank}, random_desc());
      if (desc_reads(key) != 0) begin
        fatal("the parity case needs a set that no earlier case used");
      end
      word = key_desc_word(key);
      mem_hold[key_desc_word(held)] = 0;
      mem_hold[key_desc_word(x1)]   = 0;
      mem_hold[word]                = 0;
      reads_before = desc_reads(key);

      // fifteen entries on H, the sixteenth on K
      void'(issue_key(1, held));
      race_wait_read(held, 0);
      for (int i = 0; i < 14; i++) begin
        void'(issue_key(1 + i % 3, held));
      end
      void'(issue_key(0, key));
      race_wait_read(key, reads_before);
      wait_cycles(20);
      void'(issue_key(2, x1));
      m1_id = issue_key(2, key);
      wait_cycles(20);

      // first fill; X1 takes the entry that K frees
      race_answer(word, cycle + 4);
      mem_hold[word] = 0;
      wait_cycles(40);

      if (cached_error) begin
        kept_before  = parity_way_kept;
        error_before = parity_error_edge[bank];
        flip_desc_bit(bank, index[8:2], 2'd0, 64 + offset + 3);
      end else begin
        mem_old_words = mem_words;
        dual_used     = 1'b1;
        dual_ctx      = ctx;
        bad           = key.desc;
        bad[offset + 40] = ~bad[offset + 40];
        table_put_key(ctx, key.seg, bad);
        race_tables_changed(ctx);
        dual_open     = 1'b1;
      end

      // M1 walks again
      mem_hold[key_desc_word(held)] = cycle + 2;
      race_wait_read(key, reads_before + 1);
      release_at = cycle + longint'(mem_latency) + 10;
      mem_hold[word] = release_at;
      void'(issue_key(3, key, 1'b1, release_at + longint'(offset)));
      for (int i = 0; i < 4; i++) begin
        void'(issue_key(1 + i % 2, key, 1'b1, release_at + 12 + 3 * i));
      end
      while (cycle < release_at + 30) @(tick);
      dual_open = 1'b0;
      mem_hold[key_desc_word(x1)] = cycle + 2;
      wait_idle();

      if (desc_reads(key) - reads_before != 2) begin
        fail($sformatf("%s: K read its descriptor %0d times, expected twice", what, desc_reads(key) - reads_before));
      end
      read_value(REG_PARITY_STATUS, value);
      if (cached_error) begin
        way_kept = parity_way_kept != kept_before;
        recorded = parity_error_edge[bank] != error_before;
        if (value != (parity_error_edge[bank] != error_before ? 32'h1 << bank : 32'h0)) begin
          fail($sformatf("%s: PARITY_STATUS 0x%08h, with %s parity error recorded", what, value,
                         parity_error_edge[bank] != error_before ? "a" : "no"));
        end
        write_expect(REG_PARITY_STATUS, 32'hF);
        read_expect(REG_PARITY_STATUS, 32'h0);
      end else begin
        way_kept = 1'b0;
        recorded = 1'b0;
        if (value != 32'h0) begin
          fail($sformatf("%s: PARITY_STATUS 0x%08h, a fetched descriptor's error must not be recorded", what, value));
        end
        if (done_result[m1_id].status != STATUS_PARITY) begin
          fail($sformatf("%s: the lookup that walked K again returned %s, expected PARITY", what,
                         status_name(done_result[m1_id].status)));
        end
        table_put_key(ctx, key.seg, key.desc);
        dual_used = 1'b0;
      end
    endtask

    // The lookup is sent at offsets -4 to 1 from the release, one set a pass
    static task race_parity_all(input bit [47:0] base, input bit [11:0] ctx);
      bit    bound;
      bit    kept;
      bit    recorded;
      string kept_at;
      string recorded_at;

      // every set empty, the context's root pointer cached
      race_core_reset(base);
      void'(issue_key(0, random_key(ctx)));
      wait_idle();

      kept_at     = "";
      recorded_at = "";
      race_inject_bound(bound);
      for (int offset = -4; offset <= 1; offset++) begin
        race_parity(ctx, {7'(100 + 3 * (offset + 4)), 2'(offset + 4)}, offset, bound, kept, recorded);
        if (kept) begin
          kept_at = {kept_at, $sformatf(" %0d", offset)};
        end
        if (recorded) begin
          recorded_at = {recorded_at, $sformatf(" %0d", offset)};
        end
      end
      if (bound && (kept_at == "" || recorded_at == "")) begin
        fail($sformatf("parity against a second fill: errors recorded with the lookup at offsets:%s, as the fill wrote its way at:%s; both must occur",
                       recorded_at == "" ? " none" : recorded_at, kept_at == "" ? " none" : kept_at));
      end
      if (bound) begin
        $display("race: parity error in the cached descriptor against its second fill, recorded as the fill wrote its way with the lookup at offsets:%s",
                 kept_at == "" ? " none" : kept_at);
      end else begin
        $display("race: parity error in the second fetch of a cached key; the descriptor macros cannot be reached in this build, so the cached error runs in the project's build (make atc4p-bench)");
      end
    endtask

    // ------------------------------------------------------------------------
    // Case 5: core reset with walks lingering
    // ------------------------------------------------------------------------

    // Six walks end together with lookups parked on them and more racing
    // their fills, and the core reset comes while they linger. The tables
    // sit at the reset value of their base and every descriptor is rewritten
    // during the reset, so a lookup served after the reset from anything
    // kept through it would return the old translation. Lookups and a CSR
    // read are offered from the first cycle after the reset, and each key
    // must walk again.
    static task race_reset(input bit [11:0] ctx, input int reset_delay);
      key_t      keys [6];
      int        reads_before [6];
      int        ids [6];
      longint    release_at;

      race_core_reset(48'h0);
      void'(issue_key(0, random_key(ctx)));
      wait_idle();

      for (int k = 0; k < 6; k++) begin
        keys[k] = new_key(ctx, {7'(k + 60), 2'(k)}, random_desc());
        reads_before[k] = desc_reads(keys[k]);
        mem_hold[key_desc_word(keys[k])] = 0;
        void'(issue_key(k % NUM_PORTS, keys[k]));
      end
      for (int k = 0; k < 6; k++) begin
        race_wait_read(keys[k], reads_before[k]);
        void'(issue_key((k + 1) % NUM_PORTS, keys[k]));
      end
      release_at = cycle + longint'(mem_latency) + 10;
      for (int k = 0; k < 6; k++) begin
        mem_hold[key_desc_word(keys[k])] = release_at;
        void'(issue_key((k + 2) % NUM_PORTS, keys[k], 1'b1, release_at + 2 * k));
      end
      while (cycle < release_at + longint'(reset_delay)) @(tick);

      core_reset_assert();
      wait_cycles(RESET_ACT + 2);
      for (int k = 0; k < 6; k++) begin
        keys[k].desc = random_desc();
        table_put_key(ctx, keys[k].seg, keys[k].desc);
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        req_queue[p].delete();
      end
      for (int k = 0; k < 6; k++) begin
        reads_before[k] = desc_reads(keys[k]);
        ids[k] = issue_key(k % NUM_PORTS, keys[k]);
      end
      wait_cycles(RESET_HOLD);
      core_reset_release();
      read_expect(REG_SD_STATUS, 32'h0);
      read_expect(REG_PARITY_STATUS, 32'h0);
      for (int k = 0; k < 6; k++) begin
        wait_done(ids[k]);
      end
      wait_idle();
      for (int k = 0; k < 6; k++) begin
        if (desc_reads(keys[k]) - reads_before[k] != 1) begin
          fail($sformatf("core reset %0d cycles after six walks ended: key %0d read its descriptor %0d times after the reset, expected a new walk",
                         reset_delay, k, desc_reads(keys[k]) - reads_before[k]));
        end
      end
      $display("race: core reset %0d cycles after six walks ended, every key walked again after it", reset_delay);
    endtask

    // ------------------------------------------------------------------------
    // Case 6: pool order under full load
    // ------------------------------------------------------------------------

    // Lookups of a key whose descriptor is invalid, per_port from each port,
    // park on one walk, whose descriptor read is held. The fault fills
    // nothing, so the bank's tag reads go on, and every result goes to the
    // pool from the walker.
    static task race_pool_park(input key_t fault, input int per_port, output int ids [$]);
      int reads_before;
      reads_before = desc_reads(fault);
      mem_hold[key_desc_word(fault)] = 0;
      ids.delete();
      for (int i = 0; i < per_port; i++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          ids.push_back(issue_expect(p, fault.ctx, key_gaddr(fault, 1'b1), STATUS_DESC));
        end
      end
      race_wait_read(fault, reads_before);
      wait_cycles(mem_latency + 10);
    endtask

    // Answers the held read and gives the edges of the responses, counted
    // from that answer, in order. Waits at most limit cycles after the answer.
    static task race_pool_answer(input key_t fault, input int ids [$], input int limit, output int answer [$]);
      bit [43:0] word;
      bit        all_done;
      word = key_desc_word(fault);
      race_answer(word, cycle + 2);
      all_done = 1'b0;
      while (!all_done && cycle <= mem_answered_edge[word] + longint'(limit)) begin
        @(tick);
        all_done = 1'b1;
        foreach (ids[i]) begin
          all_done &= done_edge.exists(ids[i]);
        end
      end
      answer.delete();
      foreach (ids[i]) begin
        answer.push_back(done_edge.exists(ids[i]) ? int'(done_edge[ids[i]] - mem_answered_edge[word]) : limit + 1);
      end
      answer.sort();
    endtask

    static task race_pool(input bit [47:0] base, input bit [11:0] ctx);
      key_t      bank_keys [NUM_BANKS][$];
      key_t      fault;
      int        ids [$];
      int        idle [$];
      int        loaded [$];
      longint    start_count [NUM_PORTS];
      longint    base_count [NUM_PORTS];
      longint    park_count [NUM_PORTS];
      longint    load_count [NUM_PORTS];
      longint    window_start;
      int        window;
      int        loss [NUM_PORTS];
      int        loss_min;
      int        loss_max;
      int        bound;
      string     text;

      // the lead bank is bank 0 after a core reset
      race_core_reset(base);
      void'(issue_key(0, random_key(ctx)));
      wait_idle();
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int i = 0; i < 6; i++) begin
          bank_keys[b].push_back(new_key(ctx, {7'(i * 20 + b + 1), 2'(b)}, random_desc()));
          void'(issue_key(b, bank_keys[b][i]));
        end
      end
      wait_idle();
      fault = new_key(ctx, {7'd126, 2'd1}, build_desc(1'b0, 25'd100, 36'h5, 4'h1, 5'd0, 13'd2, 16'h2));

      race_pool_park(fault, 3, ids);
      race_pool_answer(fault, ids, 200, idle);

      // every port sends hits to its own bank, one a cycle
      for (int p = 0; p < NUM_PORTS; p++) begin
        gen_keys[p]          = bank_keys[p];
        gen_idle_permille[p] = 0;
      end
      generators(1'b1);
      wait_cycles(200);
      window = 200;
      start_count = accepted_port;
      wait_cycles(window);
      base_count = accepted_port;
      race_pool_park(fault, 3, ids);
      park_count = accepted_port;
      window_start = cycle;
      race_pool_answer(fault, ids, idle[0] + 8 * ids.size() + atc_pkg::NUM_SLOTS, loaded);
      while (cycle < window_start + window) @(tick);
      load_count = accepted_port;
      generators(1'b0);
      wait_idle();

      // The k-th result is ready at most a cycle after the one before was
      // taken, as unloaded, and is taken at most seven cycles after it is
      // ready. Its response may wait one round of the port's slots.
      foreach (loaded[k]) begin
        bound = idle[0] + 7 + 8 * k + atc_pkg::NUM_SLOTS;
        if (loaded[k] > bound) begin
          if (loaded[k] > idle[0] + 8 * loaded.size() + atc_pkg::NUM_SLOTS) begin
            fail($sformatf("pool under full load: walker result %0d of %0d not answered within %0d cycles of the read; bound %0d (%0d unloaded, seven a result in the pool, one round of the response slots)",
                           k + 1, loaded.size(), loaded[k] - 1, bound, idle[0]));
          end else begin
            fail($sformatf("pool under full load: walker result %0d of %0d answered %0d cycles after the read; bound %0d (%0d unloaded, seven a result in the pool, one round of the response slots)",
                           k + 1, loaded.size(), loaded[k], bound, idle[0]));
          end
          break;
        end
      end

      // Each refusal costs the refused bank's port one lookup, less what its
      // queues of three and the bank's input absorb.
      text     = "";
      loss_min = 1000;
      loss_max = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        loss[p] = int'((base_count[p] - start_count[p]) - (load_count[p] - park_count[p]));
        text = {text, $sformatf(" %0d", loss[p])};
        loss_min = (loss[p] < loss_min) ? loss[p] : loss_min;
        loss_max = (loss[p] > loss_max) ? loss[p] : loss_max;
      end
      if (loss_max - loss_min > 4) begin
        fail($sformatf("pool under full load: lookups lost by ports 0 to 3 while twelve walker results were taken:%s; with refusals passed round the banks they differ by at most 4",
                       text));
      end
      $display("race: pool, walker results answered at%s cycles after the read with the ports idle, at%s under full load",
               race_list(idle), race_list(loaded));
      $display("race: pool, lookups lost per port in %0d cycles of full load with twelve walker results:%s, base %0d %0d %0d %0d",
               window, text, base_count[0] - start_count[0], base_count[1] - start_count[1],
               base_count[2] - start_count[2], base_count[3] - start_count[3]);
    endtask

    // ------------------------------------------------------------------------
    // Case 7: ids freed by the linger registers
    // ------------------------------------------------------------------------

    // Eight walks of new keys hold every memory-read id with their level-2
    // reads held, and eight misses of other new keys wait for a walk. The
    // eight reads are answered on consecutive edges from A, so the fills are
    // taken one after another. A walk that moves into a linger register
    // frees its id at the take, and a waiting miss reads its level-1 entry a
    // few cycles later. A walk that keeps its id holds it for 16 cycles
    // counted from a take after A, so without a move no read is made before
    // A + 17. The first read must come within 16 cycles of A, and four
    // reads, one for each linger register, before the first read's gap
    // plus 16 cycles.
    static task race_linger_ids(input bit [11:0] ctx);
      key_t      filling [8];
      key_t      waiting [8];
      int        reads_before [8];
      int        read_gaps [$];
      int        early;
      int        moved;
      longint    reads_start;
      longint    answered_at;
      longint    release_at;

      void'(issue_key(0, random_key(ctx)));
      wait_idle();

      // eight walks held at their level-2 reads
      for (int k = 0; k < 8; k++) begin
        filling[k] = new_key(ctx, {7'(k * 5 + 11), 2'(k)}, random_desc());
        reads_before[k] = desc_reads(filling[k]);
        mem_hold[key_desc_word(filling[k])] = 0;
        void'(issue_key(k % NUM_PORTS, filling[k]));
      end
      for (int k = 0; k < 8; k++) begin
        race_wait_read(filling[k], reads_before[k]);
      end

      // eight misses waiting for a walk
      for (int k = 0; k < 8; k++) begin
        waiting[k] = new_key(ctx, {7'(k * 5 + 13), 2'(k + 1)}, random_desc());
        void'(issue_key((k + 1) % NUM_PORTS, waiting[k]));
      end
      wait_cycles(30);

      // answer the eight together and log the reads that follow
      reads_start = mem_reads;
      release_at  = cycle + 4;
      for (int k = 0; k < 8; k++) begin
        mem_hold[key_desc_word(filling[k])] = release_at;
      end
      answered_at = -1;
      while (read_gaps.size() < 8 && cycle < release_at + 200) begin
        @(tick);
        if (answered_at < 0) begin
          for (int k = 0; k < 8; k++) begin
            if (mem_answered_edge.exists(key_desc_word(filling[k])) &&
                (answered_at < 0 || mem_answered_edge[key_desc_word(filling[k])] < answered_at)) begin
              answered_at = mem_answered_edge[key_desc_word(filling[k])];
            end
          end
        end
        // every id is held until the first answer
        if (answered_at >= 0 && mem_reads > reads_start) begin
          read_gaps.push_back(int'(cycle - answered_at));
          reads_start = mem_reads;
        end
      end
      wait_idle();

      early = 0;
      foreach (read_gaps[i]) begin
        early += (read_gaps[i] <= 16);
      end
      if (read_gaps.size() == 0 || read_gaps[0] > 16) begin
        fail($sformatf("linger registers: with eight level-2 reads answered from edge %0d and eight misses waiting, the first new walk read %0d cycles later, bound 16; no walk moved into a linger register (reads at:%s)",
                       answered_at, read_gaps.size() == 0 ? -1 : read_gaps[0], race_list(read_gaps)));
      end
      // The four linger registers are free when the fills are taken, so the
      // first four walks taken move and free their ids at their takes, one
      // after another. An id kept through the linger is free 16 cycles after
      // its take at the earliest, and the read made on it comes no sooner
      // after that than the first read came after the first take. Reads
      // before the first gap plus 16 cycles are therefore made on moved ids
      // alone, and there have to be four of them: a walk that is kept from
      // moving while a register is free leaves fewer.
      moved = 0;
      foreach (read_gaps[i]) begin
        moved += (read_gaps[i] < read_gaps[0] + 16);
      end
      if (read_gaps.size() > 0 && moved < 4) begin
        fail($sformatf("linger registers: with four registers free and eight fills taken one after another, %0d reads came before %0d cycles after the first answer, where the four moved walks' ids give four; a walk was kept from moving (reads at:%s)",
                       moved, read_gaps[0] + 16, race_list(read_gaps)));
      end
      $display("race: linger registers, eight misses waiting for ids, level-1 reads at%s cycles after the first of eight fills was answered, %0d within 16, %0d on moved ids",
               race_list(read_gaps), early, moved);
    endtask

    // ------------------------------------------------------------------------
    // Cases of the protocol models
    // ------------------------------------------------------------------------

    `include "tb/atc4p_model_cases.svh"

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    static task test_race();
      bit [47:0] base;
      bit [11:0] ctx;

      base = 48'h0000_0A48_0000;
      ctx  = 12'h3D6;
      program_ctx_base(base);
      read_expect(REG_CONFIG, CONFIG_VALUE);

      // root pointer of the context cached, so that every walk reads two entries
      void'(issue_key(0, random_key(ctx)));
      wait_idle();

      race_idle(ctx);
      race_idle_single(ctx);
      race_core_reset(base);
      void'(issue_key(0, random_key(ctx)));
      wait_idle();
      race_saturated(ctx);
      for (int delay = -1; delay < 4; delay += 2) begin
        race_shootdown(12'h5E1 + 12'(delay), delay);
      end
      race_parity_all(base, ctx);
      race_reset(12'h6A1, 12);
      race_reset(12'h6A2, 18);
      race_pool(base, 12'h7B4);
      race_linger_ids(12'h1A5);
      model_cases(base);
    endtask
