#!/bin/bash
# ------------------------------------------------------------------------------
# gds.sh    Final GDS with seal ring and fill
# ------------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow=${GDS_DIR:-$root/build/flow}
platform=$FLOW_HOME/platforms/ihp-sg13g2
kit=$PDK_ROOT/ihp-sg13g2
sram=$kit/libs.ref/sg13g2_sram
scripts=$kit/libs.tech/klayout/tech/scripts
macros="RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist"

export PDK=ihp-sg13g2
export KLAYOUT_PATH=$kit/libs.tech/klayout

lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef"
gds="$platform/gds/sg13g2_stdcell.gds $platform/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds"
for macro in $macros; do
  lefs="$lefs $sram/lef/$macro.lef"
  gds="$gds $sram/gds/$macro.gds"
done

# Die and keep-out, as written by the final stage
read -r die keepout < <(cat "$flow/9_final.outline")

# Stream
klayout -zz -r "$root/flow/gds.py" \
  -rd tech_file="$platform/sg13g2.lyt" \
  -rd map_file="$platform/sg13g2.map" \
  -rd lef_files="$lefs" \
  -rd gds_files="$gds" \
  -rd def_file="$flow/9_final.def" \
  -rd top=ocotillo \
  -rd keepout="$keepout" \
  -rd out_file="$flow/9_streamed.gds"

# Seal ring in the design's own top cell
klayout -n sg13g2 -zz -r "$scripts/sealring.py" \
  -rd input="$flow/9_streamed.gds" \
  -rd width="$die" -rd height="$die" \
  -rd output="$flow/9_sealed.gds"

# Own Activ, GatPoly and Metal1-5 fill, checked against the density rules
klayout -n sg13g2 -zz -r "$root/flow/fill.py" \
  -rd input="$flow/9_sealed.gds" \
  -rd keepout="$keepout" \
  -rd output="$flow/9_filled.gds"

# TopMetal fill from the kit. Its Activ and poly step runs for far too long
# at this size, and its 1 um metal squares at 0.42 um break the 2.0 um width
# and 0.6 um spacing of the kit's fill rule values, so both steps stay off.
klayout -n sg13g2 -zz -r "$scripts/filler.py" \
  -rd output_file="$flow/9_final.gds" \
  -rd no_activ \
  -rd no_metal \
  "$flow/9_filled.gds"
