#!/bin/sh
# Stream out a level's GDS
set -eu
build=$FLOW_OUT
kit=$FLOW_HOME/platforms/asap7
util=$FLOW_HOME/util

# Write a technology file whose LEF paths count from the DEF's folder
python3 $util/generate_klayout_tech.py --template $kit/KLayout/asap7.lyt --output $build/6_klayout.lyt \
  --reference-dir $build --lef-files $kit/lef/asap7_tech_1x_201209.lef \
  $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef $FLOW_MACRO_LEFS

# Merge the cells' and partitions' layouts under the routed DEF. The register files have no
# layout in the kit, so they stay empty.
GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$FLOW_LEVEL -rd in_def=$build/6_final.def \
  -rd in_files="$kit/gds/asap7sc7p5t_28_R_220121a.gds $kit/gds/asap7sc7p5t_28_L_220121a.gds $kit/gds/asap7sc7p5t_28_SL_220121a.gds $FLOW_PARTITION_GDS" \
  -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$build/6_klayout.lyt -rd layer_map= \
  -r $util/def2stream.py
test -s $build/6_final.gds
