#!/usr/bin/env bash
# ============================================================================
# gds.sh: stream the routed level out to GDS
# ============================================================================
set -euo pipefail

level=$LEVEL
build=build/$level
platform=$FLOW_HOME/platforms/asap7

# Views of the level's cells, macros and hardened partitions
lefs="$platform/lef/asap7_tech_1x_201209.lef"
gds=""
for vt in L R SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  gds="$gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
for macro in fakeram7_64x256 fakeregfile_64x64 fakeram_256x128; do
  lefs="$lefs $platform/lef/$macro.lef"
done
if [ "$level" = moat_egret ]; then
  for partition in match_slice delivery; do
    lefs="$lefs build/$partition/views/$partition.lef"
    gds="$gds build/$partition/final.gds"
  done
fi

# The technology file finds its LEFs relative to the DEF's folder
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files $lefs \
  --reference-dir "$build"

# The SRAM models have no layout of their own
klayout -zz \
  -rd design_name="$level" \
  -rd in_def="$build/6_final.def" \
  -rd in_files="$gds" \
  -rd out_file="$build/final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd allow_empty='fake.*' \
  -r flow/scripts/stream.py
