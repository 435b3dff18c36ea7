// Nibble training: pattern compare, eye maps, eye analysis and MPR readback

module ldb_training
  import ldb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [2:0]  train_mode,
  input  logic        train_start,
  input  logic [31:0] seed,
  input  logic        seed_keep,
  input  logic        scan_en,

  // training bursts
  input  logic        host_burst_done,
  input  logic        host_burst_dropped,
  input  logic [31:0] host_burst_word,
  input  logic [5:0]  host_burst_phase,
  input  logic [5:0]  host_burst_vref,
  input  logic        dram_burst_done,
  input  logic        dram_burst_dropped,
  input  logic [31:0] dram_burst_word,
  input  logic [5:0]  dram_burst_phase,
  input  logic [5:0]  dram_burst_vref,

  // write pattern
  input  logic        pattern_next,
  input  logic        pattern_restart,
  output logic [31:0] pattern_word,

  // MPR
  input  logic        mpr_rd,
  input  logic [11:0] mpr_addr,
  output logic [31:0] mpr_word,

  // FIFO slip
  input  logic        host_slip,
  input  logic        dram_slip,

  output logic        sweep_active,
  output logic        train_busy,
  output logic        train_done
);

  logic                            sweep_host;
  logic [31:0]                     compare_word;
  logic                            burst_taken;
  logic                            pass_valid;
  logic [DQS_PER_NIBBLE-1:0]       pass_flags;
  logic [5:0]                      pass_phase;
  logic [5:0]                      pass_vref;
  logic                            mpr_host_read;
  logic                            mpr_dram_read;
  logic [5:0]                      mpr_row;
  logic                            host_enable;
  logic                            host_write;
  logic [5:0]                      host_address;
  logic                            dram_enable;
  logic                            dram_write;
  logic [5:0]                      dram_address;
  logic [MAP_WIDTH-1:0]            row_buffer;
  logic [MAP_WIDTH-1:0]            host_row;
  logic [MAP_WIDTH-1:0]            dram_row;
  logic                            analysis_valid;
  logic [5:0]                      analysis_row;
  logic [1:0]                      analysis_pass;
  logic                            analysis_last;
  logic                            analysis_done;
  logic [DQS_PER_NIBBLE-1:0][30:0] host_result;
  logic [DQS_PER_NIBBLE-1:0][30:0] dram_result;

  ldb_pattern_gen u_pattern_gen (
    .clk          (clk),
    .rst_n        (rst_n),
    .start         (train_start),
    .seed          (seed),
    .seed_keep     (seed_keep),
    .scan_en       (scan_en),
    .compare_next  (burst_taken),
    .write_next    (pattern_next),
    .write_restart (pattern_restart),
    .compare_word  (compare_word),
    .write_word    (pattern_word)
  );

  // a burst in the start cycle belongs to the old sweep and is dropped
  ldb_compare u_compare (
    .clk                (clk),
    .rst_n              (rst_n),
    .enable             (sweep_active & ~train_start),
    .host_side          (sweep_host),
    .host_burst_done    (host_burst_done),
    .host_burst_dropped (host_burst_dropped),
    .host_burst_word    (host_burst_word),
    .host_burst_phase   (host_burst_phase),
    .host_burst_vref    (host_burst_vref),
    .dram_burst_done    (dram_burst_done),
    .dram_burst_dropped (dram_burst_dropped),
    .dram_burst_word    (dram_burst_word),
    .dram_burst_phase   (dram_burst_phase),
    .dram_burst_vref    (dram_burst_vref),
    .pattern_word       (compare_word),
    .burst_taken        (burst_taken),
    .pass_valid         (pass_valid),
    .pass_flags         (pass_flags),
    .pass_phase         (pass_phase),
    .pass_vref          (pass_vref)
  );

  ldb_sweep_ctrl u_sweep_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .train_mode     (train_mode),
    .train_start    (train_start),
    .sweep_host     (sweep_host),
    .sweep_active   (sweep_active),
    .train_busy     (train_busy),
    .train_done     (train_done),
    .pass_valid     (pass_valid),
    .pass_flags     (pass_flags),
    .pass_phase     (pass_phase),
    .pass_vref      (pass_vref),
    .mpr_host_read  (mpr_host_read),
    .mpr_dram_read  (mpr_dram_read),
    .mpr_row        (mpr_row),
    .host_enable    (host_enable),
    .host_write     (host_write),
    .host_address   (host_address),
    .dram_enable    (dram_enable),
    .dram_write     (dram_write),
    .dram_address   (dram_address),
    .row_buffer     (row_buffer),
    .analysis_valid (analysis_valid),
    .analysis_row   (analysis_row),
    .analysis_pass  (analysis_pass),
    .analysis_last  (analysis_last),
    .analysis_done  (analysis_done)
  );

  // eye maps
  ldb_eye_map_ram u_host_eye_map (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (host_enable),
    .write      (host_write),
    .address    (host_address),
    .write_data (row_buffer),
    .read_data  (host_row)
  );

  ldb_eye_map_ram u_dram_eye_map (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (dram_enable),
    .write      (dram_write),
    .address    (dram_address),
    .write_data (row_buffer),
    .read_data  (dram_row)
  );

  ldb_eye_analysis u_eye_analysis (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .flush          (train_start),
    .analysis_host  (sweep_host),
    .host_row       (host_row),
    .dram_row       (dram_row),
    .analysis_valid (analysis_valid),
    .analysis_row   (analysis_row),
    .analysis_pass  (analysis_pass),
    .analysis_last  (analysis_last),
    .analysis_done  (analysis_done),
    .host_result    (host_result),
    .dram_result    (dram_result)
  );

  ldb_mpr_readback u_mpr_readback (
    .clk           (clk),
    .rst_n         (rst_n),
    .mpr_rd        (mpr_rd),
    .mpr_addr      (mpr_addr),
    .map_host_read (mpr_host_read),
    .map_dram_read (mpr_dram_read),
    .map_row       (mpr_row),
    .host_row      (host_row),
    .dram_row      (dram_row),
    .host_result   (host_result),
    .dram_result   (dram_result),
    .host_slip     (host_slip),
    .dram_slip     (dram_slip),
    .train_busy    (train_busy),
    .train_done    (train_done),
    .mpr_word      (mpr_word)
  );

endmodule
