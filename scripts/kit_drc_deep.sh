#!/bin/bash
# kit_drc_deep.sh GDS TOPCELL OUTDIR [run_drc.py options]
# Runs the kit's own DRC runner (run_drc.py) in its default deep mode, which keeps the layout's
# hierarchy, on GDS and fails on any marker, on a runner that stops with an error or a time-out, on a
# table log without its report and on a report that cannot be read. Density is left out (sign-off's
# decks.density is off). Used where sign-off's run of the same rules cannot finish (signoff/pending).
set -u
[ $# -ge 3 ] || { echo "usage: kit_drc_deep.sh GDS TOPCELL OUTDIR [run_drc.py options]"; exit 2; }
gds=$1 top=$2 out=$3
shift 3
runner=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
python=${PYTHON_EXE:-python3}
summary="$python $(dirname "$(readlink -f "$0")")/antenna_summary.py"
fail() { echo "kit_drc_deep: fail, $*"; exit 1; }
[ -f "$runner" ] || fail "no runner $runner"
[ -f "$gds" ] || fail "no layout $gds"
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)
timeout "${KIT_DRC_TIMEOUT:-10800}" "$python" "$runner" --path "$(readlink -f "$gds")" --topcell "$top" \
  --run_mode deep --no_density --run_dir "$out" "$@" > "$out/run.log" 2>&1
status=$?
echo "kit_drc_deep: runner exit $status after $(( $(date +%s) - start )) s"
tables=0
markers=0
for log in "$out"/*.log; do
  [ -f "$log" ] || continue
  name=$(basename "$log" .log)
  case $name in run|drc_run_*) continue ;; esac
  report=$out/$name.lyrdb
  [ -f "$report" ] || fail "table log $name.log without its report"
  $summary "$report" > "$out/$name.count" || { cat "$out/$name.count"; fail "unreadable report $report"; }
  count=$(sed -n 's/^violations //p' "$out/$name.count")
  [ -n "$count" ] || fail "no count in $out/$name.count"
  tables=$((tables + 1))
  markers=$((markers + count))
  if [ "$count" != 0 ]; then
    grep '^rule ' "$out/$name.count"
    echo "table ${name#*_"$top"_}: $count markers"
  fi
done
echo "kit_drc_deep: $tables tables, $markers markers"
[ "$tables" -gt 0 ] || fail "no table ran"
[ "$markers" = 0 ] || fail "$markers markers"
[ "$status" = 0 ] || { tail -n 20 "$out/run.log"; fail "the kit's runner stopped with status $status"; }
echo "kit_drc_deep: pass"
