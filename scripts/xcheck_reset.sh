#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=${1:-}
work=${XCHECK_DIR:-$root/build/xcheck}

if [ -z "${SIM:-}" ]; then
  echo "xcheck: SIM is not set; run it through make xcheck" >&2
  exit 2
fi

# the rtl tree below XCHECK_RTL_ROOT, such as an eco's patched copy
if ! rtl_root=$(cd "${XCHECK_RTL_ROOT:-$root}" && pwd) || [ ! -d "$rtl_root/rtl" ]; then
  echo "xcheck: no rtl folder in ${XCHECK_RTL_ROOT:-$root}" >&2
  exit 2
fi
bench=$rtl_root/tb/xcheck_tb.sv
if [ ! -f "$bench" ]; then
  echo "xcheck: no bench $bench" >&2
  exit 2
fi

rm -rf "$work"
mkdir -p "$work"
cd "$root"

# sources as the design file lists them, from a patched copy if asked
if [ -n "$patch_file" ]; then
  source_root=$rtl_root
  rtl_root=$work/tree
  mkdir -p "$rtl_root"
  cp -r "$source_root/rtl" "$rtl_root/"
  if ! patch -d "$rtl_root" -p1 --quiet < "$root/$patch_file"; then
    echo "xcheck: $patch_file does not apply" >&2
    exit 2
  fi
fi

files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/lamprey.json) || exit 2
{
  for file in models/*.sv; do
    echo "$root/$file"
  done
  for file in $files; do
    echo "$rtl_root/$file"
  done
  echo "$bench"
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
