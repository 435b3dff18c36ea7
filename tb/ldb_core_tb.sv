// Self-checking testbench of ldb_core
module ldb_core_tb;
  import ldb_model::*;
  import ldb_bench_pkg::*;

  logic        clk;
  logic        rst_n;
  logic [3:0]  bcom_cmd;
  logic        bcom_odt;
  logic        bcom_cke;
  wire  [5:0]  host_strobe;
  wire  [5:0]  dram_strobe;
  wire  [47:0] hstb_wdata;
  wire  [5:0]  hstb_valid;
  wire  [47:0] dstb_rdata;
  wire  [5:0]  dstb_valid;
  wire  [47:0] hphy_rdata;
  wire  [5:0]  hphy_dqs_en;
  wire  [5:0]  hphy_dqs_toggle;
  wire  [5:0]  hphy_odt;
  wire  [47:0] hphy_dq_code;
  wire  [47:0] hphy_deskew;
  wire  [47:0] hphy_vref;
  wire  [47:0] dphy_wdata;
  wire  [5:0]  dphy_mdqs_en;
  wire  [5:0]  dphy_mdqs_toggle;
  wire  [5:0]  dphy_rcv_en;
  wire  [47:0] dphy_mdqs_code;
  wire  [47:0] dphy_mdq_code;
  wire  [47:0] dphy_deskew;
  wire  [47:0] dphy_vref;
  logic        scan_en;
  logic [2:0]  scan_in;
  wire  [2:0]  scan_out;

  ldb_core dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .dqs_clk_0        (host_strobe[0]),
    .dqs_clk_1        (host_strobe[1]),
    .dqs_clk_2        (host_strobe[2]),
    .dqs_clk_3        (host_strobe[3]),
    .dqs_clk_4        (host_strobe[4]),
    .dqs_clk_5        (host_strobe[5]),
    .mdqs_clk_0       (dram_strobe[0]),
    .mdqs_clk_1       (dram_strobe[1]),
    .mdqs_clk_2       (dram_strobe[2]),
    .mdqs_clk_3       (dram_strobe[3]),
    .mdqs_clk_4       (dram_strobe[4]),
    .mdqs_clk_5       (dram_strobe[5]),
    .bcom_cmd         (bcom_cmd),
    .bcom_odt         (bcom_odt),
    .bcom_cke         (bcom_cke),
    .hstb_wdata       (hstb_wdata),
    .hstb_valid       (hstb_valid),
    .hphy_rdata       (hphy_rdata),
    .hphy_dqs_en      (hphy_dqs_en),
    .hphy_dqs_toggle  (hphy_dqs_toggle),
    .hphy_odt         (hphy_odt),
    .hphy_dq_code     (hphy_dq_code),
    .hphy_deskew      (hphy_deskew),
    .hphy_vref        (hphy_vref),
    .dstb_rdata       (dstb_rdata),
    .dstb_valid       (dstb_valid),
    .dphy_wdata       (dphy_wdata),
    .dphy_mdqs_en     (dphy_mdqs_en),
    .dphy_mdqs_toggle (dphy_mdqs_toggle),
    .dphy_rcv_en      (dphy_rcv_en),
    .dphy_mdqs_code   (dphy_mdqs_code),
    .dphy_mdq_code    (dphy_mdq_code),
    .dphy_deskew      (dphy_deskew),
    .dphy_vref        (dphy_vref),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // PHY models
  for (genvar n = 0; n < NIBBLES; n++) begin : g_phy
    ldb_strobe_phy #(.SIDE(SIDE_HOST), .NIBBLE(n)) u_host (
      .clk    (clk),
      .strobe (host_strobe[n]),
      .data   (hstb_wdata[8 * n +: 8]),
      .valid  (hstb_valid[n])
    );
    ldb_strobe_phy #(.SIDE(SIDE_DRAM), .NIBBLE(n)) u_dram (
      .clk    (clk),
      .strobe (dram_strobe[n]),
      .data   (dstb_rdata[8 * n +: 8]),
      .valid  (dstb_valid[n])
    );
  end

  string test_name;
  int trace_from = 0;
  int trace_to = -1;
  real low_ns;
  real high_ns;
  int write_beats = 0;
  int write_first = 0;
  int write_last = 0;
  int read_beats = 0;
  int read_first = 0;
  int read_last = 0;
  bit [31:0] store_word [NIBBLES];

  // bursts kept for checks after the run, by frame start
  bit watched_frame [int];
  burst watched [int][NIBBLES];

  // partition register address of rank r, code c
  function automatic bit [7:0] partition_address(int n, int rank, int code);
    return 8'(32 + 32 * n + 8 * rank + code);
  endfunction

  function automatic bit [7:0] code_value(int n, int rank, int code);
    return 8'((rank * 7 + code) * 37 + n * 11 + 5);
  endfunction

  // cycle counter and clock
  always @(posedge clk) begin
    if (cycle_of($realtime) != cycle_now + 1) fail($sformatf("bench: clock edge %0d lost", cycle_now + 1));
    cycle_now = cycle_of($realtime);
  end

  // stimulus of the next cycle, fed to the DUT and the model alike
  function automatic void drive(int cycle);
    burst b;
    frame_attr a;
    rst_n = !plan.reset_low.exists(cycle);
    bcom_cmd = plan.command.exists(cycle) ? plan.command[cycle] : 4'd0;
    bcom_cke = !plan.cke_low.exists(cycle);
    bcom_odt = plan.odt.exists(cycle) ? plan.odt[cycle] : 1'b0;
    model.step(cycle, rst_n, bcom_cmd, bcom_odt, bcom_cke);
    foreach (model.fresh[i]) begin
      b = model.fresh[i];
      a = plan.attr.exists(b.frame_start) ? plan.attr[b.frame_start] : null;
      if (a != null) begin
        b.late = a.late[b.nibble];
        b.missing = a.missing[b.nibble];
      end
      if (b.kind == BURST_WR) begin
        b.intended = b.train ? b.pattern : random_word();
      end else if (b.kind == BURST_RD) begin
        b.intended = random_word();
        if (b.train && (b.train_mode == MODE_MREP || b.train_mode == MODE_MRD)) b.intended = b.pattern;
        if (b.train && (b.train_mode == MODE_MWD || b.train_mode == MODE_DWL)) b.from_store = 1;
      end
      if (b.kind != BURST_MPR) begin
        for (int k = 0; k < 4; k++) begin
          int side;
          if (b.missing[k]) continue;
          side = (b.kind == BURST_WR) ? SIDE_HOST : SIDE_DRAM;
          if (plans[side][b.nibble].slot.exists(b.capture_first + b.late + k))
            fail($sformatf("bench: two beats for strobe %0d/%0d in cycle %0d", side, b.nibble, b.capture_first + b.late + k));
          plans[side][b.nibble].slot[b.capture_first + b.late + k] = b;
          plans[side][b.nibble].beat[b.capture_first + b.late + k] = k;
        end
      end
      model.commit(b);
      if (watched_frame.exists(b.frame_start)) watched[b.frame_start][b.nibble] = b;
    end
  endfunction

  function automatic void compare(string port, int n, int cycle, bit [7:0] seen, bit [7:0] expected, bit [7:0] care);
    if (((seen ^ expected) & care) != 0)
      fail($sformatf("%s[%0d] in cycle %0d: expected %02h (mask %02h), seen %02h", port, n, cycle, expected, care, seen));
  endfunction

  // outputs of one cycle against the model
  function automatic void check(int cycle);
    nibble_expect e;
    bit [7:0] seen_codes [CODES];
    burst b;
    word_queue store;
    model.expect_cycle(cycle);
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: rst %b cmd %h | wd %h en %b tg %b rcv %b | rd %h en %b tg %b odt %b | wd0 exp %h/%h rd0 exp %h/%h",
               cycle, rst_n, bcom_cmd, dphy_wdata[7:0], dphy_mdqs_en[0], dphy_mdqs_toggle[0], dphy_rcv_en[0],
               hphy_rdata[7:0], hphy_dqs_en[0], hphy_dqs_toggle[0], hphy_odt[0],
               model.wanted[0].wdata, model.wanted[0].wdata_care, model.wanted[0].rdata, model.wanted[0].rdata_care);
    foreach (model.errors[i]) fail(model.errors[i]);
    model.errors.delete();
    for (int n = 0; n < NIBBLES; n++) begin
      e = model.wanted[n];
      seen_codes[PORT_MDQS] = dphy_mdqs_code[8 * n +: 8];
      seen_codes[PORT_MDQ] = dphy_mdq_code[8 * n +: 8];
      seen_codes[PORT_DRAM_DESKEW] = dphy_deskew[8 * n +: 8];
      seen_codes[PORT_DRAM_VREF] = dphy_vref[8 * n +: 8];
      seen_codes[PORT_HOST_DQ] = hphy_dq_code[8 * n +: 8];
      seen_codes[PORT_HOST_DESKEW] = hphy_deskew[8 * n +: 8];
      seen_codes[PORT_HOST_VREF] = hphy_vref[8 * n +: 8];

      compare("hphy_rdata", n, cycle, hphy_rdata[8 * n +: 8], e.rdata, e.rdata_care);
      compare("hphy_dqs_en", n, cycle, 8'(hphy_dqs_en[n]), 8'(e.dqs_en), 8'(e.dqs_care));
      compare("hphy_dqs_toggle", n, cycle, 8'(hphy_dqs_toggle[n]), 8'(e.dqs_toggle), 8'(e.dqs_care));
      compare("hphy_odt", n, cycle, 8'(hphy_odt[n]), 8'(e.odt), 8'(e.odt_care));
      compare("dphy_wdata", n, cycle, dphy_wdata[8 * n +: 8], e.wdata, e.wdata_care);
      compare("dphy_mdqs_en", n, cycle, 8'(dphy_mdqs_en[n]), 8'(e.mdqs_en), 8'(e.mdqs_care));
      compare("dphy_mdqs_toggle", n, cycle, 8'(dphy_mdqs_toggle[n]), 8'(e.mdqs_toggle), 8'(e.mdqs_care));
      compare("dphy_rcv_en", n, cycle, 8'(dphy_rcv_en[n]), 8'(e.rcv_en), 8'(e.rcv_care));
      compare("dphy_mdqs_code", n, cycle, seen_codes[PORT_MDQS], e.code[PORT_MDQS], e.code_care[PORT_MDQS]);
      compare("dphy_mdq_code", n, cycle, seen_codes[PORT_MDQ], e.code[PORT_MDQ], e.code_care[PORT_MDQ]);
      compare("dphy_deskew", n, cycle, seen_codes[PORT_DRAM_DESKEW], e.code[PORT_DRAM_DESKEW], e.code_care[PORT_DRAM_DESKEW]);
      compare("dphy_vref", n, cycle, seen_codes[PORT_DRAM_VREF], e.code[PORT_DRAM_VREF], e.code_care[PORT_DRAM_VREF]);
      compare("hphy_dq_code", n, cycle, seen_codes[PORT_HOST_DQ], e.code[PORT_HOST_DQ], e.code_care[PORT_HOST_DQ]);
      compare("hphy_deskew", n, cycle, seen_codes[PORT_HOST_DESKEW], e.code[PORT_HOST_DESKEW], e.code_care[PORT_HOST_DESKEW]);
      compare("hphy_vref", n, cycle, seen_codes[PORT_HOST_VREF], e.code[PORT_HOST_VREF], e.code_care[PORT_HOST_VREF]);

      // strobe capture to output latency
      if (e.host_beat != null && e.rdata_care == 8'hff && hphy_rdata[8 * n +: 8] == e.rdata) begin
        if (edge_time(cycle) - e.host_beat.capture_time[e.host_index] > real'(8 + e.host_beat.delay) * period_ns + 0.002)
          fail($sformatf("read beat of nibble %0d in cycle %0d left %0.3f ns after its strobe edge", n, cycle,
                         edge_time(cycle) - e.host_beat.capture_time[e.host_index]));
        read_beats++;
        if (read_first == 0) read_first = cycle;
        read_last = cycle;
      end
      if (e.dram_beat != null && e.wdata_care == 8'hff && dphy_wdata[8 * n +: 8] == e.wdata) begin
        if (edge_time(cycle) - e.dram_beat.capture_time[e.dram_index] > real'(8 + e.dram_beat.delay) * period_ns + 0.002)
          fail($sformatf("write beat of nibble %0d in cycle %0d left %0.3f ns after its strobe edge", n, cycle,
                         edge_time(cycle) - e.dram_beat.capture_time[e.dram_index]));
      end
      if (e.wdata_care == 8'hff && dphy_wdata[8 * n +: 8] == e.wdata && model.lookup(n, model.DRAM_OUT, cycle) != null) begin
        b = model.lookup(n, model.DRAM_OUT, cycle);
        if (!b.dropped && !b.uncertain) begin
          write_beats++;
          if (write_first == 0) write_first = cycle;
          write_last = cycle;
        end
      end

      // what left the core, kept with its burst
      b = model.lookup(n, model.HOST_OUT, cycle);
      if (b != null) b.seen[8 * (cycle - b.out_first) +: 8] = hphy_rdata[8 * n +: 8];
      b = model.lookup(n, model.DRAM_OUT, cycle);
      if (b != null) b.seen[8 * (cycle - b.out_first) +: 8] = dphy_wdata[8 * n +: 8];

      // what the PHY models see
      codes_seen[n].record(cycle, {seen_codes[6], seen_codes[5], seen_codes[4], seen_codes[3],
                                   seen_codes[2], seen_codes[1], seen_codes[0]});
      b = model.lookup(n, model.DRAM_OUT, cycle);
      if (b != null && b.pattern_out && !b.dropped) begin
        store_word[n][8 * (cycle - b.out_first) +: 8] = dphy_wdata[8 * n +: 8];
        // The push goes through a handle of its own, because Verilator 5.046 keeps only the newest
        // word when push_back reaches the queue through the array of handles.
        if (cycle - b.out_first == 3) begin
          store = dram_store[n];
          store.words.push_back(store_word[n]);
        end
      end
    end
  endfunction

  // A clock that powers up high falls at time zero, before its first rising edge, which is no cycle.
  always @(negedge clk) begin
    if (running && cycle_now > 0) begin
      check(cycle_now);
      drive(cycle_now + 1);
    end
  end

  // test helpers

  task automatic wait_until(int cycle);
    while (cycle_now < cycle) @(negedge clk);
  endtask

  function automatic int soon();
    return cycle_now + 4;
  endfunction

  task automatic drain(int extra = 40);
    wait_until(plan.last_activity + extra);
  endtask

  function automatic int next_free();
    return (plan.free > soon()) ? plan.free : soon();
  endfunction

  function automatic int control(bit [7:0] address, bit [7:0] data);
    return plan.control(address, data, next_free());
  endfunction

  function automatic void program_codes();
    for (int r = 0; r < RANKS; r++)
      for (int c = 0; c < CODES; c++)
        void'(control(8'(8'hE0 + 8 * r + c), code_value(0, r, c)));
    for (int n = 1; n < NIBBLES; n++)
      for (int r = 0; r < RANKS; r++) begin
        void'(control(partition_address(n, r, PORT_MDQS), code_value(n, r, PORT_MDQS)));
        void'(control(partition_address(n, r, PORT_HOST_DQ), code_value(n, r, PORT_HOST_DQ)));
      end
  endfunction

  // every code of every rank in every partition, each byte distinct, or its inverse
  function automatic void program_all_codes(bit invert);
    bit [7:0] value;
    for (int n = 0; n < NIBBLES; n++)
      for (int r = 0; r < RANKS; r++)
        for (int c = 0; c < CODES; c++) begin
          value = code_value(n, r, c) ^ 8'(n * 29 + r * 71);
          void'(control(partition_address(n, r, c), invert ? ~value : value));
        end
  endfunction

  // beats of one partition that the PHY leaves without valid, all four for no strobe at all
  function automatic void missing_beats(int start, int n, bit [3:0] beats);
    frame_attr a;
    a = plan.attributes(start);
    a.missing[n] = beats;
  endfunction

  function automatic void no_strobe(int start, int n);
    missing_beats(start, n, 4'hf);
  endfunction

  function automatic void late_strobe(int start, int n, int cycles);
    frame_attr a;
    a = plan.attributes(start);
    a.late[n] = cycles;
  endfunction

  function automatic void rank_delays(int d0, int d1, int d2, int d3);
    void'(control(ldb_pkg::CW_RANK_DELAY0, 8'(d0)));
    void'(control(ldb_pkg::CW_RANK_DELAY0 + 1, 8'(d1)));
    void'(control(ldb_pkg::CW_RANK_DELAY0 + 2, 8'(d2)));
    void'(control(ldb_pkg::CW_RANK_DELAY0 + 3, 8'(d3)));
  endfunction

  function automatic void random_odt(int from, int to);
    int c;
    bit level;
    c = from;
    level = 0;
    while (c < to) begin
      for (int i = random_range(1, 12); i > 0 && c < to; i--) begin
        plan.odt[c] = level;
        c++;
      end
      level = !level;
    end
  endfunction

  function automatic void read_registers();
    for (int r = 0; r < 16; r++) void'(plan.mpr(12'(r), next_free()));
  endfunction

  function automatic void read_map(int space, int rows);
    for (int row = 0; row < rows; row++)
      for (int s = 0; s < 8; s++)
        void'(plan.mpr(12'((space << 10) | (row << 3) | s), next_free()));
  endfunction

  // sweep of one mode, with burst starts spaced 10 to 12 cycles
  task automatic sweep(int mode, int rank, int bursts, bit probe = 0);
    int start;
    int write_start;
    int read_start;
    int space;
    space = (mode == MODE_HWL) ? 1 : 2;
    start = control(ldb_pkg::CW_TRAIN, 8'(mode)) + 1;
    read_start = start;
    for (int i = 0; i < bursts; i++) begin
      case (mode)
        MODE_HWL: begin
          start = plan.write(rank, start);
          if (probe && i % 16 == 15) start = plan.mpr(12'((space << 10) | ((i / 64) << 3) | (i / 16) % 8), start + 2) + 1;
          start = start + random_range(10, 12);
        end
        MODE_MWD, MODE_DWL: begin
          write_start = plan.write(rank, read_start + 2);
          read_start = plan.read(rank, write_start + plan.wl - plan.rl + plan.delay[rank] + 12);
          if (read_start < start) read_start = plan.read(rank, start);
          start = read_start + random_range(10, 12);
        end
        default: start = plan.read(rank, start) + random_range(10, 12);
      endcase
      if (i % 256 == 255) wait_until(plan.free - 400);
    end

    // results and map rows read while the eye analysis runs
    if (probe) begin
      for (int i = 0; i < 48; i++) begin
        if (i % 3 == 2) void'(plan.mpr(12'(space == 1 ? 1 + i % 4 : 5 + i % 4), next_free()));
        else void'(plan.mpr(12'((space << 10) | ((63 - 2 * i) & 63) << 3 | i % 8), next_free()));
      end
      void'(plan.mpr(12'h000, next_free()));
    end
    drain(450);
  endtask

  function automatic void check_eye(int mode);
    int side;
    side = mode_trained_side(mode);
    for (int n = 0; n < NIBBLES; n++)
      for (int d = 0; d < 4; d++)
        if (model.last_results[side][n][d] != synthetic_eye::expected(mode, n, d))
          fail($sformatf("mode %0d nibble %0d DQ %0d: eye result %08h, the synthetic eye gives %08h",
                         mode, n, d, model.last_results[side][n][d], synthetic_eye::expected(mode, n, d)));
  endfunction

  // Warm reset in mid-traffic with every register away from its reset value, then
  // no reprogramming: codes, delays, status, results and the seed must all be back at reset.
  task automatic warm_reset();
    int start;
    int first;
    int starts [$];
    program_all_codes(1);
    rank_delays(3, 1, 4, 2);
    void'(control(ldb_pkg::CW_SEED0, 8'h3c));
    void'(control(ldb_pkg::CW_SEED0 + 1, 8'h5a));
    void'(control(ldb_pkg::CW_SEED0 + 2, 8'h96));
    void'(control(ldb_pkg::CW_SEED0 + 3, 8'hc3));
    void'(control(ldb_pkg::CW_WL, 8'd13));
    void'(control(ldb_pkg::CW_RL, 8'd15));
    start = next_free();
    for (int i = 0; i < 16; i++) starts.push_back(plan.access(i % 2 + 1, i / 2 % RANKS, start + 4 * i));
    first = starts[11];
    wait_until(first - 10);
    plan.cancel_from(first);
    plan.chip_reset(first, 2);
    read_registers();
    for (int r = 0; r < RANKS; r++) begin
      void'(plan.write(r, next_free()));
      void'(plan.read(r, next_free() + 1));
    end
    void'(plan.mpr(12'h400, next_free()));
    void'(plan.mpr(12'h805, next_free()));
    drain(10);

    // a sweep from the reset seed
    sweep(MODE_MREP, 2, 64);
    check_eye(MODE_MREP);
    read_registers();
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
  endtask

  function automatic bit [63:0] run_mask(int left, int width);
    bit [63:0] mask;
    mask = '0;
    for (int p = left; p < left + width && p < 64; p++) if (p >= 0) mask[p] = 1;
    return mask;
  endfunction

  // A run that lies inside an aligned block of 2, 4, ... 64 steps and crosses its middle,
  // so that the block's own merge of its two halves decides the result.
  function automatic bit [63:0] block_run(output int left, output int width);
    int size;
    int middle;
    int below;
    int above;
    size = 2 << random_range(0, 5);
    middle = size * random_range(0, 64 / size - 1) + size / 2;
    below = random_range(1, size / 2);
    above = random_range(1, size / 2);
    left = middle - below;
    width = below + above;
    return run_mask(left, width);
  endfunction

  // eye shapes of one sweep: edges on and beside 4- and 8-step boundaries, runs inside
  // aligned blocks, equal runs (the lower one wins), a longer second run, all and none
  function automatic void choose_shapes(int sweep_index);
    int kind;
    int left;
    int width;
    int other;
    int offsets [4] = '{0, 1, 4, 3};
    for (int n = 0; n < NIBBLES; n++)
      for (int d = 0; d < 4; d++) begin
        kind = (sweep_index + 3 * n + 5 * d) % 10;
        case (kind)
          0, 1, 2: begin
            left = 8 * ((sweep_index + n + 3 * d) % 8) + offsets[(sweep_index + n + d) % 4];
            width = 1 + (sweep_index + 2 * n + d) % 9;
            shape[n][d] = run_mask(left, width);
          end
          3, 4, 5: shape[n][d] = block_run(left, width);
          6: begin
            shape[n][d] = block_run(left, width);
            other = left + width + random_range(1, 6);
            if (other + width > 64) other = left - width - random_range(1, 6);
            shape[n][d] |= run_mask(other, width);
          end
          7: begin
            left = random_range(0, 30);
            width = random_range(1, 8);
            other = left + width + random_range(1, 4);
            shape[n][d] = run_mask(left, width) | run_mask(other, width + random_range(1, 8));
          end
          8: begin
            left = 16 * random_range(0, 3) - random_range(1, 5);
            width = random_range(2, 20);
            shape[n][d] = run_mask(left, width);
            if (left < 0) shape[n][d] = run_mask(32 - random_range(1, 9), random_range(2, 20));
          end
          default: shape[n][d] = (sweep_index % 2 == 0) ? '1 : '0;
        endcase
      end
  endfunction

  // Rows given to every DQ of every partition alike, so that each lane reduces each of them.
  // Most place the widest run inside an aligned block of 4, 8 or 16 steps and across its
  // middle, or across a 16- or 32-step boundary, next to a shorter or an equal run.
  function automatic bit [63:0] common_shape(int index);
    case (index)
      0: return run_mask(8, 5) | run_mask(0, 2);
      1: return run_mask(5, 2) | run_mask(0, 1) | run_mask(10, 1);
      2: return run_mask(18, 4) | run_mask(2, 2);
      3: return run_mask(16, 3) | run_mask(20, 4);
      4: return run_mask(16, 4) | run_mask(21, 2);
      5: return run_mask(1, 9) | run_mask(40, 3);
      6: return run_mask(3, 4) | run_mask(9, 4);
      7: return run_mask(12, 8) | run_mask(48, 8);
      8: return run_mask(28, 9);
      9: return run_mask(40, 6) | run_mask(2, 4) | run_mask(55, 9);
      10: return run_mask(4, 3) | run_mask(44, 9);
      11: return run_mask(60, 4) | run_mask(0, 1);
      12: return run_mask(9, 7) | run_mask(25, 7);
      default: return run_mask(32, 1) | run_mask(62, 1);
    endcase
  endfunction

  localparam int COMMON_SHAPES = 14;

  // runs

  task automatic test_workload();
    int start;
    program_codes();
    rank_delays(2, 0, 0, 0);
    start = next_free() + 4;
    random_odt(start, start + 4000);
    for (int i = 0; i < 300; i++) void'(plan.write(0, start + 4 * i));
    drain(10);
    void'(plan.mpr(12'h000, next_free()));
    drain(10);
    start = next_free();
    for (int i = 0; i < 300; i++) void'(plan.read(0, start + 4 * i));
    drain(10);
    void'(plan.mpr(12'h000, next_free()));
    drain();
  endtask

  task automatic test_rank_switch();
    int rank;
    int op;
    program_codes();
    rank_delays(0, 5, 2, 7);
    rank_phase = 1;
    rank = 0;
    for (int i = 0; i < 400; i++) begin
      op = random_range(1, 2);
      if (random_range(0, 9) < 7) rank = (rank + random_range(1, 3)) % RANKS;
      void'(plan.access(op, rank, next_free()));
      if (i % 50 == 49) wait_until(plan.free - 100);
    end
    drain(10);

    // every stored code bit seen as 1 and as 0 on every rank
    for (int pass = 0; pass < 2; pass++) begin
      program_all_codes(pass);
      for (int i = 0; i < 48; i++) begin
        rank = i % RANKS;
        void'(plan.access((i / RANKS) % 2 + 1, rank, next_free() + 1));
      end
      drain(10);
    end
    drain();
  endtask

  task automatic test_strobe();
    int start;
    int last;
    program_codes();
    rank_delays(1, 3, 0, 2);
    drift = 1;
    random_phase = 1;
    phase_steps = 1;
    preamble_max = 3;
    trailing_max = 1;

    // isolated bursts
    for (int i = 0; i < 60; i++) begin
      void'(plan.access(random_range(1, 2), random_range(0, 3), next_free() + random_range(4, 16)));
      if (i % 6 == 5) void'(plan.mpr(12'h000, next_free()));
    end
    drain(10);

    // short seamless runs with gaps of one to eight cycles
    for (int i = 0; i < 40; i++) begin
      start = next_free() + random_range(0, 6);
      for (int j = random_range(1, 4); j > 0; j--) start = plan.access(random_range(1, 2), 1, start) + 4;
      if (i % 4 == 3) void'(plan.mpr(12'h000, next_free()));
    end
    drain(10);

    // strobe edges near both ends of the capture window, without drift
    drift = 0;
    random_phase = 0;
    phase_steps = 0;
    edge_phase = 1;
    for (int i = 0; i < 40; i++) begin
      start = next_free() + random_range(0, 6);
      for (int j = random_range(1, 3); j > 0; j--) start = plan.access(random_range(1, 2), i % RANKS, start) + 4;
      if (i % 4 == 3) void'(plan.mpr(12'h000, next_free()));
    end
    drain(10);
    edge_phase = 0;

    // both strobe domains held in reset with the strobes idle
    last = control(8'hE7, 8'h03);
    start = plan.write(0, last + 3);
    for (int n = 0; n < NIBBLES; n++) no_strobe(start, n);
    start = plan.read(2, start + 5);
    for (int n = 0; n < NIBBLES; n++) no_strobe(start, n);
    drain(10);
    last = control(8'hE7, 8'h00);
    void'(plan.write(0, last + 1));
    void'(plan.read(1, last + 2));
    for (int i = 0; i < 60; i++)
      void'(plan.access(random_range(1, 2), random_range(0, 3), next_free() + random_range(0, 10)));
    drain();
  endtask

  task automatic test_chip_reset();
    int start;
    int first;
    int starts [$];
    program_codes();
    rank_delays(1, 2, 3, 4);
    void'(control(ldb_pkg::CW_WL, 8'd16));
    void'(control(ldb_pkg::CW_RL, 8'd18));
    random_odt(next_free(), next_free() + 300);
    start = next_free();
    for (int i = 0; i < 30; i++) starts.push_back(plan.access(random_range(1, 2), random_range(0, 1), start + 4 * i));

    // reset in mid-traffic, with a frame that falls inside it and one right after it
    first = starts[20];
    wait_until(first - 10);
    plan.cancel_from(first);
    for (int c = first - 6; c < first + 12; c++) plan.odt[c] = 0;
    plan.chip_reset(first, 5);
    plan.command[first + 2] = 4'b1001;
    plan.command[first + 3] = 4'b0001;
    void'(plan.write(0, first + 5));
    void'(plan.read(0, plan.free));
    void'(plan.mpr(12'h000, next_free()));
    void'(plan.mpr(12'h005, next_free()));
    drain(10);

    // a one-cycle reset in mid-traffic, then a read in its first free cycle
    program_codes();
    start = next_free();
    starts.delete();
    for (int i = 0; i < 12; i++) starts.push_back(plan.access(random_range(1, 2), 3, start + 4 * i));
    first = starts[8];
    wait_until(first - 10);
    plan.cancel_from(first);
    plan.chip_reset(first, 1);
    void'(plan.read(0, first + 1));
    void'(plan.write(0, plan.free));
    drain(10);

    // reset during a sweep
    void'(control(ldb_pkg::CW_TRAIN, MODE_MREP));
    start = next_free();
    starts.delete();
    for (int i = 0; i < 20; i++) begin
      starts.push_back(plan.read(0, start));
      start = starts[i] + 11;
    end
    first = starts[15];
    wait_until(first - 10);
    plan.cancel_from(first);
    plan.chip_reset(first, 3);
    void'(plan.mpr(12'h000, first + 3));
    for (int i = 0; i < 8; i++) void'(plan.access(random_range(1, 2), 0, next_free()));
    void'(plan.mpr(12'h000, next_free() + 30));
    void'(plan.mpr(12'h006, next_free()));
    drain();
  endtask

  // strobe-domain reset of one partition and side, set and cleared in mid-traffic
  task automatic strobe_domain_reset(int n, int side);
    int last;
    int start;
    int op;
    bit [7:0] address;
    op = (side == SIDE_HOST) ? 1 : 2;
    address = partition_address(n, 0, 7);

    // traffic of both kinds, the own kind stopping so that its windows open before the word
    start = next_free();
    for (int i = 0; i < 16; i++) start = plan.access(random_range(1, 2), 0, start) + 4;
    start = plan.access(op, 0, next_free()) + 4;
    last = plan.control(address, (side == SIDE_HOST) ? 8'h01 : 8'h02, start + plan.wl + 2);
    start = last + 1;
    for (int i = 0; i < 10; i++) begin
      start = plan.access(3 - op, 0, start);
      start = plan.access(op, 0, start + 2);
      if (i % 2 == 1) no_strobe(start, n);
      start = start + 4;
    end
    void'(plan.mpr(12'h000, next_free()));
    start = next_free();
    for (int i = 0; i < 4; i++) start = plan.access(3 - op, 0, start) + 4;

    // clear, with the own kind quiet for a latency before, then an access in the first cycle after
    start = (op == 1 ? plan.wl : plan.rl) + 8;
    last = plan.control(address, 8'h00, next_free() + start);
    void'(plan.access(op, 0, last + 1));
    start = next_free();
    for (int i = 0; i < 10; i++) start = plan.access(random_range(1, 2), 0, start) + 4;
    void'(plan.mpr(12'h000, next_free()));
    drain(10);
  endtask

  task automatic test_strobe_reset();
    program_codes();
    rank_delays(0, 0, 0, 0);
    strobe_domain_reset(2, SIDE_HOST);
    strobe_domain_reset(4, SIDE_DRAM);
    strobe_domain_reset(0, SIDE_DRAM);
    strobe_domain_reset(5, SIDE_HOST);
    drain();
  endtask

  task automatic test_cw_traffic();
    int start;
    program_codes();
    rank_delays(0, 3, 1, 0);

    // codes of the active rank written during seamless streams
    start = next_free();
    for (int i = 0; i < 24; i++) void'(plan.read(1, start + 4 * i));
    wait_until(start + plan.rl + 12);
    for (int c = 0; c < CODES; c++) void'(plan.control(8'(8'hE8 + c), 8'(8'h90 + c), plan.free));
    void'(plan.control(partition_address(3, 1, PORT_HOST_DQ), 8'h5a, plan.free));
    start = next_free();
    for (int i = 0; i < 8; i++) void'(plan.read(1, start + 4 * i));
    start = next_free();
    for (int i = 0; i < 24; i++) void'(plan.write(1, start + 4 * i));
    wait_until(start + plan.wl + 12);
    for (int c = 0; c < CODES; c++) void'(plan.control(8'(8'hE8 + c), 8'(8'hA0 + c), plan.free));
    start = next_free();
    for (int i = 0; i < 8; i++) void'(plan.write(1, start + 4 * i));
    drain(10);

    // latencies and rank delays changed between frames
    void'(plan.write(2, next_free()));
    void'(control(ldb_pkg::CW_WL, 8'd22));
    void'(plan.write(2, next_free()));
    void'(control(ldb_pkg::CW_RL, 8'd10));
    void'(plan.read(2, next_free()));
    void'(plan.control(ldb_pkg::CW_RANK_DELAY0 + 2, 8'd6, plan.last_activity));
    void'(plan.read(2, next_free()));
    void'(control(ldb_pkg::CW_WL, 8'd10));
    void'(plan.write(2, next_free()));
    void'(control(ldb_pkg::CW_RL, 8'd31));
    void'(plan.read(0, next_free()));
    void'(control(ldb_pkg::CW_WL, 8'd31));
    void'(plan.write(3, next_free()));
    void'(control(ldb_pkg::CW_RL, 8'd14));
    for (int i = 0; i < 40; i++) void'(plan.access(random_range(1, 2), random_range(0, 3), next_free()));

    // addresses that hold nothing
    void'(control(8'h03, 8'hff));
    void'(control(8'h0c, 8'hff));
    void'(control(8'h1f, 8'hff));
    void'(control(partition_address(1, 1, 7), 8'hff));
    void'(control(partition_address(2, 3, 7), 8'hff));
    void'(control(8'hff, 8'hff));
    for (int i = 0; i < 40; i++) void'(plan.access(random_range(1, 2), random_range(0, 3), next_free()));
    read_registers();

    // a rank delay written once the bursts of its rank have drained
    void'(plan.write(1, next_free()));
    void'(plan.read(1, next_free()));
    void'(plan.control(ldb_pkg::CW_RANK_DELAY0 + 1, 8'd5, plan.last_activity));
    void'(plan.write(1, next_free()));
    void'(plan.read(1, next_free()));
    drain();
  endtask

  task automatic test_train_dram();
    void'(control(ldb_pkg::CW_SEED0, 8'hcd));
    void'(control(ldb_pkg::CW_SEED0 + 1, 8'hab));
    void'(control(ldb_pkg::CW_SEED0 + 2, 8'h34));
    void'(control(ldb_pkg::CW_SEED0 + 3, 8'h12));
    program_codes();
    rank_delays(0, 3, 0, 0);
    void'(control(ldb_pkg::CW_RL, 8'd27));
    sweep(MODE_MRD, 1, 4096, 1);
    check_eye(MODE_MRD);
    void'(plan.read(1, next_free()));
    void'(plan.write(1, next_free()));
    read_registers();
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
    read_registers();
    read_map(2, 64);
    drain(10);
    warm_reset();
    drain();
  endtask

  task automatic test_train_host();
    void'(control(ldb_pkg::CW_SEED0, 8'h5a));
    void'(control(ldb_pkg::CW_SEED0 + 3, 8'h80));
    program_codes();
    rank_delays(0, 0, 4, 0);
    void'(control(ldb_pkg::CW_WL, 8'd29));
    sweep(MODE_HWL, 2, 4096, 1);
    check_eye(MODE_HWL);
    void'(plan.write(2, next_free()));
    void'(plan.read(2, next_free()));
    read_registers();
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
    read_map(1, 64);
    drain(10);
    warm_reset();
    drain();
  endtask

  localparam int SHAPE_SWEEPS = 8;

  // One row of a sweep, 64 training bursts, with the trained side's latency written before each
  // burst and stepped through 10 to 31 in both directions. Each window opens at least 12 cycles
  // after the one before, whatever the latency.
  task automatic sweep_latencies(int mode, int rank);
    int op;
    int start;
    int first;
    int latency;
    bit [7:0] address;
    op = (mode == MODE_HWL) ? 1 : 2;
    address = (mode == MODE_HWL) ? ldb_pkg::CW_WL : ldb_pkg::CW_RL;
    first = control(ldb_pkg::CW_TRAIN, 8'(mode));
    for (int i = 0; i < 64; i++) begin
      latency = 10 + (5 * i) % 22;
      start = control(address, 8'(latency)) + 1;
      if (start + 1 + latency < first + 12) start = first + 11 - latency;
      start = plan.access(op, rank, start);
      first = start + 1 + latency;
    end
    drain(450);
  endtask

  task automatic test_train_1d();
    int mode;
    program_codes();
    rank_delays(2, 0, 0, 1);
    sweep(MODE_MREP, 0, 64);
    check_eye(MODE_MREP);
    read_registers();
    read_map(2, 1);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
    void'(control(ldb_pkg::CW_SEED0 + 1, 8'h77));
    sweep(MODE_MWD, 3, 64);
    check_eye(MODE_MWD);
    read_registers();
    read_map(2, 1);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
    sweep(MODE_DWL, 0, 64);
    check_eye(MODE_DWL);
    read_registers();
    read_map(2, 1);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));

    // more shapes, one row of results each
    use_shapes = 1;
    for (int i = 0; i < COMMON_SHAPES + SHAPE_SWEEPS; i++) begin
      if (i < COMMON_SHAPES) begin
        for (int n = 0; n < NIBBLES; n++)
          for (int d = 0; d < 4; d++) shape[n][d] = common_shape(i);
      end else begin
        choose_shapes(i);
      end
      mode = (i % 3 == 0) ? MODE_MWD : (i % 3 == 1) ? MODE_DWL : MODE_MREP;
      sweep(mode, i % RANKS, 64);
      check_eye(mode);

      // The next sweep's start leaves the results open, so the reads of DQs 1 to 3 must return first.
      for (int r = 5; r <= 8; r++) void'(plan.mpr(12'(r), next_free()));
      drain(10);
      void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
    end
    use_shapes = 0;

    // training bursts at every write and read latency
    sweep_latencies(MODE_MREP, 1);
    check_eye(MODE_MREP);
    for (int r = 5; r <= 8; r++) void'(plan.mpr(12'(r), next_free()));
    read_map(2, 1);
    drain(10);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
    sweep_latencies(MODE_HWL, 2);
    read_map(1, 1);
    drain(10);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
    void'(control(ldb_pkg::CW_WL, 8'd12));
    void'(control(ldb_pkg::CW_RL, 8'd14));
    for (int i = 0; i < 10; i++) void'(plan.access(random_range(1, 2), 0, next_free()));
    drain();
  endtask

  // beats without valid: all four (no strobe), the last two, the last, the last three, the first, the first two, the middle two, none
  bit [3:0] slip_cases [8] = '{4'hf, 4'hc, 4'h8, 4'he, 4'h1, 4'h3, 4'h6, 4'h0};

  // status of every partition, read once the slip bit of the burst that starts here has settled
  function automatic int read_status_after(int start, int op);
    int capture;
    capture = start + 1 + ((op == 1) ? plan.wl : plan.rl);
    return plan.mpr(12'h000, capture + 18 - plan.rl);
  endfunction

  task automatic test_slip();
    int start;
    int starts [6];
    program_codes();

    // a read whose DRAM strobe comes four cycles late in nibble 1
    for (int i = 0; i < 4; i++) void'(plan.read(0, next_free()));
    start = plan.read(0, next_free() + 10);
    late_strobe(start, 1, 4);
    void'(plan.mpr(12'h000, start + 24));
    void'(plan.mpr(12'h000, next_free() + 6));
    void'(plan.read(0, next_free() + 30));
    void'(plan.mpr(12'h000, next_free() + 20));

    // a write whose host strobe comes three cycles late in nibble 3
    start = plan.write(0, next_free() + 10);
    late_strobe(start, 3, 3);
    void'(plan.mpr(12'h000, start + 26));
    void'(plan.write(0, next_free() + 30));
    void'(plan.mpr(12'h000, next_free() + 20));
    for (int i = 0; i < 8; i++) void'(plan.access(random_range(1, 2), 0, next_free()));
    void'(plan.mpr(12'h000, next_free() + 20));

    // isolated bursts with no strobe or with some beats not valid, each partition taking every case in turn
    for (int op = 1; op <= 2; op++)
      for (int round = 0; round < 8; round++) begin
        start = plan.access(op, round % RANKS, next_free() + plan.rl);
        for (int n = 0; n < NIBBLES; n++) missing_beats(start, n, slip_cases[(round + n) % 8]);
        void'(read_status_after(start, op));
        start = plan.access(op, round % RANKS, next_free() + plan.rl);
        void'(read_status_after(start, op));
      end

    // The same in the middle of seamless streams. The rest of each stream is left unchecked, and
    // so is a burst one idle cycle after it. The first burst whose window opens the realignment
    // time after the previous one must come out clean.
    for (int op = 1; op <= 2; op++)
      for (int stream = 0; stream < 2; stream++) begin
        start = next_free() + plan.rl;
        for (int i = 0; i < 6; i++) starts[i] = plan.access(op, 1, start + 4 * i);
        for (int n = 0; n < NIBBLES; n++) missing_beats(starts[2], n, slip_cases[(n + 6 * stream) % 8]);
        start = starts[5];
        if (stream == 0) start = plan.access(op, 1, start + 5);
        start = plan.access(op, 1, start + 3 + REALIGN_CYCLES);
        void'(read_status_after(start, op));
      end

    // a slipped burst that ends a stream, then a clean one
    for (int op = 1; op <= 2; op++) begin
      start = next_free() + plan.rl;
      for (int i = 0; i < 4; i++) starts[i] = plan.access(op, 2, start + 4 * i);
      for (int n = 0; n < NIBBLES; n++) missing_beats(starts[3], n, slip_cases[(n + 3) % 8]);
      void'(read_status_after(starts[3], op));
      start = plan.access(op, 2, next_free() + plan.rl);
      void'(read_status_after(start, op));
    end
    drain();
  endtask

  // status reads after a mode-0 write, each of which must be checked as neither busy nor done
  int ended_frame [$];

  function automatic void check_ended_status();
    burst b;
    foreach (ended_frame[i])
      for (int n = 0; n < NIBBLES; n++) begin
        b = watched.exists(ended_frame[i]) ? watched[ended_frame[i]][n] : null;
        if (b == null || !b.mpr_done || b.mpr_known[4:3] != 2'b11 || b.mpr_value[4:3] != 2'b00)
          fail($sformatf("bench: status read of frame %0d in nibble %0d is not checked as idle after mode 0", ended_frame[i], n));
      end
  endfunction

  task automatic test_mpr_sweep();
    int start;
    int reads;
    int last;
    program_codes();

    // a first sweep fills DRAM map row 0
    sweep(MODE_MREP, 0, 64);
    check_eye(MODE_MREP);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));

    // a second sweep with another eye, the status and row 0 read between its bursts
    eye_variant = 3;
    start = control(ldb_pkg::CW_TRAIN, MODE_MREP) + 1;
    reads = 0;
    for (int i = 0; i < 64; i++) begin
      start = plan.read(0, start);
      void'(plan.mpr((i % 3 == 0) ? 12'h000 : 12'(12'h800 | (i % 8)), start + 2));
      start = start + 12;
    end
    for (int i = 0; i < 24; i++) void'(plan.mpr(12'(12'h800 | (i % 8)), next_free()));
    drain(450);
    check_eye(MODE_MREP);
    read_registers();
    read_map(2, 1);

    // a read of the unused address space (bits 11:10 = 3) returns zero, each
    // one right after a read of the DRAM map's row 0, whose words hold the
    // pass flags of the sweep above
    for (int s = 0; s < 8; s++) begin
      void'(plan.mpr(12'(12'h800 | s), next_free()));
      void'(plan.mpr(12'(12'hc00 | s), next_free()));
    end

    // rows of a Vref sweep read while later rows are swept
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
    eye_variant = 0;
    start = control(ldb_pkg::CW_TRAIN, MODE_MRD) + 1;
    for (int i = 0; i < 192; i++) begin
      start = plan.read(1, start);
      if (i % 4 == 2) void'(plan.mpr(12'(12'h800 | (((i / 64) & 63) << 3) | (i % 8)), start + 2));
      start = start + 12;
    end
    for (int i = 0; i < 24; i++) void'(plan.mpr(12'(12'h800 | ((i % 3) << 3) | (i % 8)), next_free()));
    void'(plan.mpr(12'h000, next_free()));
    drain(40);

    // mode 0 in mid-sweep ends it, and the status reads idle in every partition
    last = control(ldb_pkg::CW_TRAIN, MODE_NONE);
    for (int i = 0; i < 3; i++) begin
      start = plan.mpr(12'h000, last + 8 + 20 * i);
      ended_frame.push_back(start);
      watched_frame[start] = 1;
    end
    read_map(2, 3);
    void'(plan.read(1, next_free()));
    drain();
    check_ended_status();
  endtask

  task automatic test_random();
    int op;
    int roll;
    program_codes();
    drift = 1;
    phase_steps = 1;
    preamble_max = 3;
    trailing_max = 1;
    random_odt(next_free(), next_free() + 6000);
    for (int i = 0; i < 500; i++) begin
      roll = random_range(0, 99);
      if (roll < 40) void'(plan.write(random_range(0, 3), next_free() + random_range(0, 3)));
      else if (roll < 80) void'(plan.read(random_range(0, 3), next_free() + random_range(0, 3)));
      else if (roll < 86) void'(plan.mpr(12'(random_range(0, 15)), next_free()));
      else if (roll < 90) void'(plan.control(8'(ldb_pkg::CW_RANK_DELAY0 + random_range(0, 3)), 8'(random_range(0, 7)), plan.last_activity));
      else if (roll < 92) void'(control(ldb_pkg::CW_WL, 8'(random_range(10, 31))));
      else if (roll < 94) void'(control(ldb_pkg::CW_RL, 8'(random_range(10, 31))));
      else if (roll < 97) void'(control(8'(32 + 32 * random_range(0, 6) + 8 * random_range(0, 3) + random_range(0, 6)), 8'(random_word())));
      else if (roll < 98) void'(plan.raw(4'(8 + random_range(5, 7)), next_free()));
      else begin
        op = plan.raw(4'b1001, next_free());
        plan.cke_low[op + 1] = 1;
        plan.free = op + 2;
      end
      if (i % 40 == 39) wait_until(plan.free - 60);
    end
    drain();
  endtask

  // Streams of one kind whose strobes stop right after the edge that captures their last beat,
  // and single bursts after long idle times
  task automatic test_stream_end();
    int start;
    int op;
    int rank;
    program_codes();
    rank_delays(0, 3, 1, 6);
    random_phase = 1;

    // one to six bursts a stream, the strobe stopping or running on between streams
    for (int i = 0; i < 48; i++) begin
      op = random_range(1, 2);
      rank = random_range(0, 3);
      start = next_free() + random_range(2, 24);
      for (int j = random_range(1, 6); j > 0; j--) start = plan.access(op, rank, start) + 4;
      if (i % 6 == 5) void'(plan.mpr(12'h000, next_free()));
    end
    drain(10);

    // single bursts after long idle times, of each kind alone and of both together
    for (int i = 0; i < 12; i++) begin
      start = plan.access(i % 2 + 1, i % RANKS, plan.last_activity + random_range(20, 150));
      if (i % 3 == 2) void'(plan.access(2 - i % 2, (i + 1) % RANKS, start + 2));
      void'(plan.mpr(12'h000, next_free() + 8));
    end
    drain(10);

    // strobe edges at both ends of the capture window
    random_phase = 0;
    edge_phase = 1;
    for (int i = 0; i < 24; i++) begin
      start = next_free() + random_range(6, 20);
      for (int j = random_range(1, 3); j > 0; j--) start = plan.access(i % 2 + 1, 0, start) + 4;
    end
    void'(plan.mpr(12'h000, next_free()));
    drain();
  endtask

  // late bursts and the status read after each of them
  int late_frame [$];
  int late_status [$];

  // A burst whose strobe came one cycle late may be read correctly or reported as a slip, but
  // never left with other data and no slip.
  function automatic void check_late_bursts();
    burst b;
    burst status;
    int reported;
    int exact;
    reported = 0;
    exact = 0;
    foreach (late_frame[i])
      for (int n = 0; n < NIBBLES; n++) begin
        if (!watched.exists(late_frame[i]) || !watched.exists(late_status[i]) ||
            watched[late_frame[i]][n] == null || watched[late_status[i]][n] == null) begin
          fail($sformatf("bench: late burst of frame %0d in nibble %0d was not kept", late_frame[i], n));
          continue;
        end
        b = watched[late_frame[i]][n];
        status = watched[late_status[i]][n];
        if (b.late != 1) continue;
        if (status.seen[(b.kind == BURST_WR) ? 0 : 1]) reported++;
        else if (b.seen == b.sent) exact++;
        else fail($sformatf("late_restart: %s burst of nibble %0d, frame %0d, strobe one cycle late: left as %08h without a slip, sent %08h",
                            b.kind.name(), n, late_frame[i], b.seen, b.sent));
      end
    $display("late_restart: %0d bursts one cycle late reported as slips, %0d read correctly", reported, exact);
  endfunction

  // burst A, an idle gap, then burst B of the same kind whose strobe comes late
  task automatic test_late_restart();
    int first;
    int second;
    program_codes();
    rank_delays(0, 2, 0, 0);
    for (int op = 1; op <= 2; op++)
      for (int gap = 0; gap <= 9; gap++) begin
        first = plan.access(op, gap % 2, next_free() + 8);
        second = plan.access(op, gap % 2, first + 4 + gap);
        for (int n = 0; n < NIBBLES; n++) late_strobe(second, n, (n % 3 == 2) ? 2 : 1);
        late_frame.push_back(second);
        late_status.push_back(read_status_after(second, op));
        watched_frame[late_frame[$]] = 1;
        watched_frame[late_status[$]] = 1;

        // realigned by the idle time that follows
        second = plan.access(op, gap % 2, next_free() + 8);
        void'(read_status_after(second, op));
      end
    drain();
    check_late_bursts();
  endtask

  // bursts of one kind after a reset: one in the first free cycle, then one whose window opens
  // exactly the realignment time after it, then the status
  int exact_frame [$];

  function automatic void after_reset(int op, int earliest);
    int start;
    start = plan.access(op, 0, earliest);
    start = plan.access(op, 0, start + 3 + REALIGN_CYCLES);
    exact_frame.push_back(start);
    watched_frame[start] = 1;
    void'(read_status_after(start, op));
  endfunction

  // the bursts that a test relies on must be checked in full by the model
  function automatic void check_exact_bursts();
    burst b;
    foreach (exact_frame[i])
      for (int n = 0; n < NIBBLES; n++) begin
        b = watched.exists(exact_frame[i]) ? watched[exact_frame[i]][n] : null;
        if (b == null || !b.data_defined() || b.dropped || b.uncertain || !b.slip_known())
          fail($sformatf("bench: burst of frame %0d in nibble %0d is not checked in full", exact_frame[i], n));
      end
  endfunction

  task automatic test_reset_strobe();
    int start;
    int capture;
    int first;
    int last;
    int starts [3];
    bit [7:0] bits;

    // power-up: the strobes have been idle since time zero and stay so through a long reset
    plan.chip_reset(soon(), 16);
    first = plan.free;
    void'(plan.write(0, first));
    void'(plan.read(0, first + 1));
    void'(plan.mpr(12'h000, next_free()));
    drain(10);

    // chip reset sampled in each cycle around an isolated burst, whose strobe finishes and stops
    for (int offset = -4; offset <= 3; offset++)
      for (int op = 1; op <= 2; op++) begin
        program_codes();
        start = plan.access(op, 1, next_free() + 4);
        capture = start + 1 + ((op == 1) ? plan.wl : plan.rl);
        wait_until(capture + offset - 8);
        plan.cancel_from(capture + offset);
        plan.chip_reset(capture + offset, 2 + (offset & 1));
        first = plan.free;
        void'(plan.access(3 - op, 0, first));
        after_reset(op, first);
        drain(10);
      end

    // the same with the strobe-domain reset word, held for a few idle cycles
    for (int offset = -4; offset <= 3; offset++)
      for (int op = 1; op <= 2; op++) begin
        bits = (op == 1) ? 8'h01 : 8'h02;
        start = plan.access(op, 1, next_free() + 4);
        capture = start + 1 + ((op == 1) ? plan.wl : plan.rl);
        last = plan.control(8'hE7, bits, capture + offset - 4);
        last = plan.control(8'hE7, 8'h00, last + 4 + (offset & 3));
        void'(plan.access(3 - op, 0, last + 1));
        after_reset(op, last + 1);
        drain(10);
      end

    // streams whose strobes run on through the release of a chip reset
    for (int length = 1; length <= 3; length++)
      for (int op = 1; op <= 2; op++) begin
        start = next_free() + 4;
        for (int i = 0; i < 3; i++) starts[i] = plan.access(op, 2, start + 4 * i);
        capture = starts[0] + 1 + ((op == 1) ? plan.wl : plan.rl);
        wait_until(capture - 8);
        plan.cancel_from(capture);
        plan.chip_reset(capture, length);
        after_reset(op, plan.free);
        drain(10);
      end

    // and through the release of a strobe-domain reset, set in the stream's first burst
    for (int length = 1; length <= 3; length++)
      for (int op = 1; op <= 2; op++) begin
        bits = (op == 1) ? 8'h01 : 8'h02;
        start = next_free() + 4;
        for (int i = 0; i < 3; i++) starts[i] = plan.access(op, 2, start + 4 * i);
        capture = starts[0] + 1 + ((op == 1) ? plan.wl : plan.rl);
        last = plan.control(8'hE7, bits, capture - 4);
        last = plan.control(8'hE7, 8'h00, last + length);
        after_reset(op, last + 1);
        drain(10);
      end
    drain();
    check_exact_bursts();
  endtask

  // MPR words kept for checks at the end of a test: partition n must return value under mask
  int word_frame [$];
  int word_nibble [$];
  bit [31:0] word_mask [$];
  bit [31:0] word_value [$];
  string word_what [$];

  function automatic int watched_mpr(bit [11:0] address, int earliest);
    int start;
    start = plan.mpr(address, earliest);
    watched_frame[start] = 1;
    return start;
  endfunction

  function automatic void expect_word(int frame, int n, bit [31:0] mask, bit [31:0] value, string what);
    word_frame.push_back(frame);
    word_nibble.push_back(n);
    word_mask.push_back(mask);
    word_value.push_back(value);
    word_what.push_back(what);
  endfunction

  function automatic void check_words();
    burst b;
    foreach (word_frame[i]) begin
      b = watched.exists(word_frame[i]) ? watched[word_frame[i]][word_nibble[i]] : null;
      if (b == null || !b.mpr_done) begin
        fail($sformatf("bench: MPR read of frame %0d in nibble %0d was not kept", word_frame[i], word_nibble[i]));
        continue;
      end
      if (((b.seen ^ word_value[i]) & word_mask[i]) != 0)
        fail($sformatf("%s: nibble %0d returned %08h for the MPR read of frame %0d, expected %08h under mask %08h",
                       word_what[i], word_nibble[i], b.seen, word_frame[i], word_value[i], word_mask[i]));
    end
  endfunction

  // Sweep whose burst at step dropped is dropped in partition 0 by its strobe-domain reset. The
  // word is set once the burst before has left the core and cleared once the dropped one has, so
  // that no burst is in flight while it changes. Gives the frame start of the last burst.
  task automatic sweep_with_drop(int mode, int rank, int dropped, int spacing, output int previous);
    int op;
    int latency;
    int start;
    bit [7:0] address;
    bit [7:0] bits;
    op = (mode == MODE_HWL) ? 1 : 2;
    latency = (op == 1) ? plan.wl : plan.rl;
    bits = (op == 1) ? 8'h01 : 8'h02;
    address = partition_address(0, 0, 7);
    start = control(ldb_pkg::CW_TRAIN, 8'(mode)) + 1;
    previous = start;
    for (int i = 0; i < mode_steps(mode); i++) begin
      if (i == dropped) begin
        start = plan.control(address, bits, previous + 1 + latency + 7) + 1;
        previous = plan.access(op, rank, start);
        start = plan.control(address, 8'h00, previous + 1 + latency + 7) + 1;
      end else begin
        previous = plan.access(op, rank, start);
        start = previous + spacing;
      end
      if (i % 256 == 255) wait_until(plan.free - 400);
    end
  endtask

  // The status about 300 cycles after the last burst, then the results and the dropped step's
  // map row once the model holds them, then an ordinary burst of the rank.
  task automatic after_drop(int mode, int rank, int dropped, int last);
    int space;
    int row;
    int bit_index;
    int status;
    int slices [8];
    space = (mode == MODE_HWL) ? 1 : 2;
    row = dropped / 64;
    status = watched_mpr(12'h000, last + 300);
    for (int r = 1; r <= 8; r++) void'(plan.mpr(12'(r), last + 430));
    for (int s = 0; s < 8; s++) slices[s] = watched_mpr(12'((space << 10) | (row << 3) | s), next_free());
    void'(plan.access((mode == MODE_HWL) ? 1 : 2, rank, next_free() + 8));
    for (int n = 0; n < NIBBLES; n++) expect_word(status, n, 32'h18, 32'h10, "status after a sweep with a dropped burst");
    for (int d = 0; d < 4; d++) begin
      bit_index = 64 * d + dropped % 64;
      expect_word(slices[bit_index / 32], 0, 32'd1 << (bit_index % 32), 32'd0,
                  $sformatf("map row %0d, DQ %0d at the dropped step %0d", row, d, dropped % 64));
    end
    drain(10);
  endtask

  task automatic test_train_drop();
    int last;
    program_codes();
    void'(control(partition_address(0, 0, PORT_MDQS), 8'h20));
    void'(control(partition_address(0, 2, PORT_HOST_DQ), 8'h31));

    // DRAM side: a whole MREP sweep, so that the map holds passes at step 43, then one with
    // bursts 20 cycles apart and step 43 dropped
    sweep(MODE_MREP, 0, 64);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
    sweep_with_drop(MODE_MREP, 0, 43, 20, last);
    after_drop(MODE_MREP, 0, 43, last);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));

    // host side: HWL, a step inside partition 0's eye on DQs 0 and 1, in the row that DQ 0 keeps
    sweep_with_drop(MODE_HWL, 2, 38 * 64 + 50, 11, last);
    after_drop(MODE_HWL, 2, 38 * 64 + 50, last);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
    drain();
    check_words();
  endtask

  // A TRAIN write right behind a training burst's frame: that burst stays in the old sweep, and
  // the next one is the new sweep's step 0 with pattern word 0.
  task automatic test_train_restart();
    int start;
    int last;
    program_codes();

    // MREP into MREP, bursts 10 cycles apart before the restart and 12 after it
    start = control(ldb_pkg::CW_TRAIN, MODE_MREP) + 1;
    for (int i = 0; i < 20; i++) start = plan.read(0, start) + 10;
    last = control(ldb_pkg::CW_TRAIN, MODE_MREP);
    start = last + 6;
    for (int i = 0; i < 64; i++) start = plan.read(0, start) + 12;
    drain(420);
    for (int r = 5; r <= 8; r++) void'(plan.mpr(12'(r), next_free()));
    read_map(2, 1);
    drain(10);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));

    // MREP into HWL, the old sweep's last burst a read framed just before the write
    start = control(ldb_pkg::CW_TRAIN, MODE_MREP) + 1;
    for (int i = 0; i < 6; i++) start = plan.read(1, start) + 10;
    last = control(ldb_pkg::CW_TRAIN, MODE_HWL);
    start = last + 1;
    for (int i = 0; i < 70; i++) start = plan.write(1, start) + 11;
    drain(40);
    read_map(1, 1);
    drain(10);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));

    // HWL into MREP
    start = control(ldb_pkg::CW_TRAIN, MODE_HWL) + 1;
    for (int i = 0; i < 6; i++) start = plan.write(2, start) + 10;
    last = control(ldb_pkg::CW_TRAIN, MODE_MREP);
    start = last + 1;
    for (int i = 0; i < 64; i++) start = plan.read(2, start) + 12;
    drain(420);
    for (int r = 5; r <= 8; r++) void'(plan.mpr(12'(r), next_free()));
    drain(10);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
    drain();
  endtask

  // Write and read-back pairs of MWD or DWL, 12 cycles apart. A read latency far above the write
  // latency lets each read be framed right after its write.
  task automatic pattern_pairs(int rank, int count);
    int start;
    for (int i = 0; i < count; i++) begin
      start = plan.write(rank, next_free() + 8);
      void'(plan.read(rank, start + 2));
    end
  endtask

  // A WR framed right before a TRAIN write of MWD or DWL carries the old sweep's next word.
  task automatic test_pattern_restart();
    int start;
    program_codes();
    void'(control(ldb_pkg::CW_WL, 8'd10));
    void'(control(ldb_pkg::CW_RL, 8'd31));
    void'(control(ldb_pkg::CW_SEED0, 8'he9));

    // MWD into MWD; the seed written right after the restart is not yet the sweep's
    void'(control(ldb_pkg::CW_TRAIN, MODE_MWD));
    pattern_pairs(0, 4);
    void'(plan.write(0, next_free()));
    void'(control(ldb_pkg::CW_TRAIN, MODE_MWD));
    void'(control(ldb_pkg::CW_SEED0, 8'h5c));
    pattern_pairs(0, 5);

    // MWD into DWL, from the new seed
    void'(plan.write(1, next_free()));
    void'(plan.read(1, next_free()));
    void'(control(ldb_pkg::CW_TRAIN, MODE_DWL));
    pattern_pairs(1, 5);

    // DWL into MWD, both writes framed before the restart
    void'(plan.write(2, next_free()));
    void'(plan.write(2, next_free() + 2));
    void'(control(ldb_pkg::CW_TRAIN, MODE_MWD));
    pattern_pairs(2, 3);
    drain(10);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
    void'(plan.write(0, next_free()));
    drain();
  endtask

  // WRs framed before the TRAIN write of MWD or DWL carry the host's data, and those framed after
  // it the pattern from word 0, also after the sweep's last step.
  task automatic test_pattern_start();
    int start;
    program_codes();
    void'(control(ldb_pkg::CW_WL, 8'd17));
    for (int mode = MODE_MWD; mode <= MODE_DWL; mode++) begin
      start = plan.write(1, next_free());
      start = plan.write(3, start + 5);
      void'(control(ldb_pkg::CW_TRAIN, 8'(mode)));
      for (int i = 0; i < 3; i++) void'(plan.write(i, next_free() + 2));
      drain(10);
      void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
      void'(plan.write(0, next_free()));
      drain(10);
    end

    // a whole sweep, then writes after its last step, the DRAM's store emptied first
    for (int n = 0; n < NIBBLES; n++) dram_store[n] = new();
    sweep(MODE_MWD, 1, 64);
    check_eye(MODE_MWD);
    for (int i = 0; i < 3; i++) void'(plan.write(i, next_free() + 1));
    drain(10);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
    void'(plan.write(1, next_free()));
    drain();
  endtask

  // WRs of pattern_seed and the word that each carries, checked beside the model
  int seed_write_frame [$];
  int seed_write_first [$];
  bit [31:0] seed_write_word [$];
  bit seed_write_host [$];
  int seed_write_dropped [$];
  string seed_write_what [$];

  // frames at fixed cycles
  function automatic void control_at(bit [7:0] address, bit [7:0] data, int start);
    if (plan.control(address, data, start) != start + 4)
      fail($sformatf("bench: control word %02h planned for cycle %0d was placed later", address, start));
  endfunction

  function automatic void seed_write(int rank, int start, bit [31:0] word, bit host, string what, int dropped = -1);
    if (plan.write(rank, start) != start) fail($sformatf("bench: WR planned for cycle %0d was placed later", start));
    watched_frame[start] = 1;
    seed_write_frame.push_back(start);
    seed_write_first.push_back(start + 1 + plan.wl + 7 + plan.delay[rank]);
    seed_write_word.push_back(word);
    seed_write_host.push_back(host);
    seed_write_dropped.push_back(dropped);
    seed_write_what.push_back(what);
  endfunction

  // Waits for each write's four beats, in window order, and compares them in every partition.
  task automatic check_seed_writes();
    bit [31:0] seen [NIBBLES];
    bit [31:0] expected;
    burst b;
    int first;
    int place;
    int order [$];
    int i;

    // window order
    foreach (seed_write_first[w]) begin
      place = order.size();
      while (place > 0 && seed_write_first[order[place - 1]] > seed_write_first[w]) place--;
      order.insert(place, w);
    end

    foreach (order[j]) begin
      i = order[j];
      first = seed_write_first[i];
      for (int k = 0; k < 4; k++) begin
        wait_until(first + k);
        if (cycle_now != first + k) fail($sformatf("bench: beat %0d of the WR of frame %0d was due in cycle %0d", k, seed_write_frame[i], first + k));
        for (int n = 0; n < NIBBLES; n++) seen[n][8 * k +: 8] = dphy_wdata[8 * n +: 8];
      end
      for (int n = 0; n < NIBBLES; n++) begin
        expected = seed_write_word[i];
        if (seed_write_host[i]) begin
          b = watched.exists(seed_write_frame[i]) ? watched[seed_write_frame[i]][n] : null;
          if (b == null || b.delivered != 4'hf) begin
            fail($sformatf("bench: host data of the WR of frame %0d in nibble %0d was not kept", seed_write_frame[i], n));
            continue;
          end
          expected = b.sent;
        end
        if (n == seed_write_dropped[i]) expected = 0;
        if (seen[n] != expected)
          fail($sformatf("%s: WR of frame %0d (%s), nibble %0d: dphy_wdata %08h in cycles %0d to %0d, expected %08h",
                         test_name, seed_write_frame[i], seed_write_what[i], n, seen[n], first, first + 3, expected));
      end
    end
    seed_write_frame.delete();
    seed_write_first.delete();
    seed_write_word.delete();
    seed_write_host.delete();
    seed_write_dropped.delete();
    seed_write_what.delete();
  endtask

  // Sweep A's two pattern writes are framed before sweep B's TRAIN write, and their windows open
  // after it, so they carry A's words 0 and 1. B's own WRs carry B's words from B's seed, which
  // differs from A's in its low byte, or the host's data where B is neither MWD nor DWL. Frame
  // offsets from base are those of the case at base 752.
  task automatic seed_restart(int base, int mode_a, int mode_b, bit [31:0] seed_a, bit [7:0] seed_b_low,
                              bit [31:0] words_a [2], bit [31:0] words_b [4]);
    int start;
    int spacing;
    bit host_b;
    host_b = !(mode_b == MODE_MWD || mode_b == MODE_DWL);
    spacing = (mode_b == MODE_HWL) ? 12 : 4;

    // sweep A
    for (int b = 0; b < 4; b++) control_at(8'(ldb_pkg::CW_SEED0 + b), seed_a[8 * b +: 8], base + 5 * b);
    control_at(ldb_pkg::CW_TRAIN, 8'(mode_a), base + 20);
    seed_write(0, base + 27, words_a[0], 0, "sweep A, word 0");
    seed_write(3, base + 32, words_a[1], 0, "sweep A, word 1");

    // sweep B, its seed's low byte written anew
    control_at(ldb_pkg::CW_SEED0, seed_b_low, base + 34);
    control_at(ldb_pkg::CW_TRAIN, 8'(mode_b), base + 39);

    // B's own writes, the last one to another rank after an idle cycle
    start = base + 46;
    for (int i = 0; i < 4; i++) begin
      seed_write((i < 3) ? 1 : 2, start, words_b[i], host_b, host_b ? "sweep B, host data" : $sformatf("sweep B, word %0d", i));
      start += (i == 2) ? spacing + 1 : spacing;
    end
    check_seed_writes();
    drain(10);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
  endtask

  // The same with A's first pattern write dropped in partition 2 by its host strobe-domain reset,
  // which is set before the write's frame and cleared once its window has opened. The dropped
  // write still takes its seed, so every partition carries the same words after it.
  task automatic seed_restart_drop(int base);
    bit [7:0] address;
    address = partition_address(2, 0, 7);

    // sweep A, partition 2's host strobe domain in reset for its first write
    for (int b = 0; b < 4; b++) control_at(8'(ldb_pkg::CW_SEED0 + b), 8'(32'hc3a5_1e77 >> (8 * b)), base + 5 * b);
    control_at(ldb_pkg::CW_TRAIN, MODE_MWD, base + 20);
    control_at(address, 8'h01, base + 25);
    seed_write(0, base + 30, 32'hc3a5_1e77, 0, "sweep A, word 0, dropped in nibble 2", 2);
    control_at(ldb_pkg::CW_SEED0, 8'h90, base + 32);
    seed_write(0, base + 37, 32'h874a_3cee, 0, "sweep A, word 1");

    // sweep B, the reset cleared after A's first window has opened
    control_at(ldb_pkg::CW_TRAIN, MODE_MWD, base + 39);
    control_at(address, 8'h00, base + 52);
    seed_write(1, base + 57, 32'hc3a5_1e90, 0, "sweep B, word 0");
    seed_write(1, base + 61, 32'h874a_3d20, 0, "sweep B, word 1");
    check_seed_writes();
    drain(10);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
  endtask

  // Sweeps of MWD or DWL, each TRAIN write followed directly by the sweep's only WR, so that the
  // windows of several sweeps' first pattern writes are open at once. In the first part every
  // sweep has a new seed. In the second, pairs follow with no gap and the seed changes between
  // runs of six, which keeps the slots of five writes at once, the most that the frames allow.
  task automatic seed_stress();
    bit [31:0] seed;
    int byte_index;
    int start;
    int mode;
    int kept_from [$];
    int kept_to [$];
    int kept;
    int most [2];

    seed = 32'h6d2b_94e1;
    for (int b = 0; b < 4; b++) control_at(8'(ldb_pkg::CW_SEED0 + b), seed[8 * b +: 8], next_free());
    for (int part = 0; part < 2; part++) begin
      kept_from.delete();
      kept_to.delete();
      for (int i = 0; i < 24; i++) begin
        if (part == 0 || i % 6 == 0) begin
          byte_index = (part == 0) ? i % 4 : i / 6;
          seed[8 * byte_index +: 8] ^= 8'(random_range(1, 255));
          control_at(8'(ldb_pkg::CW_SEED0 + byte_index), seed[8 * byte_index +: 8], plan.free);
        end
        mode = random_range(MODE_MWD, MODE_DWL);
        control_at(ldb_pkg::CW_TRAIN, 8'(mode), plan.free);
        start = plan.free;
        seed_write(random_range(0, 3), start, seed, 0, $sformatf("stress part %0d, sweep %0d of mode %0d, word 0", part, i, mode));

        // A kept slot lives from C+4 to W+3.
        kept_from.push_back(start + 5);
        kept_to.push_back(start + 1 + plan.wl + 3);
      end
      most[part] = 0;
      foreach (kept_from[i]) begin
        kept = 0;
        foreach (kept_from[j]) if (kept_from[j] <= kept_from[i] && kept_to[j] >= kept_from[i]) kept++;
        if (kept > most[part]) most[part] = kept;
      end
    end
    $display("pattern_seed: up to %0d and %0d first pattern writes kept at once", most[0], most[1]);
    if (most[0] < 3 || most[1] < 5) fail("bench: the stress keeps fewer first pattern writes at once than planned");
    check_seed_writes();
    drain(10);

    // an ordinary write after the end
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
    seed_write(2, next_free(), 32'd0, 1, "after mode 0, host data");
    check_seed_writes();
    drain(10);
  endtask

  // A burst belongs to its sweep by its frame: pattern writes framed before a restart keep the
  // earlier sweep's words and seed, and each sweep's first pattern write starts from its own seed.
  task automatic test_pattern_seed();
    void'(control(ldb_pkg::CW_WL, 8'd25));
    rank_delays(0, 0, 0, 0);

    // MWD into MWD, then from and into DWL, into MREP and HWL, and with a dropped write
    seed_restart(752, MODE_MWD, MODE_MWD, 32'hbc68_c18e, 8'hdd, '{32'hbc68_c18e, 32'h78d1_831d},
                 '{32'hbc68_c1dd, 32'h78d1_83bb, 32'hf1a3_0776, 32'he346_0eed});
    seed_restart(next_free(), MODE_DWL, MODE_MWD, 32'h1f2e_3d4c, 8'h37, '{32'h1f2e_3d4c, 32'h3e5c_7a99},
                 '{32'h1f2e_3d37, 32'h3e5c_7a6f, 32'h7cb8_f4de, 32'hf971_e9bc});
    seed_restart(next_free(), MODE_MWD, MODE_DWL, 32'h9a0b_7c61, 8'ha2, '{32'h9a0b_7c61, 32'h3416_f8c2},
                 '{32'h9a0b_7ca2, 32'h3416_f944, 32'h682d_f288, 32'hd05b_e511});
    seed_restart(next_free(), MODE_DWL, MODE_DWL, 32'h5e11_d0c3, 8'h08, '{32'h5e11_d0c3, 32'hbc23_a186},
                 '{32'h5e11_d008, 32'hbc23_a010, 32'h7847_4020, 32'hf08e_8040});
    seed_restart(next_free(), MODE_MWD, MODE_MREP, 32'he4a7_298b, 8'h6f, '{32'he4a7_298b, 32'hc94e_5316},
                 '{32'd0, 32'd0, 32'd0, 32'd0});
    seed_restart(next_free(), MODE_DWL, MODE_HWL, 32'h3c5a_7e19, 8'h42, '{32'h3c5a_7e19, 32'h78b4_fc33},
                 '{32'd0, 32'd0, 32'd0, 32'd0});
    seed_restart_drop(next_free());

    // many sweeps' first pattern writes in flight at WL 31
    void'(control(ldb_pkg::CW_WL, 8'd31));
    seed_stress();
    drain();
  endtask

  // WR windows out of frame order across two sweeps. An MREP sweep trains reads, so a WL write
  // during it may put a later WR's window ahead of an earlier one's. Sweep A's pattern writes are
  // framed before the MREP TRAIN write and sweep B's after the next one of MWD, and with WL down
  // from 31 to 10 B's first pattern write has its window before A's first (first case) or A's
  // second (second case). Each write must still carry the word of the sweep of its frame.
  task automatic test_pattern_order();
    int base;
    void'(control(ldb_pkg::CW_WL, 8'd31));

    // A's first pattern write after B's
    base = next_free();
    for (int b = 0; b < 4; b++) control_at(8'(ldb_pkg::CW_SEED0 + b), 8'(32'h2468_ace1 >> (8 * b)), base + 5 * b);
    control_at(ldb_pkg::CW_TRAIN, MODE_MWD, base + 20);
    control_at(ldb_pkg::CW_SEED0, 8'h5b, base + 25);
    seed_write(0, base + 30, 32'h2468_ace1, 0, "sweep A, word 0");
    control_at(ldb_pkg::CW_TRAIN, MODE_MREP, base + 32);
    control_at(ldb_pkg::CW_WL, 8'd10, base + 37);
    control_at(ldb_pkg::CW_TRAIN, MODE_MWD, base + 42);
    seed_write(0, base + 47, 32'h2468_ac5b, 0, "sweep B, word 0, window before A's word 0");
    seed_write(0, base + 57, 32'h48d1_58b7, 0, "sweep B, word 1");
    check_seed_writes();
    drain(10);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
    void'(control(ldb_pkg::CW_WL, 8'd31));

    // A's second pattern write after B's first
    base = next_free();
    for (int b = 0; b < 4; b++) control_at(8'(ldb_pkg::CW_SEED0 + b), 8'(32'h7193_b5d2 >> (8 * b)), base + 5 * b);
    control_at(ldb_pkg::CW_TRAIN, MODE_MWD, base + 20);
    seed_write(0, base + 25, 32'h7193_b5d2, 0, "sweep A, word 0");
    control_at(ldb_pkg::CW_SEED0, 8'hc4, base + 27);
    seed_write(0, base + 33, 32'he327_6ba5, 0, "sweep A, word 1");
    control_at(ldb_pkg::CW_TRAIN, MODE_MREP, base + 35);
    control_at(ldb_pkg::CW_WL, 8'd10, base + 40);
    control_at(ldb_pkg::CW_TRAIN, MODE_MWD, base + 45);
    seed_write(0, base + 50, 32'h7193_b5c4, 0, "sweep B, word 0, window before A's word 1");
    check_seed_writes();
    drain(10);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
    drain();
  endtask

  // From the last step's last data cycle L on, the swept code shows either the last step or the
  // active code up to L+3, and the active code from L+4.
  task automatic check_sweep_end(int port, int last_data, bit [7:0] active);
    bit [7:0] seen;
    for (int c = last_data + 1; c <= last_data + 8; c++) begin
      wait_until(c);
      for (int n = 0; n < NIBBLES; n++) begin
        seen = (port == PORT_MDQS) ? dphy_mdqs_code[8 * n +: 8] : dphy_mdq_code[8 * n +: 8];
        if (c >= last_data + 4 ? seen != active : (seen != active && seen != 8'd63))
          fail($sformatf("sweep end: code port %0d of nibble %0d in cycle %0d (L+%0d) shows %02h, the active code is %02h",
                         port, n, c, c - last_data, seen, active));
      end
    end
  endtask

  task automatic test_sweep_end();
    int start;
    int previous;
    int last_data;
    program_codes();
    void'(control(ldb_pkg::CW_WL, 8'd10));
    void'(control(ldb_pkg::CW_RL, 8'd16));
    void'(control(8'(ldb_pkg::CW_BROADCAST + 8 * 3 + PORT_MDQS), 8'h2e));
    void'(control(8'(ldb_pkg::CW_BROADCAST + 8 * 3 + PORT_MDQ), 8'h1b));

    // MREP, then an ordinary WR whose DRAM-side load falls at L+4
    start = control(ldb_pkg::CW_TRAIN, MODE_MREP) + 1;
    for (int i = 0; i < 64; i++) begin
      previous = plan.read(3, start);
      start = previous + 12;
    end
    last_data = previous + 1 + plan.rl + 3;
    void'(plan.write(3, previous + 7));
    check_sweep_end(PORT_MDQS, last_data, 8'h2e);
    drain(10);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));

    // MWD, the last training RD followed by an ordinary RD
    start = control(ldb_pkg::CW_TRAIN, MODE_MWD) + 1;
    for (int i = 0; i < 64; i++) begin
      start = plan.write(3, start);
      previous = plan.read(3, start + plan.wl - plan.rl + 12);
      start = previous + 12;
    end
    last_data = previous + 1 + plan.rl + 3;
    void'(plan.read(3, previous + 6));
    check_sweep_end(PORT_MDQ, last_data, 8'h1b);
    drain(10);
    void'(control(ldb_pkg::CW_TRAIN, MODE_NONE));
    drain();
  endtask

  // main
  initial begin
    int seed;
    int period_ps;
    real period_arg;
    int limit_cycles;

    rst_n = 0;
    bcom_cmd = 0;
    bcom_odt = 0;
    bcom_cke = 1;
    scan_en = 0;
    scan_in = 0;
    clk = 0;
    cycle_now = 0;

    period_arg = 0.833;
    void'($value$plusargs("period_ns=%f", period_arg));
    period_ps = $rtoi(period_arg * 1000.0 + 0.5);
    period_ns = real'(period_ps) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    high_ns = real'(period_ps / 2) / 1000.0;
    first_edge_ns = low_ns;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_limit));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ test_name.len();
    if (random_state == 0) random_state = 1;

    model = new();
    model.period_ns = period_ns;
    plan = new();
    for (int n = 0; n < NIBBLES; n++) begin
      plans[SIDE_HOST][n] = new();
      plans[SIDE_DRAM][n] = new();
      codes_seen[n] = new();
      dram_store[n] = new();
      base_phase[SIDE_HOST][n] = 0.22 + 0.11 * real'(n);
      base_phase[SIDE_DRAM][n] = 0.78 - 0.1 * real'(n);
      store_word[n] = 0;
    end

    // reset at the start, then traffic
    plan.chip_reset(1, 12);
    drive(1);
    running = 1;
    fork
      forever begin
        #(low_ns) clk = 1;
        #(high_ns) clk = 0;
      end
    join_none

    limit_cycles = 120000;
    fork
      begin
        #(real'(limit_cycles) * period_ns);
        $display("BENCH FAIL: watchdog after %0d cycles in %s", limit_cycles, test_name);
        $finish;
      end
    join_none

    wait_until(14);
    case (test_name)
      "workload": test_workload();
      "rank_switch": test_rank_switch();
      "strobe": test_strobe();
      "chip_reset": test_chip_reset();
      "strobe_reset": test_strobe_reset();
      "cw_traffic": test_cw_traffic();
      "train_dram": test_train_dram();
      "train_host": test_train_host();
      "train_1d": test_train_1d();
      "slip": test_slip();
      "mpr_sweep": test_mpr_sweep();
      "random": test_random();
      "stream_end": test_stream_end();
      "late_restart": test_late_restart();
      "reset_strobe": test_reset_strobe();
      "train_drop": test_train_drop();
      "train_restart": test_train_restart();
      "pattern_restart": test_pattern_restart();
      "pattern_start": test_pattern_start();
      "pattern_seed": test_pattern_seed();
      "pattern_order": test_pattern_order();
      "sweep_end": test_sweep_end();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    foreach (plans[s, n]) if (plans[s][n].slot.size() != 0) fail($sformatf("bench: strobe %0d/%0d has beats left", s, n));
    $display("FIGURE cycles %0d", cycle_now);
    if (test_name == "workload") begin
      $display("FIGURE write_bits_per_cycle %0.2f", 8.0 * real'(write_beats) / real'(write_last - write_first + 1));
      $display("FIGURE read_bits_per_cycle %0.2f", 8.0 * real'(read_beats) / real'(read_last - read_first + 1));
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
