#!/bin/bash
# proves the ECO netlist equal to the patched RTL with equiv.sh, and keeps eqcheck's verdict
# lines for the run record
set -uo pipefail

bash tools/equiv.sh
status=$?
work=$(realpath -m "$EQUIV_DIR")
mkdir -p "$(dirname "$EQUIV_EXCERPT")"
{
  echo "eqcheck exit status $status"
  grep -i -E "verdict|equivalent|proved|not proved|unknown|fail|points|summary" "$work/equiv.log" | tail -20
} > "$EQUIV_EXCERPT"
cat "$EQUIV_EXCERPT"
exit $status
