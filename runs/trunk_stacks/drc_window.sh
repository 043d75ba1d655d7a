#!/bin/bash
# The platform's KLayout deck on a window database: drc_window.sh NAME ODB (OUT_DIR in the
# environment; cores 12 to 14). Counts the deck's markers by rule; the window is compared with
# the baseline window routed by the default flow, since a cropped window has markers of its own.
name=$1; odb=$2
: ${OUT_DIR:?}; D=$OUT_DIR/drc_$name; mkdir -p $D
P=$FLOW_HOME/platforms/asap7
cat > $D/def.tcl <<EOT
read_db $odb
write_def $D/w.def
EOT
taskset -c 12-14 openroad -no_init -exit $D/def.tcl > $D/def.log 2>&1
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $P/KLayout/asap7.lyt --output $D/klayout.lyt --reference-dir $D \
  --lef-files $P/lef/asap7_tech_1x_201209.lef $P/lef/asap7sc7p5t_28_L_1x_220121a.lef $P/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $P/lef/fakeram_256x64.lef $P/lef/fakeregfile_128x64.lef $P/lef/fakeregfile_64x64.lef > $D/lyt.log 2>&1
GDS_ALLOW_EMPTY='fake.*' taskset -c 12-14 klayout -zz -rd design_name=fosston_vcs -rd in_def=$D/w.def \
  -rd in_files="$P/gds/asap7sc7p5t_28_L_220121a.gds $P/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" -rd out_file=$D/w.gds -rd tech_file=$D/klayout.lyt -rd layer_map="" -r $FLOW_HOME/util/def2stream.py > $D/gds.log 2>&1
start=$(date +%s)
taskset -c 12-14 klayout -b -r $P/drc/asap7.lydrc -rd in_gds=$D/w.gds -rd report_file=$D/drc.lyrdb > $D/drc.log 2>&1
echo "$name deck $? after $(( $(date +%s) - start )) s"
$PYTHON_EXE - $D/drc.lyrdb <<'EOP'
import sys, re, collections, xml.etree.ElementTree as ET
root = ET.parse(sys.argv[1]).getroot()
c = collections.Counter(item.findtext('category').strip("'") for item in root.iter('item'))
for rule, count in sorted(c.items()): print(rule, count)
EOP
