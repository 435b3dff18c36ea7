#!/bin/sh
# Netlist of the top's own logic with the partitions as black boxes, mapped to
# the kit's slow-corner cells, for the early constraint check in CI. It skips
# the partition's back end, which the flow's own top synthesis waits for.
# Usage: scripts/core_netlist.sh OUTPUT.v
set -eu
out=$1
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
stub="$out.nibble_stub.sv"
top_files="rtl/ldb_pkg.sv rtl/ldb_bcom_decoder.sv rtl/ldb_cw_file.sv rtl/ldb_cmd_pipe.sv rtl/ldb_train_seq.sv rtl/ldb_core.sv"

# the partition's port list alone
mkdir -p "$(dirname "$out")"
sed -n '1,/^);/p' rtl/ldb_nibble.sv > "$stub"
echo endmodule >> "$stub"
liberty="$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
gunzip -c $lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz > "$out.simple.lib"
gunzip -c $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz > "$out.invbuf.lib"
yosys -q -p "
  read_liberty -lib $out.simple.lib $out.invbuf.lib $liberty;
  read_slang $top_files $stub --top ldb_core --empty-blackboxes;
  hierarchy -top ldb_core;
  synth -top ldb_core -flatten;
  dfflibmap -liberty $liberty;
  abc -liberty $out.simple.lib -liberty $out.invbuf.lib -liberty $liberty;
  opt_clean -purge;
  hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L;
  write_verilog -noattr -noexpr $out
"
rm -f "$out.simple.lib" "$out.invbuf.lib" "$stub"
test -s "$out"
echo "wrote $out"
