#!/usr/bin/env bash
# usage: signoff_step.sh STEP CONFIG CORES OUT_DIR [extra options for the sign-off command]
set -uo pipefail

step=$1
config=$2
cores=$3
out=$4
shift 4

start=$(date +%s)
signoff run "$config" "$@" -j "$cores" --out "$out/$step" > "$out/$step.log" 2>&1
status=$?

# a whole run passes only on SIGNOFF PASS; a run of some groups when none of its checks failed or stayed open
verdict=PASS
if [ $status -ne 0 ] || grep -Eq '^(FAIL|OPEN) ' "$out/$step.log"; then
  verdict=FAIL
fi
case " $* " in
  *" --only "*) ;;
  *) grep -q '^SIGNOFF PASS ' "$out/$step.log" || verdict=FAIL ;;
esac

{
  echo "$verdict signoff $step ($(($(date +%s) - start)) s, $out/$step.log)"
  grep '^SIGNOFF ' "$out/$step.log" | sed 's/^/  /'
} > "$out/$step.result"
cat "$out/$step.result"
[ "$verdict" = PASS ]
