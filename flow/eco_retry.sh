#!/usr/bin/env bash
# ==============================================================
# eco_retry.sh  ECO step, rerun after a lost pin access point
# ==============================================================
set -uo pipefail

# The incremental detailed router can exit on a pin without an access
# point (DRT-1231) although neither its cell, nor any cell near it, nor
# its net was changed. Routed again from scratch, that net finds an
# access point, so the pin is added to the list whose nets are routed
# again, and the step runs again, three times at most. The list stays
# in the build folder for the next run of the step.
touch "$ECO_PINS"
for attempt in 1 2 3; do
    openroad -exit -no_init -log "$ECO_LOG" flow/eco.tcl > /dev/null && exit 0
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(\S*\) does not have access point.*/\1/p' "$ECO_LOG" | head -1)
    if [ -z "$pin" ]; then
        echo "eco: step failed, see $ECO_LOG"
        exit 1
    fi
    echo "eco: attempt $attempt stopped on $pin"
    echo "$pin" >> "$ECO_PINS"
done
echo "eco: no route after three attempts, see $ECO_LOG"
exit 1
