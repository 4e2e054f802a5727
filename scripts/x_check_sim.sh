#!/usr/bin/env bash
# ============================================================================
# x_check_sim.sh  Four-state check of control outputs after reset
# ============================================================================
set -euo pipefail

netlist=$(realpath "${1:-build/tringa/1_synth.v}")
work=${2:-build/dft/x_check}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "X CHECK FAIL: $1"
  exit 1
}

[[ -f $netlist ]] || fail "netlist $netlist not found"
command -v iverilog >/dev/null || fail "iverilog not installed"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
# Flop and latch outputs get 100 ps in a run-time copy of the kit's models,
# so that registers behind clock gates and muxes see the old data.
sed -E 's/\bbuf \((Q|Q_N),/buf #(0.1) (\1,/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_qdelay.v"

models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$work/sg13g2_stdcell_qdelay.v" "$kit/sg13g2_io/verilog/sg13g2_io.v")
sram_dir=$kit/sg13g2_sram/verilog
for macro in $(grep -oE '^\s*RM_IHPSG13_\w+' "$netlist" | sort -u); do
  models+=("$sram_dir/$macro.v")
done
grep -qE '^\s*RM_IHPSG13_1P_' "$netlist" && models+=("$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
grep -qE '^\s*RM_IHPSG13_2P_' "$netlist" && models+=("$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# Bond pads have a layout only
for pad in $(grep -oE '^\s*bondpad_\w+' "$netlist" | sort -u); do
  printf 'module %s (inout pad);\nendmodule\n' "$pad"
done > "$work/bond_pads.v"
models+=("$work/bond_pads.v")

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# Functional mode with every clock running and the bus and link idle. From
# 50 core cycles after reset every control output is sampled on both clock
# edges for 400 cycles.
enables=""
for bit in $(seq 0 31); do
  enables+="      check(\"lb_ad[$bit] enable\", dut.u_pad_lb_ad_$bit.c2p_en);"$'\n'
done

cat > "$work/x_check_tb.v" <<VERILOG
\`timescale 1ns/10ps
module x_check_tb;
  reg clk = 0;
  reg lclk = 0;
  reg rin_clk = 0;
  reg tck = 0;
  reg rst_n = 0;
  integer unknown = 0;
  integer samples = 0;
  tri0 [31:0] lb_ad;
  wire lb_ready_n, lb_int_n, rout_flag, rout_clk, tdo;
  wire [15:0] rout_data;

  always #5 clk = ~clk;
  always #10 lclk = ~lclk;
  always #5 rin_clk = ~rin_clk;
  always #50 tck = ~tck;

  tringa_chip dut (
    .lb_ad(lb_ad), .lb_be_n(4'hf), .lb_ads_n(1'b1), .lb_blast_n(1'b1), .lb_wr(1'b0),
    .lb_ready_n(lb_ready_n), .lb_int_n(lb_int_n),
    .rin_data(16'h0000), .rin_flag(1'b0), .rin_clk(rin_clk),
    .rout_data(rout_data), .rout_flag(rout_flag), .rout_clk(rout_clk),
    .clk(clk), .rst_n(rst_n), .lclk(lclk), .tck(tck), .tms(1'b1), .tdi(1'b0), .tdo(tdo),
    .scan_en(1'b0), .test_mode(1'b0)
  );

  task check(input [8*16-1:0] name, input value);
    begin
      samples = samples + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown < 10)
          \$display("%0d ns: %0s is %b", \$time, name, value);
        unknown = unknown + 1;
      end
    end
  endtask

  task check_all;
    begin
      check("lb_ready_n", lb_ready_n);
      check("lb_int_n", lb_int_n);
      check("rout_flag", rout_flag);
      check("rout_clk", rout_clk);
      check("tdo", tdo);
$enables    end
  endtask

  initial begin
    #203 rst_n = 1;
    repeat (50) @(posedge clk);
    repeat (400) begin
      @(posedge clk);
      #1 check_all;
      @(negedge clk);
      #1 check_all;
    end
    if (unknown == 0)
      \$display("X CHECK PASS: %0d samples", samples);
    else
      \$display("X CHECK FAIL: %0d of %0d samples unknown", unknown, samples);
    \$finish;
  end
endmodule
VERILOG

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
log=$work/x_check.log
iverilog -g2012 -o "$work/x_check.vvp" -s x_check_tb "${models[@]}" "$netlist" "$work/x_check_tb.v" > "$log" 2>&1 \
  || fail "iverilog failed, see $log"
(cd "$work" && timeout 1800 vvp -n x_check.vvp) >> "$log" 2>&1 || fail "simulation failed, see $log"
grep -E '^[0-9]+ ns: |^X CHECK' "$log" || true
grep -q '^X CHECK PASS' "$log" || fail "see $log"
