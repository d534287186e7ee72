#!/bin/sh
# Simulator hook: LIST TOP [arguments]
list=$1
top=$2
shift 2

# Cap the threads
# SIMULATE_THREADS bounds both the build and the run, for callers that share the machine; the run then keeps
# one more thread of its own. Without it the run takes four and the build its default.
if [ -n "${SIMULATE_THREADS:-}" ]; then
  exec poppy sim -f "$list" --top "$top" --threads "$SIMULATE_THREADS" --build-threads "$SIMULATE_THREADS" "$@"
fi
exec poppy sim -f "$list" --top "$top" --threads 4 "$@"
