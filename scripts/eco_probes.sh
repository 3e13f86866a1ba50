#!/usr/bin/env bash
# Directed probes of the known limits of release 1.3 on the patched bench
set -u -o pipefail

cd "$(dirname "$0")/.."
sources=build/eco/src
out=${ECO_PROBES_OUT:-build/eco/probes}
jobs=${ECO_PROBES_JOBS:-3}

# Each probe and what release 1.3 must do on it. ECO_PROBES_EXPECT overrides some of them
# (for example "refill_only_queue=passes") to show that the target fails on a wrong one.
probes=(refill_only_queue refill_only_two_banks refill_offer_priority confirm_behind_fires confirm_host_reset)
declare -A expected=(
  [refill_only_queue]=hangs
  [refill_only_two_banks]=hangs
  [refill_offer_priority]=passes
  [confirm_behind_fires]=passes
  [confirm_host_reset]=passes
)

error() {
  echo "eco-probes: $*"
  exit 2
}

for item in ${ECO_PROBES_EXPECT:-}; do
  [ -n "${expected[${item%%=*}]:-}" ] || error "ECO_PROBES_EXPECT names no probe in '$item'"
  [[ ${item#*=} =~ ^(hangs|passes)$ ]] || error "ECO_PROBES_EXPECT takes hangs or passes, not '$item'"
  expected[${item%%=*}]=${item#*=}
done

for tool in verilator make patch timeout prlimit python3; do
  command -v $tool > /dev/null || error "$tool not found on PATH"
done
[ -f $sources/tb/tsm_tb.sv ] || error "$sources is missing, run make eco-src first"

# Probed copy of the patched sources
rm -rf $out
mkdir -p $out/src
cp -r $sources/rtl $sources/tb $out/src/
patch -d $out/src -p1 --fuzz=0 --no-backup-if-mismatch < eco/probes.patch > $out/patch.log 2>&1 ||
  { cat $out/patch.log; error "eco/probes.patch does not apply"; }
diff -r -q $sources/rtl $out/src/rtl > /dev/null || error "eco/probes.patch changes the RTL"

# The project's macro models, and functional models of the two kit cells that the clock gate
# and the clock mux instantiate
models=$out/models.sv
{
  echo '/* verilator coverage_off */ /* verilator tracing_off */'
  for model in models/fakeram7_256x32.v models/fakeram_256x128.v models/fakeram_256x64.v models/fakeregfile_128x64.v; do
    echo '`default_nettype wire'
    echo '`timescale 1ns/1ps'
    echo "\`include \"$PWD/$model\""
  done
  cat <<'EOF'
module AO22x2_ASAP7_75t_SL(output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
`default_nettype wire
`timescale 1ns/1ps
EOF
} > $models

# File lists and clock period of the release 1.3 design
read -r period timescale < <(python3 -c '
import json
design = json.load(open("eco/design.json"))
core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"][0]
print(core["period_ns"], design["bench"]["timescale"])')
mapfile -t design_files < <(python3 -c '
import json
design = json.load(open("eco/design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)')
files=()
for name in "${design_files[@]}"; do
  files+=("$out/src/${name#$sources/}")
done

# Verilator inlines the bench's tasks into one coroutine, and GCC takes about twenty minutes to
# optimise it. Like the sign-off bench, we move each coroutine over 200 kB into a file of its
# own that is compiled without optimisation.
set_long_processes_aside() {
  python3 - "$1" <<'EOF'
import pathlib, re, sys
folder = pathlib.Path(sys.argv[1])
function = re.compile(r"^(\w[^\n]*\)) \{\n.*?^\}\n", re.M | re.S)
for file in sorted(folder.glob("Vbench___024root__*.cpp")):
    text = file.read_text(errors="surrogateescape")
    long = [match for match in function.finditer(text)
            if match[1].startswith("VlCoroutine ") and len(match[0]) > 200_000]
    if not long:
        continue
    declarations = function.sub(r"\1;\n", text)
    for number, match in enumerate(long):
        text = text.replace(match[0], match[1] + ";\n")
        (folder / f"{file.stem}_long{number}.cpp").write_text(declarations + match[0], errors="surrogateescape")
        with open(folder / "Vbench_classes.mk", "a") as rules:
            rules.write(f"\nVM_PARALLEL_BUILDS = 1\nVM_CLASSES_SLOW += {file.stem}_long{number}\n")
    file.write_text(text, errors="surrogateescape")
EOF
}

# Bench build, with the sign-off bench's options
start=$SECONDS
verilator --timing --timescale $timescale -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $out/obj --cc --main --exe \
  --prefix Vbench --top-module tsm_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -I$out/src/tb -I$out/src/rtl -I$PWD $models "${files[@]}" > $out/build.log 2>&1 &&
  set_long_processes_aside $out/obj &&
  MAKEFLAGS= make -s -C $out/obj -f Vbench.mk -j $jobs OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> $out/build.log 2>&1
build_status=$?
if [ $build_status -ne 0 ]; then
  tail -n 25 $out/build.log
fi
echo "eco-probes: bench build status $build_status in $((SECONDS - start)) s, log in $out/build.log"

# Probe runs, a few at a time. A run takes about a second, so one still going after
# ECO_PROBES_SECONDS is stopped and fails.
timeout_seconds=${ECO_PROBES_SECONDS:-120}
run_probe() {
  local probe=$1
  local status
  timeout $timeout_seconds prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    $out/obj/bench +verilator+seed+1 +test=$probe +period_ns=$period > $out/$probe.log 2>&1
  status=$?
  echo "exit $status" >> $out/$probe.log
}
export -f run_probe
export out timeout_seconds period
start=$SECONDS
if [ $build_status -eq 0 ]; then
  printf '%s\n' "${probes[@]}" | xargs -P $jobs -I{} bash -c 'run_probe {}'
fi
echo "eco-probes: probes run in $((SECONDS - start)) s with $jobs at a time"

# The simulator exits 0 whatever the verdict, so each run is judged by its BENCH line, the exit
# line written above and the figure that the probe prints
figure_of() {
  local probe=$1 log=$out/$1.log
  case $probe in
    refill_only_queue|refill_only_two_banks)
      sed -n 's/^BENCH FAIL hang: [^:]*: \([0-9]* releases still owed [0-9]* cycles\) after the answers.*/\1 after the answers/p' $log ;;
    refill_offer_priority)
      sed -n 's/.*the fire of counter [0-9]* released at cycle [0-9]*, \([0-9]* cycles\) after its event.*/bank 4 fire waited \1/p' $log ;;
    confirm_behind_fires|confirm_host_reset)
      sed -n 's/^engine watch: .* confirmed episodes, longest \([0-9]* cycles\);.*/confirmed slot waited \1/p' $log ;;
  esac
}

results=$out/results.txt
failures=0
: > $results
for probe in "${probes[@]}"; do
  log=$out/$probe.log
  want=${expected[$probe]}
  verdict=$(grep -m1 -E '^BENCH (PASS|FAIL)' $log 2>/dev/null | sed 's/ (at [0-9]*)$//')
  exit_line=$(grep -m1 '^exit ' $log 2>/dev/null)
  figure=$(figure_of $probe | head -1)
  if [ $build_status -ne 0 ]; then
    outcome="no bench"
  elif [ "$exit_line" = "exit 124" ]; then
    outcome="stopped at the time limit of $timeout_seconds s"
  elif [ "$exit_line" != "exit 0" ]; then
    outcome="simulator ${exit_line:-did not run}"
  elif grep -q -E '%(Error|Fatal)' $log; then
    outcome="simulator error"
  elif [ -z "$verdict" ]; then
    outcome="no verdict"
  elif [[ $verdict == "BENCH PASS" ]]; then
    outcome=passes
  elif [[ $verdict == "BENCH FAIL hang: "* ]]; then
    outcome=hangs
  else
    outcome="fails"
  fi
  if [ "$outcome" = "$want" ] && [ -n "$figure" ]; then
    mark=met
  else
    mark=UNMET
    failures=$((failures + 1))
  fi
  printf '%-5s %-22s expected %-6s got %-6s | %s | %s\n' $mark $probe "$want" "$outcome" \
    "${verdict:-no BENCH line}" "${figure:-no figure}" >> $results
done

cat $results
if [ $failures -ne 0 ]; then
  echo "eco-probes: $failures of ${#probes[@]} probes not as expected"
  exit 1
fi
echo "eco-probes: all ${#probes[@]} probes as expected"
