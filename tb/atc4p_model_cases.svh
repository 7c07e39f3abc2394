// ============================================================================
// atc4p_model_cases.svh : Directed cases of the derivative's protocol models
// ============================================================================

    // ------------------------------------------------------------------------
    // Common steps
    // ------------------------------------------------------------------------

    // A lookup parked on a walk or linger register freed at the same edge is
    // never answered, so it is reported here rather than by the drain limit.
    static task model_wait_answer(input int id, input int limit, input string what);
      int waited;
      waited = 0;
      while (!done_edge.exists(id)) begin
        @(tick);
        waited++;
        if (waited > limit) begin
          fatal($sformatf("%s: not answered within %0d cycles", what, limit));
        end
      end
    endtask

    // Walks of the keys with their level-2 reads held, and further lookups
    // parked on the first of them until the walks hold the given number of
    // miss entries
    static task model_hold_walks(input key_t keys [$], input int entries, input int parking);
      int reads_before [$];
      foreach (keys[k]) begin
        reads_before.push_back(desc_reads(keys[k]));
        mem_hold[key_desc_word(keys[k])] = 0;
        void'(issue_key(k % NUM_PORTS, keys[k]));
      end
      foreach (keys[k]) begin
        race_wait_read(keys[k], reads_before[k]);
      end
      for (int i = keys.size(); i < entries; i++) begin
        void'(issue_key(i % NUM_PORTS, keys[i % parking]));
      end
      wait_cycles(30);
    endtask

    static task model_release_all(input key_t keys [$]);
      foreach (keys[k]) begin
        mem_hold[key_desc_word(keys[k])] = cycle + 2;
      end
    endtask

    static task model_counter(input bit [11:0] addr, output int value);
      bit [31:0] data;
      read_value(addr, data);
      value = int'(data);
    endtask

    // ------------------------------------------------------------------------
    // Case 1: walk moved before its fill is taken
    // ------------------------------------------------------------------------

    // Five walks of bank 3, KB last, and three held walks of other banks take
    // the eight walks. W1 to W4 and then KA wait for a walk, and lookups
    // parked on the held walks take the other miss entries. The five reads
    // of bank 3 are answered on consecutive edges, and the bank takes one
    // fill every four cycles, so KB's fill is taken 16 cycles after the
    // first. The four walks before it give
    // their ids to W1 to W4, and KA gets the id of KB. A fill taken from
    // that id after KA's walk has loaded it would leave KB's tag with
    // another descriptor, so every later lookup of KB is checked against
    // KB's translation, and the first of them must hit. The drain that
    // answers a walk's parked lookups also offers its fill and stays on that
    // walk until the bank takes it, so here a move could at most fall on the
    // edge of the take.
    static task model_move_before_take(input bit [11:0] ctx);
      key_t      filling [$];
      key_t      held [$];
      key_t      key;
      key_t      waiting;
      int        reads_before;
      int        latency;
      longint    release_at;

      for (int k = 0; k < 5; k++) begin
        filling.push_back(new_key(ctx, {7'(k * 7 + 60), 2'd3}, random_desc()));
      end
      key = filling[4];
      for (int h = 0; h < 3; h++) begin
        held.push_back(new_key(ctx, {7'(h * 7 + 61), 2'(h)}, random_desc()));
      end
      reads_before = desc_reads(key);

      // three held walks, then the five of bank 3 with KB last
      model_hold_walks(held, 3, 3);
      for (int k = 0; k < 5; k++) begin
        mem_hold[key_desc_word(filling[k])] = 0;
        void'(issue_key(k % NUM_PORTS, filling[k]));
        race_wait_read(filling[k], k == 4 ? reads_before : 0);
      end
      for (int h = 0; h < 3; h++) begin
        void'(issue_key(h, held[h]));
      end

      // W1 to W4, then KA, wait in age order
      for (int w = 0; w < 5; w++) begin
        waiting = new_key(ctx, {7'(w * 7 + 62), 2'(w)}, random_desc());
        mem_hold[key_desc_word(waiting)] = 0;
        held.push_back(waiting);
        void'(issue_key(w % NUM_PORTS, waiting));
        wait_cycles(2);
      end
      wait_cycles(20);

      release_at = cycle + longint'(mem_latency) + 10;
      foreach (filling[k]) begin
        mem_hold[key_desc_word(filling[k])] = release_at;
      end
      while (cycle < release_at + 60) @(tick);
      if (mem_answered_edge[key_desc_word(key)] != release_at + 4) begin
        fail($sformatf("model case 1: KB's read answered %0d cycles after the first of five, expected 4",
                       mem_answered_edge[key_desc_word(key)] - release_at));
      end

      // KB from every port after its fill, the first alone
      lookup(2, key, random_offset(key.desc, 1'b1), latency);
      if (latency != HIT_LATENCY) begin
        fail($sformatf("model case 1: KB answered in %0d cycles after its late fill, expected a hit", latency));
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        void'(issue_key(p, key));
      end
      model_release_all(held);
      wait_idle();
      if (desc_reads(key) - reads_before != 1) begin
        fail($sformatf("model case 1: KB read %0d times, expected once", desc_reads(key) - reads_before));
      end
      $display("model case 1: KB's fill taken behind four others of bank 3 with KA waiting for a walk, KB's translation kept");
    endtask

    // ------------------------------------------------------------------------
    // Case 2: miss parked in the cycle of a walk's move
    // ------------------------------------------------------------------------

    // KA walks on an idle walker and its read is released at edge R. The
    // second lookup of KA is sent at R - 11 to R, one pass each, so that in
    // one pass it reaches the walker's intake in the cycle in which the walk,
    // its fill taken and its first lookup answered, would move to a linger
    // register. The third lookup follows at R - 1 and parks on the walk or its
    // register. All three miss, KA is read once, and each gets KA's
    // translation from the reference check. A hit takes exactly the hit
    // latency, so a longer answer is a miss.
    static task model_move_park(input bit [11:0] ctx);
      key_t      key;
      int        reads_before;
      int        ids [3];
      longint    release_at;
      bit [43:0] word;
      string     what;

      for (int offset = -11; offset <= 0; offset++) begin
        what = $sformatf("model case 2, second lookup of KA %0d cycles from its release", offset);
        key  = new_key(ctx, {7'(offset + 24), 2'(offset + 11)}, random_desc());
        word = key_desc_word(key);
        reads_before = desc_reads(key);
        mem_hold[word] = 0;
        ids[0] = issue_key(0, key);
        race_wait_read(key, reads_before);
        release_at = cycle + longint'(mem_latency) + 10;
        mem_hold[word] = release_at;
        ids[1] = issue_key(1, key, 1'b1, release_at + longint'(offset));
        ids[2] = issue_key(2, key, 1'b1, release_at - 1);

        model_wait_answer(ids[1], int'(release_at - cycle) + 100, {what, ", the second lookup"});
        model_wait_answer(ids[2], 100, {what, ", the third lookup"});
        wait_idle();
        if (done_latency[ids[1]] <= HIT_LATENCY || done_latency[ids[2]] <= HIT_LATENCY) begin
          fail($sformatf("%s: the second and third lookups answered in %0d and %0d cycles, so one hit and the race was not run",
                         what, done_latency[ids[1]], done_latency[ids[2]]));
        end
        if (desc_reads(key) - reads_before != 1) begin
          fail($sformatf("%s: KA read %0d times, expected once", what, desc_reads(key) - reads_before));
        end
      end
      $display("model case 2: second lookup of KA at -11 to 0 cycles from its release, each answered, KA read once");
    endtask

    // ------------------------------------------------------------------------
    // Case 3: miss parked in the cycle of a linger register's freeing
    // ------------------------------------------------------------------------

    // Seven held walks of other banks and the walk of KA take the eight
    // walks, and lookups parked on them the sixteen miss entries. X1 and M1,
    // a lookup of KA, then wait in bank 0's miss queue. The read of KA is
    // released at R and its fill is taken at c; X1 takes the entry that KA's
    // answer frees and the walk of KA moves to a linger register. The
    // release of H0 at R + 11 + offset frees a miss entry in one cycle of
    // c + 12 to c + 20, so M1 reaches the walker in one pass in the cycle
    // in which the register would be freed. M1 parks and is answered while
    // the register lingers, and walks KA again after it.
    static task model_free_park_pass(input bit [11:0] ctx, input int offset, output int reads);
      key_t      key;
      key_t      other;
      key_t      held [$];
      int        reads_before;
      int        m1_id;
      bit [63:0] m1_gaddr;
      longint    release_at;
      bit [43:0] word;
      string     what;

      what  = $sformatf("model case 3, H0 released %0d cycles after KA", 11 + offset);
      key   = new_key(ctx, {7'(offset + 40), 2'd0}, random_desc());
      other = new_key(ctx, {7'(offset + 50), 2'd0}, random_desc());
      for (int h = 0; h < 7; h++) begin
        held.push_back(new_key(ctx, {7'(offset * 8 + h), 2'(1 + h % 3)}, random_desc()));
      end
      word = key_desc_word(key);
      reads_before = desc_reads(key);
      mem_hold[key_desc_word(other)] = 0;
      held.push_back(key);
      model_hold_walks(held, 16, 7);
      void'(held.pop_back());

      // X1 and M1 in bank 0's miss queue
      void'(issue_key(1, other));
      m1_gaddr = key_gaddr(key, 1'b1);
      m1_id    = issue(1, key.ctx, m1_gaddr);
      wait_cycles(30);

      race_answer(word, cycle + 4);
      release_at = mem_answered_edge[word];
      mem_hold[key_desc_word(held[0])] = release_at + 11 + longint'(offset);
      while (cycle < release_at + 60) @(tick);
      held.push_back(other);
      model_release_all(held);
      model_wait_answer(m1_id, 400, {what, ", M1 of KA"});
      if (done_result[m1_id] != ref_walk(key.ctx, m1_gaddr, 1'b0)) begin
        fail($sformatf("%s: M1 of KA returned another key's translation, as from a linger register freed and loaded again after it parked",
                       what));
      end
      wait_idle();
      reads = desc_reads(key) - reads_before;
      if (reads < 1 || reads > 2) begin
        fail($sformatf("%s: KA read %0d times, expected once, or twice when M1 came after the linger", what, reads));
      end
    endtask

    static task model_free_park(input bit [11:0] ctx);
      int    reads [$];
      int    value;
      bit    order_ok;
      string text;

      for (int offset = 0; offset <= 8; offset++) begin
        model_free_park_pass(ctx, offset, value);
        reads.push_back(value);
      end

      // once M1 misses the linger, every later pass walks again
      order_ok = reads[0] == 1 && reads[8] == 2;
      for (int i = 1; i < 9; i++) begin
        order_ok &= reads[i] >= reads[i - 1];
      end
      text = race_list(reads);
      if (!order_ok) begin
        fail($sformatf("model case 3: reads of KA with H0 released 11 to 19 cycles after KA:%s; expected one read, then two once M1 reaches the walker after the linger",
                       text));
      end
      $display("model case 3: reads of KA with a miss entry freed 12 to 20 cycles after its fill:%s", text);
    endtask

    // ------------------------------------------------------------------------
    // Case 4: key walked again before its fill is written
    // ------------------------------------------------------------------------

    // Six walks of bank 2 end on consecutive edges from S, KB last at S + 5.
    // The bank takes one fill every four cycles, so KB's fill is taken at
    // c = S + 23, 17 cycles after its walk ended. Lookups of KB from every
    // port at c - 4 to c + 3 that compare before the fill is written must
    // park on the walk or its register, because the linger runs from c. The
    // bank holds tag reads from F0 to F2, so the first of them races.
    static task model_hold_to_write(input bit [11:0] ctx);
      key_t      keys [$];
      key_t      key;
      int        reads_before;
      int        misses [2];
      int        walks [2];
      int        raced;
      longint    start_at;
      longint    fill_at;

      for (int k = 0; k < 6; k++) begin
        keys.push_back(new_key(ctx, {7'(k * 5 + 3), 2'd2}, random_desc()));
      end
      key = keys[5];
      reads_before = desc_reads(key);
      model_counter(REG_CNT_MISSES, misses[0]);
      model_counter(REG_CNT_WALKS, walks[0]);

      // KB starts last, so its read is answered last
      for (int k = 0; k < 5; k++) begin
        mem_hold[key_desc_word(keys[k])] = 0;
        void'(issue_key(k % NUM_PORTS, keys[k]));
      end
      for (int k = 0; k < 5; k++) begin
        race_wait_read(keys[k], 0);
      end
      mem_hold[key_desc_word(key)] = 0;
      void'(issue_key(1, key));
      race_wait_read(key, reads_before);
      void'(issue_key(2, key));
      void'(issue_key(3, key));
      start_at = cycle + longint'(mem_latency) + 10;
      fill_at  = start_at + 23;
      foreach (keys[k]) begin
        mem_hold[key_desc_word(keys[k])] = start_at;
      end
      while (cycle < start_at + 8) @(tick);
      if (mem_answered_edge[key_desc_word(key)] != start_at + 5) begin
        fail($sformatf("model case 4: KB's read answered %0d cycles after the first of six, expected 5",
                       mem_answered_edge[key_desc_word(key)] - start_at));
      end
      for (int offset = -4; offset <= 3; offset++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          void'(issue_key(p, key, 1'b1, fill_at + offset));
        end
      end
      wait_idle();
      model_counter(REG_CNT_MISSES, misses[1]);
      model_counter(REG_CNT_WALKS, walks[1]);

      raced = misses[1] - misses[0] - 8;
      if (raced < 1) begin
        fail("model case 4: no lookup of KB sent around its late fill missed, so none raced it");
      end
      if (desc_reads(key) - reads_before != 1 || walks[1] - walks[0] != 6) begin
        fail($sformatf("model case 4: KB read %0d times and %0d walks for six keys, expected one read of KB and six walks (%0d lookups of KB raced its late fill)",
                       desc_reads(key) - reads_before, walks[1] - walks[0], raced));
      end
      $display("model case 4: %0d lookups of KB missed around its fill, the sixth of bank 2, KB read once", raced);
    endtask

    // ------------------------------------------------------------------------
    // Cases 5 and 6: shootdowns against a walk or linger register of C
    // ------------------------------------------------------------------------

    // New tables for C, with lookups of C in flight free to return either
    // translation until the command's write is answered
    static function void model_tables_changed(input bit [11:0] ctx, inout key_t key);
      exempt_on     = 1'b1;
      exempt_ctx    = ctx;
      mem_old_words = mem_words;
      dual_used     = 1'b1;
      dual_ctx      = ctx;
      context_repoint(ctx);
      key.desc = random_desc();
      table_put_key(ctx, key.seg, key.desc);
      race_tables_changed(ctx);
      dual_open = 1'b1;
    endfunction

    static bit     model_answered;
    static longint model_done_at;

    // Writes SD_CMD for C and returns at the write's handshake. Lookups
    // accepted after the write's response must get the new translation.
    // SD_STATUS is then read until it shows the completion.
    static task model_command(input bit [11:0] ctx, output longint command_at);
      bit [31:0] status;
      axi_handed     = 1'b0;
      model_answered = 1'b0;
      model_done_at  = -1;
      fork
        begin
          write_expect(REG_SD_CMD, {20'd0, ctx});
          dual_open      = 1'b0;
          model_answered = 1'b1;
          wait_shootdown_done(status);
          model_done_at = cycle;
        end
      join_none
      while (!axi_handed) @(tick);
      command_at = axi_w_handshake_edge;
    endtask

    // One lookup of the key on every port that has none waiting, each cycle
    // up to the given edge, or to the given number of cycles after the
    // completion when the edge is negative
    static task model_offer(input key_t key, input longint end_edge, input int after_done);
      while (end_edge >= 0 ? cycle < end_edge : (model_done_at < 0 || cycle < model_done_at + longint'(after_done))) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (req_queue[p].size() == 0 && !req_driven[p]) begin
            void'(issue_key(p, key));
          end
        end
        @(tick);
      end
    endtask

    static task model_shootdown_end();
      while (model_done_at < 0) @(tick);
      wait_idle();
      exempt_on = 1'b0;
      dual_used = 1'b0;
    endtask

    // KA of context C walks with the old tables, which change before the
    // command, and its read is held until the sweep is done, so its walk is
    // no-fill and ends with the old translation while the command is
    // active. Seven held walks of another context, accepted after the
    // command, take the other walks, so that no walk of KA can start while
    // the old one still lingers after the completion. Lookups of KA are
    // offered on every port from the given number of cycles after the
    // release to 20 cycles after the completion, which follows the answer of
    // the first lookup by a few cycles. A no-fill walk never moves, so no
    // lookup accepted after the command can get the old translation.
    // Offered from the release itself, the lookups take every free miss
    // entry before the completion, hence the later starts.
    static task model_no_fill_pass(input bit [11:0] ctx, input int delay);
      key_t      key;
      key_t      held [$];
      bit [31:0] status;
      bit [43:0] word;
      int        reads_before;
      int        first;
      longint    command_at;
      longint    release_at;

      key  = new_key(ctx, {7'(delay * 11 + 3), 2'd1}, random_desc());
      word = key_desc_word(key);
      reads_before = desc_reads(key);
      mem_hold[word] = 0;
      first = issue_key(0, key);
      race_wait_read(key, reads_before);
      model_tables_changed(ctx, key);
      model_command(ctx, command_at);
      while (!model_answered) @(tick);

      // held walks accepted after the command, which the completion does not
      // wait for, and the sweep of 128 sets done well before the release
      for (int h = 0; h < 7; h++) begin
        held.push_back(new_key(ctx ^ 12'h010, {7'(h * 3 + delay * 11 + 1), 2'(h)}, random_desc()));
      end
      model_hold_walks(held, 7, 7);
      while (cycle < command_at + 220) @(tick);
      read_value(REG_SD_STATUS, status);
      if (!status[0]) begin
        fail("model case 5: shootdown of C completed while a lookup accepted before the command was unanswered");
      end
      release_at = cycle + 2;
      mem_hold[word] = release_at;
      while (cycle < release_at + longint'(delay)) @(tick);
      model_offer(key, -1, 20);
      model_release_all(held);
      model_shootdown_end();
      if (done_edge[first] > model_done_at) begin
        fail($sformatf("model case 5: SD_STATUS showed the completion at edge %0d before the first lookup of KA was answered at edge %0d",
                       model_done_at, done_edge[first]));
      end
      if (model_done_at > done_edge[first] + 30) begin
        fail($sformatf("model case 5: SD_STATUS showed the completion %0d cycles after the first lookup of KA was answered, so the sweep was not done at the release",
                       model_done_at - done_edge[first]));
      end
    endtask

    // A key whose descriptor fails its parity check gets racing lookups
    // around its walk's end, one a cycle. A faulted walk takes no lookup
    // either, and every lookup must get the fault. A fault of the descriptor's
    // own fields would not do: a faulted walk keeps no data, and the
    // pipelines report an empty descriptor with the same status.
    static task model_fault_race(input bit [11:0] ctx);
      key_t      fault;
      bit [127:0] desc;
      bit [43:0] word;
      int        reads_before;
      longint    release_at;

      desc = random_desc();
      desc[17] = ~desc[17];
      fault = new_key(ctx, {7'd23, 2'd2}, desc);
      word  = key_desc_word(fault);
      reads_before = desc_reads(fault);
      mem_hold[word] = 0;
      void'(issue_key(0, fault));
      race_wait_read(fault, reads_before);
      release_at = cycle + longint'(mem_latency) + 10;
      mem_hold[word] = release_at;
      for (int offset = -2; offset <= 12; offset++) begin
        void'(issue_key((offset + 2) % NUM_PORTS, fault, 1'b1, release_at + longint'(offset)));
      end
      wait_idle();
    endtask

    static task model_no_fill_walk(input bit [11:0] ctx);
      for (int delay = 0; delay <= 6; delay += 3) begin
        model_no_fill_pass(ctx, delay);
      end
      model_fault_race(ctx);
      $display("model case 5: no-fill walk of KA lingering at the completion, lookups of KA offered from 0, 3 and 6 cycles after its release, then a faulted walk with racing lookups");
    endtask

    // ------------------------------------------------------------------------
    // Case 6: linger register of C across a shootdown
    // ------------------------------------------------------------------------

    // KA of context C walks with the old tables, fills and is answered, and
    // its walk moves to a linger register. The tables of C change, and
    // SD_CMD is written at R - 1 to R + 6, one pass each, R being the edge
    // at which KA's read is answered, so that the command takes effect in
    // the cycles around the move. Lookups of KA are offered on every port
    // for 24 cycles from the write on, and a lookup after the completion
    // must get the new translation too. No lookup of C parks while the
    // command is active, and the sweep outlasts the register's linger, so
    // here the mark shows only in these results.
    static task model_linger_mark(input bit [11:0] ctx);
      key_t      key;
      bit [43:0] word;
      int        reads_before;
      int        latency;
      longint    command_at;
      longint    release_at;
      int        spread [$];

      for (int offset = -1; offset <= 6; offset++) begin
        key  = new_key(ctx, {7'(offset + 30), 2'(offset + 1)}, random_desc());
        word = key_desc_word(key);
        reads_before = desc_reads(key);
        mem_hold[word] = 0;
        void'(issue_key(0, key));
        race_wait_read(key, reads_before);
        model_tables_changed(ctx, key);
        release_at = cycle + longint'(mem_latency) + 10;
        mem_hold[word] = release_at;
        while (cycle < release_at + longint'(offset) - 1) @(tick);

        // The write is taken on a clk_csr edge, every second core edge, so
        // the release moves by a cycle where the phase needs it.
        if (clk_csr != 1'b0) begin
          release_at++;
          mem_hold[word] = release_at;
          @(tick);
        end
        model_command(ctx, command_at);
        spread.push_back(int'(command_at - release_at));
        model_offer(key, command_at + 24, 0);
        model_shootdown_end();

        lookup(1, key, random_offset(key.desc, 1'b1), latency);
      end
      foreach (spread[i]) begin
        if (spread[i] != i - 1) begin
          fail($sformatf("model case 6: SD_CMD taken at%s cycles from the answer of KA's read, expected -1 to 6",
                         race_list(spread)));
          break;
        end
      end
      $display("model case 6: SD_CMD taken at%s cycles from the answer of KA's read", race_list(spread));
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    // Walks here take two reads of 20 cycles, which keeps the passes short
    // and changes no case, since each times its events from the releases.
    static task model_cases(input bit [47:0] base);
      bit [11:0] ctx;
      int        latency_saved;

      ctx = 12'h2C7;
      latency_saved = mem_latency;
      mem_latency   = 20;
      race_core_reset(base);
      void'(issue_key(0, random_key(ctx)));
      wait_idle();

      model_move_before_take(ctx);
      model_move_park(ctx);
      model_free_park(ctx);
      model_hold_to_write(ctx);
      model_no_fill_walk(12'h4E5);
      model_linger_mark(12'h4E6);
      mem_latency = latency_saved;
    endtask
