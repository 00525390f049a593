#!/bin/bash
# Compare the base engine DEF and the tile DEF with release 1.1's final
# DEFs (sha256 sums in flow/base/release_1_1.sha256, read from the release
# 1.1 run). Exit 1 on any difference or missing file.
#   flow/base/check_base.sh ENGINE_DEF TILE_DEF
set -uo pipefail
sums="$(dirname "$0")/release_1_1.sha256"
status=0
check() {
  local name=$1 def=$2 want got
  want=$(awk -v n="$name" '$2 == n {print $1}' "$sums")
  if [ -z "$want" ]; then
    echo "base: FAIL, $sums holds no sum for $name"; status=1; return
  fi
  if [ ! -s "$def" ]; then
    echo "base: FAIL, $def is missing or empty"; status=1; return
  fi
  got=$(sha256sum "$def" | cut -d' ' -f1)
  if [ "$got" = "$want" ]; then
    echo "base: $name DEF $def equals release 1.1's (sha256 $got)"
  else
    echo "base: FAIL, $name DEF $def has sha256 $got, release 1.1's is $want"; status=1
  fi
}
check sme_engine "$1"
check sme_tile "$2"
[ $status -eq 0 ] && echo "base: PASS" || echo "base: FAIL"
exit $status
