#!/bin/bash
# Applies the revised deficit round robin rule (review row W1) to a copy of
# the checkout, and runs the model check or the bench there.
#
#   eco/w1/apply.sh OUT            copy and patch only
#   eco/w1/apply.sh OUT model      scripts/model_check.sh in the copy
#   eco/w1/apply.sh OUT bench      signoff --only bench in the copy (JOBS, default 2)
#
# OUT must lie under build/, and is emptied first.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-}
mode=${2:-}
case "$out" in
  build/*) ;;
  *) echo "usage: eco/w1/apply.sh build/FOLDER [model|bench]"; exit 2 ;;
esac
root=$(pwd)
rm -rf "$out"
mkdir -p "$out/tree"
out=$(cd "$out" && pwd)

# tracked and new files of the checkout, without build/
git ls-files -z -co --exclude-standard | tar --null -T - -cf - | tar -xf - -C "$out/tree"

for file in spec model rtl bench; do
  echo "applying eco/w1/$file.patch"
  patch -p1 -s --no-backup-if-mismatch -d "$out/tree" -i "$root/eco/w1/$file.patch" \
    || { echo "eco/w1: $file.patch does not apply"; exit 1; }
done

cd "$out/tree"
case "$mode" in
  "") ;;
  model) scripts/model_check.sh "$out/model_check" ;;
  bench) signoff run signoff/brocket_asfs.toml --only bench -j "${JOBS:-2}" --out "$out/signoff" ;;
  *) echo "usage: eco/w1/apply.sh build/FOLDER [model|bench]"; exit 2 ;;
esac
