#!/bin/bash
# Window runs W1 to W7, from the repository root:
#   runs/trunk_walls/run_window.sh NAME walls|none CORES THREADS WINDOW_ODB [route_window.tcl|trunk_first.tcl]
# (RULE_SET and OUT_DIR in the environment; DR_ARGS defaults to -droute_end_iter 20). Each run
# ends with the project's rule report on the database it wrote.
set -e
name=$1; mode=$2; cores=$3; threads=$4; window=$5; script=${6:-route_window.tcl}
here=$(cd $(dirname $0) && pwd)
: ${RULE_SET:?} ${OUT_DIR:?}
mkdir -p $OUT_DIR
export WINDOW_ODB=$window WALL_MODE=$mode WALLS=${WALLS:-flow/trunk_walls.tcl} OUT=$OUT_DIR/$name \
    DR_ARGS="${DR_ARGS:--droute_end_iter 20}" BUILD_DIR=$OUT_DIR/build_$name
taskset -c $cores openroad -threads $threads -exit $here/$script > $OUT_DIR/$name.log 2>&1
RULE_ODB=$OUT_DIR/$name.odb RULE_SET=$RULE_SET RULE_REPORT=$OUT_DIR/$name.rule.txt \
    taskset -c $cores openroad -python -exit scripts/rule_report.py > /dev/null 2>&1 || true
grep -E "clock_trunk_layers" $OUT_DIR/$name.rule.txt
grep -a "Number of violations" $OUT_DIR/$name.log | sed 's/.*= //' | tr '\n' ' '; echo
