#!/bin/bash
# Build the bench in Verilator and run its runs: tb/run_bench.sh [RUN ...], output in $BENCH_OUT
set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/tb}
mkdir -p $out/logs
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Design files and runs come from the design description
python3 - > $out/files.f <<'EOF'
import json
design = json.load(open("designs/emt_pool.json"))
for name in design["files"]:
    print(name)
print("sim/fakeram_256x128.v")
print("sim/fakeregfile_64x64.v")
for name in design["bench"]["files"]:
    print(name)
EOF
python3 -c 'import json; print("\n".join(json.load(open("designs/emt_pool.json"))["bench"]["plusargs"]))' \
    > $out/plusargs.txt

verilator --binary --timing -j 4 --top-module emt_tb -Itb --output-split 5000 -CFLAGS -O0 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
    $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
    $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v -f $out/files.f \
    -Mdir $out/obj -o emt_tb > $out/logs/build.log 2>&1 || { tail -20 $out/logs/build.log; exit 1; }

if [ $# -gt 0 ]; then
    printf '+test=%s\n' "$@" > $out/plusargs.txt
fi

status=0
total_start=$(date +%s.%N)
while read -r args; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    start=$(date +%s.%N)
    $out/obj/emt_tb +verilator+seed+1 $args +period_ns=0.909 > $out/logs/$name.log 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' $out/logs/$name.log | tail -1)
    if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $out/logs/$name.log; then
        status=1
        printf '%-16s FAIL  %5.1f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL' $out/logs/$name.log)"
    else
        printf '%-16s pass  %5.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' $out/logs/$name.log | tr '\n' ' ')"
    fi
done < $out/plusargs.txt
printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
