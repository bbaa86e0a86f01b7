#!/usr/bin/env bash
# usage: flow/common/stream.sh DEF TOP GDS LEF... -- GDS_IN...
# merges the cells' layouts into a routed DEF. The technology file names its
# LEFs relative to the DEF's folder, so it is written beside the DEF.
set -euo pipefail
def=$1
top=$2
out=$3
shift 3
lefs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  lefs+=("$1")
  shift
done
[ "${1:-}" = "--" ] || { echo "FAIL no cell layouts given" >&2; exit 2; }
shift
layouts="$*"

folder=$(dirname "$def")
technology=$folder/$(basename "$def" .def).lyt
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" \
  --output "$technology" --lef-files "${lefs[@]}" --reference-dir "$folder"

# the register files have no layout of their own
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$top" -rd in_def="$def" -rd in_files="$layouts" \
  -rd seal_file= -rd out_file="$out" -rd tech_file="$technology" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
