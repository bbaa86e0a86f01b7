#!/usr/bin/env bash
# usage: scripts/top_scan_shift.sh [PARTITION_NETLIST] [--database FILE] [--chains FILE]
#          [--partition-chains FILE] [--netlist FILE] [--work DIR] [--seed N]
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/thyme_fbc
database=$build/3_scan.odb
chains=$build/scan_chains.txt
partition_netlist=build/fbc_enc/3_scan.v
partition_chains=build/fbc_enc/scan_chains.txt
netlist=
work=$build/scan_sim
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --database) database=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --partition-chains) partition_chains=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    -*) echo "FAIL unknown argument $1" >&2; exit 2 ;;
    *) partition_netlist=$1; shift ;;
  esac
done

fail() {
  echo "FAIL $*" >&2
  exit 1
}

# tools and inputs
for tool in openroad yosys verilator make timeout awk sed; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/asap7
liberty=()
for flavour in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2> /dev/null | head -1) || true
    [ -n "$file" ] || fail "no $group $flavour Liberty in $platform/lib/NLDM"
    liberty+=("$file")
    if [ "$group$flavour" = SEQLVT ]; then
      sequential=$file
    fi
  done
done
for file in "$chains" "$partition_chains" "$partition_netlist" tb/scan/top_scan_shift_tb.sv tb/cells/ICGx1_ASAP7_75t_R.v \
    sram/fakeregfile_64x64.v sram/fakeregfile_128x64.v "$platform/verilog/stdcell/empty.v"; do
  [ -s "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# netlist
if [ -z "$netlist" ]; then
  [ -s "$database" ] || fail "missing $database"
  netlist=$work/thyme_fbc.v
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
  timeout 900 openroad -exit -no_init -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "write_verilog, see $work/write_netlist.log"
fi
[ -s "$netlist" ] || fail "missing $netlist"

# cell models
# Liberty gives every cell's function, in every threshold flavour. The clock
# gates' function is a state table that Yosys does not read, so the bench's own
# model stands in for every size and flavour, and cells without signal pins
# come from the kit's empty modules.
lists=()
for file in "${liberty[@]}"; do
  case $file in
    *.gz) zcat "$file" > "$work/$(basename "$file" .gz)" ;;
    *) cp "$file" "$work/" ;;
  esac
  lists+=("$work/$(basename "$file" .gz)")
done
timeout 600 yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${lists[*]}; write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "cell models, see $work/cells.log"
rm -f "${lists[@]}"
grep -q "^module SDFHx1_ASAP7_75t_L" "$work/cells.v" || fail "no scan flop model in $work/cells.v"
! grep -q "^module ICG" "$work/cells.v" || fail "Yosys wrote a clock gate model"
gates=$(zcat -f "$sequential" | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9]*\)_ASAP7_75t_L *).*/\1/p' | sort -u)
[ -n "$gates" ] || fail "no clock gates in $sequential"
for flavour in L R SL; do
  for gate in $gates; do
    sed "s/ICGx1_ASAP7_75t_R/${gate}_ASAP7_75t_$flavour/" tb/cells/ICGx1_ASAP7_75t_R.v
  done
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/" "$platform/verilog/stdcell/empty.v"
done > "$work/gates.v"

