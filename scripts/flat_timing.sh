#!/usr/bin/env bash
set -u

: "${FLAT_DIR:?}" "${TOP_NETLIST:?}" "${SLICE_NETLIST:?}" "${TOP_SPEF:?}" "${SLICE_SPEF:?}"
: "${FLAT_LIBS_SS:?}" "${FLAT_LIBS_FF:?}"
threads=${FLAT_THREADS:-1}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS FF}
here=$(cd "$(dirname "$0")/.." && pwd)

mkdir -p "$FLAT_DIR"

# SESSIONS
# One corner per session, since OpenSTA mixes clock latencies once several are
# loaded. Setup port paths are listed at SS and hold port paths at FF.
declare -A pids
for mode in $modes; do
  sdc=$here/constraints/comacchio_lb_$mode.sdc
  [ -f "$here/constraints/comacchio_lb_flat_$mode.sdc" ] && sdc=$here/constraints/comacchio_lb_flat_$mode.sdc
  # FLAT_SDC_<mode> puts another SDC in, for the check cases
  override=FLAT_SDC_$mode
  [ -n "${!override:-}" ] && sdc=${!override}
  for corner in $corners; do
    session=${mode}_$corner
    libs=FLAT_LIBS_$corner
    delay=max
    [ "$corner" = FF ] && delay=min
    rm -rf "$FLAT_DIR/$session"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_PORT_DELAY=$delay FLAT_SDC=$sdc \
      FLAT_LIBS="${!libs}" FLAT_REPORTS=$FLAT_DIR/$session \
      sta -no_init -no_splash -exit -threads "$threads" "$here/flow/scripts/flat_timing.tcl" \
      > "$FLAT_DIR/$session.log" 2>&1 &
    pids[$session]=$!
  done
done

status=0
for session in "${!pids[@]}"; do
  if wait "${pids[$session]}"; then
    echo "flat timing $session: pass"
  else
    echo "flat timing $session: FAIL (see $FLAT_DIR/$session.log)"
    grep -h "^FLAT FAIL" "$FLAT_DIR/$session.log" | head -5
    status=1
  fi
done

# REPORT
python3 "$here/scripts/flat_timing_report.py" "$FLAT_DIR" $modes || status=1
exit $status
