#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [--chains FILE] [--netlist FILE] [--work DIR] [--seed N]
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/fbc_enc
database=$build/3_scan.odb
chains=$build/scan_chains.txt
netlist=
work=$build/scan_sim
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --chains) chains=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "FAIL unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "FAIL $*" >&2
  exit 1
}

# tools and inputs
for tool in openroad iverilog vvp timeout awk sed; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=(
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/empty.v"
)
for file in "${models[@]}" "$chains" tb/scan/scan_shift_tb.v tb/cells/ICGx1_ASAP7_75t_R.v sram/fakeregfile_64x64.v sram/fakeregfile_128x64.v; do
  [ -s "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# netlist
if [ -z "$netlist" ]; then
  [ -s "$database" ] || fail "missing $database"
  netlist=$build/3_scan.v
  # the fanout trees give a buffer and its output net the same name, which
  # Verilog refuses, so such buffers are renamed in this session only
  cat > "$work/write_netlist.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[\$block findNet [\$inst getName]] ne "NULL"} {
    \$inst rename [\$inst getName]_cell
  }
}
write_verilog $netlist
TCL
  openroad -exit -no_init -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "write_verilog, see $work/write_netlist.log"
fi
[ -s "$netlist" ] || fail "missing $netlist"

# cell models in every threshold flavour
# the kit's models come in RVT only, and the other flavours share their function.
# Flop outputs get 1 ns of delay, because the gated clocks arrive a few delta
# cycles late in a zero-delay netlist and would otherwise sample the new value.
# The clock gate's own model replaces the kit's
for flavour in L R SL; do
  cat "${models[@]}" \
    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
          -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #1 (QN, int_fwire_IQN);/' \
    | awk -v drop="ICGx1_ASAP7_75t_R" '$1 == "module" && $2 ~ "^" drop "[ (]*$" {skip = 1} !skip {print} skip && $1 == "endmodule" {skip = 0}' \
    > "$work/cells_$flavour.v"
done
grep -q "buf #1 (QN" "$work/cells_L.v" || fail "flop output delay not applied to the cell models"

# chains
# lengths, inversions and one state check for every flop, from the chain file
awk -v taps="$work/scan_taps.vh" -v plusargs="$work/plusargs" '
  NR == 1 {
    if ($0 != "chain order instance inverting clock") { print "bad header: " $0; failed = 1; exit 1 }
    next
  }
  NF != 5 { print "bad line " NR ": " $0; failed = 1; exit 1 }
  {
    chain = $1
    if (chain !~ /^[0-3]$/) { print "bad chain on line " NR; failed = 1; exit 1 }
    if ($2 != length_of[chain] + 0) { print "chain " chain " out of order on line " NR; failed = 1; exit 1 }
    if ($4 != "yes" && $4 != "no") { print "bad inversion on line " NR; failed = 1; exit 1 }
    parity[chain] = (parity[chain] + ($4 == "yes")) % 2
    name = $3
    gsub(/\\/, "", name)
    printf "    check_flop(%d, %d, %d, dut.\\%s .QN);\n", chain, $2, parity[chain], name > taps
    length_of[chain]++
  }
  END {
    if (failed)
      exit 1
    for (chain = 0; chain < 4; chain++) {
      if (length_of[chain] + 0 == 0) { print "chain " chain " is empty"; exit 1 }
      printf "+length%d=%d +invert%d=%d ", chain, length_of[chain], chain, parity[chain] > plusargs
      print "chain " chain ": " length_of[chain] " flops, inverting " parity[chain]
    }
  }
' "$chains" || fail "chain file $chains"

# simulation
iverilog -g2012 -o "$work/scan_shift.vvp" -I "$work" -s scan_shift_tb \
  tb/scan/scan_shift_tb.v "$netlist" sram/fakeregfile_64x64.v sram/fakeregfile_128x64.v \
  tb/cells/ICGx1_ASAP7_75t_R.v "$work"/cells_L.v "$work"/cells_R.v "$work"/cells_SL.v \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile, see $work/compile.log"; }

status=0
timeout 1800 vvp -n "$work/scan_shift.vvp" $(cat "$work/plusargs") +seed="$seed" > "$work/sim.log" 2>&1 || status=$?
grep -E "FAIL|ERROR|scan shift" "$work/sim.log" | head -20 || true
[ "$status" -eq 0 ] || fail "simulation exit status $status, see $work/sim.log"
! grep -qE "FAIL|ERROR" "$work/sim.log" || fail "mismatches, see $work/sim.log"
grep -q "^PASS scan shift" "$work/sim.log" || fail "no verdict in $work/sim.log"
echo "scan shift passed in $((SECONDS - start)) s"
