#!/bin/bash
# one bench run in the simulator: top, file list, then plusargs
set -euo pipefail
top=$1
list=$2
shift 2
exec ${SIMULATOR:-poppy} sim --threads 1 --top "$top" -f "$list" "$@"
