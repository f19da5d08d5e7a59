#!/usr/bin/env bash
# ============================================================================
# run_eco.sh  Runs an ECO stage's session, and again while its routing asks for it
# ============================================================================
#
# usage: run_eco.sh STAGE SCRIPT
#
# STAGE names the stage's log and files (eco, eco2, ...), SCRIPT is its Tcl
# session. BUILD_DIR, NUM_CORES and OPENROAD come from the environment, with
# whatever the session reads itself (ECO_FROM, ECO_STAGE, ...).
#
# A session whose detailed routing stops on DRT-1231, or ends with markers on
# nets that kept their wires, writes those nets to STAGE_drt_nets.txt and
# leaves the flag STAGE_drt_retry with the reason (eco_route.tcl); the next
# session routes those nets afresh with its own. Any other failure, or the
# flag still there after the last session, fails the stage.

set -o pipefail -eu

if [ $# -ne 2 ]; then
    echo "usage: run_eco.sh STAGE SCRIPT" >&2
    exit 2
fi
stage=$1
script=$2
sessions=3
retry_flag=$BUILD_DIR/${stage}_drt_retry

mkdir -p "$BUILD_DIR/logs" "$BUILD_DIR/reports"
rm -f "$BUILD_DIR/${stage}_drt_nets.txt" "$retry_flag"
for session in $(seq 1 $sessions); do
    log=$BUILD_DIR/logs/$stage.log
    if [ "$session" -gt 1 ]; then
        log=$BUILD_DIR/logs/${stage}_session$session.log
    fi
    if "$OPENROAD" -no_init -no_splash -threads "$NUM_CORES" -exit -log "$log" "$script"; then
        exit 0
    fi
    if [ ! -f "$retry_flag" ]; then
        exit 1
    fi
    echo "run_eco.sh: $stage stopped: $(cat "$retry_flag") (session $session of $sessions)"
done
echo "run_eco.sh: $stage still stops after $sessions sessions: $(cat "$retry_flag")" >&2
exit 1
