#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl_root=.
work=build/checks/four_state
while [ $# -gt 0 ]; do
  case $1 in
    --rtl-root) rtl_root=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "four-state: unknown option $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found '${version:-none}'"

# sources
files=$(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))") \
  || fail "cannot read the file list of design.json"
sources=()
for file in $files sim/fakeram7_256x256.sv sim/fakeram7_64x256.sv sim/ICGx2_ASAP7_75t_L.sv; do
  case $file in
    rtl/*) path=$rtl_root/$file ;;
    *) path=$file ;;
  esac
  [ -f "$path" ] || fail "missing $path"
  sources+=("$path")
done
sources+=(tests/four_state/fpe_four_state_tb.sv)

mkdir -p "$work"
rm -f "$work/fpe_four_state.vvp" "$work/compile.log" "$work/run.log"

# compile and run
# Icarus supports only part of the concurrent assertions, so they are left
# to the bench.
if ! iverilog -g2012 -gsupported-assertions -s fpe_four_state_tb -o "$work/fpe_four_state.vvp" \
  "${sources[@]}" >"$work/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/compile.log" | head -20
  fail "compile failed, see $work/compile.log"
fi

status=0
timeout 600 vvp -n "$work/fpe_four_state.vvp" >"$work/run.log" 2>&1 || status=$?
grep -v ' $finish called\|^FOUR-STATE PASS' "$work/run.log" || true
[ $status -ne 124 ] || fail "simulation timed out"
[ $status -eq 0 ] || fail "simulation ended with status $status"
[ "$(grep '^FOUR-STATE' "$work/run.log" | tail -1)" = "FOUR-STATE PASS" ] || fail "no pass line in $work/run.log"
echo "FOUR-STATE PASS"
