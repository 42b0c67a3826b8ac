#!/bin/sh
# =============================================================================
# run_stage.sh: a layout script run through the grade's stage wrapper
# =============================================================================

# Called as the layout tool is called, "-exit SCRIPT"; GRADE_LAYOUT_EXE names
# the layout tool. The script runs with the grade's settings (stage.tcl).
set -e
test "$1" = "-exit" && test -n "$2" && test -f "$2" || {
  echo "run_stage.sh: usage: run_stage.sh -exit SCRIPT" >&2; exit 2; }
test -n "$GRADE_LAYOUT_EXE" || { echo "run_stage.sh: GRADE_LAYOUT_EXE is not set" >&2; exit 2; }
GRADE_STAGE="$2" exec $GRADE_LAYOUT_EXE -exit "$(dirname "$0")/stage.tcl"
