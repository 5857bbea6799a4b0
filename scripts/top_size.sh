#!/usr/bin/env bash
# Hierarchical synthesis of the top's own logic, for a cell count by instance and by register.
set -euo pipefail

cd "$(dirname "$0")/.."
out=${SIZE_OUT:-build/size}
mkdir -p "$out"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# LIBRARIES
# The flow's slow corner at its primary threshold voltage, with the flow's
# DONT_USE patterns, so that the count follows the flow's synthesis.
cells=$FLOW_HOME/platforms/asap7/lib/NLDM
seq=$cells/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
logic=("$cells/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz"
       "$cells/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
       "$cells/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz"
       "$cells/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz")
# The clock generator and the clock gates instance RVT cells by name.
named=("$cells/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$cells/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz")
macros=("$cells/fakeram_256x128.lib" "$cells/fakeram_256x64.lib" "$cells/fakeram7_256x34.lib")
dont_use=('*x1p*_ASAP7*' '*xp*_ASAP7*' 'ICG*' 'DFFHQx4*' 'DFFLQx4*' 'DFFASRHQN*')

read_libs=""
for lib in "$seq" "${logic[@]}" "${named[@]}" "${macros[@]}"; do
  read_libs+="read_liberty -lib $lib; "
done
map_libs=""
for lib in "${logic[@]}"; do
  map_libs+=" -liberty $lib"
done
excluded=""
for pattern in "${dont_use[@]}"; do
  excluded+=" -dont_use $pattern"
done

# RTL
# The partition is read but kept a black box, as it is a macro at the top.
rtl="rtl/rsync_pkg.sv"
for file in rtl/*.sv; do
  [ "$file" = rtl/rsync_pkg.sv ] || rtl+=" $file"
done

# SYNTHESIS
yosys -q -l "$out/synth.log" -p "${read_libs}
  read_slang $rtl --top rsync --keep-hierarchy --blackboxed-module rsync_port;
  hierarchy -top rsync;
  synth -top rsync;
  dfflibmap -liberty $seq $excluded;
  write_json $out/flops.json;
  abc -D 833 $map_libs $excluded;
  opt_clean;
  write_json $out/rsync.json;
  tee -q -o $out/stat.txt stat $map_libs -liberty $seq" > /dev/null

python3 scripts/top_size.py "$out/rsync.json" "$out/flops.json" --depth "${SIZE_DEPTH:-3}" --registers "${SIZE_REGISTERS:-40}" | tee "$out/size.txt"
