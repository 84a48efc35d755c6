#!/usr/bin/env bash
# GDS of the routed block from its DEF, streamed by KLayout as ORFS does
set -euo pipefail

flow=${FLOW_DIR:-build/flow}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
srams="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
gds="$platform/gds/sg13g2_stdcell.gds"
for cell in $srams; do
  lefs="$lefs $sram/lef/$cell.lef"
  gds="$gds $sram/gds/$cell.gds"
done

# The technology file names its LEFs relative to the DEF's folder, so it is
# written there. Streamed from elsewhere, the GDS would lose its vias.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/sg13g2.lyt" \
  --output "$flow/klayout.lyt" --lef-files $lefs --reference-dir "$flow" \
  --map-files "$platform/sg13g2.map"

# The SRAM GDS holds a few edge and corner cells that are empty by design.
export GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_16x2_(EDGE_TB|CORNER|LE_con_corner|LE_con_edge_lr)$'

rm -f "$flow/final.gds"
klayout -zz -rd design_name=tridacna_dsk -rd in_def="$flow/final.def" -rd in_files="$gds" \
  -rd seal_file="" -rd out_file="$flow/final.tmp.gds" -rd tech_file="$flow/klayout.lyt" \
  -rd layer_map="$platform/sg13g2.map" -r "$FLOW_HOME/util/def2stream.py"
mv "$flow/final.tmp.gds" "$flow/final.gds"
