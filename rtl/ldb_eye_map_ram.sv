// Eye-map SRAM with its read data registered at the macro pins

module ldb_eye_map_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [255:0] macro_data;
  logic         read_issued;
  logic         data_clk;

  fakeram7_64x256 u_ram (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= enable & ~write;
    end
  end

  // read data register
  ldb_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_issued),
    .force_on  (~rst_n),
    .test_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_data;
  end

endmodule
