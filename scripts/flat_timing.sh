#!/usr/bin/env bash
# usage: scripts/flat_timing.sh [--out DIR] [--top-netlist FILE] [--partition-netlist FILE]
#   [--top-parasitics DIR] [--partition-parasitics DIR] [--top-odb FILE] [--partition-odb FILE]
#   [--no-parasitics] [--modes "func shift"] [--corners "slow fast"] [--threads N]
set -uo pipefail
cd "$(dirname "$0")/.."

top=thyme_fbc
partition=fbc_enc
out=build/flat
top_netlist=build/signoff/$top/layout/final.v
partition_netlist=build/signoff/$partition/layout/final.v
top_parasitics=build/signoff/$top/parasitics
partition_parasitics=build/signoff/$partition/parasitics
top_odb=
partition_odb=
parasitics=1
modes="func shift"
corners="slow fast"
threads=4
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --partition-netlist) partition_netlist=$2; shift 2 ;;
    --top-parasitics) top_parasitics=$2; shift 2 ;;
    --partition-parasitics) partition_parasitics=$2; shift 2 ;;
    --top-odb) top_odb=$2; shift 2 ;;
    --partition-odb) partition_odb=$2; shift 2 ;;
    --no-parasitics) parasitics=0; shift ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "FAIL unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL $*"
  exit 1
}

# tools and inputs
for tool in sta openroad timeout; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f /opt/signoff/sdc.tcl ] || fail "missing /opt/signoff/sdc.tcl, which the SDC sources"
declare -A sdc=([func]=flow/$top/$top.sdc [shift]=flow/$top/${top}_shift.sdc)
declare -A corner_tag=([slow]=SS [fast]=FF)
for mode in $modes; do
  [ -n "${sdc[$mode]:-}" ] || fail "unknown mode $mode"
  [ -f "${sdc[$mode]}" ] || fail "missing ${sdc[$mode]}"
done
for corner in $corners; do
  [ -n "${corner_tag[$corner]:-}" ] || fail "unknown corner $corner"
done
mkdir -p "$out" || fail "cannot create $out"

# netlists written from databases
# Physical cells (taps, fill, decap) have no liberty and no signal pins, so
# they are left out of the netlist.
write_netlist() {
  local database=$1 netlist=$2
  [ -f "$database" ] || fail "missing $database"
  cat > "$out/write_netlist.tcl" << 'EOF'
read_db $::env(FLAT_DATABASE)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(DECAP|FILLER)} [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
EOF
  FLAT_DATABASE=$database FLAT_NETLIST=$netlist timeout 600 openroad -no_init -no_splash -exit "$out/write_netlist.tcl" \
    > "$netlist.log" 2>&1 || fail "writing $netlist from $database, see $netlist.log"
  echo "netlist $netlist from $database"
}
if [ -n "$top_odb" ]; then
  top_netlist=$out/$top.v
  write_netlist "$top_odb" "$top_netlist"
fi
if [ -n "$partition_odb" ]; then
  partition_netlist=$out/$partition.v
  write_netlist "$partition_odb" "$partition_netlist"
fi
for file in "$top_netlist" "$partition_netlist"; do
  [ -f "$file" ] || fail "missing $file"
done
if [ $parasitics = 1 ]; then
  for corner in $corners; do
    for folder in "$top_parasitics" "$partition_parasitics"; do
      [ -f "$folder/${corner_tag[$corner]}.spef" ] || fail "missing $folder/${corner_tag[$corner]}.spef"
    done
  done
else
  echo "no parasitics: wires are not timed, so the figures are not a sign-off result"
fi

# one session for each mode and corner
status=0
runs=()
for mode in $modes; do
  for corner in $corners; do
    run=${mode}_$corner
    runs+=("$run")
    rm -f "$out/$run.figures"
    top_spef=
    partition_spef=
    if [ $parasitics = 1 ]; then
      top_spef=$top_parasitics/${corner_tag[$corner]}.spef
      partition_spef=$partition_parasitics/${corner_tag[$corner]}.spef
    fi
    echo "running $run"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out FLAT_TOP=$top FLAT_PARTITION=$partition \
      FLAT_TOP_NETLIST=$top_netlist FLAT_PARTITION_NETLIST=$partition_netlist \
      FLAT_TOP_SPEF=$top_spef FLAT_PARTITION_SPEF=$partition_spef FLAT_SDC=${sdc[$mode]} \
      timeout 3600 sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$out/$run.log" 2>&1
    result=$?
    grep -E '^(FAIL|PASS) ' "$out/$run.log"
    if [ $result != 0 ] || ! grep -q "^PASS flat timing $mode $corner" "$out/$run.log"; then
      grep -q "^FAIL " "$out/$run.log" || echo "FAIL $run: sta stopped (exit $result), see $out/$run.log"
      status=1
    fi
  done
done

# summary
# Insertion counts from the clock pin to every register and macro clock pin,
# skew is the spread of arrivals over the registers of clk.
summary=$out/summary.txt
{
  echo "flat timing of $top with $partition"
  echo "netlists $top_netlist $partition_netlist"
  if [ $parasitics = 1 ]; then
    echo "parasitics $top_parasitics $partition_parasitics"
  else
    echo "parasitics none"
  fi
  echo
  names=$(cat "$out"/*.figures 2>/dev/null | awk '{print $1}' | awk '!seen[$0]++')
  printf "%-30s" figure
  printf " %12s" "${runs[@]}"
  echo
  for name in $names; do
    printf "%-30s" "$name"
    for run in "${runs[@]}"; do
      value=$(awk -v name="$name" '$1 == name {print $2}' "$out/$run.figures" 2>/dev/null)
      printf " %12s" "${value:--}"
    done
    echo
  done
  echo
  for run in "${runs[@]}"; do
    insertion=$(awk '$1 == "clk_insertion_max_ps" {print $2}' "$out/$run.figures" 2>/dev/null)
    spread=$(awk '$1 == "clk_arrival_spread_ps" {print $2}' "$out/$run.figures" 2>/dev/null)
    for target in "clock_insertion ${insertion:-none} 595" "clock_skew ${spread:-none} 100"; do
      set -- $target
      if [ "$2" = none ]; then
        echo "MISS $1 $run not measured"
      elif awk -v value="$2" -v limit="$3" 'BEGIN {exit !(value <= limit)}'; then
        echo "PASS $1 $run $2 ps (at most $3)"
      else
        echo "MISS $1 $run $2 ps (at most $3)"
      fi
    done
  done
} > "$summary"
cat "$summary"

if [ $status != 0 ]; then
  echo "FAIL flat timing, see $out/*.rpt"
  exit 1
fi
echo "PASS flat timing$([ $parasitics = 1 ] || echo ', without parasitics')"
