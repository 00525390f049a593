#!/bin/sh
# Checks of the release 1.1 base, each run once on good input and once on a damaged copy
#   run_base_checks.sh    exit 0 only when every good run passes and every damaged run fails

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit_base
status=0
rm -rf "$work"
mkdir -p "$work"

# Check the committed release 1.1 RTL against its sums
echo "base checks: release 1.1 RTL sums"
if ! "$root/flow/base/release_1_1_rtl.sh" --check; then
  echo "base checks: the committed release 1.1 RTL fails its sums"
  status=1
fi

# Damage a copy of the RTL and its sums must fail
echo "base checks: a damaged copy of the release 1.1 RTL"
mkdir -p "$work/flow/base" "$work/rtl"
cp "$root/flow/base/release_1_1_rtl.sh" "$work/flow/base/"
cp -r "$root/rtl/release_1_1" "$work/rtl/"
sed -i 's/pass_len <= 9.d64;/pass_len <= 9'"'"'d32;/' "$work/rtl/release_1_1/sme_apb_regs.sv"
if cmp -s "$work/rtl/release_1_1/sme_apb_regs.sv" "$root/rtl/release_1_1/sme_apb_regs.sv"; then
  echo "base checks: could not damage the copy"
  status=1
elif "$work/flow/base/release_1_1_rtl.sh" --check; then
  echo "base checks: the damaged RTL passed its sums"
  status=1
else
  echo "base checks: the damaged RTL fails its sums, as it must"
fi

# A DEF other than release 1.1's must fail the base comparison
echo "base checks: a DEF other than release 1.1's"
printf 'VERSION 5.8 ;\nDESIGN sme_engine ;\nEND DESIGN\n' > "$work/other.def"
if "$root/flow/base/check_base.sh" "$work/other.def" "$work/other.def"; then
  echo "base checks: another DEF passed the base comparison"
  status=1
else
  echo "base checks: another DEF fails the base comparison, as it must"
fi

# A missing DEF must fail too
if "$root/flow/base/check_base.sh" "$work/missing.def" "$work/missing.def"; then
  echo "base checks: a missing DEF passed the base comparison"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "base checks: PASS"
else
  echo "base checks: FAIL"
fi
exit $status
