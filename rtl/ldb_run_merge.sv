// Joins the pass-run summaries of two adjacent segments of 2**SPAN_BITS phase steps

module ldb_run_merge #(
  parameter int SPAN_BITS = 1
) (
  input  logic [SPAN_BITS:0]   low_prefix,
  input  logic [SPAN_BITS:0]   low_suffix,
  input  logic [SPAN_BITS:0]   low_best,
  input  logic [SPAN_BITS-1:0] low_start,
  input  logic [SPAN_BITS:0]   high_prefix,
  input  logic [SPAN_BITS:0]   high_suffix,
  input  logic [SPAN_BITS:0]   high_best,
  input  logic [SPAN_BITS-1:0] high_start,
  output logic [SPAN_BITS+1:0] prefix,
  output logic [SPAN_BITS+1:0] suffix,
  output logic [SPAN_BITS+1:0] best,
  output logic [SPAN_BITS:0]   start
);

  localparam logic [SPAN_BITS:0] SPAN = 1 << SPAN_BITS;

  logic [SPAN_BITS+1:0] low_prefix_wide;
  logic [SPAN_BITS+1:0] low_suffix_wide;
  logic [SPAN_BITS+1:0] low_best_wide;
  logic [SPAN_BITS+1:0] high_prefix_wide;
  logic [SPAN_BITS+1:0] high_suffix_wide;
  logic [SPAN_BITS+1:0] high_best_wide;
  logic [SPAN_BITS+1:0] cross_run;
  logic [SPAN_BITS:0]   cross_start;
  logic                 keep_low;
  logic                 keep_cross;

  assign low_prefix_wide = {1'b0, low_prefix};
  assign low_suffix_wide = {1'b0, low_suffix};
  assign low_best_wide = {1'b0, low_best};
  assign high_prefix_wide = {1'b0, high_prefix};
  assign high_suffix_wide = {1'b0, high_suffix};
  assign high_best_wide = {1'b0, high_best};

  // a segment is all passes when its prefix spans it
  assign prefix = low_prefix[SPAN_BITS] ? low_prefix_wide + high_prefix_wide : low_prefix_wide;
  assign suffix = high_suffix[SPAN_BITS] ? high_suffix_wide + low_suffix_wide : high_suffix_wide;

  // run across the boundary
  assign cross_run = low_suffix_wide + high_prefix_wide;
  assign cross_start = SPAN - low_suffix;

  // ties go to the lower start: low best, then the crossing run, then high best
  assign keep_low = (low_best_wide >= cross_run) & (low_best_wide >= high_best_wide);
  assign keep_cross = cross_run >= high_best_wide;

  always_comb begin
    if (keep_low) begin
      best = low_best_wide;
      start = {1'b0, low_start};
    end else if (keep_cross) begin
      best = cross_run;
      start = cross_start;
    end else begin
      best = high_best_wide;
      start = {1'b1, high_start};
    end
  end

endmodule
