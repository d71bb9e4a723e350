#!/bin/bash
# ===========================================================================
# collect.sh  Copy one level's hand-off files into place
# ===========================================================================

# collect.sh OUT_DIR TARGET=SOURCE ...
# A missing source stops the copy, so that a hand-off is never partial.
set -euo pipefail
out=$1
shift
mkdir -p "$out"
for pair in "$@"; do
  target=${pair%%=*}
  source=${pair#*=}
  if [ ! -e "$source" ]; then
    echo "handoff: missing $source" >&2
    exit 1
  fi
  mkdir -p "$(dirname "$out/$target")"
  rm -rf "${out:?}/$target"
  cp -r "$source" "$out/$target"
done
echo "handoff: $out holds $# files"
