#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: xcheck_reset.sh --design FILE --work DIR [PATCH]"
design=
work=
patch_file=
while [ $# -gt 0 ]; do
  case $1 in
    --design) design=${2:-}; shift 2 ;;
    --work) work=${2:-}; shift 2 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) patch_file=$1; shift ;;
  esac
done
if [ -z "$design" ] || [ -z "$work" ]; then
  echo "$usage" >&2
  exit 2
fi
if [ -z "${SIM:-}" ]; then
  echo "xcheck: SIM is not set; run it through make xcheck" >&2
  exit 2
fi
cd "$root"

# the design file's sources all lie below one tree, such as a patched copy, which holds the bench too
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 2
tree=
for file in $files; do
  prefix=${file%%rtl/*}
  if [ "$prefix" = "$file" ] || { [ -n "$tree" ] && [ "$prefix" != "$tree" ]; }; then
    echo "xcheck: $file does not lie below the rtl tree of the other sources of $design" >&2
    exit 2
  fi
  tree=$prefix
done
tree=${tree:-./}
bench=$tree/tb/xcheck_tb.sv
if [ ! -d "$tree/rtl" ] || [ ! -f "$bench" ]; then
  echo "xcheck: no rtl folder or bench in $tree" >&2
  exit 2
fi

rm -rf "$work"
mkdir -p "$work"
rtl_root=$(cd "$tree" && pwd)

# a patched copy, if asked
if [ -n "$patch_file" ]; then
  mkdir -p "$work/tree"
  cp -r "$rtl_root/rtl" "$work/tree/"
  if ! patch -d "$work/tree" -p1 --quiet < "$root/$patch_file"; then
    echo "xcheck: $patch_file does not apply" >&2
    exit 2
  fi
  rtl_root=$(cd "$work/tree" && pwd)
fi

{
  for file in models/*.sv; do
    echo "$root/$file"
  done
  for file in $files; do
    echo "$rtl_root/rtl/${file#*rtl/}"
  done
  echo "$root/$bench"
} > "$work/files.f"

# shellcheck disable=SC2086
$SIM $SIM_FLAGS $SIM_LIBRARY_FLAGS -f "$work/files.f" --top xcheck_tb > "$work/xcheck.log" 2>&1
status=$?
tail -n 20 "$work/xcheck.log"

# 0 when every control output is known, 1 when one is not, 2 when the check did not run to its verdict
if grep -qx "XCHECK PASS" "$work/xcheck.log" && [ "$status" -eq 0 ]; then
  exit 0
fi
if grep -qx "XCHECK FAIL" "$work/xcheck.log"; then
  exit 1
fi
echo "xcheck: the simulation ended without a verdict (status $status)" >&2
exit 2
