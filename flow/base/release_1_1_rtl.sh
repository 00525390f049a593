#!/bin/bash
# Write the release 1.1 RTL of the control column units that release 1.2
# changes into rtl/release_1_1/, byte for byte as in commit a42ee67, with
# their sha256 sums. The engine's base layout is synthesized from these
# copies in place of the current files of the same names.
#   flow/base/release_1_1_rtl.sh          write the copies (needs the git history)
#   flow/base/release_1_1_rtl.sh --check  check the committed copies against the sums
set -euo pipefail
cd "$(dirname "$0")/../.."
release=a42ee67
files="sme_apb_regs.sv sme_core_config.sv sme_engine.sv sme_pass_tracker.sv sme_requantizer.sv"
out=rtl/release_1_1
if [ "${1:-}" = "--check" ]; then
  cd "$out"
  for f in $files; do
    grep -q " $f\$" SHA256SUMS || { echo "base rtl: $f has no sum"; exit 1; }
  done
  sha256sum --quiet -c SHA256SUMS || { echo "base rtl: FAIL"; exit 1; }
  echo "base rtl: PASS, $(wc -l < SHA256SUMS) files equal their release $release sums"
  exit 0
fi
mkdir -p "$out"
for f in $files; do
  git show "$release:rtl/$f" > "$out/$f"
done
(cd "$out" && sha256sum $files > SHA256SUMS)
echo "base rtl: wrote $files from $release"
