#!/usr/bin/env bash
# ============================================================================
# synth_run.sh : synthesis of one level in a fixed folder and environment
# ============================================================================
#
# Usage: LEVEL=... OUT_DIR=... RTL_FILES="..." SYNTH_LIBS="..." \
#        SYNTH_SEQ_LIB=... SYNTH_BLACKBOXES="..." ABC_DELAY_PS=... \
#        DONT_USE_CELLS="..." ABC_DRIVER_CELL=... ABC_LOAD_FF=... \
#        scripts/synth_run.sh
#
# Yosys's netlist of the same inputs depends on the state of its process:
# with one thread and address space randomization off, a run of the top
# gave one netlist for each pair of work folder and output path, and four
# different ones over four such pairs. This script therefore copies the RTL
# and flow/synth.tcl into one fixed folder, runs Yosys there with relative
# paths, an environment that holds only the synthesis settings, one thread
# and randomization off (where the kernel allows it), and copies the
# outputs to OUT_DIR. One build at a time holds the folder.

set -euo pipefail

: "${LEVEL:?}" "${OUT_DIR:?}" "${RTL_FILES:?}" "${SYNTH_LIBS:?}" "${SYNTH_SEQ_LIB:?}"
: "${ABC_DELAY_PS:?}" "${DONT_USE_CELLS:?}" "${ABC_DRIVER_CELL:?}" "${ABC_LOAD_FF:?}"
SYNTH_BLACKBOXES="${SYNTH_BLACKBOXES:-}"

work=/tmp/qrr-synth
yosys_bin="$(command -v "${YOSYS_BIN:-yosys}")"
wrap=()
if setarch -R true >/dev/null 2>&1; then
  wrap=(setarch -R)
else
  echo "synth_run.sh: address space randomization cannot be switched off here;" \
       "the netlist may differ from a build where it can" >&2
fi

exec 9>/tmp/qrr-synth.lock
flock 9

rm -rf "$work"
mkdir -p "$work/out"
for f in $RTL_FILES; do
  case "$f" in
    /*|*..*) echo "synth_run.sh: RTL path $f is not inside the checkout" >&2; exit 1 ;;
  esac
  mkdir -p "$work/$(dirname "$f")"
  cp "$f" "$work/$f"
done
cp flow/synth.tcl "$work/synth.tcl"

status=0
(
  cd "$work"
  env -i PATH=/usr/bin:/bin HOME=/nonexistent LANG=C LC_ALL=C \
    LEVEL="$LEVEL" OUT_DIR=out RTL_FILES="$RTL_FILES" \
    SYNTH_LIBS="$SYNTH_LIBS" SYNTH_SEQ_LIB="$SYNTH_SEQ_LIB" \
    SYNTH_BLACKBOXES="$SYNTH_BLACKBOXES" ABC_DELAY_PS="$ABC_DELAY_PS" \
    DONT_USE_CELLS="$DONT_USE_CELLS" ABC_DRIVER_CELL="$ABC_DRIVER_CELL" \
    ABC_LOAD_FF="$ABC_LOAD_FF" YOSYS_MAX_THREADS=1 \
    "${wrap[@]}" "$yosys_bin" -q -l out/synth.log -c synth.tcl
) || status=$?

mkdir -p "$OUT_DIR"
cp "$work"/out/* "$OUT_DIR"/
rm -rf "$work"
exit $status
