#!/bin/bash
# Usage: stage_hashes.sh FLOW_DIR [JOBS]
# Prints a SHA-256 for every stage output of a build in flow order, so that
# two builds can be compared with diff. A database is hashed by its DEF and
# its route guides (scripts/stage_content.tcl), a SPEF without its date line,
# a GDS without its dates (scripts/gds_content_hash.py), other files as they
# are. A missing output or a session that fails is printed as such and fails
# the script.
set -uo pipefail
flow_dir=$1
jobs=${2:-4}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

outputs=(
  1_synth.v 2_floorplan.odb 3_pdn.odb 4_1_global.odb 4_place.odb reports/4_scan_chains.rpt
  5_1_tree.odb reports/5_scan_chains.rpt 5_2_slow.odb 5_3_fast.odb 5_cts.odb
  6_1_1_slow.odb 6_1_2_fast.odb 6_1_3_shift.odb 6_1_4_shift.odb 6_1_5_slow.odb 6_1_grt.odb 6_route.odb
  6_eco_setup.spef 6_eco_swaps.txt 6_eco_setup.odb 6_eco_hold.spef 6_eco_legs.odb 6_eco_hold_func.odb
  6_eco_hold.odb 6_eco_routed.odb 6_eco_first.odb 6_eco_second.spef 6_eco2_hold_func.odb 6_eco2_hold.odb
  6_eco2_routed.odb 6_eco.odb
  6_final.odb 6_final.def 6_final.v 6_final_SS.spef 6_final_FF.spef 6_final.gds
)

# DATABASES
for output in "${outputs[@]}"; do
  [[ $output == *.odb && -f $flow_dir/$output ]] || continue
  echo "$output"
done | xargs -P "$jobs" -I{} sh -c \
  'STAGE_DB="$1/$2" STAGE_OUT="$3/$2" timeout 10m openroad -no_init -no_splash -exit -threads 1 scripts/stage_content.tcl \
     > "$3/$2.log" 2>&1 || touch "$3/$2.failed"' _ "$flow_dir" {} "$work"

status=0
for output in "${outputs[@]}"; do
  if [ ! -f "$flow_dir/$output" ]; then
    echo "$output missing"
    status=1
  elif [[ $output == *.odb ]]; then
    if [ -f "$work/$output.failed" ] || [ ! -f "$work/$output.guides" ]; then
      echo "$output failed"
      status=1
    else
      echo "$output $(cat "$work/$output.def" "$work/$output.guides" | sha256sum | cut -d' ' -f1)"
    fi
  elif [[ $output == *.spef ]]; then
    echo "$output $(grep -v '^\*DATE ' "$flow_dir/$output" | sha256sum | cut -d' ' -f1)"
  elif [[ $output == *.gds ]]; then
    if hash=$(python3 scripts/gds_content_hash.py "$flow_dir/$output"); then
      echo "$output $hash"
    else
      echo "$output failed"
      status=1
    fi
  else
    echo "$output $(sha256sum "$flow_dir/$output" | cut -d' ' -f1)"
  fi
done
exit $status
