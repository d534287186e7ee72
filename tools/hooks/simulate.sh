#!/bin/sh
# Simulator hook: LIST TOP [arguments]
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" --threads 4 "$@"