# chains
# The top chain file lists spine flops, lockup latches and whole partition
# chains. Each partition chain is expanded from the partition's own file, and
# every flop gets one state read by name.
awk -v taps="$work/top_scan_taps.vh" -v parities="$work/top_scan_parity.vh" -v lengths="$work/top_scan_chains.vh" '
  BEGIN {
    printf "" > taps
    printf "" > parities
  }
  function tap(chain, path) {
    printf "    state[%d * DEPTH + %d] = %s;\n", chain, length_of[chain], path > taps
    if (parity[chain])
      printf "    parity[%d * DEPTH + %d] = 1;\n", chain, length_of[chain] > parities
    length_of[chain]++
  }
  FNR == 1 {
    file++
    if (file == 1 && $0 != "chain order instance inverting clock") { print "bad header in the partition chain file: " $0; failed = 1; exit 1 }
    if (file == 2 && $0 != "chain order instance inverting clock flops") { print "bad header in the top chain file: " $0; failed = 1; exit 1 }
    next
  }
  file == 1 {
    if (NF != 5) { print "bad partition line " FNR ": " $0; failed = 1; exit 1 }
    if ($2 != partition_length[$1] + 0) { print "partition chain " $1 " out of order on line " FNR; failed = 1; exit 1 }
    if ($4 != "yes" && $4 != "no") { print "bad inversion on partition line " FNR; failed = 1; exit 1 }
    name = $3
    gsub(/\\/, "", name)
    partition_name[$1, $2] = name
    partition_inverting[$1, $2] = ($4 == "yes")
    partition_parity[$1] = (partition_parity[$1] + ($4 == "yes")) % 2
    partition_length[$1]++
    next
  }
  {
    if (NF != 6) { print "bad line " FNR ": " $0; failed = 1; exit 1 }
    chain = $1
    if (chain !~ /^[0-4]$/) { print "bad chain on line " FNR; failed = 1; exit 1 }
    if ($2 != entries[chain] + 0) { print "chain " chain " out of order on line " FNR; failed = 1; exit 1 }
    if ($4 != "yes" && $4 != "no") { print "bad inversion on line " FNR; failed = 1; exit 1 }
    if ($6 !~ /^[0-9]+$/) { print "bad flop count on line " FNR; failed = 1; exit 1 }
    entries[chain]++
    name = $3
    gsub(/\\/, "", name)
    if (name ~ /^u_enc[0-9]+$/) {
      if (!(chain in partition_length)) { print "no partition chain " chain " for line " FNR; failed = 1; exit 1 }
      if ($6 != partition_length[chain]) { print name " chain " chain " has " partition_length[chain] " flops, not " $6 " (line " FNR ")"; failed = 1; exit 1 }
      if (($4 == "yes") != partition_parity[chain]) { print name " chain " chain " inversion disagrees on line " FNR; failed = 1; exit 1 }
      for (entry = 0; entry < partition_length[chain]; entry++) {
        parity[chain] = (parity[chain] + partition_inverting[chain, entry]) % 2
        tap(chain, "dut." name ".\\" partition_name[chain, entry] " .QN")
      }
      segments[chain]++
    } else if ($6 == 0) {
      if ($4 != "no") { print "an inverting latch on line " FNR; failed = 1; exit 1 }
      latches[chain]++
    } else if ($6 == 1) {
      parity[chain] = (parity[chain] + ($4 == "yes")) % 2
      tap(chain, "dut.\\" name " .QN")
      top[chain]++
    } else {
      print "bad flop count on line " FNR; failed = 1; exit 1
    }
  }
  END {
    if (failed)
      exit 1
    if (file != 2) { print "a chain file is empty"; exit 1 }
    for (chain = 0; chain < 5; chain++) {
      if (length_of[chain] + 0 == 0) { print "chain " chain " is empty"; exit 1 }
      printf "    length[%d] = %d;\n    invert[%d] = %d;\n", chain, length_of[chain], chain, parity[chain] > lengths
      printf "chain %d: %d flops, %d of them in the top and %d partition segments, %d lockup latches, inverting %d\n", \
        chain, length_of[chain], top[chain], segments[chain] + 0, latches[chain] + 0, parity[chain]
    }
  }
' "$partition_chains" "$chains" || fail "chain files $chains and $partition_chains"

# simulation
# Icarus took 88 s for 1,000 shift cycles of this design, close to an hour for
# the whole test, so Verilator compiles it instead.
objects=$work/obj
timeout 3600 verilator --binary --timing --assert -j 4 --top-module top_scan_shift_tb --Mdir "$objects" -o top_scan_shift \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING -Wno-LATCH -Wno-COMBDLY -I"$work" \
  tb/scan/top_scan_shift_tb.sv "$netlist" "$partition_netlist" sram/fakeregfile_64x64.v sram/fakeregfile_128x64.v \
  "$work/gates.v" "$work/cells.v" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "compile, see $work/compile.log"; }
compiled=$SECONDS

status=0
timeout 3600 "$objects/top_scan_shift" +seed="$seed" > "$work/sim.log" 2>&1 || status=$?
grep -E "FAIL|Error|top scan" "$work/sim.log" | head -20 || true
[ "$status" -eq 0 ] || fail "simulation exit status $status, see $work/sim.log"
! grep -qE "FAIL|%Error" "$work/sim.log" || fail "mismatches, see $work/sim.log"
grep -q "^PASS top scan shift" "$work/sim.log" || fail "no verdict in $work/sim.log"
echo "top scan shift passed in $((SECONDS - start)) s, $((SECONDS - compiled)) s of it simulating"
