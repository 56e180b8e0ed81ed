#!/bin/bash
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 FLOW_DIR OUT_DIR [JOBS]" >&2
  exit 2
fi
flow_dir=$1
out_dir=$2
jobs=${3:-2}
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL hold_buffer_split: $*" >&2
  exit 1
}

[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "JOBS must be a positive number, not '$jobs'"

# STAGE DATABASES
# Every database that the back end writes from placement on, in the order of
# mk/backend.mk. The split takes a cell's inserting step from this order, and
# reads the nets of the last one.
stages=(
  4_place 5_1_tree 5_2_slow 5_3_fast 5_cts
  6_1_1_slow 6_1_2_fast 6_1_3_shift 6_1_4_shift 6_1_5_slow 6_1_grt 6_route
  6_eco_setup 6_eco_legs 6_eco_hold_func 6_eco_hold 6_eco_routed 6_eco_first
  6_eco2_hold_func 6_eco2_hold 6_eco2_routed 6_eco
  6_final
)
final=${stages[-1]}

missing=0
for stage in "${stages[@]}"; do
  if [ ! -s "$flow_dir/$stage.odb" ]; then
    echo "FAIL hold_buffer_split: $flow_dir/$stage.odb missing" >&2
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 1
rm -f "$out_dir/hold_buffers.csv" "$out_dir/hold_buffer_split.rst"

# DUMPS
# One session per database, at one thread each, and the nets of the final
# database in a session of its own.
dumps=$out_dir/dumps
rm -rf "$dumps"
mkdir -p "$dumps" || fail "cannot create $dumps"
export flow_dir dumps here
start=$(date +%s)
{
  for stage in "${stages[@]}"; do
    echo "instances $stage"
  done
  echo "nets $final"
} | xargs -P "$jobs" -L 1 bash -c \
  'HOLD_SPLIT_DUMP=$0 HOLD_SPLIT_DB="$flow_dir/$1.odb" HOLD_SPLIT_OUT="$dumps/$1.$0" \
     timeout 10m openroad -no_init -no_splash -exit -threads 1 "$here/hold_buffer_split.tcl" \
     > "$dumps/$1.$0.log" 2>&1 || touch "$dumps/$1.$0.failed"'

failed=0
for dump in "${stages[@]/%/.instances}" "$final.nets"; do
  if [ -e "$dumps/$dump.failed" ] || [ ! -s "$dumps/$dump" ]; then
    echo "FAIL hold_buffer_split: the session for $dump stopped, see $dumps/$dump.log:" >&2
    tail -3 "$dumps/$dump.log" >&2
    failed=1
  fi
done
[ $failed -eq 0 ] || exit 1
echo "hold buffer split: $(( ${#stages[@]} + 1 )) sessions in $(( $(date +%s) - start )) s, $jobs at a time"

# SPLIT
python3 "$here/hold_buffer_split.py" "$dumps" "$out_dir" "${stages[@]}" || fail "the split stopped"
