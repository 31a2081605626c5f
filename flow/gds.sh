#!/usr/bin/env bash
# ============================================================================
# gds.sh : GDS of a level, merged from its final DEF
# ============================================================================

# Usage: gds.sh DEF OUT LEF... -- GDS...
# The LEF files are those the DEF was written with, the GDS files those
# merged under it. A cell without a layout (the fake SRAMs) is left empty.

set -euo pipefail

def=$(realpath "$1")
out=$2
shift 2
lefs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  lefs+=("$1")
  shift
done
shift
gds_files=("$@")

platform_dir=${PLATFORM_DIR:?gds.sh: PLATFORM_DIR is not set}
flow_home=${FLOW_HOME:?gds.sh: FLOW_HOME is not set}
design=$(basename "$def" .def)

# The technology file finds its LEF files relative to the DEF's folder.
technology=$(dirname "$out")/$design.lyt
python3 "$flow_home/util/generate_klayout_tech.py" \
  --template "$platform_dir/KLayout/asap7.lyt" \
  --output "$technology" \
  --lef-files "$platform_dir/lef/asap7_tech_1x_201209.lef" "${lefs[@]}" \
  --reference-dir "$(dirname "$def")"

GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$def" \
  -rd in_files="${gds_files[*]}" \
  -rd seal_file="" \
  -rd out_file="$out" \
  -rd tech_file="$technology" \
  -rd layer_map="" \
  -r "$flow_home/util/def2stream.py"

if [[ ! -s $out ]]; then
  echo "gds.sh: no GDS written" >&2
  exit 1
fi
