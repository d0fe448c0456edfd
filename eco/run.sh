#!/bin/bash
# Applies ECO patches to a copy of the checkout and runs the bench or the model there.
#
#   eco/run.sh bench OUT [TEST]   bench patch on the released RTL: signoff --only bench, or one test
#   eco/run.sh model OUT          byte shares of the released and the patched Python model
#
# PATCHES overrides the patches that bench applies, in order (default
# eco/bench.patch). OUT must lie under build/, and is emptied first.
set -euo pipefail
cd "$(dirname "$0")/.."

mode=${1:-}
out=${2:-}
case "$out" in
  build/*) ;;
  *) echo "usage: eco/run.sh bench|model build/FOLDER [TEST]"; exit 2 ;;
esac
root=$(pwd)
rm -rf "$out"
mkdir -p "$out/tree"
out=$(cd "$out" && pwd)

# tracked and new files of the checkout, without build/
git ls-files -z -co --exclude-standard | tar --null -T - -cf - | tar -xf - -C "$out/tree"

apply() {
  echo "applying $1"
  patch -p1 -s --no-backup-if-mismatch -d "$out/tree" -i "$root/$1" || { echo "eco: $1 does not apply"; exit 1; }
}

case "$mode" in
  bench)
    for file in ${PATCHES:-eco/bench.patch}; do
      apply "$file"
    done
    cd "$out/tree"
    test=${3:-}
    if [ -z "$test" ]; then
      signoff run signoff/brocket_asfs.toml --only bench -j 2 --out "$out/signoff"
    else
      verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module brocket_asfs_tb -Itb \
        --Mdir "$out/obj" -o sim \
        models/*.sv rtl/common/*.sv rtl/top/*.sv rtl/shard/*.sv tb/asfs_tb_pkg.sv tb/brocket_asfs_tb.sv \
        > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "eco: bench build failed"; exit 1; }
      "$out/obj/sim" +test="$test" +period_ns=10 > "$out/$test.log" 2>&1 || true
      grep -E '^(byte share|FIGURE|summary|BENCH)' "$out/$test.log"
      [ "$(tail -1 "$out/$test.log")" = "BENCH PASS" ]
    fi
    ;;
  model)
    apply eco/model.patch
    mixes="64/700/1500;64/256/1024/1500;64/576/1300"
    echo "released model"
    python3 eco/fairness.py --model "$root/model" --mixes "$mixes" || true
    echo "patched model"
    python3 eco/fairness.py --model "$out/tree/model" --mixes "$mixes" --bar 95
    ;;
  *)
    echo "usage: eco/run.sh bench|model build/FOLDER [TEST]"
    exit 2
    ;;
esac
