#!/bin/sh
top=$1
shift
exec poppy sim --top "$top" -DFUNCTIONAL -nospecify --threads 1 --build-threads 2 --seed 1 "$@"
