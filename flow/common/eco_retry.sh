#!/bin/sh
# Run an ECO session again when detailed routing stops on DRT-1231
#
# Usage: eco_retry.sh LOG COMMAND...
# The command writes its output to LOG.
# The detailed router ends the session on a pin without an access point,
# which can lie on a net that the ECO did not touch. Each such pin is added
# to LOG.release, which the ECO reads through ECO_RELEASE_PINS to route that
# pin's net again, and the session runs again, three times at most. The list
# stays, so that a later run of the stage starts with the pins found before.
log=$1
shift
release=$log.release
touch "$release"

for attempt in 1 2 3 4; do
  ECO_RELEASE_PINS=$(cat "$release") "$@" > "$log" 2>&1 && exit 0
  found=$(grep -o 'ERROR DRT-1231\] Pin [^ ]*' "$log" | sed 's/.* Pin //' | sort -u)
  if [ -z "$found" ]; then
    echo "eco retry: $log stopped without DRT-1231"
    exit 1
  fi
  new=$( { cat "$release"; echo "$found"; } | sed '/^$/d' | sort -u)
  if [ "$new" = "$(sed '/^$/d' "$release" | sort -u)" ]; then
    echo "eco retry: DRT-1231 again on pins already released"
    exit 1
  fi
  echo "$new" > "$release"
  echo "eco retry: attempt $attempt stopped on DRT-1231, pins now released:"
  cat "$release"
done
echo "eco retry: still failing after four attempts"
exit 1
