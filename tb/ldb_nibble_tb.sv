// Partition testbench of ldb_nibble: training status by MPR reads, MPR words and read bursts of DRAM sweeps
module ldb_nibble_tb;
  import ldb_model::*;

  logic        clk;
  logic        rst_n;
  logic        dqs_clk;
  logic        mdqs_clk;
  logic        ctl_cw_we;
  logic [5:0]  ctl_cw_addr;
  logic [7:0]  ctl_cw_data;
  logic        ctl_wr_start;
  logic [1:0]  ctl_wr_rank;
  logic        ctl_wr_train;
  logic        ctl_wr_pattern;
  logic        ctl_rd_start;
  logic [1:0]  ctl_rd_rank;
  logic        ctl_rd_train;
  logic        ctl_mpr_rd;
  logic [11:0] ctl_mpr_addr;
  logic        ctl_host_sel;
  logic [1:0]  ctl_host_rank;
  logic        ctl_dram_sel;
  logic [1:0]  ctl_dram_rank;
  logic [2:0]  ctl_train_mode;
  logic        ctl_train_start;
  logic        ctl_seed_keep;
  logic [5:0]  ctl_train_phase;
  logic [5:0]  ctl_train_vref;
  logic        ctl_odt;
  logic [7:0]  hstb_wdata;
  logic        hstb_valid;
  wire  [7:0]  hphy_rdata;
  wire         hphy_dqs_en;
  wire         hphy_dqs_toggle;
  wire         hphy_odt;
  wire  [7:0]  hphy_dq_code;
  wire  [7:0]  hphy_deskew;
  wire  [7:0]  hphy_vref;
  logic [7:0]  dstb_rdata;
  logic        dstb_valid;
  wire  [7:0]  dphy_wdata;
  wire         dphy_mdqs_en;
  wire         dphy_mdqs_toggle;
  wire         dphy_rcv_en;
  wire  [7:0]  dphy_mdqs_code;
  wire  [7:0]  dphy_mdq_code;
  wire  [7:0]  dphy_deskew;
  wire  [7:0]  dphy_vref;
  logic        scan_en;
  logic [2:0]  scan_in;
  wire  [2:0]  scan_out;

  ldb_nibble dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .dqs_clk          (dqs_clk),
    .mdqs_clk         (mdqs_clk),
    .ctl_cw_we        (ctl_cw_we),
    .ctl_cw_addr      (ctl_cw_addr),
    .ctl_cw_data      (ctl_cw_data),
    .ctl_wr_start     (ctl_wr_start),
    .ctl_wr_rank      (ctl_wr_rank),
    .ctl_wr_train     (ctl_wr_train),
    .ctl_wr_pattern   (ctl_wr_pattern),
    .ctl_rd_start     (ctl_rd_start),
    .ctl_rd_rank      (ctl_rd_rank),
    .ctl_rd_train     (ctl_rd_train),
    .ctl_mpr_rd       (ctl_mpr_rd),
    .ctl_mpr_addr     (ctl_mpr_addr),
    .ctl_host_sel     (ctl_host_sel),
    .ctl_host_rank    (ctl_host_rank),
    .ctl_dram_sel     (ctl_dram_sel),
    .ctl_dram_rank    (ctl_dram_rank),
    .ctl_train_mode   (ctl_train_mode),
    .ctl_train_start  (ctl_train_start),
    .ctl_seed_keep    (ctl_seed_keep),
    .ctl_train_phase  (ctl_train_phase),
    .ctl_train_vref   (ctl_train_vref),
    .ctl_odt          (ctl_odt),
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

  real period_ns;
  real low_ns;
  real high_ns;
  int cycle_now;
  bit running;
  int errors;

  // stimulus, by the cycle whose rising edge samples it
  bit        reset_at [int];
  bit        cw_at [int];
  bit [5:0]  cw_addr_at [int];
  bit [7:0]  cw_data_at [int];
  bit        read_at [int];       // 1 for a training burst
  bit        mpr_at [int];
  bit [11:0] mpr_addr_at [int];
  bit        start_at [int];
  bit [2:0]  mode_at [int];
  bit [5:0]  phase_at [int];
  bit [7:0]  beat_at [int];

  // expected outputs, by the cycle that launches them
  bit [7:0]  rdata_at [int];
  bit        receive_at [int];
  bit [7:0]  step_at [int];

  // Training status {done, busy}: status_value[i] holds from cycle status_from[i] + status_open[i]
  // on, and either it or the value before may show in the open cycles before.
  int        status_from [$];
  int        status_open [$];
  bit [1:0]  status_value [$];

  // status reads, by the cycle of the word's first beat: the cycle of the request
  int        status_read_at [int];

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0d: %s", cycle_now, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  // status changes
  function automatic void status_change(int from, int open, bit busy, bit done);
    status_from.push_back(from);
    status_open.push_back(open);
    status_value.push_back({done, busy});
  endfunction

  // values the status may have in one cycle, one bit for each {done, busy}
  function automatic bit [3:0] status_allowed(int cycle);
    bit [3:0] allowed;
    allowed = 4'b0000;
    for (int i = status_from.size() - 1; i >= 0; i--) begin
      if (cycle < status_from[i]) continue;
      allowed |= 4'b0001 << status_value[i];
      if (cycle >= status_from[i] + status_open[i]) return allowed;
      cycle = status_from[i] - 1;
    end
    return 4'b1111;
  endfunction

  // The word of an MPR read may show the status of any cycle from three cycles before the request
  // to the cycle after its first beat, as the reference model takes it.
  function automatic bit [3:0] status_read_allowed(int request);
    bit [3:0] allowed;
    allowed = 4'b0000;
    for (int c = request - 3; c <= request + 11; c++) allowed |= status_allowed(c);
    return allowed;
  endfunction

  function automatic string status_text(bit [3:0] allowed);
    string text;
    text = "";
    for (int v = 0; v < 4; v++) begin
      if (!allowed[v]) continue;
      if (text != "") text = {text, " or "};
      text = {text, $sformatf("%b", 2'(v))};
    end
    return text;
  endfunction

  // synthetic eye of the sweep: DQ d passes at phase p when this gives 1
  function automatic bit pass(int dq, int phase);
    case (dq)
      0: return 1;
      1: return phase >= 5 && phase <= 6;
      2: return (phase >= 20 && phase <= 44) || (phase >= 50 && phase <= 52);
      default: return (phase >= 5 && phase <= 7) || phase == 12;
    endcase
  endfunction

  // A training read whose first DRAM beat is due in cycle first, carrying pattern word
  // pattern and tested at phase step phase. DQs outside the eye have their bits inverted.
  function automatic void training_read(int first, bit [31:0] pattern, int phase);
    bit [31:0] word;
    word = pattern;
    for (int d = 0; d < 4; d++)
      if (!pass(d, phase)) word ^= {4{8'h11 << d}};
    read_at[first - 3] = 1;
    phase_at[first - 8] = 6'(phase);
    for (int k = 0; k < 4; k++) begin
      beat_at[first + k] = word[8 * k +: 8];
      receive_at[first + k] = 1;
      step_at[first + k] = 8'(phase);
      rdata_at[first + 7 + k] = word[8 * k +: 8];
    end
  endfunction

  // an ordinary read whose first DRAM beat is due in cycle first
  function automatic void plain_read(int first, bit [31:0] word);
    read_at[first - 3] = 0;
    for (int k = 0; k < 4; k++) begin
      beat_at[first + k] = word[8 * k +: 8];
      receive_at[first + k] = 1;
      rdata_at[first + 7 + k] = word[8 * k +: 8];
    end
  endfunction

  function automatic void mpr_read(int first, bit [11:0] address, bit [31:0] expected);
    mpr_at[first - 3] = 1;
    mpr_addr_at[first - 3] = address;
    for (int k = 0; k < 4; k++) rdata_at[first + 7 + k] = expected[8 * k +: 8];
  endfunction

  // Status word: the slip bits stay 0, since every burst of this test has its beats in time.
  function automatic void status_read(int first);
    mpr_read(first, 12'h000, 32'h0000_0000);
    status_read_at[first + 7] = first - 3;
  endfunction

  function automatic void train_start(int cycle, int mode);
    mode_at[cycle - 2] = 3'(mode);
    start_at[cycle] = 1;
    status_change(cycle, 8, 1, 0);
  endfunction

  // drive the inputs that rising edge cycle samples
  function automatic void drive(int cycle);
    rst_n = !reset_at.exists(cycle);
    ctl_cw_we = cw_at.exists(cycle);
    if (cw_at.exists(cycle)) begin
      ctl_cw_addr = cw_addr_at[cycle];
      ctl_cw_data = cw_data_at[cycle];
    end
    ctl_rd_start = read_at.exists(cycle);
    ctl_rd_train = read_at.exists(cycle) && read_at[cycle];
    ctl_mpr_rd = mpr_at.exists(cycle);
    if (mpr_at.exists(cycle)) ctl_mpr_addr = mpr_addr_at[cycle];
    ctl_train_start = start_at.exists(cycle);
    if (mode_at.exists(cycle)) ctl_train_mode = mode_at[cycle];
    if (phase_at.exists(cycle)) ctl_train_phase = phase_at[cycle];
  endfunction

  function automatic void expect_byte(string port, int cycle, bit [7:0] seen, bit [7:0] expected);
    if (seen !== expected) fail($sformatf("%s in cycle %0d: expected %02h, seen %02h", port, cycle, expected, seen));
  endfunction

  // outputs of one cycle
  function automatic void check(int cycle);
    bit [7:0] status_bits;
    bit [3:0] allowed;
    bit data_now;
    bit data_before;
    bit data_after;
    bit enable;
    bit toggle;

    if (cycle < 3) return;

    // training status in bits 4 (done) and 3 (busy) of the status word's first beat
    status_bits = 8'h00;
    if (status_read_at.exists(cycle)) begin
      status_bits = 8'h18;
      allowed = status_read_allowed(status_read_at[cycle]);
      if ($isunknown(hphy_rdata[4:3]) || !allowed[hphy_rdata[4:3]])
        fail($sformatf("status done/busy of the read in cycle %0d, seen in cycle %0d: expected %s, seen %b",
                       status_read_at[cycle], cycle, status_text(allowed), hphy_rdata[4:3]));
    end
    expect_byte("hphy_rdata", cycle, hphy_rdata & ~status_bits,
                (rdata_at.exists(cycle) ? rdata_at[cycle] : 8'd0) & ~status_bits);

    // host DQS around the data cycles
    data_now = rdata_at.exists(cycle);
    data_before = rdata_at.exists(cycle - 1);
    data_after = rdata_at.exists(cycle + 1);
    enable = data_now || data_before || data_after;
    toggle = data_now || (data_before && data_after);
    if (hphy_dqs_en !== enable || hphy_dqs_toggle !== toggle)
      fail($sformatf("hphy_dqs_en/toggle in cycle %0d: expected %b%b, seen %b%b", cycle, enable, toggle, hphy_dqs_en, hphy_dqs_toggle));

    if (dphy_rcv_en !== receive_at.exists(cycle))
      fail($sformatf("dphy_rcv_en in cycle %0d: expected %b, seen %b", cycle, receive_at.exists(cycle), dphy_rcv_en));
    if (step_at.exists(cycle)) expect_byte("dphy_mdqs_code", cycle, dphy_mdqs_code, step_at[cycle]);
    expect_byte("dphy_wdata", cycle, dphy_wdata, 8'd0);
    if (dphy_mdqs_en !== 1'b0 || dphy_mdqs_toggle !== 1'b0 || hphy_odt !== 1'b0)
      fail($sformatf("MDQS or ODT driven in cycle %0d", cycle));
  endfunction

  // clock, checks and stimulus
  always @(posedge clk) cycle_now++;

  always @(negedge clk) begin
    if (running) begin
      check(cycle_now);
      drive(cycle_now + 1);
    end
  end

  // Both PHYs run their strobes all the time, with the rising edge 0.4 of a cycle after each clk
  // edge, and launch each beat 100 ps after the edge before the one that captures it. The host
  // strobe never carries a valid beat.
  initial begin
    mdqs_clk = 0;
    dqs_clk = 0;
    dstb_valid = 0;
    dstb_rdata = 0;
    hstb_valid = 0;
    hstb_wdata = 0;
    @(posedge clk);
    forever begin
      #(0.4 * period_ns);
      mdqs_clk = 1;
      dqs_clk = 1;
      #(0.1);
      dstb_valid = beat_at.exists(cycle_now + 1);
      dstb_rdata = beat_at.exists(cycle_now + 1) ? beat_at[cycle_now + 1] : 8'(cycle_now * 37);
      #(high_ns - 0.1);
      mdqs_clk = 0;
      dqs_clk = 0;
      @(posedge clk);
    end
  end

  // schedule
  task automatic plan_test();
    bit [31:0] seed;
    bit [31:0] pattern;
    bit [63:0] flags [4];
    bit [255:0] row;
    bit [31:0] result;
    int first;
    int start;
    int last_data;

    // chip reset at power-up
    for (int c = 1; c <= 10; c++) reset_at[c] = 1;
    status_change(1, 2, 0, 0);

    // pattern seed, global words 4 to 7
    seed = 32'h5a3c_e187;
    for (int b = 0; b < 4; b++) begin
      cw_at[20 + b] = 1;
      cw_addr_at[20 + b] = 6'(32 + 4 + b);
      cw_data_at[20 + b] = seed[8 * b +: 8];
    end
    status_read(40);

    // an MREP sweep with status reads between its bursts, restarted after 30 bursts
    train_start(60, MODE_MREP);
    status_read(74);
    pattern = seed;
    first = 80;
    for (int i = 0; i < 30; i++) begin
      training_read(first, pattern, i);
      if (i % 5 == 2) status_read(first + 6);
      pattern = pattern_next(pattern);
      first += 12;
    end
    status_read(first + 6);
    start = first + 30;
    status_read(start);
    train_start(start, MODE_MREP);

    // all 64 steps from the restart, the pattern starting again from the seed
    pattern = seed;
    first = start + 20;
    for (int i = 0; i < 64; i++) begin
      training_read(first, pattern, i);
      if (i % 8 == 3 || i == 62) status_read(first + 6);
      pattern = pattern_next(pattern);
      first += 12;
    end

    // Busy holds to the last data cycle of the last burst. The analysis of one row takes a few
    // cycles after it, so 60 cycles on done is certain. Status reads run back to back across it.
    last_data = first - 9;
    status_change(last_data, 60, 0, 1);
    first -= 6;
    for (int i = 0; i < 20; i++) begin
      status_read(first);
      first += 4;
    end

    // results and map row 0, then the status again
    for (int d = 0; d < 4; d++)
      for (int p = 0; p < 64; p++) flags[d][p] = pass(d, p);
    row = {flags[3], flags[2], flags[1], flags[0]};
    for (int r = 1; r < 16; r++) begin
      result = 0;
      if (r >= 5 && r <= 8) result = eye_math::row_result(flags[r - 5], 0);
      mpr_read(first, 12'(r), result);
      first += 4;
    end
    for (int s = 0; s < 8; s++) begin
      mpr_read(first, 12'(12'h800 | s), row[32 * s +: 32]);
      first += 4;
    end
    mpr_read(first, 12'hc00, 32'h0000_0000);
    first += 4;
    status_read(first);

    // an ordinary read after the sweep, which leaves the status alone
    first += 20;
    plain_read(first, 32'h96c3_0fa5);
    status_read(first + 6);

    // a third sweep, and a chip reset two cycles into the data of its fifth burst, which is dropped
    start = first + 50;
    status_read(start);
    train_start(start, MODE_MREP);
    status_read(start + 14);
    pattern = seed;
    first = start + 20;
    for (int i = 0; i < 5; i++) begin
      training_read(first, pattern, i);
      if (i == 1) status_read(first + 6);
      pattern = pattern_next(pattern);
      first += 12;
    end
    start = first - 10;
    for (int c = start; c < start + 3; c++) reset_at[c] = 1;
    mode_at[start] = MODE_NONE;
    status_change(start, 2, 0, 0);
    for (int c = start + 2; c < start + 20; c++) begin
      rdata_at.delete(c);
      receive_at.delete(c);
      step_at.delete(c);
      status_read_at.delete(c);
    end
    status_read(start + 30);
    mpr_read(start + 34, 12'h008, 32'h0000_0000);

    // the seed again, since the reset cleared it, and a whole sweep
    for (int b = 0; b < 4; b++) begin
      cw_at[start + 50 + b] = 1;
      cw_addr_at[start + 50 + b] = 6'(32 + 4 + b);
      cw_data_at[start + 50 + b] = seed[8 * b +: 8];
    end
    start += 70;
    train_start(start, MODE_MREP);
    status_read(start + 14);
    pattern = seed;
    first = start + 20;
    for (int i = 0; i < 64; i++) begin
      training_read(first, pattern, i);
      if (i % 16 == 9) status_read(first + 6);
      pattern = pattern_next(pattern);
      first += 12;
    end
    last_data = first - 9;
    status_change(last_data, 60, 0, 1);
    status_read(first + 70);
    mpr_read(first + 74, 12'h005, eye_math::row_result(flags[0], 0));

    // a chip reset while done is up
    start = first + 100;
    for (int c = start; c < start + 3; c++) reset_at[c] = 1;
    mode_at[start] = MODE_NONE;
    status_change(start, 2, 0, 0);
    status_read(start + 20);
    mpr_read(start + 24, 12'h005, 32'h0000_0000);
  endtask

  initial begin
    int period_ps;
    real period_arg;
    int last;
    string test_name;

    test_name = "training_status";
    void'($value$plusargs("test=%s", test_name));
    period_arg = 0.833;
    void'($value$plusargs("period_ns=%f", period_arg));
    period_ps = $rtoi(period_arg * 1000.0 + 0.5);
    period_ns = real'(period_ps) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    high_ns = real'(period_ps / 2) / 1000.0;

    clk = 0;
    cycle_now = 0;
    errors = 0;
    running = 0;
    scan_en = 0;
    scan_in = 0;
    ctl_wr_start = 0;
    ctl_wr_rank = 0;
    ctl_wr_train = 0;
    ctl_wr_pattern = 0;
    ctl_seed_keep = 0;
    ctl_rd_rank = 0;
    ctl_host_sel = 0;
    ctl_host_rank = 0;
    ctl_dram_sel = 0;
    ctl_dram_rank = 0;
    ctl_train_vref = 0;
    ctl_odt = 0;
    ctl_train_mode = 0;
    ctl_train_phase = 0;
    ctl_cw_addr = 0;
    ctl_cw_data = 0;
    ctl_mpr_addr = 0;

    if (test_name != "training_status") begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end
    plan_test();
    drive(1);
    running = 1;
    fork
      forever begin
        #(low_ns) clk = 1;
        #(high_ns) clk = 0;
      end
    join_none

    fork
      begin
        #(20000.0 * period_ns);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    void'(rdata_at.last(last));
    while (cycle_now < last + 40) @(negedge clk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
