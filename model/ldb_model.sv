// Reference model of the core at its ports, cycle by cycle
package ldb_model;

  localparam int NIBBLES = 6;
  localparam int RANKS = 4;
  localparam int CODES = 7;
  localparam int ROWS = 64;
  localparam int FOREVER = 32'h3fff_ffff;

  // idle cycles after which a misaligned retiming FIFO reads correctly again
  localparam int REALIGN_CYCLES = 12;

  // sides and code ports, in partition register order
  localparam int SIDE_HOST = 0;
  localparam int SIDE_DRAM = 1;
  localparam int PORT_MDQS = 0;
  localparam int PORT_MDQ = 1;
  localparam int PORT_DRAM_DESKEW = 2;
  localparam int PORT_DRAM_VREF = 3;
  localparam int PORT_HOST_DQ = 4;
  localparam int PORT_HOST_DESKEW = 5;
  localparam int PORT_HOST_VREF = 6;

  // training modes
  localparam int MODE_NONE = 0;
  localparam int MODE_MREP = 1;
  localparam int MODE_MRD = 2;
  localparam int MODE_MWD = 3;
  localparam int MODE_DWL = 4;
  localparam int MODE_HWL = 5;

  typedef enum int {BURST_WR, BURST_RD, BURST_MPR} burst_kind_t;

  // pattern generator step
  function automatic bit [31:0] pattern_next(bit [31:0] word);
    return {word[30:0], word[31] ^ word[21] ^ word[1] ^ word[0]};
  endfunction

  function automatic int mode_trained_side(int mode);
    return (mode == MODE_HWL) ? SIDE_HOST : SIDE_DRAM;
  endfunction

  function automatic int mode_steps(int mode);
    return (mode == MODE_MRD || mode == MODE_HWL) ? ROWS * 64 : 64;
  endfunction

  function automatic int mode_phase_port(int mode);
    case (mode)
      MODE_MREP: return PORT_MDQS;
      MODE_MRD: return PORT_MDQ;
      MODE_MWD: return PORT_MDQ;
      MODE_DWL: return PORT_MDQS;
      MODE_HWL: return PORT_HOST_DQ;
      default: return -1;
    endcase
  endfunction

  function automatic int mode_vref_port(int mode);
    case (mode)
      MODE_MRD: return PORT_DRAM_VREF;
      MODE_HWL: return PORT_HOST_VREF;
      default: return -1;
    endcase
  endfunction

  // eye analysis, kept in a class so that simulators call it instead of inlining it
  class eye_math;

    // eye result of one DQ over one row of phase flags
    static function bit [31:0] row_result(bit [63:0] flags, int row);
      int best_left;
      int best_width;
      int start;
      int width;
      int right;
      best_left = 0;
      best_width = 0;
      start = -1;
      for (int p = 0; p <= 64; p++) begin
        if (p < 64 && flags[p]) begin
          if (start < 0) start = p;
        end else if (start >= 0) begin
          width = p - start;
          if (width > best_width) begin
            best_width = width;
            best_left = start;
          end
          start = -1;
        end
      end
      right = (best_width == 0) ? 0 : best_left + best_width - 1;
      return {1'b0, 6'(row), 6'((best_left + right) / 2), 7'(best_width), 6'(right), 6'(best_left)};
    endfunction

    // result kept for a DQ: the widest row, the lowest on ties
    static function bit [31:0] eye_result(bit [255:0] rows [ROWS], int count, int dq);
      bit [31:0] best;
      bit [31:0] candidate;
      best = row_result(rows[0][64*dq +: 64], 0);
      for (int v = 1; v < count; v++) begin
        candidate = row_result(rows[v][64*dq +: 64], v);
        if (candidate[18:12] > best[18:12]) best = candidate;
      end
      return best;
    endfunction

  endclass

  // one burst of one nibble
  class burst;
    int id;
    burst_kind_t kind;
    int nibble;
    int frame_start;
    int frame_end;
    int rank;
    int delay;
    int capture_first;
    int out_first;
    int host_first;
    int dram_first;
    bit dropped;
    bit uncertain;
    bit undefined;
    bit after_slip;
    bit in_stream;
    bit train;
    int train_index;
    int train_mode;
    int train_sweep;
    bit pattern_out;
    bit [31:0] pattern;
    bit [7:0] codes [CODES];
    int host_version;
    int dram_version;
    int row_change;
    int slip_change;
    bit last_step;
    bit compared;

    // stimulus, chosen by the bench
    bit [31:0] intended;
    int late;
    bit [3:0] missing;
    bit from_store;
    bit committed;

    // what the PHY model delivered, and what left the core
    bit [31:0] sent;
    bit [3:0] delivered;
    real capture_time [4];
    bit [31:0] seen;

    // MPR read
    bit [11:0] mpr_addr;
    bit [31:0] mpr_value;
    bit [31:0] mpr_known;
    bit mpr_done;

    function new();
      row_change = -1;
      slip_change = -1;
    endfunction

    // A late strobe or a beat without valid leaves the burst's data undefined and sets its slip
    // bit, except that a strobe one cycle late may also be read correctly.
    function bit slipped();
      return late != 0 || missing != 0;
    endfunction

    function bit slip_known();
      return late != 1 && !undefined && !uncertain && !after_slip && !in_stream;
    endfunction

    function bit data_defined();
      return !undefined && !slipped() && !after_slip;
    endfunction
  endclass

  // Value of a register field whose changes land somewhere inside known windows. Changes of an
  // ordered field land in the order of their windows, so an older one never shows over a newer one.
  class timeline;
    int lo [$];
    int hi [$];
    bit [255:0] value [$];
    bit [255:0] known [$];
    bit [255:0] first_value;
    bit [255:0] first_known;
    bit ordered;

    function int add(int from, int to, bit [255:0] v, bit [255:0] k);
      lo.push_back(from);
      hi.push_back(to);
      value.push_back(v);
      known.push_back(k);
      return lo.size() - 1;
    endfunction

    function void set(int index, bit [255:0] v, bit [255:0] k);
      value[index] = v;
      known[index] = k;
    endfunction

    // a reset at this cycle: later changes never happen, open ones happened before it
    function void cut(int cycle);
      for (int i = lo.size() - 1; i >= 0; i--) begin
        if (lo[i] >= cycle) begin
          lo.delete(i);
          hi.delete(i);
          value.delete(i);
          known.delete(i);
        end else if (hi[i] >= cycle) begin
          hi[i] = cycle - 1;
        end
      end
    endfunction

    function void drop_after(int cycle);
      for (int i = 0; i < lo.size(); i++)
        if (hi[i] >= cycle) known[i] = '0;
    endfunction

    // merged value over a sampling window: bits that may differ are unknown
    function void sample(int from, int to, output bit [255:0] v, output bit [255:0] k);
      int base;
      base = -1;
      for (int i = lo.size() - 1; i >= 0; i--) begin
        if (hi[i] < from && (base < 0 || lo[i] > lo[base])) base = i;
        if (base >= 0 && lo[i] < from - 20000) break;
      end
      if (base < 0) begin
        v = first_value;
        k = first_known;
      end else begin
        v = value[base];
        k = known[base];
      end
      for (int i = lo.size() - 1; i >= 0; i--) begin
        if (i == base) continue;
        if (ordered && base >= 0 && lo[i] < lo[base]) continue;
        if (lo[i] <= to && (hi[i] >= from || (base >= 0 && hi[i] >= lo[base]))) begin
          k = k & known[i] & ~(value[i] ^ v);
        end
        if (lo[i] < from - 20000) break;
      end
    endfunction
  endclass

  // what one nibble's ports must show in one cycle
  class nibble_expect;
    bit [7:0] rdata;
    bit [7:0] rdata_care;
    bit dqs_en;
    bit dqs_toggle;
    bit dqs_care;
    bit odt;
    bit odt_care;
    bit [7:0] wdata;
    bit [7:0] wdata_care;
    bit mdqs_en;
    bit mdqs_toggle;
    bit mdqs_care;
    bit rcv_en;
    bit rcv_care;
    bit [7:0] code [CODES];
    bit [7:0] code_care [CODES];
    burst host_beat;
    burst dram_beat;
    int host_index;
    int dram_index;

    function void clear();
      rdata = 0;
      rdata_care = 0;
      dqs_en = 0;
      dqs_toggle = 0;
      dqs_care = 0;
      odt = 0;
      odt_care = 0;
      wdata = 0;
      wdata_care = 0;
      mdqs_en = 0;
      mdqs_toggle = 0;
      mdqs_care = 0;
      rcv_en = 0;
      rcv_care = 0;
      for (int c = 0; c < CODES; c++) begin
        code[c] = 0;
        code_care[c] = 0;
      end
      host_beat = null;
      dram_beat = null;
      host_index = 0;
      dram_index = 0;
    endfunction

    function void all_zero();
      clear();
      rdata_care = 8'hff;
      dqs_care = 1;
      odt_care = 1;
      wdata_care = 8'hff;
      mdqs_care = 1;
      rcv_care = 1;
      for (int c = 0; c < CODES; c++) code_care[c] = 8'hff;
    endfunction
  endclass

  // per-nibble schedule of windows and data cycles
  class nibble_state;
    burst host_win [int];
    burst dram_win [int];
    burst host_out [int];
    burst dram_out [int];
    bit rcv [int];
    int step_host [int];
    int step_dram [int];
    bit [7:0] active [CODES];
    bit active_known [2];
    bit zero_until_load [2];
    bit load_now [2];
    bit [7:0] store [RANKS][CODES];
    int version [2][RANKS];
    bit strobe_reset [2];
    bit misaligned [2];
    int side_end [2];
    burst side_last [2];
    bit [255:0] row_buffer;
    bit [255:0] row_known;
    bit [255:0] sweep_rows [ROWS];
    bit [255:0] sweep_known [ROWS];
    timeline slip [2];
    timeline results [2];
    timeline map [2][ROWS];

    function new();
      for (int s = 0; s < 2; s++) begin
        side_end[s] = -FOREVER;
        slip[s] = new();
        slip[s].ordered = 1;
        results[s] = new();
        for (int r = 0; r < ROWS; r++) begin
          map[s][r] = new();
          map[s][r].first_known = '0;
        end
      end
    endfunction

    function void forget_from(int cycle);
      int key;
      if (host_win.last(key)) while (key >= cycle) begin host_win.delete(key); if (!host_win.last(key)) break; end
      if (dram_win.last(key)) while (key >= cycle) begin dram_win.delete(key); if (!dram_win.last(key)) break; end
      if (host_out.last(key)) while (key >= cycle) begin host_out.delete(key); if (!host_out.last(key)) break; end
      if (dram_out.last(key)) while (key >= cycle) begin dram_out.delete(key); if (!dram_out.last(key)) break; end
      if (rcv.last(key)) while (key >= cycle) begin rcv.delete(key); if (!rcv.last(key)) break; end
      if (step_host.last(key)) while (key >= cycle) begin step_host.delete(key); if (!step_host.last(key)) break; end
      if (step_dram.last(key)) while (key >= cycle) begin step_dram.delete(key); if (!step_dram.last(key)) break; end
    endfunction

    function void forget_steps_after(int cycle);
      int key;
      if (step_host.last(key)) while (key > cycle) begin step_host.delete(key); if (!step_host.last(key)) break; end
      if (step_dram.last(key)) while (key > cycle) begin step_dram.delete(key); if (!step_dram.last(key)) break; end
    endfunction

    function void forget_before(int cycle);
      int key;
      if (host_win.first(key)) while (key < cycle) begin host_win.delete(key); if (!host_win.first(key)) break; end
      if (dram_win.first(key)) while (key < cycle) begin dram_win.delete(key); if (!dram_win.first(key)) break; end
      if (host_out.first(key)) while (key < cycle) begin host_out.delete(key); if (!host_out.first(key)) break; end
      if (dram_out.first(key)) while (key < cycle) begin dram_out.delete(key); if (!dram_out.first(key)) break; end
      if (rcv.first(key)) while (key < cycle) begin rcv.delete(key); if (!rcv.first(key)) break; end
      if (step_host.first(key)) while (key < cycle) begin step_host.delete(key); if (!step_host.first(key)) break; end
      if (step_dram.first(key)) while (key < cycle) begin step_dram.delete(key); if (!step_dram.first(key)) break; end
    endfunction
  endclass

  class core_model;

    // control words
    int wl;
    int rl;
    int delay [RANKS];
    bit [31:0] seed;

    // frame decoder
    int frame_op;
    int frame_left;
    int frame_start;
    bit [3:0] payload [4];
    int payload_count;

    // chip reset
    int reset_first [$];
    int reset_last [$];
    bit in_reset;
    bit odt_in [64];
    int odt_cycle [64];

    // training
    int sweep_mode;
    int sweep_count;
    int sweep_total;
    int sweep_start;
    bit sweep_running;
    int sweep_number;
    bit pattern_writes;
    bit [31:0] train_word;
    bit [31:0] write_word;
    int done_change;
    int last_train_end [NIBBLES];
    int exempt_mode [$];
    int exempt_lo [$];
    int exempt_hi [$];
    timeline status;
    burst compare_queue [$];
    int sweeps_done;
    int analysis_end;
    bit [31:0] last_results [2][NIBBLES][4];
    int result_change [2][NIBBLES];

    // bursts
    nibble_state nib [NIBBLES];
    burst recent [$];
    burst fresh [$];
    int next_id;
    nibble_expect wanted [NIBBLES];
    string errors [$];
    real period_ns;

    function new();
      for (int n = 0; n < NIBBLES; n++) begin
        nib[n] = new();
        wanted[n] = new();
        last_train_end[n] = -FOREVER;
        result_change[0][n] = -1;
        result_change[1][n] = -1;
      end
      status = new();
      status.first_known = '0;
      next_id = 0;
      period_ns = 0.833;
      in_reset = 0;
      defaults();
    endfunction

    function void defaults();
      wl = 12;
      rl = 14;
      for (int r = 0; r < RANKS; r++) delay[r] = 0;
      seed = 32'h0000_0001;
      frame_left = 0;
      frame_op = 0;
      sweep_mode = MODE_NONE;
      sweep_running = 0;
      pattern_writes = 0;
      done_change = -1;
      analysis_end = -FOREVER;
      for (int n = 0; n < NIBBLES; n++) begin
        for (int r = 0; r < RANKS; r++) begin
          for (int c = 0; c < CODES; c++) nib[n].store[r][c] = 0;
          nib[n].version[0][r]++;
          nib[n].version[1][r]++;
        end
        nib[n].strobe_reset[0] = 0;
        nib[n].strobe_reset[1] = 0;
      end
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // reset windows

    function int reset_state(int cycle);
      for (int i = reset_first.size() - 1; i >= 0; i--) begin
        if (cycle >= reset_first[i] && cycle <= reset_first[i] + 2) return 1;
        if (cycle > reset_first[i] + 2 && cycle <= reset_last[i] + 3) return 2;
        if (cycle > reset_last[i] + 3) break;
      end
      return 0;
    endfunction

    function void chip_reset(int cycle);
      if (!in_reset) begin
        reset_first.push_back(cycle);
        reset_last.push_back(cycle);
        in_reset = 1;
        for (int n = 0; n < NIBBLES; n++) begin
          nib[n].forget_from(cycle + 3);
          nib[n].active_known[0] = 1;
          nib[n].active_known[1] = 1;
          nib[n].zero_until_load[0] = 1;
          nib[n].zero_until_load[1] = 1;
          nib[n].misaligned[0] = 1;
          nib[n].misaligned[1] = 1;
          for (int c = 0; c < CODES; c++) nib[n].active[c] = 0;
          for (int s = 0; s < 2; s++) begin
            nib[n].slip[s].cut(cycle);
            nib[n].results[s].cut(cycle);
            nib[n].slip[s].add(cycle, cycle + 3, '0, '1);
            nib[n].results[s].add(cycle, cycle + 3, '0, '1);
            for (int r = 0; r < ROWS; r++) nib[n].map[s][r].drop_after(cycle);
          end
          last_train_end[n] = -FOREVER;
        end
        status.cut(cycle);
        status.add(cycle, cycle + 3, '0, '1);
        if (exempt_hi.size() > 0 && exempt_hi[exempt_hi.size() - 1] > cycle + 3) begin
          exempt_hi[exempt_hi.size() - 1] = cycle + 3;
        end
        recent.delete();
        compare_queue.delete();
        defaults();
      end else begin
        reset_last[reset_last.size() - 1] = cycle;
      end
    endfunction

    // inputs of one cycle
    function void step(int cycle, bit rst_n, bit [3:0] cmd, bit odt, bit cke);
      fresh.delete();
      odt_in[cycle % 64] = odt;
      odt_cycle[cycle % 64] = cycle;
      if (!rst_n) begin
        chip_reset(cycle);
        return;
      end
      in_reset = 0;
      if (!cke) begin
        frame_left = 0;
        return;
      end
      if (frame_left > 0) begin
        payload[payload_count] = cmd;
        payload_count++;
        frame_left--;
        if (frame_left == 0) execute(cycle);
        return;
      end
      if (cmd[3]) begin
        frame_op = cmd[2:0];
        frame_start = cycle;
        payload_count = 0;
        case (cmd[2:0])
          1, 2: frame_left = 1;
          3: frame_left = 3;
          4: frame_left = 4;
          default: frame_left = 0;
        endcase
      end
    endfunction

    function void execute(int last);
      case (frame_op)
        1: for (int n = 0; n < NIBBLES; n++) new_burst(BURST_WR, n, last, int'(payload[0][1:0]), 0);
        2: for (int n = 0; n < NIBBLES; n++) new_burst(BURST_RD, n, last, int'(payload[0][1:0]), 0);
        3: for (int n = 0; n < NIBBLES; n++) new_burst(BURST_MPR, n, last, 0, {payload[0], payload[1], payload[2]});
        4: control_word({payload[0], payload[1]}, {payload[2], payload[3]}, last);
        default: ;
      endcase
      if (frame_op == 1 && pattern_writes) write_word = pattern_next(write_word);
      if (frame_op == mode_trained_op() && sweep_running && sweep_count < sweep_total) begin
        train_word = pattern_next(train_word);
        sweep_count++;
        if (sweep_count == sweep_total) sweep_running = 0;
      end
    endfunction

    function int mode_trained_op();
      if (sweep_mode == MODE_NONE) return -1;
      return (sweep_mode == MODE_HWL) ? 1 : 2;
    endfunction

    function void add_window(burst b, bit host_side, int first);
      for (int k = 0; k < 4; k++) begin
        if (host_side) begin
          if (nib[b.nibble].host_win.exists(first + k)) error($sformatf("bench: host-side windows overlap at cycle %0d", first + k));
          nib[b.nibble].host_win[first + k] = b;
        end else begin
          if (nib[b.nibble].dram_win.exists(first + k)) error($sformatf("bench: DRAM-side windows overlap at cycle %0d", first + k));
          nib[b.nibble].dram_win[first + k] = b;
        end
      end
    endfunction

    function void new_burst(burst_kind_t kind, int n, int last, int rank, bit [11:0] address);
      burst b;
      int side;
      b = new();
      b.id = next_id++;
      b.kind = kind;
      b.nibble = n;
      b.frame_start = frame_start;
      b.frame_end = last;
      b.rank = rank;
      b.delay = (kind == BURST_MPR) ? 0 : delay[rank];
      for (int c = 0; c < CODES; c++) b.codes[c] = nib[n].store[rank][c];
      b.host_version = nib[n].version[SIDE_HOST][rank];
      b.dram_version = nib[n].version[SIDE_DRAM][rank];
      case (kind)
        BURST_WR: begin
          b.capture_first = last + wl;
          b.out_first = b.capture_first + 7 + b.delay;
          b.host_first = b.capture_first;
          b.dram_first = b.out_first;
          b.dropped = nib[n].strobe_reset[SIDE_HOST];
        end
        BURST_RD: begin
          b.capture_first = last + rl;
          b.out_first = b.capture_first + 7 + b.delay;
          b.host_first = b.out_first;
          b.dram_first = b.capture_first;
          b.dropped = nib[n].strobe_reset[SIDE_DRAM];
        end
        default: begin
          b.capture_first = -1;
          b.out_first = last + rl + 7;
          b.host_first = -1;
          b.dram_first = -1;
          b.mpr_addr = address;
        end
      endcase

      // training
      if (sweep_running) begin
        side = mode_trained_side(sweep_mode);
        if ((side == SIDE_HOST && kind == BURST_WR) || (side == SIDE_DRAM && kind == BURST_RD)) begin
          b.train = 1;
          b.train_index = sweep_count;
          b.train_mode = sweep_mode;
          b.train_sweep = sweep_number;
          b.pattern = train_word;
          add_training(b);
        end
      end
      if (kind == BURST_WR && pattern_writes) begin
        b.pattern_out = 1;
        b.pattern = write_word;
      end

      // schedule
      if (kind == BURST_WR) begin
        add_window(b, 1, b.host_first);
        add_window(b, 0, b.dram_first);
        for (int k = 0; k < 4; k++) nib[n].dram_out[b.out_first + k] = b;
      end else if (kind == BURST_RD) begin
        add_window(b, 1, b.host_first);
        add_window(b, 0, b.dram_first);
        for (int k = 0; k < 4; k++) begin
          if (nib[n].host_out.exists(b.out_first + k)) error($sformatf("bench: read burst overlaps another at cycle %0d", b.out_first + k));
          nib[n].host_out[b.out_first + k] = b;
          nib[n].rcv[b.capture_first + k] = 1;
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (nib[n].host_out.exists(b.out_first + k)) error($sformatf("bench: MPR burst overlaps a read at cycle %0d", b.out_first + k));
          nib[n].host_out[b.out_first + k] = b;
        end
      end
      recent.push_back(b);
      if (recent.size() > 600) recent.delete(0);
      fresh.push_back(b);
    endfunction

    // called by the bench once it has chosen a burst's stimulus
    function void commit(burst b);
      int side;
      if (b.committed || b.kind == BURST_MPR) return;
      b.committed = 1;
      side = (b.kind == BURST_WR) ? SIDE_HOST : SIDE_DRAM;
      realign(b, side);
      if (b.dropped) return;
      b.slip_change = nib[b.nibble].slip[side].add(b.capture_first + 3, b.capture_first + 14,
                                                   b.slipped() ? 256'd1 : 256'd0,
                                                   b.slip_known() ? 256'd1 : 256'd0);
    endfunction

    // A FIFO left misaligned by a slip, a dropped burst or a reset reads correctly again once a
    // window opens REALIGN_CYCLES after the previous burst's last data cycle, or after its last
    // valid beat where the strobe came late. Bursts are taken in frame order, which is window
    // order while the latencies stay put. Otherwise the check only gets looser.
    function void realign(burst b, int side);
      nibble_state s;
      burst previous;
      int last_beat;
      s = nib[b.nibble];
      previous = s.side_last[side];

      // a missing beat inside a seamless stream may be reported on a later burst of the stream
      if (previous != null && previous.missing != 0 && previous.late == 0 &&
          b.capture_first == previous.capture_first + 4) begin
        previous.in_stream = 1;
        if (previous.slip_change >= 0) s.slip[side].known[previous.slip_change] = '0;
      end

      if (s.misaligned[side] && b.capture_first < s.side_end[side] + REALIGN_CYCLES) b.after_slip = 1;
      s.misaligned[side] = b.after_slip || b.slipped() || b.dropped || b.undefined || b.uncertain;
      last_beat = b.capture_first + 3 + ((b.missing == 4'hf) ? 0 : b.late);
      if (last_beat > s.side_end[side]) s.side_end[side] = last_beat;
      s.side_last[side] = b;
    endfunction

    function void add_training(burst b);
      int n;
      int first;
      int from;
      int phase;
      int vref;
      n = b.nibble;
      first = (mode_trained_side(b.train_mode) == SIDE_HOST) ? b.host_first : b.dram_first;
      phase = b.train_index % 64;
      vref = b.train_index / 64;
      from = (last_train_end[n] == -FOREVER) ? first : last_train_end[n] + 4;
      if (from > first) from = first;
      for (int c = from; c <= first + 3; c++) begin
        if (mode_trained_side(b.train_mode) == SIDE_HOST) nib[n].step_host[c] = phase | (vref << 8);
        else nib[n].step_dram[c] = phase | (vref << 8);
      end
      last_train_end[n] = first + 3;
      if (phase == 63) begin
        b.row_change = nib[n].map[mode_trained_side(b.train_mode)][vref].add(first + 3, first + 40, '0, '0);
      end
      if (b.train_index == sweep_total - 1) begin
        b.last_step = 1;
        if (n == 0) begin
          done_change = status.add(first + 3, first + 400, 256'b10, '1);
          exempt_hi[exempt_hi.size() - 1] = first + 6;
          analysis_end = first + 400;
        end
        result_change[mode_trained_side(b.train_mode)][n] =
          nib[n].results[mode_trained_side(b.train_mode)].add(first + 3, first + 400, '0, '0);
      end
      compare_queue.push_back(b);
    endfunction

    // control-word write, effective for frames that start after this one
    function void control_word(bit [7:0] address, bit [7:0] data, int last);
      if (address < 8'h20) begin
        case (address)
          8'h00: wl = data[4:0];
          8'h01: rl = data[4:0];
          8'h02: train_write(int'(data[2:0]), last);
          8'h04: seed[7:0] = data;
          8'h05: seed[15:8] = data;
          8'h06: seed[23:16] = data;
          8'h07: seed[31:24] = data;
          8'h08, 8'h09, 8'h0a, 8'h0b: delay[address[1:0]] = data[2:0];
          default: ;
        endcase
      end else if (address >= 8'he0) begin
        for (int n = 0; n < NIBBLES; n++) partition_write(n, address[4:0], data, last);
      end else begin
        partition_write((address - 8'h20) >> 5, address[4:0], data, last);
      end
    endfunction

    function void partition_write(int n, bit [4:0] register, bit [7:0] data, int last);
      int rank;
      int code;
      rank = register[4:3];
      code = register[2:0];
      if (code < CODES) begin
        nib[n].store[rank][code] = data;
        nib[n].version[(code >= PORT_HOST_DQ) ? SIDE_HOST : SIDE_DRAM][rank]++;
      end else if (rank == 0) begin
        strobe_reset_write(n, SIDE_HOST, data[0], last);
        strobe_reset_write(n, SIDE_DRAM, data[1], last);
      end
    endfunction

    // bursts already decoded when a strobe-domain reset changes
    function void strobe_reset_write(int n, int side, bit value, int last);
      burst b;
      bit owner;
      if (nib[n].strobe_reset[side] == value) return;
      nib[n].strobe_reset[side] = value;
      nib[n].misaligned[side] = 1;
      if (value) nib[n].slip[side].add(last, last + 10, '0, '1);
      for (int i = 0; i < recent.size(); i++) begin
        b = recent[i];
        owner = (side == SIDE_HOST) ? (b.kind == BURST_WR) : (b.kind == BURST_RD);
        if (b.nibble != n || !owner) continue;
        if (b.out_first + 3 < last) continue;
        if (value) begin
          if (b.capture_first <= last) b.undefined = 1;
          else if (!b.dropped) b.uncertain = 1;
        end else begin
          if (b.dropped && b.capture_first > last) b.uncertain = 1;
        end
        if (b.slip_change >= 0 && (b.undefined || b.uncertain)) begin
          nib[n].slip[side].known[b.slip_change] = '0;
        end
      end
    endfunction

    function void train_write(int mode, int last);
      int old_end;

      // Training bursts framed before this write belong to the old sweep. Those still to come
      // are not compared, and the swept codes in their windows are left unchecked.
      sweep_number++;
      old_end = -FOREVER;
      for (int n = 0; n < NIBBLES; n++) begin
        if (last_train_end[n] > old_end) old_end = last_train_end[n];
        nib[n].forget_steps_after(last - 1);
      end
      if (done_change >= 0 && status.lo[done_change] > last) begin
        status.lo[done_change] = last - 1;
        status.hi[done_change] = last - 1;
        status.known[done_change] = '0;
      end
      done_change = -1;

      if (sweep_running) begin
        // Mode 0 ends the sweep, which leaves neither busy nor done. Another mode restarts it.
        status.add(last, last + 12, '0, (mode == MODE_NONE) ? '1 : '0);
        for (int n = 0; n < NIBBLES; n++) begin
          nib[n].results[mode_trained_side(sweep_mode)].add(last, last + 12, '0, '0);
          last_train_end[n] = -FOREVER;
        end
        exempt_hi[exempt_hi.size() - 1] = (old_end + 4 > last + 12) ? old_end + 4 : last + 12;
        sweep_running = 0;
      end else if (last <= analysis_end) begin
        // A write while the analysis may still run leaves open whether done rises and the results land.
        status.add(last, last + 12, '0, '0);
        for (int n = 0; n < NIBBLES; n++) nib[n].results[mode_trained_side(sweep_mode)].add(last, last + 12, '0, '0);
        analysis_end = -FOREVER;
      end
      sweep_mode = mode;
      pattern_writes = (mode == MODE_MWD || mode == MODE_DWL);
      write_word = seed;
      if (mode == MODE_NONE || mode > MODE_HWL) begin
        sweep_mode = MODE_NONE;
        return;
      end
      sweep_running = 1;
      sweep_count = 0;
      sweep_total = mode_steps(mode);
      sweep_start = last;
      train_word = seed;
      status.add(last, last + 12, 256'b01, '1);
      for (int n = 0; n < NIBBLES; n++) begin
        nib[n].results[mode_trained_side(mode)].add(last, last + 12, '0, '0);
        nib[n].row_buffer = '0;
        nib[n].row_known = '1;
        last_train_end[n] = -FOREVER;
      end
      exempt_mode.push_back(mode);
      exempt_lo.push_back(last);
      exempt_hi.push_back(FOREVER);
    endfunction

    // training compares, once a burst has been captured
    function void advance(int cycle);
      burst b;
      int side;
      int n;
      int phase;
      int vref;
      int rows;
      bit [255:0] packed_results;
      bit [255:0] results_known;
      bit [31:0] word;
      bit defined;
      while (compare_queue.size() > 0) begin
        b = compare_queue[0];
        side = mode_trained_side(b.train_mode);
        if (((side == SIDE_HOST) ? b.host_first : b.dram_first) + 4 > cycle) break;
        void'(compare_queue.pop_front());
        if (b.train_sweep != sweep_number) continue;
        n = b.nibble;
        phase = b.train_index % 64;
        vref = b.train_index / 64;

        // A dropped burst fails at its step on every DQ. One whose data is undefined leaves its flags open.
        defined = !b.dropped && !b.uncertain && b.data_defined();
        if (defined && b.delivered != 4'hf) error($sformatf("bench: training burst %0d of nibble %0d was not delivered", b.train_index, n));
        for (int d = 0; d < 4; d++) begin
          bit pass;
          pass = !b.dropped;
          for (int k = 0; k < 4; k++) begin
            if (b.sent[8*k + d] != b.pattern[8*k + d]) pass = 0;
            if (b.sent[8*k + d + 4] != b.pattern[8*k + d + 4]) pass = 0;
          end
          nib[n].row_buffer[64*d + phase] = pass;
          nib[n].row_known[64*d + phase] = b.dropped || defined;
        end
        if (phase == 63) begin
          nib[n].sweep_rows[vref] = nib[n].row_buffer;
          nib[n].sweep_known[vref] = nib[n].row_known;
          nib[n].map[side][vref].set(b.row_change, nib[n].row_buffer, nib[n].row_known);
        end
        if (b.last_step) begin
          rows = (b.train_mode == MODE_MRD || b.train_mode == MODE_HWL) ? ROWS : 1;
          packed_results = '0;
          results_known = '0;
          for (int d = 0; d < 4; d++) begin
            word = eye_math::eye_result(nib[n].sweep_rows, rows, d);
            last_results[side][n][d] = word;
            packed_results[32*d +: 32] = word;
            results_known[32*d +: 32] = '1;
            for (int v = 0; v < rows; v++)
              if (nib[n].sweep_known[v][64*d +: 64] != '1) results_known[32*d +: 32] = '0;
          end
          nib[n].results[side].set(result_change[side][n], packed_results, results_known);
          if (n == NIBBLES - 1) sweeps_done++;
        end
      end
    endfunction

    // MPR word of one partition, sampled somewhere in its read window
    function void mpr_word(burst b);
      int n;
      int from;
      int to;
      bit [255:0] v;
      bit [255:0] k;
      bit [255:0] v2;
      bit [255:0] k2;
      int row;
      int slice;
      n = b.nibble;
      from = b.out_first - 13;
      to = b.out_first + 1;
      b.mpr_value = 0;
      b.mpr_known = '1;
      case (b.mpr_addr[11:10])
        2'd0: begin
          case (b.mpr_addr[3:0])
            4'd0: begin
              nib[n].slip[SIDE_HOST].sample(from, to, v, k);
              b.mpr_value[0] = v[0];
              b.mpr_known[0] = k[0];
              nib[n].slip[SIDE_DRAM].sample(from, to, v, k);
              b.mpr_value[1] = v[0];
              b.mpr_known[1] = k[0];
              status.sample(from, to, v, k);
              b.mpr_value[4:3] = v[1:0];
              b.mpr_known[4:3] = k[1:0];
            end
            4'd1, 4'd2, 4'd3, 4'd4: begin
              nib[n].results[SIDE_HOST].sample(from, to, v, k);
              b.mpr_value = v[32*(b.mpr_addr[3:0] - 1) +: 32];
              b.mpr_known = k[32*(b.mpr_addr[3:0] - 1) +: 32];
            end
            4'd5, 4'd6, 4'd7, 4'd8: begin
              nib[n].results[SIDE_DRAM].sample(from, to, v, k);
              b.mpr_value = v[32*(b.mpr_addr[3:0] - 5) +: 32];
              b.mpr_known = k[32*(b.mpr_addr[3:0] - 5) +: 32];
            end
            default: ;
          endcase
        end
        2'd1, 2'd2: begin
          row = b.mpr_addr[8:3];
          slice = b.mpr_addr[2:0];
          nib[n].map[(b.mpr_addr[11:10] == 2'd1) ? SIDE_HOST : SIDE_DRAM][row].sample(from, to, v, k);
          b.mpr_value = v[32*slice +: 32];
          b.mpr_known = k[32*slice +: 32];
        end
        default: ;
      endcase
      b.mpr_done = 1;
    endfunction

    // 0 no data, 1 data, 2 either
    function int data_state(burst b);
      if (b == null) return 0;
      if (b.uncertain) return 2;
      if (b.dropped) return 0;
      return 1;
    endfunction

    localparam int HOST_WIN = 0;
    localparam int DRAM_WIN = 1;
    localparam int HOST_OUT = 2;
    localparam int DRAM_OUT = 3;

    function burst lookup(int n, int which, int cycle);
      case (which)
        HOST_WIN: if (nib[n].host_win.exists(cycle)) return nib[n].host_win[cycle];
        DRAM_WIN: if (nib[n].dram_win.exists(cycle)) return nib[n].dram_win[cycle];
        HOST_OUT: if (nib[n].host_out.exists(cycle)) return nib[n].host_out[cycle];
        DRAM_OUT: if (nib[n].dram_out.exists(cycle)) return nib[n].dram_out[cycle];
        default: ;
      endcase
      return null;
    endfunction

    function bit reset_input(int cycle);
      for (int i = reset_first.size() - 1; i >= 0; i--) begin
        if (cycle >= reset_first[i] && cycle <= reset_last[i]) return 1;
        if (cycle > reset_last[i]) break;
      end
      return 0;
    endfunction

    function void framing(int prior, int now, int later, output bit en, output bit toggle, output bit care);
      care = !(prior == 2 || now == 2 || later == 2);
      en = 0;
      toggle = 0;
      if (now == 1) begin
        en = 1;
        toggle = 1;
      end else if (prior == 1 && later == 1) begin
        en = 1;
        toggle = 1;
      end else if (prior == 1 || later == 1) begin
        en = 1;
      end
    endfunction

    function bit [6:0] swept_ports(int cycle);
      bit [6:0] mask;
      mask = 0;
      for (int i = exempt_lo.size() - 1; i >= 0; i--) begin
        if (cycle >= exempt_lo[i] && cycle <= exempt_hi[i]) begin
          mask[mode_phase_port(exempt_mode[i])] = 1;
          if (mode_vref_port(exempt_mode[i]) >= 0) mask[mode_vref_port(exempt_mode[i])] = 1;
        end
        if (i < exempt_lo.size() - 4) break;
      end
      return mask;
    endfunction

    // active-set loads and code expectations of one side
    function void codes_side(int n, int side, int cycle, bit [6:0] swept);
      burst now;
      burst next;
      int first;
      int lo;
      int hi;
      bit check;
      nibble_state s;
      s = nib[n];
      lo = (side == SIDE_HOST) ? PORT_HOST_DQ : PORT_MDQS;
      hi = (side == SIDE_HOST) ? PORT_HOST_VREF : PORT_DRAM_VREF;
      now = lookup(n, (side == SIDE_HOST) ? HOST_WIN : DRAM_WIN, cycle);
      next = lookup(n, (side == SIDE_HOST) ? HOST_WIN : DRAM_WIN, cycle + 1);
      check = 0;
      if (next != null) begin
        first = (side == SIDE_HOST) ? next.host_first : next.dram_first;
        if (first == cycle + 1) begin
          if (now == null) begin
            for (int c = lo; c <= hi; c++) s.active[c] = s.store[next.rank][c];
            s.active_known[side] = !next.uncertain && s.version[side][next.rank] ==
                                   ((side == SIDE_HOST) ? next.host_version : next.dram_version);
            for (int c = lo; c <= hi; c++) if (s.active[c] != next.codes[c]) s.active_known[side] = 0;
            s.zero_until_load[side] = 0;
            check = !next.dropped && !next.uncertain;
          end else if (now.rank != next.rank) begin
            error($sformatf("bench: adjacent windows of ranks %0d and %0d at cycle %0d", now.rank, next.rank, cycle));
          end
        end
      end
      if (now != null && !now.dropped && !now.uncertain) check = 1;
      if (s.zero_until_load[side]) begin
        for (int c = lo; c <= hi; c++) begin
          wanted[n].code[c] = 0;
          wanted[n].code_care[c] = 8'hff;
        end
      end else if (check && s.active_known[side]) begin
        for (int c = lo; c <= hi; c++) begin
          wanted[n].code[c] = s.active[c];
          wanted[n].code_care[c] = swept[c] ? 8'h00 : 8'hff;
        end
      end
    endfunction

    function void expect_cycle(int cycle);
      int state;
      bit [6:0] swept;
      burst b;
      int k;
      int side_step;
      state = reset_state(cycle);
      advance(cycle);
      swept = swept_ports(cycle);
      for (int n = 0; n < NIBBLES; n++) begin
        nibble_expect e;
        nibble_state s;
        e = wanted[n];
        s = nib[n];
        e.clear();
        if (cycle % 256 == 0) s.forget_before(cycle - 64);
        if (state == 1 || reset_first.size() == 0) continue;
        if (state == 2) begin
          e.all_zero();
          continue;
        end

        // termination
        if (cycle >= 4 && odt_cycle[(cycle - 4) % 64] == cycle - 4 && !reset_input(cycle - 4)) begin
          e.odt = odt_in[(cycle - 4) % 64];
          e.odt_care = 1;
        end

        // host read data and DQS
        framing(data_state(lookup(n, HOST_OUT, cycle - 1)), data_state(lookup(n, HOST_OUT, cycle)),
                data_state(lookup(n, HOST_OUT, cycle + 1)), e.dqs_en, e.dqs_toggle, e.dqs_care);
        b = lookup(n, HOST_OUT, cycle);
        e.rdata_care = 8'hff;
        if (b != null && data_state(b) != 0) begin
          k = cycle - b.out_first;
          if (b.uncertain) begin
            e.rdata_care = 0;
          end else if (b.kind == BURST_MPR) begin
            if (!b.mpr_done) mpr_word(b);
            e.rdata = b.mpr_value[8*k +: 8];
            e.rdata_care = b.mpr_known[8*k +: 8];
          end else begin
            e.rdata = b.sent[8*k +: 8];
            if (!b.data_defined() || !b.delivered[k]) e.rdata_care = 0;
            if (!b.delivered[k] && b.data_defined()) error($sformatf("bench: read beat %0d of burst %0d not delivered", k, b.id));
            e.host_beat = b;
            e.host_index = k;
          end
        end

        // DRAM write data and MDQS
        framing(data_state(lookup(n, DRAM_OUT, cycle - 1)), data_state(lookup(n, DRAM_OUT, cycle)),
                data_state(lookup(n, DRAM_OUT, cycle + 1)), e.mdqs_en, e.mdqs_toggle, e.mdqs_care);
        b = lookup(n, DRAM_OUT, cycle);
        e.wdata_care = 8'hff;
        if (b != null && data_state(b) != 0) begin
          k = cycle - b.out_first;
          if (b.uncertain) begin
            e.wdata_care = 0;
          end else if (b.pattern_out) begin
            e.wdata = b.pattern[8*k +: 8];
          end else begin
            e.wdata = b.sent[8*k +: 8];
            if (!b.data_defined() || !b.delivered[k]) e.wdata_care = 0;
            if (!b.delivered[k] && b.data_defined()) error($sformatf("bench: write beat %0d of burst %0d not delivered", k, b.id));
            e.dram_beat = b;
            e.dram_index = k;
          end
        end

        // receive enable
        e.rcv_en = s.rcv.exists(cycle);
        e.rcv_care = 1;

        // codes
        codes_side(n, SIDE_HOST, cycle, swept);
        codes_side(n, SIDE_DRAM, cycle, swept);
        if (s.step_host.exists(cycle)) begin
          side_step = s.step_host[cycle];
          e.code[PORT_HOST_DQ] = side_step & 8'hff;
          e.code_care[PORT_HOST_DQ] = 8'hff;
          e.code[PORT_HOST_VREF] = (side_step >> 8) & 8'hff;
          e.code_care[PORT_HOST_VREF] = 8'hff;
        end
        if (s.step_dram.exists(cycle)) begin
          side_step = s.step_dram[cycle];
          for (int i = exempt_lo.size() - 1; i >= 0; i--) begin
            if (cycle >= exempt_lo[i] && cycle <= exempt_hi[i]) begin
              e.code[mode_phase_port(exempt_mode[i])] = side_step & 8'hff;
              e.code_care[mode_phase_port(exempt_mode[i])] = 8'hff;
              if (mode_vref_port(exempt_mode[i]) >= 0) begin
                e.code[mode_vref_port(exempt_mode[i])] = (side_step >> 8) & 8'hff;
                e.code_care[mode_vref_port(exempt_mode[i])] = 8'hff;
              end
              break;
            end
          end
        end
      end
    endfunction

  endclass

endpackage
