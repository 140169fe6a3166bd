#!/bin/bash
# ----------------------------------------------------------------------------
# power_estimate.sh : streaming core power of a trial database
# ----------------------------------------------------------------------------

set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 DATABASE OUT_FOLDER" >&2
  exit 2
fi
if [ ! -f "$1" ]; then
  echo "Error: no database $1" >&2
  exit 1
fi
database=$(realpath "$1")
out=$(realpath -m "$2")
threads=4
design=sittellon_nb
repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"

# Parasitics by stage
parasitics=${POWER_ESTIMATE_PARASITICS:-}
if [ -z "$parasitics" ]; then
  case $(basename "$database") in
    6_groute*) parasitics=global_routing ;;
    5_cts*)    parasitics=placement ;;
    *) echo "Error: no stage in the name $(basename "$database"), set POWER_ESTIMATE_PARASITICS" >&2; exit 1 ;;
  esac
fi

rm -rf "$out/signoff" "$out/standin.odb" "$out/power_estimate.rpt" "$out/power_estimate.txt"
mkdir -p "$out"

# Stand-in copy and configuration
STANDIN_TRIAL=1 FINAL_ODB=$database STANDIN_ODB=$out/standin.odb \
  openroad -exit -no_init flow/standin.tcl > "$out/standin.log" 2>&1 \
  || { echo "Error: stand-in copy failed, see $out/standin.log" >&2; exit 1; }
test -f "$out/standin.odb"
config=$out/$design.toml
sed "s|^odb *=.*|odb   = \"$out/standin.odb\"|" signoff/$design.toml > "$config"
grep -q "^odb   = \"$out/standin.odb\"" "$config"

# Sign-off's workload on the trial's netlist. Its power check ends at
# extraction on an unrouted database, so the verdict is left to the
# parser, which accepts that one error and nothing else.
signoff run "$config" --only power -j $threads --out "$out/signoff" > "$out/signoff.log" 2>&1 || true
if [ ! -f "$out/signoff/activity/activity.tcl" ]; then
  tail -5 "$out/signoff.log" >&2
  echo "Error: sign-off wrote no activity, see $out/signoff.log" >&2
  exit 1
fi

# Typical corner on the stage's parasitics
FLOW_BUILD=$out FLOW_SDC=$repo/constraints/func.sdc \
POWER_ESTIMATE_ODB=$out/standin.odb \
POWER_ESTIMATE_ACTIVITY=$out/signoff/activity/activity.tcl \
POWER_ESTIMATE_PARASITICS=$parasitics \
POWER_ESTIMATE_REPORT=$out/power_estimate.rpt \
  openroad -exit -no_init -threads $threads flow/power_estimate.tcl > "$out/power_estimate.log" 2>&1 \
  || { tail -5 "$out/power_estimate.log" >&2; echo "Error: power session failed, see $out/power_estimate.log" >&2; exit 1; }

python3 scripts/power_estimate.py "$out/power_estimate.rpt" --signoff "$out/signoff" \
  --output "$out/power_estimate.txt"
