#!/bin/bash
# Walled trunk routing on a window (run T8): the trunk nets in colour groups, one router session
# each, their layers below M6 walled off around their pins but for a window over each pin; then
# every other net around the held trunk wiring; then a repair session with every
# net regular again. Each step ends with the project's rule report.
# Usage, from the repository root:
#   runs/trunk_window/run_window.sh NAME GROUPS   (WINDOW_ODB, RULE_SET, OUT_DIR in the environment;
#   CORES and THREADS pin the run, A_DR_ARGS and C_DR_ARGS go to detailed_route; HOLD=obstructions
#   holds routed trunk nets as obstructions, as in T8c, and without it they are held as special
#   wires, as in T8a and T8b, grown by the trunk rule's extra spacing in step 2, which T8a's step 2
#   was not)
# T8 ran with A_DR_ARGS="-droute_end_iter 3" and C_DR_ARGS="-droute_end_iter 1".
set -e
name=$1; groups=$2
here=$(cd $(dirname $0) && pwd)
: ${WINDOW_ODB:?} ${RULE_SET:?} ${OUT_DIR:?}
C=${CORES:-8-11}; T=${THREADS:-4}
export A_DR_ARGS=${A_DR_ARGS:--droute_end_iter 3} C_DR_ARGS=${C_DR_ARGS:--droute_end_iter 1}
export PYTHONUNBUFFERED=1 EXP_RULES=$RULE_SET EXP_OUT=$OUT_DIR/$name THREADS=$T BUILD_DIR=$OUT_DIR/build_$name PYTHONPATH=$here
mkdir -p $OUT_DIR
rule_report() {
    RULE_ODB=$1 RULE_SET=$RULE_SET RULE_REPORT=$2 taskset -c $C openroad -python -exit scripts/rule_report.py > /dev/null 2>&1 || true
    grep -E "clock_trunk_layers" $2
}
input=$WINDOW_ODB
for ((g = 0; g < groups; g++)); do
    out=$OUT_DIR/$name.g$g.odb
    GROUP=$g G_IN=$input G_OUT=$out taskset -c $C openroad -python -threads $T -exit $here/trunk_group.py > $OUT_DIR/$name.g$g.log 2>&1
    grep -a -E "^group .* (nets routed|seconds)" $OUT_DIR/$name.g$g.log
    input=$out
done
cp $input $OUT_DIR/$name.a.odb
rule_report $input $OUT_DIR/$name.a.rule.txt
taskset -c $C openroad -python -threads $T -exit $here/others_around.py > $OUT_DIR/$name.b.log 2>&1
rule_report $OUT_DIR/$name.odb $OUT_DIR/$name.rule.txt
taskset -c $C openroad -python -threads $T -exit $here/repair.py > $OUT_DIR/$name.c.log 2>&1
rule_report $OUT_DIR/$name.c.odb $OUT_DIR/$name.c.rule.txt
