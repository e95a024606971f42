#!/bin/bash
# writes release 1.2's RTL as it was shipped: the RTL of its commit with the
# ECO's two RTL patches of that commit applied
# usage: release12.sh FOLDER   (FOLDER gets rtl/common, rtl/part and rtl/top)
set -euo pipefail

commit=6f08137
patches="eco/mpc_bist_seq.patch eco/mpc_tap.patch"
out=${1:?usage: release12.sh FOLDER}

git rev-parse --verify --quiet "$commit^{commit}" > /dev/null || {
  echo "release12: commit $commit is not in this repository's history"; exit 1; }

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

git archive "$commit" rtl eco | tar -x -C "$scratch"
for patch in $patches; do
  patch -p1 --no-backup-if-mismatch --quiet -d "$scratch" < "$scratch/$patch" || {
    echo "release12: $patch of $commit does not apply"; exit 1; }
done

# files that a patch leaves behind would enter the reference through a wildcard
leftovers=$(find "$scratch/rtl" -type f ! -name '*.sv')
[ -z "$leftovers" ] || { echo "release12: files left by the patches: $leftovers"; exit 1; }

rm -rf "$out/rtl"
mkdir -p "$out"
cp -r "$scratch/rtl" "$out/"
