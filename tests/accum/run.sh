#!/bin/sh
# accumulate path unit bench in Verilator; OPEN_WINDOWS and SEED may be set in the environment
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
windows=${OPEN_WINDOWS:-4}
seed=${SEED:-1}
out=${BUILD_DIR:-$root/build/accum_rtl}/verilator_w$windows
macro=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$out"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module tb_accum -GOPEN_WINDOWS="$windows" \
  --Mdir "$out/obj" -o tb_accum \
  -F "$here/accum.f" \
  "$macro/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$macro/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
cd "$out"

# late tags must end the run at the crossbar's assertion
if ./obj/tb_accum +verilator+seed+"$seed" +verilator+rand+reset+2 +seed="$seed" +late_tags > late_tags.log 2>&1; then
  echo "late tags: the run passed, expected the tag_ready assertion"
  exit 1
fi
if ! grep -q "pair_zero_tags_ready" late_tags.log; then
  tail -5 late_tags.log
  echo "late tags: the run failed without the tag_ready assertion"
  exit 1
fi
echo "late tags: flagged by the tag_ready assertion"

./obj/tb_accum +verilator+seed+"$seed" +verilator+rand+reset+2 +seed="$seed"
python3 "$here/check_bins.py" bins.txt
