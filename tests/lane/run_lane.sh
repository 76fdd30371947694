#!/bin/sh
# usage: run_lane.sh [build folder]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/lane_rtl/tb}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

python3 "$here/lane_vectors.py" --out "$out/vectors"
python3 "$here/lane_vectors.py" --out "$out/vectors_full" --taps full --seed 2

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module lane_tb -Mdir "$out/obj" -F "$here/lane.f" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# mission rate, then one sample every 5 cycles (steps 10 cycles apart)
"$out/obj/Vlane_tb" +vectors="$out/vectors" +verilator+rand+reset+2
"$out/obj/Vlane_tb" +vectors="$out/vectors" +interval=5 +verilator+rand+reset+2

# full-gain taps, which saturate the filter and the transform
"$out/obj/Vlane_tb" +vectors="$out/vectors_full" +verilator+rand+reset+2

# a reset in mid-traffic, with a transform and queued pairs in flight
"$out/obj/Vlane_tb" +vectors="$out/vectors" +prelude=100 +verilator+rand+reset+2

# slower output pacing; the budget is checked at pace 4 and only measured here
"$out/obj/Vlane_tb" +vectors="$out/vectors" +pace=5 +verilator+rand+reset+2

# at pace 6 the lane is disabled while it still sends frame 8, which must leave whole
"$out/obj/Vlane_tb" +vectors="$out/vectors" +pace=6 +verilator+rand+reset+2
