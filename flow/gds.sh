#!/bin/sh
# Usage: flow/gds.sh BUILD KIT_DIR CELL_GDS...
set -e
build=$1
kit=$2
shift 2

# The layer map comes from the kit's KLayout technology. Its LEF paths are replaced by absolute ones in a copy,
# since KLayout reads them from the DEF's folder and otherwise drops the vias with a warning alone.
lefs="<lef-files>$kit/lef/asap7_tech_1x_201209.lef</lef-files>"
for flavour in R L SL; do
    lefs="$lefs<lef-files>$kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef</lef-files>"
done
lefs="$lefs<lef-files>$kit/lef/fakeram_256x64.lef</lef-files>"
sed "s|<lef-files>.*</lef-files>|$lefs|" "$kit/KLayout/asap7.lyt" > "$build/final.lyt"

flow_home=$(dirname "$(dirname "$kit")")
GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz \
    -rd design_name=beryl_fcx -rd in_def="$build/final.def" -rd in_files="$*" \
    -rd tech_file="$build/final.lyt" -rd layer_map= -rd seal_file= -rd out_file="$build/final.gds" \
    -r "$flow_home/util/def2stream.py"
test -s "$build/final.gds"

# The merge stamps every structure with the time of the run. The file is written again without those dates, so
# that the same layout always gives the same GDS and its checksum names the release.
python3 - "$build/final.gds" <<'SCRIPT'
import sys
import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(path + ".tmp", options)
SCRIPT
mv "$build/final.gds.tmp" "$build/final.gds"
