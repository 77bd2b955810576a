#!/bin/sh
# usage: run.sh BUILD THREADS; synthesizes release 1.1's and release 1.2's top from their rtl copies in
# BUILD, flat as released, grouped by module after a flat build, and module by module, at nine seeds, then
# counts the cells by module into BUILD/cell_count/report.txt
set -e
build=$(cd "$1" && pwd)
threads=$2
project=$(cd "$(dirname "$0")/../.." && pwd)
here=$build/cell_count
seeds="0 1 2 3 4 5 6 7 8"

mkdir -p "$here/work/sdc"
ln -sfn "$build" "$here/work/build"
ln -sfn "$project/constraints" "$here/work/constraints"
cp "$project/constraints/lamprey/flow.sdc" "$project/constraints/cell_count/hier.sdc" "$here/work/sdc/"

platform=$PLATFORM_DIR/lib/NLDM
cell_libs=""
for vt in LVT RVT SLVT; do
  cell_libs="$cell_libs $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  cell_libs="$cell_libs $platform/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  cell_libs="$cell_libs $platform/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  cell_libs="$cell_libs $platform/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
  cell_libs="$cell_libs $platform/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
done
macro_libs="$platform/fakeram_256x64.lib $platform/fakeram_256x128.lib $build/quadrant/views/quadrant_slow.lib"
dont_use='DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*'

# release, hierarchy (flat, across or ports), run name, seed, choices file or ""
synth() {
  out=$here/runs/$1/$2/$3
  sdc=constraints/lamprey/layout.sdc
  if [ "$2" != flat ]; then
    sdc=$here/work/sdc/hier.sdc
  fi
  rm -rf "$out"
  mkdir -p "$out"
  (cd "$here/work" && gatesyn "$project/tools/cell_count/synth_top.tcl" top lamprey out "$out" threads $threads \
    seed $4 hierarchy $2 like "$5" rtl "$(cat build/lamprey_$1/rtl/files.f)" sdc $sdc sdc_dir /opt/signoff \
    blackboxes quadrant dont_use "$dont_use" cell_libs "$cell_libs" macro_libs "$macro_libs" \
    > "$out/synth.log" 2>&1)
  echo "$1 $2 $3: $(grep -E '^cells' "$out/results.txt")"
}

for release in drop_clear compact; do
  for seed in $seeds; do
    synth $release flat seed$seed $seed ""
    synth $release across seed$seed $seed ""
  done
  synth $release ports seed0 0 ""
done

# each release again with the operator choices of the other's released build
synth compact flat like_drop_clear 0 "$here/runs/drop_clear/flat/seed0/choices.txt"
synth drop_clear flat like_compact 0 "$here/runs/compact/flat/seed0/choices.txt"

python3 -B "$project/scripts/cell_count.py" --runs "$here/runs" --build "$build" --seeds 9 > "$here/report.txt"
cat "$here/report.txt"
