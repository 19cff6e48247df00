#!/usr/bin/env bash
# a layout stage of a derivative product: the stage script named first runs under
# flow/scripts/product.tcl, which reads the product's settings after each level's own
set -euo pipefail
STAGE_SCRIPT="$1" exec laypnr -exit flow/scripts/product.tcl
