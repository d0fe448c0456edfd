#!/bin/bash
# Applies ECO patches to a copy of the checkout and runs the bench or the model there.
#
#   eco/run.sh bench OUT [TEST]   bench patch on the released RTL: signoff --only bench, or one test
#   eco/run.sh model OUT          byte shares of the released model, the first proposal and model.patch
#
# PATCHES overrides the patches that bench applies, in order (default
# eco/bench.patch), and JOBS the model runs at once (default 2). OUT must lie
# under build/, and is emptied first.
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
    # The first proposal of the rule is the model patch of d1d5f33.
    apply eco/model.patch
    mkdir -p "$out/first"
    cp model/asfs_model.py "$out/first/"
    git show d1d5f33:eco/model.patch > "$out/first.patch"
    patch -p2 -s --no-backup-if-mismatch -d "$out/first" -i "$out/first.patch" || { echo "eco: first proposal does not apply"; exit 1; }
    models=(--model "released=$root/model" --model "first=$out/first" --model "revised=$out/tree/model")

    echo "bar on the released model, mix A every cycle at half head load"
    if python3 eco/fairness.py --model "released=$root/model" --set custom --gaps 1 --mixes 64/700/1500 --bar 95 \
        > "$out/released_bar.txt"; then
      cat "$out/released_bar.txt"
      echo "eco: the bar passed on the released model"
      exit 1
    fi
    grep -E '^(\|.*every|FAIL)' "$out/released_bar.txt"

    python3 eco/fairness.py "${models[@]}" --set idle --set review --set spacing --set other --set random \
      --jobs "${JOBS:-2}" --bar 95 | tee "$out/shares.txt"
    ;;
  *)
    echo "usage: eco/run.sh bench|model build/FOLDER [TEST]"
    exit 2
    ;;
esac
