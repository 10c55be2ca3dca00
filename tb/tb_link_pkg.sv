// ============================================================================
// tb_link_pkg.sv  Link source, lane striping and serializers
// ============================================================================

package tb_link_pkg;

  import rx_model_pkg::*;

  // --------------------------------------------------------------------------
  // Transmitted stream, in stream order
  // --------------------------------------------------------------------------

  typedef struct {
    int        index;
    bit [13:0] width;
    bit [13:0] height;
  } panel_t;

  class link_stream;

    block_t  blocks[$];
    realtime arrival[$];
    realtime offered[$];
    realtime first_word[$];
    bit      marker_group[$];
    panel_t  panels[$];
    realtime reset_action[$];
    int      reset_end[$];
    int      corrupted[LANES];
    int      last_corrupted[LANES];

    function int groups();
      return marker_group.size();
    endfunction

    // A written panel ends the window of the last control reset's panel.
    function void set_panel(bit [13:0] width, bit [13:0] height);
      panel_t panel;
      if (reset_end.size() > 0 && reset_end[$] < 0)
        reset_end[$] = blocks.size();
      panel.index  = blocks.size();
      panel.width  = width;
      panel.height = height;
      panels.push_back(panel);
    endfunction

    function panel_t panel_at(int index);
      panel_t found;
      found.index  = 0;
      found.width  = 0;
      found.height = 0;
      foreach (panels[i])
        if (panels[i].index <= index)
          found = panels[i];
      return found;
    endfunction

    // A control reset acts on PANEL at a ctl_clk edge. Each model choice
    // then gives the reset's panel of 0 from one block on, until PANEL is
    // written again.
    function int control_reset(realtime action);
      reset_action.push_back(action);
      reset_end.push_back(-1);
      return reset_action.size() - 1;
    endfunction

    function panel_t panel_from(int index, int reset, int cut);
      panel_t panel = panel_at(index);
      if (reset >= 0 && index >= cut && (reset_end[reset] < 0 || index < reset_end[reset])) begin
        panel.width  = 0;
        panel.height = 0;
      end
      return panel;
    endfunction

    // Every block of the group sampled, or lost to a stopped lane clock
    function bit group_complete(int group);
      for (int lane = 0; lane < LANES; lane++)
        if (arrival[4 * group + lane] == -1)
          return 0;
      return 1;
    endfunction

    // Earliest sampling time of a group's four blocks, or -1 if one is missing
    function realtime group_arrival(int group);
      realtime earliest = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        realtime time_sampled = arrival[4 * group + lane];
        if (time_sampled < 0)
          return -1;
        if (earliest < 0 || time_sampled < earliest)
          earliest = time_sampled;
      end
      return earliest;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Source: groups, markers and content
  // --------------------------------------------------------------------------

  class stream_source;

    link_stream stream;

    // Marker schedule
    bit        awake;
    bit        link_up;
    bit        dense_on_loss;
    int        dense_left;
    int        since_marker;
    bit [3:0]  marker_number;
    int        marker_offset;
    int        marker_phase;
    int        first_group;

    // Content mix
    int        line_min;
    int        line_max;
    int        lines_per_frame;
    int        fill_max;
    int        sdp_per_line;
    int        sdp_other_percent;
    int        reject_percent;
    int        training_percent;
    bit        quiet;
    bit [13:0] panel_width;
    bit [13:0] panel_height;

    // Injection
    int        corrupt[LANES];
    int        marker_skew_lane;

    block_t    content[$];
    block_t    directed[$];
    int        frame_lines_left;
    int        serial;

    function new(link_stream stream);
      this.stream       = stream;
      awake             = 0;
      link_up           = 0;
      dense_on_loss     = 1;
      line_min          = 4;
      line_max          = 24;
      lines_per_frame   = 6;
      fill_max          = 2;
      sdp_per_line      = 1;
      sdp_other_percent = 20;
      reject_percent    = 25;
      training_percent  = 2;
      quiet             = 0;
      panel_width       = 14'd1920;
      panel_height      = 14'd1080;
      marker_skew_lane  = -1;
      marker_phase      = -1;
      frame_lines_left  = 0;
      serial            = 1;
      marker_number          = 4'($urandom);
      foreach (corrupt[lane])
        corrupt[lane] = 0;
    endfunction

    function bit [127:0] random_bits();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function void wake();
      awake         = 1;
      dense_left    = 128;
      since_marker  = 0;
      marker_offset = marker_phase >= 0 ? marker_phase : $urandom_range(0, 3);
      first_group   = stream.groups();
    endfunction

    function void sleep();
      awake = 0;
    endfunction

    // The source resends dense markers when it sees the link drop.
    function void link_lost();
      if (dense_on_loss && awake) begin
        dense_left   = 128;
        since_marker = 3;
      end
    endfunction

    // Groups until the next marker group
    function int groups_to_marker();
      if (dense_left > 0)
        return 4 - since_marker;
      return 256 - since_marker;
    endfunction

    // ------------------------------------------------------------------
    // Content
    // ------------------------------------------------------------------

    function block_t video_block();
      bit [127:0] payload = random_bits();
      payload[31:0] = serial;
      serial++;
      return data_block(payload);
    endfunction

    function block_t random_rectangle(bit accepted);
      bit [13:0] x, y, width, height;
      if (accepted) begin
        x      = $urandom_range(0, panel_width - 1);
        y      = $urandom_range(0, panel_height - 1);
        width  = $urandom_range(1, panel_width - x);
        height = $urandom_range(1, panel_height - y);
      end else begin
        x      = $urandom_range(0, panel_width - 1);
        y      = $urandom_range(0, panel_height - 1);
        width  = $urandom_range(1, panel_width - x);
        height = $urandom_range(1, panel_height - y);
        case ($urandom_range(0, 4))
          0: width  = 0;
          1: height = 0;
          2: width  = panel_width - x + 1;
          3: height = panel_height - y + 1;
          default: begin
            x     = 14'h3FFF;
            width = 14'h3FFF;
          end
        endcase
      end
      return rectangle_block(x, y, width, height, random_bits());
    endfunction

    // Rectangles drawn into the content but not yet into the stream are
    // drawn again, so that every one of them is rejected.
    function void reject_waiting();
      foreach (content[k])
        if (content[k].header == SYNC_CONTROL && content[k].payload[7:0] == TYPE_SDP
            && content[k].payload[15:8] == SDP_RECTANGLE)
          content[k] = random_rectangle(0);
    endfunction

    function block_t random_sdp();
      bit [7:0] packet;
      if ($urandom_range(0, 99) < sdp_other_percent) begin
        do
          packet = 8'($urandom);
        while (packet == SDP_RECTANGLE);
        return sdp_block(packet, random_bits());
      end
      return random_rectangle($urandom_range(0, 99) >= reject_percent);
    endfunction

    function void add_line();
      int beats = $urandom_range(line_min, line_max);
      int sdp_at = sdp_per_line > 0 ? $urandom_range(0, beats) : -1;
      if (frame_lines_left == 0) begin
        content.push_back(control_block(TYPE_FRAME_START, random_bits()));
        frame_lines_left = lines_per_frame;
      end
      frame_lines_left--;
      content.push_back(line_start_block(16'(beats), random_bits()));
      for (int beat = 0; beat < beats; beat++) begin
        if (beat == sdp_at)
          content.push_back(random_sdp());
        content.push_back(video_block());
      end
      content.push_back(control_block(TYPE_LINE_END, random_bits()));
      for (int extra = $urandom_range(0, fill_max); extra > 0; extra--)
        content.push_back(data_block(random_bits()));
    endfunction

    function block_t next_content();
      if (directed.size() > 0)
        return directed.pop_front();
      if (content.size() == 0) begin
        if (quiet)
          return data_block(random_bits());
        add_line();
      end
      return content.pop_front();
    endfunction

    // Outstanding content that is not plain fill
    function bit idle();
      return quiet && content.size() == 0 && directed.size() == 0;
    endfunction

    // ------------------------------------------------------------------
    // Groups
    // ------------------------------------------------------------------

    function void add_group();
      bit     marker;
      bit     training;
      block_t block;

      if (dense_left > 0)
        marker = since_marker >= 3 || stream.groups() == first_group + marker_offset;
      else
        marker = since_marker >= 255;
      training = !marker && $urandom_range(0, 99) < training_percent;

      if (marker) begin
        marker_number++;
        since_marker = 0;
      end else begin
        since_marker++;
      end
      if (dense_left > 0)
        dense_left--;

      stream.marker_group.push_back(marker);
      for (int lane = 0; lane < LANES; lane++) begin
        if (marker) begin
          bit [3:0] number = marker_number;
          if (lane == marker_skew_lane)
            number = marker_number + 1;
          block = marker_block(number, random_bits());
        end else if (training) begin
          block = control_block(TYPE_TRAINING, random_bits());
        end else begin
          block = next_content();
          if (corrupt[lane] > 0) begin
            do
              block.header = 4'($urandom);
            while (valid_header(block.header));
            corrupt[lane]--;
            stream.corrupted[lane]++;
            stream.last_corrupted[lane] = stream.blocks.size();
          end
        end
        stream.blocks.push_back(block);
        stream.arrival.push_back(-1);
        stream.offered.push_back(-1);
        stream.first_word.push_back(-1);
      end
      if (marker)
        marker_skew_lane = -1;
    endfunction

    function void ensure_group(int group);
      while (stream.groups() <= group)
        add_group();
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // One lane: scrambler, bit offset, skew and 40-bit words
  // --------------------------------------------------------------------------

  typedef enum int {JUNK_RANDOM, JUNK_TRACKER_FILL, JUNK_ZERO} junk_t;

  class lane_serializer;

    int             lane;
    stream_source   source;
    link_stream     stream;
    scrambler_model scrambler;

    bit             pending[$];
    int             block_end[$];
    int             block_index[$];
    bit [57:0]      block_seed[$];
    int             completing[$];
    int             start_position;
    int             lock_position;
    bit             lock_in_word;
    int             chance_passes;

    bit             streaming;
    int             delay_bits;
    int             next_group;
    junk_t          junk;
    int             pattern_bits;
    realtime        first_real;
    realtime        earliest_lock;
    int             redraws;
    int             restarts_redrawn;
    int             false_offset;

    // Bits sent, and the searches that may still run on them
    search_model    searcher;
    bit             sent[$];
    int             sent_bits;
    int             search_starts[$];
    int             search_counts[$];
    int             search_ends[$];
    int             predicted_drops;
    int             drop_last_bit;
    int             drop_redraws;
    int             drop_spread[2];
    string          drop_cause;
    string          differ_cause;

    function new(int lane, stream_source source, int search_offsets);
      this.lane        = lane;
      this.source      = source;
      this.stream      = source.stream;
      searcher         = new(search_offsets);
      sent_bits        = 0;
      predicted_drops  = 0;
      drop_last_bit    = -1;
      drop_redraws     = 0;
      scrambler        = new({$urandom, $urandom});
      streaming        = 0;
      start_position   = -1;
      lock_position    = -1;
      lock_in_word     = 0;
      chance_passes    = 0;
      junk             = JUNK_RANDOM;
      pattern_bits     = 0;
      first_real       = -1;
      earliest_lock    = -1;
      redraws          = 0;
      restarts_redrawn = 0;
      false_offset     = -1;
    endfunction

    // Start at the source's group after delay_bits of junk. A random stream may
    // pass lock_count times in a row at a wrong offset and lock the lane there
    // by chance, so the stream is built up to the latest true lock and its
    // junk and scrambler seed are drawn again until no wrong offset does. The
    // seed changes no written payload, because the lock block primes the
    // descrambler. Blocks of the last stream that were queued but not begun
    // are never sent, since the source begins the new stream at the wake:
    // only the rest of a begun block is kept ahead of the delay. A redraw
    // cannot break a run of valid headers that lies wholly in kept bits, so
    // a stream still failing after 100 draws ends the run. The search starts
    // at pending word known_word, or else at any word up to four blocks past
    // the stream's first header, and the stream is also drawn again until
    // every such start drops passes in as many search blocks.
    function void start(int group, int delay_bits, int lock_count, int window_blocks,
                        int known_word = -1);
      int kept_bits   = pending.size();
      int kept_blocks = 0;
      int tries       = 0;
      int lead        = window_blocks - (searcher.schedule + lock_count - 1);
      bit chance;
      bit differ;
      bit found;

      predicted_drops = 0;
      while (kept_blocks < block_end.size() && block_end[kept_blocks] < 131)
        kept_blocks++;
      if (kept_blocks < block_end.size())
        kept_bits = block_end[kept_blocks] - 131;
      do begin
        drop_after(kept_bits, kept_blocks);
        scrambler       = new({$urandom, $urandom});
        streaming       = 1;
        next_group      = group;
        this.delay_bits = delay_bits;
        first_real      = -1;
        start_position  = -1;
        while (start_position < 0
               || pending.size() < start_position + (window_blocks + lock_count) * 132)
          refill();
        chance = false_lock(lock_count, start_position, start_position + window_blocks * 132);
        differ = !chance && drops_differ(known_word >= 0 ? known_word : 0,
                                         known_word >= 0 ? known_word
                                                         : (start_position + lead * 132) / 40,
                                         lock_count, 0);
        found  = chance || differ;
        if (chance)
          redraws++;
        if (differ) begin
          drop_redraws++;
          differ_cause = drop_cause;
        end
        tries++;
        if (found && tries >= 100)
          $fatal(1, "lane %0d: no stream without a chance lock or a start-dependent tracker drop in 100 draws at a wake (%s)",
                 lane, differ ? drop_cause : "chance lock");
      end while (found);
      commit_drops();
      pattern_bits = 0;
      mark_lock(lock_count);
    endfunction

    // A reset makes the lane search again in mid-stream, on bits that start()
    // never checked. The blocks not yet begun are built again, with a fresh
    // scrambler seed, until no wrong offset passes lock_count times in a row
    // within window_blocks. The first try keeps the seed, so a clean stream is
    // left as it was. A new seed garbles the first 58 payload bits of the
    // first block built again. That block begins within 132 bits, so the reset
    // or the flush that follows it stops the lane before it can be written.
    // The new search may start at any word up to window_blocks less the
    // search bound, and the searches begun earlier run on until the flush
    // reaches the lane, so the blocks are also drawn again until every new
    // start drops passes in as many search blocks and no earlier search drops
    // one from here on.
    function void restart(int lock_count, int window_blocks);
      int        first      = 0;
      int        kept_bits  = pending.size();
      int        group      = next_group;
      int        delay      = delay_bits;
      int        position   = start_position;
      int        last_start = window_blocks * 132;
      bit [57:0] history    = scrambler.history;
      int        tries      = 0;
      int        last_word  = (window_blocks - (searcher.schedule + lock_count - 1)) * 132 / 40;
      bit        chance;
      bit        differ;
      bit        found;

      predicted_drops = 0;
      if (!streaming || !source.awake)
        return;
      while (first < block_end.size() && block_end[first] < 131)
        first++;
      if (first < block_end.size()) begin
        kept_bits = block_end[first] - 131;
        group     = block_index[first] / 4;
        history   = block_seed[first];
      end
      if (position >= kept_bits)
        position = -1;

      do begin
        drop_after(kept_bits, first);
        scrambler      = new(tries == 0 ? history : {$urandom, $urandom});
        next_group     = group;
        delay_bits     = delay;
        start_position = position;
        while (block_end.size() <= first || pending.size() < last_start + 132)
          refill();
        chance = false_lock(lock_count, block_end[block_end.size() - 1] - 131, last_start);
        differ = !chance && drops_differ(0, last_word, lock_count, 1);
        found  = chance || differ;
        tries++;
        if (chance) begin
          redraws++;
          restarts_redrawn++;
        end
        if (differ) begin
          drop_redraws++;
          differ_cause = drop_cause;
        end
        if (tries > 100)
          $fatal(1, "lane %0d: no stream without a chance lock or a start-dependent tracker drop in 100 draws (%s)",
                 lane, differ ? drop_cause : "chance lock");
      end while (found);
      commit_drops();
      if (start_position >= 0)
        mark_lock(lock_count);
    endfunction

    // ------------------------------------------------------------------
    // Tracker drops
    // ------------------------------------------------------------------

    // A drop in a block that ends this close to a reset or a read may or may
    // not be counted by then.
    localparam int DROP_SETTLE = 320;
    localparam int SENT_KEPT   = 64 * 132;

    int new_starts[$];
    int new_counts[$];
    int new_ends[$];
    int new_drops;
    int new_last_drop;

    // Header map from an absolute bit position to the last bit built
    function void sent_map(int first, ref bit valid []);
      int oldest = sent_bits - sent.size();
      int count  = sent_bits + pending.size() - first;
      bit bits [];
      bits = new[count];
      for (int p = first; p < sent_bits; p++)
        bits[p - first] = sent[p - oldest];
      for (int p = 0; p < pending.size(); p++)
        bits[sent_bits - first + p] = pending[p];
      valid = new[count > 3 ? count - 3 : 0];
      foreach (valid[p])
        valid[p] = valid_header({bits[p + 3], bits[p + 2], bits[p + 1], bits[p]});
    endfunction

    // Searches from every pending word of first_word to last_word, and with
    // earlier set those of the earlier starts that may still run. Returns 1
    // when two new starts drop passes in different numbers of search blocks,
    // when a new start does not lock within the bits built, or when an
    // earlier search would drop a pass in a block that is not yet settled.
    function bit drops_differ(int first_word, int last_word, int lock_count, bit earlier);
      int             oldest = sent_bits - sent.size();
      int             lowest = sent_bits + 40 * first_word;
      int             settle = sent_bits - DROP_SETTLE;
      bit             valid [];
      search_result_t result;

      new_starts.delete();
      new_counts.delete();
      new_ends.delete();
      new_drops     = -1;
      new_last_drop = -1;
      if (earlier)
        foreach (search_starts[k])
          if (search_starts[k] >= oldest && search_starts[k] < lowest)
            lowest = search_starts[k];
      sent_map(lowest, valid);

      if (earlier)
        foreach (search_starts[k]) begin
          if (search_starts[k] < oldest)
            continue;
          if (search_ends[k] >= 0 && search_ends[k] < settle)
            continue;
          result = searcher.run(valid, search_starts[k] - lowest, search_counts[k], settle - lowest);
          if (result.drops > 0) begin
            drop_cause = $sformatf("a search begun before would drop passes in %0d more blocks",
                                   result.drops);
            return 1;
          end
          new_starts.push_back(search_starts[k]);
          new_counts.push_back(search_counts[k]);
          new_ends.push_back(result.lock_block < 0 ? -1 : result.lock_end + lowest);
        end

      drop_spread[0] = -1;
      drop_spread[1] = -1;
      for (int word = first_word; word <= last_word; word++) begin
        int start = sent_bits + 40 * word;
        result = searcher.run(valid, start - lowest, lock_count, 0);
        if (result.lock_block < 0) begin
          drop_cause = $sformatf("the search from word %0d does not lock within the bits built",
                                 word);
          return 1;
        end
        if (drop_spread[0] < 0 || result.drops < drop_spread[0])
          drop_spread[0] = result.drops;
        if (result.drops > drop_spread[1])
          drop_spread[1] = result.drops;
        if (result.last_drop >= 0 && result.last_drop + lowest > new_last_drop)
          new_last_drop = result.last_drop + lowest;
        new_starts.push_back(start);
        new_counts.push_back(lock_count);
        new_ends.push_back(result.lock_end + lowest);
      end
      new_drops  = drop_spread[0];
      drop_cause = $sformatf("search starts give %0d to %0d blocks with a dropped pass",
                             drop_spread[0], drop_spread[1]);
      return drop_spread[0] != drop_spread[1];
    endfunction

    // The agreed count becomes the prediction of this search.
    function void commit_drops();
      predicted_drops = new_drops;
      if (new_last_drop > drop_last_bit)
        drop_last_bit = new_last_drop;
      search_starts = new_starts;
      search_counts = new_counts;
      search_ends   = new_ends;
    endfunction

    // A predicted drop that a reset or a read now could still come before
    function bit drops_unsettled();
      return drop_last_bit >= 0 && drop_last_bit >= sent_bits - DROP_SETTLE;
    endfunction

    function void drop_after(int kept_bits, int kept_blocks);
      while (pending.size() > kept_bits)
        void'(pending.pop_back());
      while (block_end.size() > kept_blocks) begin
        void'(block_end.pop_back());
        void'(block_index.pop_back());
        void'(block_seed.pop_back());
      end
    endfunction

    // Earliest legal lock. Junk just ahead of the stream that passes at the
    // stream's own offset extends the run of valid headers there, so the lock
    // may complete before LOCK_COUNT stream headers are in.
    function void mark_lock(int lock_count);
      chance_passes = 0;
      for (int position = start_position - 132;
           position >= 0 && valid_header(header_at(position)); position -= 132)
        chance_passes++;
      lock_position = start_position + 132 * (lock_count - 1 - chance_passes) + 3;
      earliest_lock = -1;
    endfunction

    function void stop();
      streaming = 0;
    endfunction

    // Words ahead of the one that holds the last bit of a block, the next
    // word to be sent counting as 0, or -1 for a block already begun
    function int words_to_end(int index);
      foreach (block_index[k])
        if (block_index[k] == index)
          return block_end[k] < 131 ? -1 : block_end[k] / 40;
      if (!streaming || index % 4 != lane || index / 4 < next_group)
        return -1;
      return (pending.size() + delay_bits + 132 * (index / 4 - next_group) + 131) / 40;
    endfunction

    function bit [3:0] header_at(int position);
      return {pending[position + 3], pending[position + 2], pending[position + 1],
              pending[position]};
    endfunction

    // A run of lock_count valid headers at an offset other than the stream's,
    // whose last header starts before last_start. stream_position is the
    // start of any block of the stream.
    function bit false_lock(int lock_count, int stream_position, int last_start);
      int span = 132 * (lock_count - 1);
      bit valid [];

      if (last_start <= span)
        return 0;
      valid = new[last_start];
      for (int position = 0; position < last_start; position++)
        valid[position] = valid_header(header_at(position));
      for (int position = 0; position + span < last_start; position++) begin
        bit passes = 1;
        if ((position - stream_position) % 132 == 0)
          continue;
        for (int step = 0; step < lock_count && passes; step++)
          passes = valid[position + 132 * step];
        if (passes) begin
          false_offset = ((position - stream_position) % 132 + 132) % 132;
          return 1;
        end
      end
      return 0;
    endfunction

    function void append(bit [131:0] bits, int count);
      for (int n = 0; n < count; n++)
        pending.push_back(bits[n]);
    endfunction

    function bit [131:0] junk_bits(int count);
      bit [131:0] bits;
      for (int n = 0; n < count; n++)
        case (junk)
          JUNK_ZERO: bits[n] = 0;
          default:   bits[n] = 1'($urandom);
        endcase
      return bits;
    endfunction

    // The last pattern_bits of the delay repeat 1,1,0,0 in time order, which
    // reads as 4'h3 or 4'hC at every second offset.
    function bit [131:0] delay_junk(int count);
      bit [131:0] bits = junk_bits(count);
      for (int n = 0; n < count; n++)
        if (delay_bits - n <= pattern_bits)
          bits[n] = ((delay_bits - n) % 4) >= 2;
      return bits;
    endfunction

    function void refill();
      block_t     block;
      bit [131:0] bits;
      int         index;
      int         count;

      if (!streaming || !source.awake) begin
        append(junk_bits(40), 40);
        return;
      end
      if (delay_bits > 0) begin
        count = delay_bits > 40 ? 40 : delay_bits;
        append(delay_junk(count), count);
        delay_bits -= count;
        return;
      end

      source.ensure_group(next_group);
      index = 4 * next_group + lane;
      block = stream.blocks[index];
      next_group++;
      block_seed.push_back(scrambler.history);
      bits = {scrambler.scramble(block.payload), block.header};
      if (first_real < 0 && start_position < 0)
        start_position = pending.size();
      block_index.push_back(index);
      block_end.push_back(pending.size() + 131);
      append(bits, 132);
    endfunction

    // Word for the next edge. Blocks that it finishes go to completing[], and
    // starts_stream tells that it holds the first header bit since start().
    function bit [39:0] next_word(output bit starts_stream);
      bit [39:0] word;
      starts_stream = 0;
      lock_in_word  = 0;
      while (pending.size() < 40)
        refill();
      for (int n = 0; n < 40; n++) begin
        word[n] = pending.pop_front();
        sent.push_back(word[n]);
      end
      sent_bits += 40;
      while (sent.size() > SENT_KEPT)
        void'(sent.pop_front());
      while (block_end.size() > 0 && block_end[0] < 40) begin
        completing.push_back(block_index[0]);
        void'(block_end.pop_front());
        void'(block_index.pop_front());
        void'(block_seed.pop_front());
      end
      foreach (block_end[i])
        block_end[i] -= 40;
      if (start_position >= 0) begin
        if (start_position < 40) begin
          starts_stream  = 1;
          start_position = -1;
        end else begin
          start_position -= 40;
        end
      end
      if (lock_position >= 0) begin
        if (lock_position < 40) begin
          lock_in_word  = 1;
          lock_position = -1;
        end else begin
          lock_position -= 40;
        end
      end
      return word;
    endfunction

    // Lock probe: the given bits in time order, then zeros
    function void load_probe(bit bits[$]);
      streaming      = 0;
      junk           = JUNK_ZERO;
      pending        = bits;
      start_position = -1;
      lock_position  = -1;
      first_real     = -1;
      earliest_lock  = -1;
      block_end.delete();
      block_index.delete();
      block_seed.delete();
      completing.delete();
      search_starts.delete();
      search_counts.delete();
      search_ends.delete();
    endfunction

    // Words lost while the lane clock was stopped. A block that had begun is
    // lost, and the blocks queued behind it are still sent whole.
    function void skip_words(int count);
      bit starts_stream;
      for (int n = 0; n < count; n++)
        void'(next_word(starts_stream));
      foreach (completing[i])
        stream.arrival[completing[i]] = -2;
      completing.delete();
      while (block_end.size() > 0 && block_end[0] - 131 < 0) begin
        stream.arrival[block_index[0]] = -2;
        void'(block_end.pop_front());
        void'(block_index.pop_front());
        void'(block_seed.pop_front());
      end
      first_real = -1;
    endfunction

  endclass

endpackage
