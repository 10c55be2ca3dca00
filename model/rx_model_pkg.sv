// ============================================================================
// rx_model_pkg.sv  Reference model of the Pasubio-RX stream
// ============================================================================

package rx_model_pkg;

  // --------------------------------------------------------------------------
  // Link format
  // --------------------------------------------------------------------------

  localparam bit [3:0] SYNC_DATA    = 4'h3;
  localparam bit [3:0] SYNC_CONTROL = 4'hC;

  localparam bit [7:0] TYPE_TRAINING    = 8'h0F;
  localparam bit [7:0] TYPE_MARKER      = 8'h1E;
  localparam bit [7:0] TYPE_FRAME_START = 8'h2D;
  localparam bit [7:0] TYPE_LINE_START  = 8'h3C;
  localparam bit [7:0] TYPE_LINE_END    = 8'h4B;
  localparam bit [7:0] TYPE_SDP         = 8'h5A;
  localparam bit [7:0] SDP_RECTANGLE    = 8'h01;

  localparam int LANES       = 4;
  localparam int BLOCK_BITS  = 132;
  localparam int WORD_BITS   = 40;
  localparam int QUEUE_DEPTH = 256;
  localparam int FIFO_DEPTH  = 64;
  localparam int MAX_SKEW    = 8;

  // Counter numbers, in address order
  localparam int CNT_HDR_ERR     = 0;
  localparam int CNT_OVERFLOW    = 4;
  localparam int CNT_TRK_BUSY    = 8;
  localparam int CNT_RECT_REJECT = 12;
  localparam int CNT_DESC_DROP   = 13;
  localparam int CNT_LINE_ERR    = 14;
  localparam int CNT_SDP_OTHER   = 15;
  localparam int CNT_REALIGN     = 16;
  localparam int CNT_MARKER_ERR  = 17;
  localparam int COUNTERS        = 18;

  // Interrupt bits
  localparam int INT_LINK_UP     = 0;
  localparam int INT_LINK_DOWN   = 1;
  localparam int INT_OVERFLOW    = 2;
  localparam int INT_HDR_ERR     = 3;
  localparam int INT_RECT_REJECT = 4;
  localparam int INT_DESC_DROP   = 5;
  localparam int INT_LINE_ERR    = 6;
  localparam int INT_MARKER_ERR  = 7;

  typedef struct {
    bit [3:0]   header;
    bit [127:0] payload;
  } block_t;

  typedef struct {
    bit [127:0] data;
    bit         sof;
    bit         eol;
    int         index;
  } beat_t;

  typedef struct {
    bit [63:0] data;
    int        index;
  } descriptor_t;

  // --------------------------------------------------------------------------
  // Block builders
  // --------------------------------------------------------------------------

  function automatic block_t control_block(bit [7:0] kind, bit [127:0] filler);
    block_t block;
    block.header       = SYNC_CONTROL;
    block.payload      = filler;
    block.payload[7:0] = kind;
    return block;
  endfunction

  function automatic block_t marker_block(bit [3:0] marker_number, bit [127:0] filler);
    block_t block = control_block(TYPE_MARKER, filler);
    block.payload[11:8] = marker_number;
    return block;
  endfunction

  function automatic block_t line_start_block(bit [15:0] beats, bit [127:0] filler);
    block_t block = control_block(TYPE_LINE_START, filler);
    block.payload[23:8] = beats;
    return block;
  endfunction

  function automatic block_t sdp_block(bit [7:0] packet, bit [127:0] filler);
    block_t block = control_block(TYPE_SDP, filler);
    block.payload[15:8] = packet;
    return block;
  endfunction

  // The two bits above each 14-bit field are left as the filler has them.
  function automatic block_t rectangle_block(bit [13:0] x, bit [13:0] y,
                                             bit [13:0] width, bit [13:0] height,
                                             bit [127:0] filler);
    block_t block = sdp_block(SDP_RECTANGLE, filler);
    block.payload[29:16] = x;
    block.payload[45:32] = y;
    block.payload[61:48] = width;
    block.payload[77:64] = height;
    return block;
  endfunction

  function automatic block_t data_block(bit [127:0] payload);
    block_t block;
    block.header  = SYNC_DATA;
    block.payload = payload;
    return block;
  endfunction

  function automatic bit valid_header(bit [3:0] header);
    return header == SYNC_DATA || header == SYNC_CONTROL;
  endfunction

  // --------------------------------------------------------------------------
  // Rectangle check
  // --------------------------------------------------------------------------

  function automatic bit rectangle_accepted(bit [13:0] x, bit [13:0] y,
                                            bit [13:0] width, bit [13:0] height,
                                            bit [13:0] panel_width,
                                            bit [13:0] panel_height);
    bit [14:0] right  = {1'b0, x} + {1'b0, width};
    bit [14:0] bottom = {1'b0, y} + {1'b0, height};
    if (width == 0 || height == 0)
      return 0;
    return right <= {1'b0, panel_width} && bottom <= {1'b0, panel_height};
  endfunction

  // --------------------------------------------------------------------------
  // Stream parser
  // --------------------------------------------------------------------------

  class parser_model;

    bit [7:0]    tag;
    bit          sof_pending;
    bit          line_open;
    bit          line_started;
    int unsigned beats_left;

    int unsigned line_errors;
    int unsigned sdp_other;
    int unsigned rect_reject;
    int unsigned rect_accept;

    beat_t       beats[$];
    descriptor_t descriptors[$];

    function new();
      core_reset();
    endfunction

    function void core_reset();
      tag         = 0;
      sof_pending = 0;
      line_open   = 0;
      line_started = 0;
      beats_left  = 0;
      line_errors = 0;
      sdp_other   = 0;
      rect_reject = 0;
      rect_accept = 0;
      beats.delete();
      descriptors.delete();
    endfunction

    // The link left ALIGNED, so an open line ends without pix_eol.
    function void restart();
      line_open  = 0;
      line_started = 0;
      beats_left = 0;
    endfunction

    function parser_model copy();
      parser_model other = new();
      other.tag         = tag;
      other.sof_pending = sof_pending;
      other.line_open   = line_open;
      other.line_started = line_started;
      other.beats_left  = beats_left;
      other.line_errors = line_errors;
      other.sdp_other   = sdp_other;
      other.rect_reject = rect_reject;
      other.rect_accept = rect_accept;
      other.beats       = beats;
      other.descriptors = descriptors;
      return other;
    endfunction

    // Whether a block would leave anything at an output port
    function bit produces_output(block_t block, bit [13:0] panel_width,
                                 bit [13:0] panel_height);
      if (block.header != SYNC_CONTROL)
        return line_open;
      if (block.payload[7:0] == TYPE_SDP && block.payload[15:8] == SDP_RECTANGLE)
        return rectangle_accepted(block.payload[29:16], block.payload[45:32],
                                  block.payload[61:48], block.payload[77:64],
                                  panel_width, panel_height);
      return 0;
    endfunction

    function void step(block_t block, int index, bit [13:0] panel_width,
                       bit [13:0] panel_height);
      beat_t       beat;
      descriptor_t descriptor;
      bit [13:0]   x, y, width, height;

      // Data, fill, or a block with a header error
      if (block.header != SYNC_CONTROL) begin
        if (!line_open)
          return;
        beat.data   = block.payload;
        beat.sof    = sof_pending;
        beat.eol    = beats_left == 1;
        beat.index  = index;
        beats.push_back(beat);
        sof_pending = 0;
        beats_left--;
        if (beats_left == 0)
          line_open = 0;
        return;
      end

      // Control blocks
      case (block.payload[7:0])
        TYPE_FRAME_START: begin
          tag++;
          sof_pending = 1;
        end
        // A line stays open from its LINE_START to its LINE_END
        TYPE_LINE_START: begin
          if (line_started)
            line_errors++;
          beats_left   = block.payload[23:8];
          line_open    = beats_left != 0;
          line_started = 1;
        end
        TYPE_LINE_END: begin
          if (line_open)
            line_errors++;
          line_open    = 0;
          line_started = 0;
          beats_left   = 0;
        end
        TYPE_SDP: begin
          if (block.payload[15:8] != SDP_RECTANGLE) begin
            sdp_other++;
          end else begin
            x      = block.payload[29:16];
            y      = block.payload[45:32];
            width  = block.payload[61:48];
            height = block.payload[77:64];
            if (rectangle_accepted(x, y, width, height, panel_width, panel_height)) begin
              rect_accept++;
              descriptor.data  = {tag, height, width, y, x};
              descriptor.index = index;
              descriptors.push_back(descriptor);
            end else begin
              rect_reject++;
            end
          end
        end
        default: ;
      endcase
    endfunction

    // Counter values that the parser decides
    function int unsigned counter(int number);
      case (number)
        CNT_RECT_REJECT: return rect_reject;
        CNT_LINE_ERR:    return line_errors;
        CNT_SDP_OTHER:   return sdp_other;
        default:         return 0;
      endcase
    endfunction

    // Fingerprint of the state that later outputs depend on
    function string key();
      return $sformatf("%0d/%0d/%0d/%0d/%0d/%0d", tag, sof_pending, line_errors,
                       sdp_other, rect_reject, rect_accept);
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Lock search
  // --------------------------------------------------------------------------

  typedef struct {
    int drops;
    int last_drop;
    int lock_block;
    int lock_offset;
    int lock_end;
  } search_result_t;

  // Header test at every bit position: valid[p] is set when bits p to p + 3,
  // in time order, read a sync-header code.
  function automatic void header_map(const ref bit bits [$], input int first, input int count,
                                     ref bit valid []);
    valid = new[count];
    for (int p = 0; p < count; p++)
      valid[p] = valid_header({bits[first + p + 3], bits[first + p + 2], bits[first + p + 1],
                               bits[first + p]});
  endfunction

  class search_model;

    int offsets;
    int schedule;
    int trackers;
    bit busy    [];
    int offset  [];
    int headers [];

    function new(int offsets);
      this.offsets = offsets;
      schedule     = (BLOCK_BITS + offsets - 1) / offsets;
      trackers     = offsets / 2 + 2;
      busy         = new[trackers];
      offset       = new[trackers];
      headers      = new[trackers];
    endfunction

    // One search over a header map from search block 0 at bit start, until
    // the lane locks or the map ends. Blocks with a dropped pass are counted
    // when their last bit is at count_from or later. The block that locks
    // counts no drop. lock_block stays -1 when the map ends first.
    function search_result_t run(const ref bit valid [], input int start, input int lock_count,
                                 input int count_from);
      search_result_t result;
      int needed = lock_count < 2 ? 2 : lock_count;

      result = '{drops: 0, last_drop: -1, lock_block: -1, lock_offset: -1, lock_end: -1};
      foreach (busy[t])
        busy[t] = 0;
      for (int block = 0; start + BLOCK_BITS * block + BLOCK_BITS <= valid.size(); block++) begin
        int base    = start + BLOCK_BITS * block;
        int last    = base + BLOCK_BITS + 2;
        int step    = offsets * (block % schedule);
        int next    = 0;
        bit dropped = 0;

        // Trackers first, each freed at its first invalid header
        for (int t = 0; t < trackers; t++) begin
          if (!busy[t])
            continue;
          if (!valid[base + offset[t]]) begin
            busy[t] = 0;
          end else begin
            headers[t]++;
            if (headers[t] >= needed && result.lock_block < 0) begin
              result.lock_block  = block;
              result.lock_offset = offset[t];
              result.lock_end    = last;
            end
          end
        end
        if (result.lock_block >= 0)
          return result;

        // Passes in slot order, each to the lowest free tracker
        for (int slot = 0; slot < offsets && step + slot < BLOCK_BITS; slot++) begin
          if (!valid[base + step + slot])
            continue;
          while (next < trackers && busy[next])
            next++;
          if (next == trackers) begin
            dropped = 1;
            break;
          end
          busy[next]    = 1;
          offset[next]  = step + slot;
          headers[next] = 1;
        end
        if (dropped && last >= count_from) begin
          result.drops++;
          result.last_drop = last;
        end
      end
      return result;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Scrambler, 1 + x^39 + x^58, one per lane
  // --------------------------------------------------------------------------

  class scrambler_model;

    bit [57:0] history;

    function new(bit [57:0] seed);
      history = seed;
    endfunction

    function bit [127:0] scramble(bit [127:0] plain);
      bit [127:0] sent;
      for (int n = 0; n < 128; n++) begin
        sent[n] = plain[n] ^ history[38] ^ history[57];
        history = {history[56:0], sent[n]};
      end
      return sent;
    endfunction

    function bit [127:0] descramble(bit [127:0] sent);
      bit [127:0] plain;
      for (int n = 0; n < 128; n++) begin
        plain[n] = sent[n] ^ history[38] ^ history[57];
        history  = {history[56:0], sent[n]};
      end
      return plain;
    endfunction

  endclass

endpackage
